source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $build_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/pdn_$grid_style.tcl
pdngen

report_stage 2_pdn
checkpoint 2_pdn
