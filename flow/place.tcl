source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $build_dir/2_pdn.odb
read_constraints
set_layers
set_dont_use $dont_use

create_placement_regions

# a first placement gives the flops their places for chain order
global_placement -density $place_density -routability_driven
source $flow_dir/scan_stitch.tcl

global_placement -density $place_density -routability_driven -timing_driven -incremental
release_placement_regions

# a buffer at every port that switches, so that each port sees one known pin
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# timing repair ahead of the clock tree, with ideal clocks: sizes and buffers the legs across each level
keep_port_buffers 1
repair_timing -setup -repair_tns 100
keep_port_buffers 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_place
write_verilog $build_dir/3_place.v
checkpoint 3_place
