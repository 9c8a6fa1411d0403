set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set image [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(FLOW_DIR)/../doc/images/${level}_place.png"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# cells, macros and pins; the grid would hide the cells
proc draw {image} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::fit
  set die [[ord::get_db_block] getDieArea]
  set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
  save_image -resolution [expr {$longest / 800.0}] $image
}
gui::show "draw $image" false
