# scan ports beside the ends of their chains. The floorplan places the scan ports before the chains exist,
# so a chain could end hundreds of um along the edge from its port, and under a partition that wire has
# no room for a repeater. Each stitched chain's ports, and scan_en and test_mode, move to the bottom-edge
# track nearest their flops within the spans of the edge that no partition covers (scan_port_spans, in um),
# at least two tracks from any other pin.

# x of a port's pins in the layout: the driver for an output (the chain's last flop), else the mean of the
# loads (the chain's first flop, or every pin of a control)
proc scan_port_target {bterm} {
  set net [$bterm getNet]
  set xs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getBBox] xCenter]
    }
    lappend xs [[$iterm getBBox] xCenter]
  }
  if {[llength $xs] == 0} {
    error "scan ports: [$bterm getName] reaches no pin"
  }
  return [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}

proc place_scan_ports {names spans} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::pin_layer_vertical]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set spacing [expr {2 * $step}]

  # pins already on the bottom edge, other than those that move
  set occupied {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $names} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == 0} {
          lappend occupied [$box xMin] [$box xMax]
        }
      }
    }
  }

  set placed 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan ports: no port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width [$box dx]
    set height [$box dy]
    set target [scan_port_target $bterm]
    set best ""
    foreach span $spans {
      lassign $span low high
      set first [expr {int(ceil(($low * $dbu - $origin) / double($step)))}]
      set last [expr {int(floor(($high * $dbu - $origin) / double($step)))}]
      set start [expr {max($first, min($last, int(round(($target - $origin) / double($step)))))}]
      # outward from the track nearest the target, the first one clear of every other pin
      for {set offset 0} {$offset <= $last - $first} {incr offset} {
        set found ""
        foreach track [list [expr {$start - $offset}] [expr {$start + $offset}]] {
          if {$track < $first || $track > $last} {
            continue
          }
          set x [expr {$origin + $track * $step}]
          set clear 1
          foreach {xmin xmax} $occupied {
            if {$x + $width / 2 + $spacing > $xmin && $x - $width / 2 - $spacing < $xmax} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set found $x
            break
          }
        }
        if {$found ne ""} {
          if {$best eq "" || abs($found - $target) < abs($best - $target)} {
            set best $found
          }
          break
        }
      }
    }
    if {$best eq ""} {
      error "scan ports: no free track for $name"
    }
    place_pin -pin_name $name -layer $::pin_layer_vertical \
      -location [list [expr {double($best) / $dbu}] [expr {double($height) / 2 / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] -force_to_die_boundary
    lappend occupied [expr {$best - $width / 2}] [expr {$best + $width / 2}]
    puts [format "scan ports: %s at x %.3f um, its flops at %.3f um" $name [expr {double($best) / $dbu}] [expr {$target / $dbu}]]
    incr placed
  }
  return $placed
}

# spans of the bottom edge, in um, that no hardened block comes within reach of
proc free_bottom_spans {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $reach * $dbu} {
      continue
    }
    set low [expr {[$box xMin] - int($::macro_halo * $dbu)}]
    set high [expr {[$box xMax] + int($::macro_halo * $dbu)}]
    set next {}
    foreach span $spans {
      lassign $span a b
      if {$high <= $a || $low >= $b} {
        lappend next $span
        continue
      }
      if {$low > $a} {
        lappend next [list $a $low]
      }
      if {$high < $b} {
        lappend next [list $high $b]
      }
    }
    set spans $next
  }
  return [lmap span $spans {list [expr {double([lindex $span 0]) / $dbu}] [expr {double([lindex $span 1]) / $dbu}]}]
}
