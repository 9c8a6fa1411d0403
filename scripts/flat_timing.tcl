set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set sdc_file $::env(FLAT_SDC)
set libs $::env(FLAT_LIBS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partitions $::env(FLAT_PARTITIONS)
set instances $::env(FLAT_INSTANCES)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set in_openroad [expr {[info commands read_lef] ne ""}]
set label "flat_timing $mode $corner"
set start [clock seconds]
file mkdir $out_dir

proc stop {reason} {
  puts "$::label: FAIL $reason"
  exit 1
}

proc region_of {name} {
  foreach instance [dict keys $::instances] {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

proc step {what} {
  puts "$::label: $what, [expr {[clock seconds] - $::start}] s"
}

proc ps {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# inputs
set missing {}
foreach file [concat $libs $sdc_file $top_netlist $top_spef] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
dict for {module files} $partitions {
  foreach file $files {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  stop "missing input: [join $missing {, }]"
}

# each SPEF is written after its netlist by the same stage, so an older one belongs to an earlier layout
set netlist_pairs [list pms_top [list $top_netlist $top_spef]]
dict for {module files} $partitions {
  lappend netlist_pairs $module $files
}
foreach {module files} $netlist_pairs {
  lassign $files netlist spef
  if {$spef ne "" && [file mtime $spef] < [file mtime $netlist]} {
    stop "$spef is older than $netlist"
  }
}

# libraries and netlists
foreach lib $libs {
  read_liberty $lib
}
if {$in_openroad} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
read_verilog $top_netlist
dict for {module files} $partitions {
  read_verilog [lindex $files 0]
}
if {$in_openroad} {
  link_design -hier pms_top
} else {
  link_design pms_top
}

# partition instances, each from its netlist and never from its timing view
dict for {instance module} $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    stop "instance $instance not found in pms_top"
  }
  # openroad's hierarchical link names each further copy of a module after its instance (pms_bank_u_bank1)
  set reference [get_property $cell ref_name]
  if {$reference ne $module && $reference ne "${module}_$instance"} {
    stop "$instance is a $reference, not a $module"
  }
  if {![get_property $cell is_hierarchical]} {
    stop "$instance is linked as a leaf cell, so a timing view was read in place of its netlist"
  }
}
dict for {module files} $partitions {
  foreach cell [get_cells -quiet -filter "ref_name =~ $module*" *] {
    if {![dict exists $instances [get_full_name $cell]]} {
      stop "[get_full_name $cell] is a $module without parasitics"
    }
  }
}

# every leaf cell with pins has a timing model; fillers and taps have neither
set unmodelled [dict create]
set leaf_count 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set leaf [$iterator next]
  if {[$leaf liberty_cell] ne "NULL"} {
    incr leaf_count
    continue
  }
  set pins [$leaf pin_iterator]
  if {[$pins has_next]} {
    dict incr unmodelled [get_property $leaf ref_name]
  }
  $pins finish
}
$iterator finish
if {[dict size $unmodelled]} {
  stop "cells without a timing model: $unmodelled"
}
step "linked, $leaf_count cells with timing models"

# parasitics
# the top goes first, since a top-level read starts each net's network afresh, and each partition then adds
# its part of the nets that cross its edge
set ::clock_tree_built 1
if {$top_spef ne ""} {
  read_spef $top_spef
}
dict for {instance module} $instances {
  set spef [lindex [dict get $partitions $module] 1]
  set file [open $spef]
  set head [read $file 4096]
  close $file
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne $module} {
    stop "$spef is not the parasitics of $module"
  }
  read_spef -path $instance $spef
}

step "parasitics read"

# annotation by region
# a driver without a load needs no wire (an adder's unused carry output), so only loaded drivers count
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set regions [concat top [dict keys $instances]]
foreach region $regions {
  set unannotated($region) 0
  set partial($region) 0
  set loadless($region) 0
}
set section ""
set unparsed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set region [region_of $name]
    if {$section eq "unannotated"} {
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      set loads 0
      if {$net ni {"" NULL}} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {![get_property $load is_hierarchical]} {
            incr loads
          }
        }
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads} {
        incr unannotated($region)
      } else {
        incr loadless($region)
      }
    } elseif {$section eq "partial"} {
      incr partial($region)
    } else {
      incr unparsed
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    incr unparsed
  }
}
if {$section ne "partial" || $unparsed} {
  stop "the parasitic annotation report could not be read ($unparsed lines unparsed)"
}

set annotation_report [open $out_dir/annotation.rpt w]
puts $annotation_report [format "%-8s %12s %12s %12s %8s" region unannotated partial no_load limit]
set over {}
foreach region $regions {
  set judged [expr {$region ne "top" || $top_spef ne ""}]
  set limit [expr {$judged ? $unannotated_limit : "none"}]
  puts $annotation_report [format "%-8s %12d %12d %12d %8s" $region $unannotated($region) $partial($region) $loadless($region) $limit]
  set missing $unannotated($region)
  if {$top_spef ne ""} {
    incr missing $partial($region)
  }
  if {$judged && $missing > $unannotated_limit} {
    lappend over "$region: $unannotated($region) loaded drivers without parasitics and $partial($region) with part of their loads"
  }
}
if {$top_spef eq ""} {
  puts $annotation_report "no top SPEF read: the top's nets are timed without wires, and nets across a partition edge"
  puts $annotation_report "have only their partition's part, so the top and every partial count are not judged"
}
close $annotation_report
if {[llength $over]} {
  stop "parasitics over the limit of $unannotated_limit per region: [join $over {; }]"
}

