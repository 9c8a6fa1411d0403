source $::env(FLOW_DIR)/common.tcl
read_corner_libraries
read_db $build_dir/5_drt.odb
read_constraints
set_layers
set_dont_use $dont_use

# timing on the routed layout's own parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_drt.spef
read_constraints_after_tree [list read_spef $build_dir/5_drt.spef]
report_stage 5_drt

# hold in mode shift on legs from input ports, on the routed parasitics (flow/shift_hold_routed.tcl)
if {[info exists shift_hold_ports]} {
  source $flow_dir/shift_hold_routed.tcl
  unset_dont_use $hold_cells
  repair_routed_shift_hold $shift_hold_ports $hold_margin $hold_cells $shift_hold_port_setup_room \
    [list read_spef $build_dir/5_drt.spef] [list apply {{} {
      extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
      write_spef $::build_dir/5_eco_shift.spef
      read_spef $::build_dir/5_eco_shift.spef
    }}] [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -droute_time_limit $route_time_limit -output_drc $build_dir/reports/5_eco_shift_drc.rpt]
  set_dont_use $hold_cells
}

# the last misses are repaired on the routed layout: each round sizes and buffers, adds hold cells,
# routes what changed and extracts again, and a round that loses is undone
unset_dont_use $hold_cells
keep_port_buffers 1
unset_case_analysis [get_ports scan_en]
source $::env(ECO_HOOK)
set_case_analysis 0 [get_ports scan_en]
keep_port_buffers 0
set_dont_use $hold_cells

# a level may then swap threshold voltages, footprints kept, under a later derate than its SDC's
# (eco_vt_derate): sign-off's extractor reads long wires and gated clock branches heavier than the router's,
# which the routed repair cannot see, and a swap needs no new placement or routing
if {[info exists eco_vt_derate]} {
  read_constraints_after_tree [list apply {{} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/5_eco_vt.spef
    read_spef $::build_dir/5_eco_vt.spef
  }}]
  set_timing_derate -late $eco_vt_derate
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 0
  read_constraints_after_tree {}
}

# legs from input ports into a partition, between the partition's setup and hold constraints
if {[info exists partition_input_cells]} {
  source $flow_dir/partition_inputs.tcl
  balance_partition_inputs $partition_input_cells [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}] \
    [expr {[info exists partition_input_hold_aim] ? $partition_input_hold_aim : $hold_margin}] [list apply {{} {
      extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
      write_spef $::build_dir/5_eco_legs.spef
      read_spef $::build_dir/5_eco_legs.spef
    }}] [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -droute_time_limit $route_time_limit -output_drc $build_dir/reports/5_eco_legs_drc.rpt]
}

# long wires of the scan constants' trees get chains of repeaters on rows (flow/scan_tree_span.tcl)
if {[info exists scan_tree_max_span]} {
  source $flow_dir/scan_tree_span.tcl
  split_scan_tree_spans $scan_tree_max_span $scan_tree_span_cell $scan_tree_span_grid \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -droute_time_limit $route_time_limit -output_drc $build_dir/reports/5_eco_span_drc.rpt]
}

# the router's check of the whole layout after the last reroute, which the flow's gate counts
source $::env(ECO_DRC_HOOK)

set antenna_violations [check_antennas -report_file $build_dir/reports/5_eco_antennas.rpt]
puts "eco: $antenna_violations antenna violations"
if {![design_is_routed]} {
  puts "eco: unrouted nets remain"
}
report_stage 5_eco
report_corners 5_eco
checkpoint 5_eco
