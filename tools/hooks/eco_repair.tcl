set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
# a level may ask for rounds of any gain, which end a narrow miss by moving late registers' clocks too
set gains [expr {[info exists eco_all_gains] && $eco_all_gains ? {-all_gains} : {}}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$gains \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $route_time_limit -output_drc $build_dir/reports/5_eco_repair_drc.rpt]
