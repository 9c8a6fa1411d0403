set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

source $flow_dir/$level.tcl

# a constant of the RTL package
proc package_value {name} {
  set file [open $::env(PACKAGE_FILE)]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    error "no $name in $::env(PACKAGE_FILE)"
  }
  return $value
}

# libraries at the slow corner
proc read_libraries {} {
  foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# libraries at the slow and fast corners, for setup at the first and hold at both
proc read_corner_libraries {} {
  set ::corner_names {slow fast}
  define_corners {*}$::corner_names
  foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
    read_liberty -corner fast $lib
  }
}

proc read_layouts {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# the constraints carry the on-chip variation; clock wires go on M5, which the platform's figure overrates
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(SETTINGS_HOOK)]} {
    source $::env(SETTINGS_HOOK)
  }
}

# port budgets count from the mean register clock arrival once the tree stands, so the SDC is read again,
# after the parasitics that the arrivals need, and they are set again for the loads that it sets
proc read_constraints_after_tree {parasitics} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  {*}$parasitics
  read_constraints
  set_propagated_clock [all_clocks]
  {*}$parasitics
}

# setup repair takes out buffers, the input port buffers too unless the nets between them and the ports are
# kept. The clock ports' nets, which the tree builds on, and scan_en's, whose tree the flow rebuilds, are left
# free. Only input ports were found without their buffers, and keeping the output nets as well slowed the
# bank's output paths by 14 ps in a trial.
proc keep_port_buffers {keep} {
  set free {scan_en}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend free [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni $free} {
      $net setDoNotTouch $keep
    }
  }
}

# hold in mode shift, whose scan paths mode func leaves untimed, then mode func again. Only scan inputs get
# delay cells, larger each round, because the timer's own hold repair also padded functional paths and sized
# cells against the shift clock's long period, which cost the bank 170 ps of setup in a trial. Mode shift
# sets every port delay again, but not the top's cut of the scan ports, which is lifted here
# scan inputs that the scan_in ports reach through buffers, inverters and delay cells
proc port_fed_scan_inputs {} {
  set found {}
  set queue {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc read_shift_mode {parasitics} {
  read_sdc $::env(SHIFT_SDC_FILE)
  unset_path_exceptions -from [get_ports -quiet {scan_in[*]}]
  unset_path_exceptions -to [get_ports -quiet {scan_out[*]}]
  set_propagated_clock [all_clocks]
  {*}$parasitics
}

proc repair_shift_hold {parasitics margin cells} {
  read_shift_mode $parasitics
  set scan_inputs [concat [get_pins -quiet */SI] [get_pins -quiet */scan_in*]]

  # the first flop of each chain, or a partition's scan input, fed from the level's scan ports, may get a
  # larger margin: at the top they lost 31 ps or more of hold slack between global route and sign-off
  set port_fed {}
  if {[info exists ::shift_port_hold_margin]} {
    foreach iterm [port_fed_scan_inputs] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        dict set port_fed [get_full_name $pin] 1
      }
    }
  }
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set missed {}
    foreach pin $scan_inputs {
      set slack [get_property $pin slack_min]
      set limit [expr {[dict exists $port_fed [get_full_name $pin]] ? $::shift_port_hold_margin : $margin}]
      if {$slack ne "" && $slack < $limit} {
        lappend missed $pin $slack
      }
    }
    puts [format "shift hold: round %d, %d scan inputs under %.1f ps, or %s ps for the %d that scan ports feed" $round \
      [expr {[llength $missed] / 2}] $margin [expr {[dict size $port_fed] ? $::shift_port_hold_margin : "-"}] \
      [dict size $port_fed]]
    if {[llength $missed] == 0} {
      break
    }
    foreach {pin slack} $missed {
      # the smallest cell, then larger ones as rounds go by
      set cell [lindex $cells [expr {min($round, [llength $cells] - 1)}]]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name shift_hold -net_name shift_hold_net
      incr added
    }
    {*}$parasitics
  }
  puts "shift hold: $added delay cells"
  read_constraints_after_tree $parasitics
}

