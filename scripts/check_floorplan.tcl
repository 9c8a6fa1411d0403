set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
source $::env(FLOW_DIR)/$level.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build_dir/$stage.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
set report {}

proc result {item pass detail} {
  global failures report
  set verdict [expr {$pass ? "pass" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  lappend report [format "%-4s %-22s %s" $verdict $item $detail]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc package_value {name} {
  set file [open $::env(PACKAGE_FILE)]
  set text [read $file]
  close $file
  regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value
  return $value
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization: cells, taps and macros over the core
if {[info exists utilization]} {
  set area 0.0
  foreach inst [concat $cells $macros] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set placed [expr {$area / (double([$core dx]) * [$core dy])}]
  set pass [expr {abs($placed - $utilization) <= 0.005}]
  result utilization $pass [format "%.2f%% of the core, target %.0f%% within half a point" [expr {100 * $placed}] [expr {100 * $utilization}]]
}

# keep-outs: no cell inside a macro's halo
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders 0
set example ""
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      incr intruders
      set example "[$cell getName] at [$macro getName]"
    }
  }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro $example"

# orientation: each SRAM's pins, on its west edge when unmirrored, face a channel of its own width at least
proc pin_side {orient} {
  return [expr {$orient in {R0 MX} ? "west" : ($orient in {MY R180} ? "east" : "none")}]
}
if {[info exists sram_master]} {
  set minimum [expr {[info exists channel_min] ? $channel_min : 10.0}]
  set bad {}
  foreach macro $macros {
    set box [$macro getBBox]
    set side [pin_side [$macro getOrient]]
    if {$side eq "none"} {
      lappend bad "[$macro getName] [$macro getOrient]"
      continue
    }
    set space [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set space [expr {min($space, [$box xMin] - [$other_box xMax])}]
      }
      if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set space [expr {min($space, [$other_box xMin] - [$box xMax])}]
      }
    }
    if {[um $space] < $minimum} {
      lappend bad "[plain_name [$macro getName]] [$macro getOrient] faces [format %.1f [um $space]] um"
    }
  }
  result macro-orientation [expr {[llength $bad] == 0}] \
    "[llength $macros] SRAMs, pins facing [format %.0f $minimum] um or more of channel; [lrange $bad 0 2]"
}

# channel sharing: a line's four page SRAMs, or the frame buffers of two lines, face one channel
if {[info exists page_pattern]} {
  set sharing {}
  foreach macro $macros {
    set box [$macro getBBox]
    set east [expr {[pin_side [$macro getOrient]] eq "east"}]
    set facing [expr {$east ? [$core xMax] : [$core xMin]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$east && [$other_box xMin] >= [$box xMax]} {
        set facing [expr {min($facing, [$other_box xMin])}]
      }
      if {!$east && [$other_box xMax] <= [$box xMin]} {
        set facing [expr {max($facing, [$other_box xMax])}]
      }
    }
    set middle [expr {($facing + ($east ? [$box xMax] : [$box xMin])) / 2}]
    set name [plain_name [$macro getName]]
    set role none
    if {[regexp $page_pattern $name -> line]} {
      set role "page $line"
    } elseif {[regexp $frame_pattern $name -> line]} {
      set role "frame $line"
    }
    dict lappend sharing $middle $role
  }
  set bad {}
  dict for {middle roles} $sharing {
    set lines [lsort -unique $roles]
    set kinds [lsort -unique [lmap role $roles {lindex $role 0}]]
    if {[llength $roles] != 4 || !(($kinds eq "page" && [llength $lines] == 1) || ($kinds eq "frame" && [llength $lines] == 2))} {
      lappend bad $roles
    }
  }
  result channel-sharing [expr {[llength $bad] == 0}] "[dict size $sharing] channels of four SRAMs; wrong: [lrange $bad 0 2]"
}

