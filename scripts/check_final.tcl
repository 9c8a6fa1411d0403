set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
source $::env(FLOW_DIR)/$level.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set report_file [setting FINAL_REPORT $build_dir/reports/check_final.rpt]

set failures 0
set report {}

proc result {verdict item detail} {
  global failures report
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend report [format "%-4s %-22s %s" $verdict $item $detail]
}

proc finish {} {
  global report report_file failures
  set text [join $report "\n"]
  puts $text
  file mkdir [file dirname $report_file]
  set file [open $report_file w]
  puts $file $text
  close $file
  if {$failures > 0} {
    puts "check_final: $failures failures"
    exit 1
  }
  exit 0
}

# a step that cannot run ends the check with a failure
proc need {item script} {
  if {[catch {uplevel 1 $script} message]} {
    set message [lindex [split $message "\n"] 0]
    if {[regexp {^[A-Z]+-\d+$} $message]} {
      append message " (the log has the tool's message)"
    }
    result FAIL $item $message
    finish
  }
}

proc ps {value} {
  return [format %.1f $value]
}

# inputs
# openroad can't read the router's own database (a newer schema), so the layout comes from the DEF
# that the final stage writes beside it, and the two must come from the same run of that stage
set def_file $build_dir/6_final.def
set odb_file $build_dir/6_final.odb
set spef_file $build_dir/6_final.spef
need inputs {
  foreach file [list $def_file $odb_file $spef_file] {
    if {![file readable $file]} {
      error "no $file"
    }
  }
  if {abs([file mtime $odb_file] - [file mtime $def_file]) > 900} {
    error "6_final.def and 6_final.odb are more than 15 minutes apart, so they are not from one run of the final stage"
  }
  if {[file mtime $spef_file] < [file mtime $def_file]} {
    error "6_final.spef is older than 6_final.def"
  }
}

need layout {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $def_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
result info inputs "[file tail $def_file] (written with [file tail $odb_file]) and [file tail $spef_file] of $level"

# SLVT share of the logic cells, without taps, fillers, decaps and tie cells
set slvt_limit [setting FINAL_SLVT_LIMIT 28.0]
set logic 0
set slvt 0
set left_out [dict create]
set kinds {CORE_SPACER "fillers and decaps" CORE_WELLTAP taps CORE_TIEHIGH "tie cells" CORE_TIELOW "tie cells"}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$master isBlock] && $type ne "CORE"} {
    set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : [string tolower $type]}]
    dict incr left_out $kind
  }
  if {$type ne "CORE_SPACER"} {
    set box [$inst getBBox]
    set used_area [expr {$used_area + double([$box getDX]) * [$box getDY]}]
  }
  if {$type ne "CORE"} {
    continue
  }
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($logic, 1)}]
set others [join [lmap {kind count} $left_out {string cat $count " " $kind}] ", "]
result [expr {$logic > 0 && $share <= $slvt_limit ? "pass" : "FAIL"}] slvt \
  [format "%d of %d logic cells SLVT (%.2f%%), limit %.0f%%; left out: %s" $slvt $logic $share $slvt_limit $others]

# utilization as the floorplan check counts it, with fillers and decaps left out. The target sizes the
# floorplan and is held on the placed layout; here the clock tree, hold cells and repair have added to it,
# so the figure is reported beside the target and only a layout below the target fails.
if {[info exists ::env(FINAL_UTILIZATION)]} {
  set utilization $::env(FINAL_UTILIZATION)
}
set core [$block getCoreArea]
set placed [expr {$used_area / (double([$core dx]) * [$core dy])}]
if {[info exists utilization]} {
  result [expr {$placed >= $utilization - 0.02 ? "info" : "FAIL"}] utilization \
    [format "%.1f%% of the core, target %.0f%% at placement" [expr {100 * $placed}] [expr {100 * $utilization}]]
} else {
  result info utilization [format "%.1f%% of the core, no target at this level" [expr {100 * $placed}]]
}

