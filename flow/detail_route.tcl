source $::env(FLOW_DIR)/common.tcl
read_corner_libraries
read_db $build_dir/5_grt.odb
read_constraints
read_constraints_after_tree {estimate_parasitics -global_routing}
set_dont_use $dont_use

detailed_route -output_drc $build_dir/reports/5_drt_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_time_limit $route_time_limit -verbose 1

set antenna_violations [check_antennas -report_file $build_dir/reports/5_drt_antennas.rpt]
puts "detailed route: $antenna_violations antenna violations"
if {![design_is_routed]} {
  puts "detailed route: unrouted nets remain"
}

# the database and DEF come before any extraction, which drops the router's patches
report_design_area
checkpoint 5_drt
