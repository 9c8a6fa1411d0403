detailed_route -check_only -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 0
