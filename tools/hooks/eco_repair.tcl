set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $route_time_limit -output_drc $build_dir/reports/5_eco_repair_drc.rpt]
