source $::env(FLOW_DIR)/common.tcl

set task $::env(HANDOFF_TASK)
set source_dir $::env(HANDOFF_SRC)/$level
set out_dir $::env(HANDOFF_OUT)/$level
set work_dir $out_dir/work
file mkdir $work_dir

# the written SDC names the library of the driving cell, which differs by corner: the hand-off copy leaves it out
proc write_mode_sdc {file_name} {
  write_sdc -digits 4 $file_name.tmp
  set stream [open $file_name.tmp]
  set text [read $stream]
  close $stream
  set text [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell }]
  if {[regexp -line {^set_driving_cell .*-library} $text]} {
    error "a driving cell in $file_name keeps its library"
  }
  set stream [open $file_name w]
  puts -nonewline $stream $text
  close $stream
  file delete $file_name.tmp
}

# budgets count from the mean register clock arrival, so the SDC is read after the parasitics: those that the
# flow's own timing views of the level are written from (HANDOFF_PARASITICS)
proc read_mode {sdc} {
  set ::env(SDC_FILE) $sdc
  read_constraints
  read_constraints_after_tree [list read_spef $::source_dir/$::env(HANDOFF_PARASITICS)]
}

switch $task {
  layout {
    read_corner_libraries
    read_db $source_dir/6_final.odb
    read_mode [dict get $::env(HANDOFF_SDC_FILES) func]
    write_mode_sdc $out_dir/${level}_func.sdc

    write_verilog $out_dir/$level.v
    write_verilog -include_pwr_gnd $out_dir/${level}_pg.v
    write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef

    # pins with every shape, in um
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set file [open $work_dir/pins.tsv w]
    puts $file [join [list die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] "\t"]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $file [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
            [[$box getTechLayer] getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] "\t"]
        }
      }
    }

    # tracks of the reserved layer that the layout leaves free, for the abstract's openings
    if {[info exists reserved_layer]} {
      set layer [[ord::get_db_tech] findLayer $reserved_layer]
      set grid [$block findTrackGrid $layer]
      set origins {}
      set step 0
      for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
        lassign [$grid getGridPatternX $pattern] origin count step
        lappend origins $origin
      }
      set pitch [$layer getPitchX]
      if {$step != $reserved_period * $pitch || [llength $origins] != $reserved_period - 1} {
        error "the $reserved_layer tracks are not the floorplan's pattern of $reserved_period phases"
      }
      set first [tcl::mathfunc::min {*}$origins]
      set reserved {}
      for {set phase 0} {$phase < $reserved_period} {incr phase} {
        set x [expr {$first + $phase * $pitch}]
        if {$x ni $origins} {
          lappend reserved $x
        }
      }
      if {[llength $reserved] != 1} {
        error "no single free phase among the $reserved_layer tracks"
      }
      set x [lindex $reserved 0]
      while {$x - $step >= [$die xMin]} {
        set x [expr {$x - $step}]
      }
      puts $file [join [list reserved $reserved_layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $step] \
        [ord::dbu_to_microns [$layer getWidth]] [ord::dbu_to_microns [$layer getSpacing]]] "\t"]
    }
    close $file
  }

  mode {
    read_corner_libraries
    read_db $source_dir/6_final.odb
    read_mode [dict get $::env(HANDOFF_SDC_FILES) $::env(HANDOFF_MODE)]
    # HANDOFF_SDC_OUT: the constraints as read on other parasitics, which only the read-back uses
    if {[info exists ::env(HANDOFF_SDC_OUT)]} {
      write_mode_sdc $::env(HANDOFF_SDC_OUT)
    } else {
      write_mode_sdc $out_dir/${level}_$::env(HANDOFF_MODE).sdc
    }
  }

  timing {
    # one corner a session: with several loaded, a view takes the slow corner's clock to output
    set corner $::env(CORNER)
    set mode $::env(HANDOFF_MODE)
    foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_db $source_dir/6_final.odb

    # every set_driving_cell left out, because the view would otherwise count the driver into every arc, and
    # the level above sets its own drivers
    set stream [open [dict get $::env(HANDOFF_SDC_FILES) $mode]]
    set text [read $stream]
    close $stream
    set dropped [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text {} text]
    if {[regexp {set_driving_cell} $text]} {
      error "a set_driving_cell in the $mode SDC of $level is not on a line of its own"
    }

    # a port bounded with -ignore_clock_latency is left out of the view, together with its hold cut, because a
    # clocked arc of the view can't take the clock insertion out of such a bound again. The level above times
    # these ports with this level's own SDC.
    set left_out {}
    set kept {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*set_max_delay\M.*-ignore_clock_latency\M.*-from \[get_ports \{?([^\]\}\s]+)\}?\]\s*$} $line -> port]} {
        lappend left_out $port
        continue
      }
      lappend kept $line
    }
    set lines {}
    foreach line $kept {
      if {[regexp {^\s*set_false_path -hold -from \[get_ports \{?([^\]\}\s]+)\}?\]\s*$} $line -> port] && $port in $left_out} {
        continue
      }
      lappend lines $line
    }
    set text [join $lines "\n"]
    if {[regexp -line {^\s*set_max_delay\M.*-ignore_clock_latency\M.*get_ports} $text]} {
      error "a port bound with -ignore_clock_latency in the $mode SDC of $level is not of the form left out"
    }
    set stream [open $work_dir/${level}_${mode}_view_$corner.left_out w]
    puts $stream [join $left_out "\n"]
    close $stream

    set view_sdc $work_dir/${level}_${mode}_view_$corner.in.sdc
    set stream [open $view_sdc w]
    puts -nonewline $stream $text
    close $stream
    puts "view SDC: $dropped set_driving_cell lines dropped, bounds of [llength $left_out] ports left out ($left_out)"
    set ::sdc_for_views 1
    read_mode $view_sdc
    write_sdc -digits 4 $work_dir/${level}_${mode}_view_$corner.sdc
    set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
    write_timing_model -library_name $name $out_dir/$name.lib
  }

  default {
    error "unknown hand-off task $task"
  }
}
