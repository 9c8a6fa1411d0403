source $::env(FLOW_DIR)/common.tcl
read_layouts
read_libraries
read_verilog $build_dir/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists utilization]} {
  set core_area [expr {($macro_area + $growth * $cell_area) / $utilization}]
  puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}]]
}

# die, tracks and macros
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set pin_regions {}
source $flow_dir/floorplan_$level.tcl

# rows around macros and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins: those the level script placed stay, its regions come next, then whole edges
set placed_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    lappend placed_pins [$bterm getName]
  }
}
foreach {region names} $pin_regions {
  set_io_pin_constraint -region $region -pin_names $names
  lappend placed_pins {*}$names
}
foreach {edge patterns} [list left $pins_west right $pins_east top $pins_north bottom $pins_south] {
  set names {}
  foreach pattern $patterns {
    foreach name [port_names $pattern] {
      if {[lsearch -exact $placed_pins $name] < 0} {
        lappend names $name
      }
    }
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -region $edge:* -pin_names $names
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

source $flow_dir/scan_swap.tcl

report_stage 1_floorplan
checkpoint 1_floorplan
