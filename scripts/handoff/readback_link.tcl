set task $::env(READBACK_TASK)
set level $::env(LEVEL)
set report_file $::env(READBACK_OUT)
set lines {}
set failures 0

proc result {verdict item detail} {
  global lines failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend lines [format "%-4s %-22s %s" $verdict $item $detail]
}

proc finish {} {
  global lines failures report_file
  set stream [open $report_file w]
  puts $stream [join $lines "\n"]
  close $stream
  puts [join $lines "\n"]
  exit [expr {$failures > 0}]
}

# a read or link that fails ends the read-back
proc need {item script} {
  if {[catch {uplevel 1 $script} message]} {
    result FAIL $item [lindex [split $message "\n"] 0]
    finish
  }
}

need lef {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(READBACK_LEFS)] {
    read_lef $lef
  }
}
need liberty {
  foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
  }
}

# the abstract as the tool read it
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  result FAIL lef "no macro $level in $::env(READBACK_LEF)"
  finish
}
set pins [dict create]
set shapeless {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [$mterm getIoType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    lappend shapeless [$mterm getName]
  }
}
if {[llength $shapeless] > 0} {
  result FAIL lef-pins "[llength $shapeless] pins without a shape on a layer: [lrange $shapeless 0 4]"
} else {
  result PASS lef-pins "[dict size $pins] pins of $level, each with shapes on a layer"
}

# obstructions: every routing layer of the abstract, and at the top the reserved tracks left open
set obstructed [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructed [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [dict exists $obstructed [$layer getName]]} {
    lappend routing [$layer getName]
  }
}
result PASS lef-obstructions "obstructed layers [join $routing {, }]"
if {[info exists ::env(READBACK_LAYERS)] && [join $routing] ne [join $::env(READBACK_LAYERS)]} {
  result FAIL lef-layers "the abstract obstructs [join $routing {, }], expected [join $::env(READBACK_LAYERS) {, }]"
}
# the reserved tracks as the layout session found them in the floorplan's track grid
set reserved {}
if {[info exists ::env(READBACK_PINS)]} {
  set stream [open $::env(READBACK_PINS)]
  foreach line [split [read $stream] "\n"] {
    if {[lindex [split $line "\t"] 0] eq "reserved"} {
      set reserved [lrange [split $line "\t"] 1 end]
    }
  }
  close $stream
}
if {[llength $reserved] > 0} {
  lassign $reserved layer first step width spacing
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set half [expr {round(($width / 2 + $spacing) * $dbu)}]
  set boxes [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] : {}}]
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set size_x [$master getWidth]
  set size_y [$master getHeight]
  set blocked 0
  set tracks 0
  # a reserved track is open when no obstruction comes nearer than the spacing to a wire of minimum width on it
  for {set x [expr {round($first * $dbu)}]} {$x <= $size_x} {incr x [expr {round($step * $dbu)}]} {
    incr tracks
    foreach box $boxes {
      if {[lindex $box 0] < $x + $half && [lindex $box 2] > $x - $half} {
        incr blocked
        break
      }
    }
  }
  # and the rest of the layer is covered: every stretch left open lies on a reserved track
  set gaps 0
  set reach 0
  set step_dbu [expr {round($step * $dbu)}]
  set first_dbu [expr {round($first * $dbu)}]
  set stretches {}
  foreach box [lsort -integer -index 0 $boxes] {
    if {[lindex $box 1] > 0 || [lindex $box 3] < $size_y} {
      incr gaps
    }
    if {[lindex $box 0] > $reach} {
      lappend stretches [list $reach [lindex $box 0]]
    }
    set reach [expr {max($reach, [lindex $box 2])}]
  }
  if {$reach < $size_x} {
    lappend stretches [list $reach $size_x]
  }
  foreach stretch $stretches {
    lassign $stretch low high
    set track [expr {$first_dbu + round((($low + $high) / 2.0 - $first_dbu) / $step_dbu) * $step_dbu}]
    if {$low < $track - $half || $high > $track + $half} {
      incr gaps
    }
  }
  if {$tracks == 0 || $blocked > 0 || $gaps > 0} {
    result FAIL lef-reserved "$blocked of $tracks reserved $layer tracks obstructed, $gaps gaps in the rest of $layer"
  } else {
    result PASS lef-reserved "$tracks reserved $layer tracks open, every [format %.3f $step] um from x [format %.3f $first] um; the rest of $layer obstructed"
  }
}