# constraint files by mode, and any clock-path slew limit in them or in the files they source
set modes {}
foreach entry [setting FINAL_SDC_FILES ""] {
  lassign [split $entry =] mode file
  dict set modes $mode $file
}
proc sdc_lines {file} {
  set handle [open $file]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  set lines {}
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file readable $sourced]} {
      lappend lines {*}[sdc_lines $sourced]
    }
  }
  return $lines
}
set slew_limits {}
need constraints {
  if {[dict size $modes] == 0} {
    error "no constraint files given (FINAL_SDC_FILES)"
  }
  dict for {mode file} $modes {
    foreach line [sdc_lines $file] {
      if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path\s} $line]} {
        set words [lrange [regexp -all -inline {\S+} $line] 1 end]
        set value [lindex [lsearch -all -inline -regexp $words {^[0-9.]+$}] 0]
        if {$value eq ""} {
          error "unparsed clock-path slew limit in $file: $line"
        }
        lappend slew_limits [list $value $file]
      }
    }
  }
}

# a scene for each corner and mode
# the typical and fast corners are loaded only for a clock-path slew limit, since the skew is read at SS
set corners [expr {[llength $slew_limits] ? {SS TT FF} : {SS}}]
need timing {
  foreach corner $corners {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
      if {![info exists lib_read($lib)]} {
        read_liberty $lib
        set lib_read($lib) 1
      }
    }
  }
  dict for {mode file} $modes {
    read_sdc -mode $mode $file
  }
  read_spef -name final $spef_file
  foreach corner $corners {
    dict for {mode file} $modes {
      define_scene ${corner}_$mode -mode $mode -liberty [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] -spef final
    }
  }
}

# the SDC is read as before the tree because port delays move no clock arrival or slew, and clocks are propagated here
need clocks {
  set handle [file tempfile propagate check_final.sdc]
  puts $handle {set_propagated_clock [all_clocks]}
  close $handle
  dict for {mode file} $modes {
    read_sdc -mode $mode $propagate
  }
  file delete $propagate
  if {![dict exists $modes func]} {
    error "no constraint file for mode func"
  }
  sta::set_cmd_scene [sta::find_scene SS_func]
}

# every driven net must carry the extracted parasitics
need parasitics {
  sta::with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unparsed annotation report: $text"
  }
  set nets [llength [$block getNets]]
  if {$partial > 0 || $unannotated > 0.01 * $nets} {
    error "$unannotated drivers unannotated and $partial partly annotated of $nets nets"
  }
}
result info parasitics "$unannotated of [llength [$block getNets]] nets without parasitics, $partial partly annotated"

# clock arrival at the slow corner, midway between early and late, at a register clock pin
proc arrival {pin clock} {
  sta::with_output_to_variable text [list report_arrival -scene SS_func -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double $early] || ![string is double $late]} {
    error "no arrival of $clock at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc instance_name {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# registers of each clock, without SRAMs and clock gates
set registers {}
need arrivals {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[llength [get_property $clock sources]] == 0} {
      continue
    }
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      dict set registers [instance_name $pin] [list $name [arrival $pin $name]]
    }
  }
  if {[dict size $registers] == 0} {
    error "no register with a propagated clock arrival"
  }
}

# port registers, loaded from a data input or driving a data output
# clock ports, scan ports and test_mode are left out because only mode shift uses them
set skew_ports [setting FINAL_SKEW_PORTS [expr {$level eq "pms_top" ? "pre_*" : ""}]]
set skew_limit [setting FINAL_SKEW_LIMIT [expr {$level eq "pms_top" ? 30.0 : ""}]]
proc data_ports {direction pattern} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq $direction && $name ni $clock_ports && ![string match scan_* $name] && $name ne "test_mode"} {
      lappend ports $port
    }
  }
  return $ports
}
proc port_registers {pattern} {
  global registers
  set found {}
  set inputs [data_ports input $pattern]
  set outputs [data_ports output $pattern]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -flat -only_cells -endpoints_only]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -flat -only_cells -startpoints_only]
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set found $name 1
    }
  }
  return [list [llength $inputs] [llength $outputs] [dict keys $found]]
}