# partitions: unmirrored, and at most the channel apart from their neighbours
if {[info exists partition_gap]} {
  set bad {}
  set gaps {}
  foreach macro $macros {
    if {[$macro getOrient] ne "R0"} {
      lappend bad "[$macro getName] [$macro getOrient]"
    }
    set box [$macro getBBox]
    foreach direction {east north} {
      set nearest ""
      foreach other $macros {
        set other_box [$other getBBox]
        if {$direction eq "east" && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] && [$other_box xMin] >= [$box xMax]} {
          set gap [expr {[$other_box xMin] - [$box xMax]}]
        } elseif {$direction eq "north" && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] && [$other_box yMin] >= [$box yMax]} {
          set gap [expr {[$other_box yMin] - [$box yMax]}]
        } else {
          continue
        }
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest ne ""} {
        lappend gaps [format %.2f [um $nearest]]
        if {[um $nearest] > $partition_gap + 1e-6} {
          lappend bad "[$macro getName] $direction [format %.2f [um $nearest]] um"
        }
      }
    }
  }
  result partition-channels [expr {[llength $bad] == 0}] "channels [lsort -unique -real $gaps] um, at most $partition_gap; [lrange $bad 0 2]"
}

# pin sides
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return left }
      if {[$box xMax] >= [$die xMax]} { return right }
      if {[$box yMin] <= [$die yMin]} { return bottom }
      if {[$box yMax] >= [$die yMax]} { return top }
    }
  }
  return none
}
proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}
set expected {}
foreach {edge patterns} [list left $pins_west right $pins_east top $pins_north bottom $pins_south] {
  foreach pattern $patterns {
    lappend expected $pattern $edge
  }
}
if {[info exists pins_clock]} {
  foreach pattern $pins_clock {
    lappend expected $pattern left
  }
}
proc expected_edge {name} {
  global expected level slice_edges
  if {$level eq "pms_core" && [regexp {^(xreq_valid|xreq_write|xreq_credit|xreq_addr|xreq_wdata|xrsp_valid|xrsp_tag|xrsp_data)\[(\d+)\]$} $name -> bus bit]} {
    set width [dict get [list xreq_valid 1 xreq_write 1 xreq_credit 1 xreq_addr [package_value ADDR_W] \
      xreq_wdata [package_value DATA_W] xrsp_valid 1 xrsp_tag [package_value TAG_W] xrsp_data [package_value DATA_W]] $bus]
    set slice [expr {[string match xrsp* $bus] ? $bit / $width : ($bit / $width) % [package_value BANKS]}]
    return [lindex $slice_edges $slice]
  }
  foreach {pattern edge} $expected {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return none
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  set want [expected_edge $name]
  incr checked
  if {$edge ne $want} {
    lappend wrong "$name on $edge, not $want"
  }
}
result pin-sides [expr {[llength $wrong] == 0}] "$checked pins; [llength $wrong] wrong: [lrange $wrong 0 3]"

# pins beside what they serve: the top's precoder bits beside their bank, clock and reset north of the core
if {$level eq "pms_top"} {
  set wrong {}
  set banks {}
  foreach macro $macros {
    if {[regexp $bank_pattern [$macro getName] -> index]} {
      dict set banks $index [$macro getBBox]
    } else {
      set core_box [$macro getBBox]
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^pre_data\[(\d+)\]$} $name -> bit]} {
      set box [dict get $banks [expr {$bit / 32 / [package_value SLOTS]}]]
      set y [pin_y $bterm]
      if {$y < [$box yMin] || $y > [$box yMax]} {
        lappend wrong $name
      }
    }
    if {$name in $pins_clock && ([pin_y $bterm] < [$core_box yMax] || [pin_y $bterm] > [$core_box yMax] + 20 * [$block getDbUnitsPerMicron])} {
      lappend wrong $name
    }
  }
  result pin-places [expr {[llength $wrong] == 0}] "pre_data beside its bank, clk and rst_n north of the core; wrong: [lrange $wrong 0 3]"
}

# routing layers: signal pins and supply shapes no higher than the level's top layer, supply pins on the grid's layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set bad {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set layer [$tech findLayer [pin_layer $bterm]]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend bad "[$bterm getName] on [$layer getName]"
  }
}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend bad "[$net getName] on [$layer getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layer [expr {[info exists grid_pins] ? $grid_pins : $max_routing_layer}]
set supply_pin_layers [lsort -unique $supply_pin_layers]
result routing-layers [expr {[llength $bad] == 0 && $supply_pin_layers eq $grid_layer}] \
  "up to $max_routing_layer, supply pins on $supply_pin_layers; [lrange $bad 0 3]"