# page, staging and frame buffer SRAMs
# the top's constraints see no SRAM, since each sits in a partition; flat timing derates these typical-only
# views by 10% each way as the partitions' own constraints do, and sets it first so the SDC's read times it once
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $srams] != 2} {
  stop "the SRAM views fakeram_256x128 and fakeram_256x64 are not both loaded"
}
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# constraints, after the tree
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
step "constraints read"

# clock arrival at the rising-edge registers of clk by region, late arrivals, from which the levels' port budgets count
set arrival_report [open $out_dir/clock_arrival.rpt w]
puts $arrival_report [format "%-8s %9s %10s %10s %10s" region registers "mean ps" "min ps" "max ps"]
foreach region $regions {
  set arrivals($region) {}
}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[regexp {^-?[0-9.eE+-]+$} $arrival]} {
    lappend arrivals([region_of [get_full_name $pin]]) $arrival
  }
}
foreach region $regions {
  set values $arrivals($region)
  if {[llength $values] == 0} {
    stop "no clock arrival at the registers of $region"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $arrival_report [format "%-8s %9d %10.1f %10.1f %10.1f" $region [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $arrival_report
step "clock arrival by region written"

# checks of this corner
set checks {min}
if {$corner eq "SS"} {
  set checks {max min}
}
set partition_pins [get_pins [lmap instance [dict keys $instances] { string cat $instance /* }]]
set row [list $mode $corner]
if {"max" ni $checks} {
  lappend row - - - - -
}
set empty {}

foreach check $checks {
  set name [expr {$check eq "max" ? "setup" : "hold"}]

  # slack
  set worst [sta::worst_slack_cmd $check]
  set total [sta::total_negative_slack_cmd $check]
  set failing [sta::endpoint_violation_count $check]
  lappend row [ps $worst] [ps $total] $failing
  step "$name timed"
  puts [format "%s: %s worst slack %s ps, total negative slack %s ps, %d failing endpoints" \
    $label $name [ps $worst] [ps $total] $failing]

  report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/${name}_paths.rpt
  set file [open $out_dir/${name}_paths.rpt]
  set text [read $file]
  close $file
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    lappend empty ${name}_paths.rpt
  }

  # paths through a partition edge, the worst at each endpoint, by the regions they start and end in
  set ends [find_timing_paths -through $partition_pins -path_delay $check \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  step "$name paths through partition edges found"
  array unset edge_count
  array unset edge_failing
  array unset edge_worst
  foreach end $ends {
    set from [region_of [get_full_name [get_property $end startpoint]]]
    set to [region_of [get_full_name [get_property $end endpoint]]]
    set class "$from > $to"
    if {![info exists edge_count($class)]} {
      set edge_count($class) 0
      set edge_failing($class) 0
      set edge_worst($class) $end
    }
    incr edge_count($class)
    if {[get_property $end slack] < 0} {
      incr edge_failing($class)
    }
  }

  set crossing [open $out_dir/${name}_crossing.rpt w]
  puts $crossing [format "%-20s %9s %8s %10s  %s" "start > end" endpoints failing "worst ps" "edges of the worst path"]
  set worst_class ""
  foreach class [lsort [array names edge_count]] {
    set end $edge_worst($class)
    set slack [get_property $end slack]
    set edges {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      set region [region_of $pin_name]
      if {$previous ne "" && $region ne $previous} {
        if {$previous ne "top"} {
          lappend edges [get_full_name [get_nets -of_objects [get_pins $previous_name]]]
        }
        if {$region ne "top"} {
          lappend edges [get_full_name [get_nets -of_objects $pin]]
        }
      }
      set previous $region
      set previous_name $pin_name
    }
    puts $crossing [format "%-20s %9d %8d %10s  %s" $class $edge_count($class) $edge_failing($class) [format %.1f $slack] \
      [join [lsort -unique $edges] ", "]]
    if {$worst_class eq "" || $slack < $worst_slack} {
      set worst_class $class
      set worst_slack $slack
    }
  }
  puts $crossing ""
  close $crossing
  if {$worst_class eq ""} {
    lappend empty ${name}_crossing.rpt
    lappend row - -
  } else {
    lappend row [format %.1f $worst_slack] $worst_class
    puts "$label: $name worst partition-edge path [format %.1f $worst_slack] ps, $worst_class"
    report_checks -through $partition_pins -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out_dir/${name}_crossing.rpt
  }
}

if {[llength $empty]} {
  stop "empty report sections: [join $empty {, }]"
}

# summary row: mode, corner, then for each check worst, total, failing endpoints, worst edge path and its regions
set summary [open $out_dir/summary.txt w]
puts $summary [join $row "\t"]
close $summary
puts "$label: done"
