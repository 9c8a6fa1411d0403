source $::env(FLOW_DIR)/common.tcl
read_corner_libraries
read_db $build_dir/5_eco.odb
read_constraints

# every row filled, so that the wells and rails run through; decaps could break spacing to the wires
filler_placement $fill_cells
check_placement -verbose
global_connect

write_verilog $build_dir/6_final.v
checkpoint 6_final

# timing on extracted parasitics, after the checkpoint because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_constraints_after_tree [list read_spef $build_dir/6_final.spef]
report_stage 6_final
report_corners 6_final