# the chip's vectoring bus: no track and no shape of the level on a reserved M7 track
if {[info exists reserved_layer]} {
  set layer [$tech findLayer $reserved_layer]
  set pitch [$layer getPitchX]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set grid [$block findTrackGrid $layer]
  # the full set of tracks starts where the stock first track stands
  set origin [lindex [lsort -integer [$grid getGridX]] 0]
  proc reserved {x} {
    global origin pitch reserved_period reserved_phase
    set track [expr {int(round(double($x - $origin) / $pitch))}]
    return [expr {(($track % $reserved_period) + $reserved_period) % $reserved_period == $reserved_phase}]
  }
  set on_reserved 0
  foreach x [$grid getGridX] {
    if {[reserved $x]} {
      incr on_reserved
    }
  }
  set track_count [llength [$grid getGridX]]
  set touching {}
  set shapes 0
  proc covers_reserved {x1 x2} {
    global origin pitch half
    set first [expr {int(floor(double($x1 - $half - $origin) / $pitch))}]
    set last [expr {int(ceil(double($x2 + $half - $origin) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
      set x [expr {$origin + $track * $pitch}]
      if {[reserved $x] && $x2 > $x - $half && $x1 < $x + $half} {
        return 1
      }
    }
    return 0
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          incr shapes
          if {[covers_reserved [$wire xMin] [$wire xMax]]} {
            lappend touching "[$net getName] at [format %.3f [um [$wire xMin]]]"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          incr shapes
          if {[covers_reserved [$box xMin] [$box xMax]]} {
            lappend touching "pin [$bterm getName]"
          }
        }
      }
    }
  }
  set full [expr {[$die dx] / $pitch}]
  result vectoring-tracks [expr {$on_reserved == 0 && [llength $touching] == 0 && $track_count <= $full * 2 / 3 + 2}] \
    "$track_count of $full $reserved_layer tracks free for the level, $on_reserved reserved in the grid, $shapes shapes, [llength $touching] on reserved tracks [lrange $touching 0 2]"
}

# scan chains: from each scan input through SI and QN to a scan output
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}
# the next scan input, or the scan output, behind a net and the buffers that repair put on it
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list out $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set chains 0
set longest 0
set problems {}
set stitched {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ends_out 0
  while {1} {
    lassign [scan_successor $net] kind next
    if {$kind eq "out"} {
      set ends_out 1
      break
    }
    if {$kind ne "flop" || [dict exists $stitched [$next getName]]} {
      break
    }
    dict set stitched [$next getName] 1
    incr length
    dict set clocks [clock_root [$next findITerm CLK]] 1
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {!$ends_out} {
    lappend problems "[$bterm getName] does not reach a scan output"
  }
  if {[dict size $clocks] != 1} {
    lappend problems "[$bterm getName] mixes [dict keys $clocks]"
  }
  if {$length > $scan_max_length} {
    lappend problems "[$bterm getName] has $length flops"
  }
  if {[regexp $sync_first_stage_pattern [plain_name [$last getName]]]} {
    lappend problems "[$bterm getName] ends on [$last getName]"
  }
}
set scan_flops 0
set plain_flops 0
foreach cell $cells {
  set master [$cell getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr plain_flops
  }
}
set want [package_value $scan_chains_constant]
set pass [expr {$chains == $want && [dict size $stitched] == $scan_flops && $plain_flops == 0 && [llength $problems] == 0}]
result scan-chains $pass "$chains chains of $want, longest $longest of $scan_max_length, [dict size $stitched] of $scan_flops scan flops stitched, $plain_flops plain flops; [lrange $problems 0 3]"

# clock gates take scan enable on their test enable
set open_gates {}
set gates 0
foreach cell $cells {
  if {![string match ICG* [[$cell getMaster] getName]]} {
    continue
  }
  incr gates
  if {[clock_root [$cell findITerm SE]] ne "scan_en"} {
    lappend open_gates [$cell getName]
  }
}
result clock-gate-test [expr {[llength $open_gates] == 0}] "$gates clock gates, [llength $open_gates] without scan_en [lrange $open_gates 0 2]"

set text [join $report "\n"]
puts $text
set file [open $build_dir/reports/[expr {$stage eq "3_place" ? "check_floorplan" : "check_floorplan_$stage"}].rpt w]
puts $file $text
close $file
if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