# slew and load on the scan enable tree, which mode func holds constant and so hides from repair. The ECO
# stage lifts scan_en's constant around its repair too. A level may list more such ports for this design
# repair alone (scan_constant_ports): the top's test_mode tree read 346.9 ps against 320 ps at sign-off
# while repair saw it constant
proc scan_constant_ports {} {
  return [expr {[info exists ::scan_constant_ports] ? $::scan_constant_ports : {scan_en}}]
}

# with scan_repair_slew_margin (percent) that repair keeps that much of each slew limit in hand: on the
# top's test_mode tree sign-off read 344.9 ps where the flow's routed estimate had 309.9 ps
proc repair_scan_enable {} {
  set ports [get_ports [scan_constant_ports]]
  unset_case_analysis $ports
  if {[info exists ::scan_repair_slew_margin]} {
    repair_design -slew_margin $::scan_repair_slew_margin
  } else {
    repair_design
  }
  set_case_analysis 0 $ports
}

# hold with a margin of its own at the partitions' inputs that a level's input ports feed through buffers
# alone (partition_input_hold_margin, in ps): such a path starts at the port's budget, counted from the
# mean register clock arrival, and ends on a partition's register, whose clock the level times only
# through the partition's view. Flat timing on sign-off's parasitics read cmd_valid into the core's skid
# registers 10.8 ps worse at the fast corner than the top's own timing did
proc port_fed_partition_inputs {} {
  set found {}
  set queue {}
  set skip [concat [scan_constant_ports] {test_mode}]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && ($name ni $skip) && ![string match {scan_in\[*} $name]} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc repair_partition_input_hold {parasitics margin cells} {
  set pins {}
  foreach iterm [port_fed_partition_inputs] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set missed {}
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $margin} {
        lappend missed $pin
      }
    }
    puts [format "partition input hold: round %d, %d of %d port-fed partition inputs under %.1f ps" $round \
      [llength $missed] [llength $pins] $margin]
    if {[llength $missed] == 0} {
      break
    }
    foreach pin $missed {
      set cell [lindex $cells [expr {min($round, [llength $cells] - 1)}]]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name input_hold -net_name input_hold_net
      incr added
    }
    {*}$parasitics
  }
  puts "partition input hold: $added delay cells"
}

# a module's cells in a flat netlist: its named cells (mostly registers), and the unnamed gates that
# synthesis left between them, found by walking from the named cells through unnamed gates on nets of
# small fanout, up to a depth. A gate reached from two modules joins neither.
proc module_cells {prefix {depth 24} {max_fanout 16}} {
  set block [ord::get_db_block]
  set seeds {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      lappend seeds $inst
    }
  }
  set owner [dict create]
  foreach inst $seeds {
    dict set owner [$inst getName] $prefix
  }
  set frontier $seeds
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          set name [$cell getName]
          if {[dict exists $owner $name]} {
            continue
          }
          set master [$cell getMaster]
          if {[$master isBlock] || [$master isSequential] || [regexp {^u_} $name] || [regexp {\.} $name]} {
            continue
          }
          dict set owner $name $prefix
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  set cells {}
  dict for {name module} $owner {
    lappend cells [$block findInst $name]
  }
  return $cells
}

