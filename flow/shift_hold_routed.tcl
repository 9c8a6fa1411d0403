# Hold in mode shift on legs from input ports, on the routed layout. The core's settings inputs carry a
# minimum delay of 25 ps in mode func and none in mode shift, so the func repair leaves their legs short in
# mode shift: cfg_pilot_seq[217] into line 3's pilot_q of framing port 1 missed hold by 1.3 to 3.5 ps at FF in
# mode shift at sign-off, with its data pin shared by paths that have no setup slack to give (runs/029).
# Only the listed ports are taken, because a slower buffer on a leg that the top times into the partition
# narrows that leg's window there. A listed port's buffer is changed for the first delay cell of the list
# that brings the leg to the margin in mode shift, and kept only where mode func keeps setup_room of setup
# slack through it. Only the changed cells are placed, the others being LOCKED, and only their nets are
# routed again. Extraction drops the router's patches, so the layout is timed on the parasitics given until
# it is routed again, and extracted after that.

proc repair_routed_shift_hold {ports margin cells setup_room parasitics extract route_args} {
  set block [ord::get_db_block]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 1} {
      continue
    }
    regsub {\[[0-9]+\]$} [$bterm getName] {} bus
    if {[lsearch -exact $ports $bus] < 0} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }

  read_shift_mode $parasitics
  set chosen {}
  foreach inst $buffers {
    set pin [get_pins -quiet "[$inst getName]/A"]
    set before [get_property $pin slack_min]
    if {$pin eq "" || $before eq "" || $before >= $margin} {
      continue
    }
    set original [[$inst getMaster] getName]
    foreach cell $cells {
      replace_cell [$inst getName] $cell
      if {[get_property $pin slack_min] >= $margin} {
        break
      }
    }
    dict set chosen [$inst getName] [list $original $cell $before [get_property $pin slack_min]]
  }

  read_constraints_after_tree $parasitics
  set changed {}
  dict for {name choice} $chosen {
    lassign $choice original cell before after
    set setup [get_property [get_pins "$name/A"] slack_max]
    if {$setup eq "" || $setup < $setup_room} {
      replace_cell $name $original
      puts [format "routed shift hold: %s kept %s, shift hold %.1f ps, setup %s ps" $name $original $before $setup]
      continue
    }
    lappend changed [$block findInst $name]
    puts [format "routed shift hold: %s %s -> %s, shift hold %.1f -> %.1f ps (setup %.1f ps)" \
      $name $original $cell $before $after $setup]
  }
  puts "routed shift hold: [llength $changed] of [dict size $chosen] port buffers under $margin ps changed"
  if {[llength $changed] == 0} {
    return
  }

  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  read_constraints_after_tree $extract
}
