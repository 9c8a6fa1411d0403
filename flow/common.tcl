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
  define_corners slow fast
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