# cells of a module held to a channel: each entry names the instance prefix, the partition on the
# channel's west side, the half of its edge (north or south) and the partition on the east side. The box
# runs from the west partition's middle to the far end of the east one, and is inclusive, so that clock,
# repair and hold buffers on the same nets can join the cells there.
proc create_placement_regions {} {
  create_edge_regions
  if {![info exists ::placement_regions]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set seen [dict create]
  foreach {prefix west half east} $::placement_regions {
    set members($prefix) [module_cells $prefix]
    foreach inst $members($prefix) {
      dict incr seen [$inst getName]
    }
  }
  foreach {prefix west half east} $::placement_regions {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set halo [expr {int(round($::macro_halo * $dbu))}]
    set x0 [expr {[$west_box xMax] + $halo}]
    set x1 [expr {[$east_box xMin] - $halo}]
    set middle [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
    if {$half eq "north"} {
      set y0 $middle
      set y1 [expr {max([$west_box yMax], [$east_box yMax])}]
    } else {
      set y0 [expr {min([$west_box yMin], [$east_box yMin])}]
      set y1 $middle
    }
    set region [odb::dbRegion_create $block ${prefix}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region ${prefix}_group]
    set count 0
    set shared 0
    foreach inst $members($prefix) {
      if {[dict get $seen [$inst getName]] == 1} {
        $group addInst $inst
        incr count
      } else {
        incr shared
      }
    }
    if {$count == 0} {
      error "placement regions: no cells under $prefix"
    }
    puts [format "placement regions: %d cells of %s (%d shared and left free) in x %.2f to %.2f, y %.2f to %.2f um" \
      $count $prefix $shared \
      [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

# registers whose names match a pattern, held in a strip along one edge of the core (edge_regions: pattern,
# edge, depth in um), for output registers that timing-driven placement with ideal clocks pulls inwards
proc create_edge_regions {} {
  if {![info exists ::edge_regions]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach {pattern edge depth} $::edge_regions {
    set reach [expr {int(round($depth * $dbu))}]
    switch $edge {
      west {lassign [list [$core xMin] [$core yMin] [expr {[$core xMin] + $reach}] [$core yMax]] x0 y0 x1 y1}
      east {lassign [list [expr {[$core xMax] - $reach}] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1}
      north {lassign [list [$core xMin] [expr {[$core yMax] - $reach}] [$core xMax] [$core yMax]] x0 y0 x1 y1}
      south {lassign [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $reach}]] x0 y0 x1 y1}
      default {error "edge regions: no edge $edge"}
    }
    set name "edge_[regsub -all {[^A-Za-z0-9]} $pattern _]"
    set region [odb::dbRegion_create $block ${name}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region ${name}_group]
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      error "edge regions: no register matches $pattern"
    }
    puts [format "edge regions: %d registers of %s within %.1f um of the %s edge" $count $pattern $depth $edge]
  }
}

# the regions hold cells only through global placement: the tree builder and repair keep their new cells
# out of any region, and these must stand beside the cells in the channel
proc release_placement_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

# the database for the next stage, and a DEF for pictures and checks in other tools
proc checkpoint {name} {
  write_def $::build_dir/$name.def
  write_db $::build_dir/$name.odb.tmp
  file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
}

proc report_stage {name} {
  set cells 0
  set slvt 0
  set taps 0
  set macros 0
  set cell_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  sta::redirect_file_begin $::build_dir/reports/$name.txt
  puts [format "cells %d, SLVT %.1f%%, cell area %.0f um2, taps and end caps %d, macros %d" $cells \
    [expr {100.0 * $slvt / max($cells, 1)}] [expr {$cell_area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}] $taps $macros]
  report_design_area
  report_tns
  report_wns
  report_worst_slack -min
  if {[info exists ::corner_names]} {
    foreach corner $::corner_names {
      set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack]
      puts [format "worst slack min %s %s" $corner \
        [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]]
    }
  }
  if {[string match 5_* $name] || [string match 6_* $name]} {
    puts "routed [expr {[design_is_routed] ? {yes} : {no}}]"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
  sta::redirect_file_end
}

# slack at each corner and the clock tree, once clocks are propagated
proc report_corners {name} {
  sta::redirect_file_begin $::build_dir/reports/${name}_corners.txt
  report_tns -min
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner
    report_checks -path_delay min -corner $corner
  }
  sta::redirect_file_end
}

# cells the placer and repair must not add: the platform's weak cells and scan cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
# fillers of every threshold voltage, since the filler beside a cell must match its implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
