set kind $::env(READBACK_KIND)
set top $::env(READBACK_TOP)
set out_file $::env(READBACK_OUT)

proc finding {text} {
  puts "readback_timing: $text"
}

proc stop {text} {
  finding "FAIL $text"
  exit 1
}

# figures of the timer's own commands are in seconds, properties in the library's unit (ps)
proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f [sta::time_sta_ui $value]]
}

proc property_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

# every read must succeed; a message of the timer that names an error stops the session
proc need {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: [lindex [split $message "\n"] 0]"
  }
}

foreach lib $::env(READBACK_LIBS) {
  need "liberty $lib" { read_liberty $lib }
}
# the router reads the database that the views were written from, OpenSTA the hand-off netlist
if {[info exists ::env(READBACK_DB)] && $::env(READBACK_DB) ne ""} {
  need "database $::env(READBACK_DB)" { read_db $::env(READBACK_DB) }
} else {
  need "netlist $::env(READBACK_NETLIST)" { read_verilog $::env(READBACK_NETLIST) }
  need "link $top" { link_design $top }
}

# leaf cells with pins but without a timing model would leave their paths out; fillers and taps have neither
set unlinked 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    set pins [$instance pin_iterator]
    if {[$pins has_next]} {
      incr unlinked
    }
    $pins finish
  }
}
$iterator finish
if {$unlinked > 0} {
  stop "$unlinked leaf cells with pins but without a timing model"
}

# parasitics, with every loaded driver annotated
if {$kind ne "model"} {
  need "parasitics $::env(READBACK_SPEF)" { read_spef $::env(READBACK_SPEF) }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set loaded 0
  set loadless 0
  set partial 0
  set unparsed 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      set loads 0
      if {$net ni {"" NULL}} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads} {
        incr loaded
      } else {
        incr loadless
      }
    } elseif {[regexp {^ (\S+)$} $line] && $section eq "partial"} {
      incr partial
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      incr unparsed
    }
  }
  if {$section ne "partial" || $unparsed} {
    stop "the parasitic annotation report could not be read ($unparsed lines unparsed)"
  }
  finding "parasitics: $loaded loaded drivers without parasitics, $partial with part of their loads, $loadless drivers without loads"
  if {$loaded > 0 || $partial > 0} {
    stop "$loaded loaded drivers without parasitics and $partial with part of their loads in $::env(READBACK_SPEF)"
  }
}

need "constraints $::env(READBACK_SDC)" { read_sdc $::env(READBACK_SDC) }
set_propagated_clock [all_clocks]

# clock arrival at the registers of each clock, not at SRAMs or partitions
proc write_latency {file} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] > 0} {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $file "latency_$name [property_ps [tcl::mathfunc::min {*}$arrivals]] [property_ps $mean] [property_ps [tcl::mathfunc::max {*}$arrivals]]"
    }
  }
}

set file [open $out_file w]
if {$kind eq "netlist"} {
  write_latency $file
  foreach {check name} {max setup min hold} {
    set worst [sta::worst_slack_cmd $check]
    set total [sta::total_negative_slack_cmd $check]
    set failing [sta::endpoint_violation_count $check]
    puts $file "${name}_wns [ps $worst]"
    puts $file "${name}_tns [ps $total]"
    puts $file "${name}_fails $failing"
    finding "$name worst [ps $worst] ps, total [ps $total] ps, $failing failing endpoints"
  }
  # the paths of the level's own final report, each from its startpoint to its endpoint; a reference pin's
  # arrival is given at both ends of its range
  if {[info exists ::env(READBACK_PATHS)] && $::env(READBACK_PATHS) ne ""} {
    set stream [open $::env(READBACK_PATHS)]
    set listed [string trim [read $stream]]
    close $stream
    foreach line [split $listed "\n"] {
      lassign [split $line "\t"] check start end reference
      set ends {}
      foreach name [list $start $end] {
        set object [get_ports -quiet $name]
        if {$object eq ""} {
          set object [get_cells -quiet $name]
        }
        if {$object eq ""} {
          stop "$name of the final report is not in the netlist"
        }
        lappend ends $object
      }
      set found [find_timing_paths -from [lindex $ends 0] -to [lindex $ends 1] -path_delay $check \
        -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set slack none
      if {[llength $found] > 0} {
        set slack [property_ps [get_property [lindex $found 0] slack]]
      }
      set late none
      set early none
      if {$reference ne "-"} {
        set late [property_ps [get_property [get_pins $reference] arrival_max_rise]]
        set early [property_ps [get_property [get_pins $reference] arrival_min_rise]]
      }
      puts $file [join [list path $check $start $end $slack $late $early] "\t"]
    }
  }
  # ports that the timing views leave out, timed here with the level's own SDC
  if {[info exists ::env(READBACK_PORTS)]} {
    foreach name $::env(READBACK_PORTS) {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        stop "port $name is not in the netlist"
      }
      puts $file "port_$name [property_ps [get_property $port slack_max]] [property_ps [get_property $port slack_min]]"
    }
  }
} else {
  if {$kind eq "boundary"} {
    set figures [open $out_file.figures w]
    write_latency $figures
    close $figures
  }
  # the worst slack of every path through each data port
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    # supply ports, which the router's database holds, carry no timing
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      continue
    }
    # an input that reaches nothing, as an unread APB bit, has no path, whatever slack the timer gives it
    set net [get_nets -quiet $name]
    if {$direction eq "input" && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
      puts $file [join [list $name $direction none none] "\t"]
      continue
    }
    puts $file [join [list $name $direction \
      [property_ps [get_property $port slack_max]] [property_ps [get_property $port slack_min]]] "\t"]
  }
}
close $file
finding "$kind done"