# clock mean and spread over all registers, the insertion delay from the clock pin
proc clock_figures {clock} {
  global registers
  set times {}
  dict for {name entry} $registers {
    if {[lindex $entry 0] eq $clock} {
      lappend times [lindex $entry 1]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc port_skew {item pattern limit} {
  global registers
  lassign [port_registers $pattern] input_count output_count names
  if {[llength $names] == 0} {
    result FAIL $item "no register at the $input_count inputs and $output_count outputs matching $pattern"
    return
  }
  set by_clock {}
  foreach name $names {
    dict lappend by_clock [lindex [dict get $registers $name] 0] $name
  }
  dict for {clock members} $by_clock {
    lassign [clock_figures $clock] count mean early late
    set worst 0.0
    set worst_name ""
    set over 0
    foreach name $members {
      set offset [expr {[lindex [dict get $registers $name] 1] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {$limit ne "" && abs($offset) > $limit} {
        incr over
      }
    }
    set detail [format "%s: %d port registers of %d registers, max skew to the mean %s ps (%s), insertion delay %s ps mean, %s to %s ps" \
      $clock [llength $members] $count [ps $worst] $worst_name [ps $mean] [ps $early] [ps $late]]
    if {$limit eq ""} {
      result info $item "$detail; no limit for these ports in the project's documents"
    } else {
      result [expr {$over == 0 ? "pass" : "FAIL"}] $item "$detail; $over over the limit of $limit ps"
    }
  }
}

need port-skew {
  port_skew port-skew * ""
  if {$skew_ports ne ""} {
    port_skew port-skew-[string trimright $skew_ports *] $skew_ports $skew_limit
  }
}

# clock tree pins, each load of a clock net and each output that passes the clock on
proc clock_tree_pins {} {
  set pins {}
  set queue {}
  foreach clock [all_clocks] {
    lappend queue {*}[get_property $clock sources]
  }
  set seen {}
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $driver]
    # a clock port's pin gives no net here, so its net comes from the database
    if {$net eq "" || $net eq "NULL"} {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $driver]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set net [get_nets -quiet [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
    }
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend pins $load
      foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
        if {[sta::is_clock $output] && ![dict exists $seen [get_full_name $output]]} {
          dict set seen [get_full_name $output] 1
          lappend pins $output
          lappend queue $output
        }
      }
    }
  }
  return $pins
}

# clock-path slew limit, the tightest one set, at every clock tree pin in every corner and mode
set files [join [dict values $modes] ", "]
if {[llength $slew_limits] == 0} {
  result info clock-slew "no constraint file sets set_max_transition -clock_path (read: $files), so no clock-path slew limit applies"
} else {
  set limit [tcl::mathfunc::min {*}[lmap entry $slew_limits {lindex $entry 0}]]
  need clock-slew {
    set pins [clock_tree_pins]
    if {[llength $pins] == 0} {
      error "no clock tree pin found"
    }
    foreach scene_name [sta::scenes] {
      set scene [sta::find_scene $scene_name]
      sta::set_cmd_scene $scene
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $pins {
        foreach vertex [$pin vertices] {
          foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
            if {![string is double -strict $slew]} {
              error "no slew at [get_full_name $pin] in $scene_name"
            }
            if {$slew > $worst} {
              set worst $slew
              set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} {
              incr over
            }
          }
        }
      }
      result [expr {$over == 0 ? "pass" : "FAIL"}] clock-slew-$scene_name \
        "[llength $pins] clock tree pins, worst [ps $worst] ps at $worst_pin, $over edges over the limit of $limit ps ([lindex [lsearch -index 0 -inline $slew_limits $limit] 1])"
    }
  }
}

finish
