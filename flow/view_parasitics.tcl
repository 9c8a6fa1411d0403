# Parasitics for a partition's timing views: OpenROAD's own extraction of the final DEF, with the kit's
# extraction rules and the kit's via resistances set on the cut layers. The router's extraction of the same
# layout leaves the via resistance out and keeps most coupling grounded, whatever the cut layers say, and its
# views then read the partition's clock insertion about 10 ps early (runs/027): the top repaired against them
# and flat timing on sign-off's parasitics disagreed by that much on the core's command inputs. OpenROAD is the
# open tool; it runs here in place of the router only for this extraction.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# the kit gives via resistance in kilohms, as set_layer_rc takes it; the cut layers hold ohms
set tech [ord::get_db_tech]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL"} {
      error "the kit's RC settings name a cut layer $cut that the technology does not have"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "view_parasitics: resistance set on $cuts cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "view_parasitics: done"
