source $::env(FLOW_DIR)/common.tcl

# one corner a session: with several loaded, a view takes the slow corner's clock to output
set corner $::env(CORNER)
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb

# the view leaves the driver of each input to the level above
set ::sdc_for_views 1
read_constraints
# the router's final extraction, or OpenROAD's (flow/view_parasitics.tcl): VIEW_PARASITICS in the Makefile
read_constraints_after_tree [list read_spef $::env(VIEW_SPEF)]
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "the parasitic annotation report could not be read: $annotation"
}
# reported, not judged: drivers without loads (unused adder carries, SRAM outputs) have no parasitics either
puts "abstract: $unannotated unannotated drivers"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
