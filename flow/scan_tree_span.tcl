# repeaters on long wires of the trees that the scan constants drive (scan_constant_ports), on the routed
# layout. Both modes hold those ports constant, so their trees carry no timed path, but sign-off still judges
# their slew. The top's test_mode tree crosses from the west column to the east strip under bank 3, where no
# row lies for 363 um. Sign-off's extraction read that one wire at 306.9 ps against 320 ps in release 1.0
# and at 348.6 ps on a top rebuilt on partition views from OpenROAD's extraction (runs/027, trial 2), and
# rerouting it alone on that layout gave 412 and 474 ps: which layers it takes and beside which neighbours
# decides, and the router's own extraction reads it lighter (runs/028). So a wire whose far loads lie more
# than scan_tree_max_span (um, Manhattan) from its driver gets a chain of repeaters (scan_tree_span_cell),
# each on a row and each hop within three quarters of that span, found on a grid of the squares that rows
# cross: the chain may go round a partition, through the channels between banks. Only the new cells move,
# and only the nets that they cut are routed again.
proc scan_tree_point {object} {
  if {[catch {$object getAvgXY} xy] || [lindex $xy 0] == 0} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $xy 1 2]
}

proc scan_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach port [scan_constant_ports] {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# the centres of the grid squares (grid um on a side) that rows cross
proc scan_tree_row_squares {grid} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set squares {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $grid)}]
    for {set x [expr {int([$box xMin] / double($dbu) / $grid)}]} {$x <= int([$box xMax] / double($dbu) / $grid)} {incr x} {
      dict set squares "$x,$y" [list [expr {($x + 0.5) * $grid}] [expr {($y + 0.5) * $grid}]]
    }
  }
  return [dict values $squares]
}

# the shortest chain of sites from (x0, y0) to (x1, y1) whose hops are at most span long, each hop
# costing penalty um on top of its length; the sites between the ends, or an error if none reaches
proc scan_tree_chain {sites x0 y0 x1 y1 span penalty} {
  set n [llength $sites]
  set cost {}
  set previous {}
  set open {}
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $sites $i] x y
    set d [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$d <= $span} {
      dict set cost $i [expr {$d + $penalty}]
      dict set previous $i -1
      dict set open $i 1
    }
  }
  set done {}
  set best ""
  set best_cost Inf
  while {[dict size $open] > 0} {
    set u ""
    set u_cost Inf
    dict for {i -} $open {
      if {[dict get $cost $i] < $u_cost} {
        set u $i
        set u_cost [dict get $cost $i]
      }
    }
    if {$u_cost >= $best_cost} {
      break
    }
    dict unset open $u
    dict set done $u 1
    lassign [lindex $sites $u] ux uy
    set to_end [expr {abs($ux - $x1) + abs($uy - $y1)}]
    if {$to_end <= $span && $u_cost + $to_end < $best_cost} {
      set best $u
      set best_cost [expr {$u_cost + $to_end}]
    }
    for {set i 0} {$i < $n} {incr i} {
      if {[dict exists $done $i]} {
        continue
      }
      lassign [lindex $sites $i] x y
      set d [expr {abs($x - $ux) + abs($y - $uy)}]
      if {$d > $span} {
        continue
      }
      set c [expr {$u_cost + $d + $penalty}]
      if {![dict exists $cost $i] || $c < [dict get $cost $i]} {
        dict set cost $i $c
        dict set previous $i $u
        dict set open $i 1
      }
    }
  }
  if {$best eq ""} {
    error "scan tree span: no chain of sites within $span um reaches ($x1, $y1) from ($x0, $y0)"
  }
  set chain {}
  for {set i $best} {$i >= 0} {set i [dict get $previous $i]} {
    set chain [linsert $chain 0 [lindex $sites $i]]
  }
  return $chain
}

proc split_scan_tree_spans {max_span cell grid route_args} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set sites {}
  set added {}
  global_route -start_incremental
  foreach net [scan_tree_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # a port's own net has no cell to drive it: its first repeaters stand beside the port
    if {$driver eq ""} {
      continue
    }
    lassign [scan_tree_point $driver] dx dy
    set dx [expr {$dx / $dbu}]
    set dy [expr {$dy / $dbu}]
    set far {}
    set longest 0
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [scan_tree_point $iterm] x y
      set x [expr {$x / $dbu}]
      set y [expr {$y / $dbu}]
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set longest [expr {max($longest, $distance)}]
      if {$distance > $max_span} {
        lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    if {[llength $sites] == 0} {
      set sites [scan_tree_row_squares $grid]
    }
    set n [llength $far]
    # hops of three quarters of the span, so that a repeater that legalization moves stays within it
    set chain [scan_tree_chain $sites $dx $dy [expr {$sx / $n}] [expr {$sy / $n}] [expr {0.75 * $max_span}] $grid]
    puts [format "scan tree span: %s drives %d loads up to %.1f um away; %d repeaters" \
      [[$driver getInst] getName] $n $longest [llength $chain]]
    # from the loads back to the driver
    set loads $far
    foreach site [lreverse $chain] {
      set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $site \
        -buffer_name scan_span -net_name scan_span_net]
      set name [get_full_name $inst]
      puts [format "scan tree span:   %s at (%.1f, %.1f)" $name {*}$site]
      lappend added [$block findInst $name]
      set loads [get_pins $name/A]
    }
  }
  puts "scan tree span: [llength $added] repeaters"
  if {[llength $added] == 0} {
    global_route -end_incremental
    return
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    set location [$inst getLocation]
    puts [format "scan tree span:   %s placed at (%.1f, %.1f)" [$inst getName] \
      [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
