# scan enable as a shallow tree of buffers over clusters of its pins, in place of the chains that design repair left
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# the old buffers, delay cells and inverters go, and every pin comes back to the port's net
set sinks {}
set old_cells {}
set queue [list [list $scan_enable 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINVDC|HB\d)x} $master -> kind]} {
      lappend old_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind in {INV CKINVDC} ? !$inverted : $inverted}]]
        }
      }
    } elseif {$inverted} {
      error "scan enable tree: [$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  $iterm connect $scan_enable
}

# halves along the longer side until a group fits one buffer
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]]
}

# a partition's pin gets a buffer of its own beside it, because the pin's slew limit comes from the
# partition's view and a shared buffer's longer wire left bank 3's pin over it at sign-off
if {![info exists scan_enable_pin_buffer]} {
  set scan_enable_pin_buffer [lindex $scan_enable_buffers 0]
}
set pin_buffer_master [[ord::get_db] findMaster $scan_enable_pin_buffer]
set pin_buffers 0
set held {}
set points {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set inst [odb::dbInst_create $block $pin_buffer_master "scan_enable_pin_buffer_$pin_buffers"]
    set net [odb::dbNet_create $block "scan_enable_pin_$pin_buffers"]
    $inst setLocation [$box xCenter] [$box yCenter]
    $inst setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm Y] connect $net
    set iterm [$inst findITerm A]
    $iterm connect $scan_enable
    lappend held $net
    incr pin_buffers
  }
  lappend points [list $iterm [$box xCenter] [$box yCenter]]
}

# levels of buffers from the pins up, each buffer on the pin nearest its group's centre
set level 0
set buffer_count 0
while {[llength $points] > $scan_enable_fanout} {
  set master [[ord::get_db] findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
  set next_points {}
  set index 0
  foreach group [split_groups $points $scan_enable_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    set nearest [lindex [lsort -real -index 0 [lmap point $group {
      list [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}] [lindex $point 1] [lindex $point 2]
    }]] 0]
    set inst [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
    $inst setPlacementStatus PLACED
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    set input [$inst findITerm A]
    $input connect $scan_enable
    lappend next_points [list $input [lindex $nearest 1] [lindex $nearest 2]]
    incr index
    incr buffer_count
  }
  set points $next_points
  incr level
}
# the nets from the pin buffers are held through later repair, which otherwise took such a buffer away and
# left bank 3's pin on a shared one. Held instances would stop repair when it moves their input.
foreach net $held {
  $net setDoNotTouch 1
}
global_connect
puts "scan enable tree: [llength $sinks] pins, [llength $old_cells] old cells removed, $pin_buffers partition pin buffers, $buffer_count buffers in $level levels"