switch $task {
  netlist {
    # the netlist against the abstract
    need netlist { read_verilog $::env(READBACK_NETLIST) }
    need link { link_design $level }
    set block [ord::get_db_block]
    set ports [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [$bterm getIoType]
      }
    }
    set signal_pins [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set signal_pins [$mterm getName] [$mterm getIoType]
      }
    }
    set differ {}
    foreach name [lsort -unique [concat [dict keys $ports] [dict keys $signal_pins]]] {
      set in_netlist [expr {[dict exists $ports $name] ? [dict get $ports $name] : "none"}]
      set in_lef [expr {[dict exists $signal_pins $name] ? [dict get $signal_pins $name] : "none"}]
      if {$in_netlist ne $in_lef} {
        lappend differ "$name ($in_netlist in the netlist, $in_lef in the abstract)"
      }
    }
    if {[llength $differ] > 0} {
      result FAIL netlist-ports "[llength $differ] ports differ: [join [lrange $differ 0 3] {; }]"
    } else {
      result PASS netlist-ports "[dict size $ports] ports, names and directions as in the abstract"
    }
    set cells 0
    set blocks 0
    foreach inst [$block getInsts] {
      incr cells
      if {[[$inst getMaster] isBlock]} {
        incr blocks
      }
    }
    result PASS netlist-link "$cells instances linked, $blocks of them macros or partitions"
  }

  supply {
    # the supply pins of the abstract are ports of the netlist, and every cell's supply pins are tied
    need netlist { read_verilog $::env(READBACK_NETLIST) }
    need link { link_design $level }
    set block [ord::get_db_block]
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      }
    }
    set absent {}
    foreach name $supplies {
      if {[$block findBTerm $name] eq "NULL"} {
        lappend absent $name
      }
    }
    # the reader ties a supply pin only where the cell's Liberty view has it, which the SRAM and partition views
    # lack: those instances are read from the netlist's text
    set open {}
    set tied 0
    set text ""
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $supplies} {
          incr tied
          continue
        }
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell ne "NULL" && [$cell find_liberty_port $pin] ne "NULL"} {
          lappend open "[$inst getName]/$pin"
          continue
        }
        if {$text eq ""} {
          set stream [open $::env(READBACK_NETLIST)]
          set text [read $stream]
          close $stream
        }
        set name [$inst getName]
        set written [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\[string map {\\ {}} $name] "}]
        set start [string first "$written (" $text]
        set end [string first ");" $text $start]
        if {$start >= 0 && [regexp "\\.$pin\\((VDD|VSS)\\)" [string range $text $start $end] -> net_name] && $net_name in $supplies} {
          incr tied
        } else {
          lappend open "$name/$pin"
        }
      }
    }
    if {[llength $supplies] == 0 || [llength $absent] > 0 || [llength $open] > 0 || $tied == 0} {
      result FAIL netlist-supply "supply pins of the abstract {$supplies}, not ports of the netlist {$absent}; $tied cell supply pins tied, [llength $open] not: [lrange $open 0 3]"
    } else {
      result PASS netlist-supply "supply ports [join $supplies {, }], $tied cell supply pins tied to them, none open"
    }
  }

  wrapper {
    # the abstract and the timing view as the level above sees them, through one instance
    need netlist { read_verilog $::env(READBACK_NETLIST) }
    need link { link_design ${level}_wrapper }
    set inst [[ord::get_db_block] findInst u_$level]
    if {$inst eq "NULL"} {
      result FAIL wrapper-link "no instance u_$level"
      finish
    }
    set open {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [[$iterm getMTerm] getName]
      }
    }
    set liberty [sta::find_liberty_cell $level]
    if {$liberty eq "NULL"} {
      result FAIL wrapper-liberty "no Liberty cell $level"
    }
    if {[llength $open] > 0} {
      result FAIL wrapper-link "[llength $open] pins of u_$level left open: [lrange $open 0 4]"
    } else {
      result PASS wrapper-link "u_$level linked with the abstract and the $::env(READBACK_CORNER) Liberty view, every signal pin connected"
    }
  }
}
finish
