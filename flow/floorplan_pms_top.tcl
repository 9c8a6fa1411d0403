# banks stacked on the east, the core in the west column, 1.6 times as tall as wide
set bank_obj [[ord::get_db] findMaster $bank_master]
set core_obj [[ord::get_db] findMaster $core_master]
set bank_width [expr {double([$bank_obj getWidth]) / $dbu}]
set bank_height [expr {double([$bank_obj getHeight]) / $dbu}]
set core_width [expr {double([$core_obj getWidth]) / $dbu}]
set core_height [expr {double([$core_obj getHeight]) / $dbu}]

# partitions keep their pins on the M3, M4 and M5 tracks and the rows
set x_step 0.432
set y_step 2.16
set bank_gap [snap $partition_gap $y_step]
set bank_count [llength [get_cells -filter "ref_name == $bank_master"]]
set stack_height [expr {$bank_count * $bank_height + ($bank_count - 1) * $bank_gap}]

# a width in steps of 2.16 um keeps the height, 1.6 times it, on the manufacturing grid
set die_width [expr {ceil(($stack_height + 2 * $margin) / $aspect / 2.16) * 2.16}]
set die_height [expr {$die_width * $aspect}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# the chip's vectoring bus takes every third M7 track: the router and the grid get the others
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set old_grid [$block findTrackGrid $layer]
set track_pitch [$layer getPitchX]
set track_offset [lindex [$old_grid getGridPatternX 0] 0]
set y_pattern [$old_grid getGridPatternY 0]
odb::dbTrackGrid_destroy $old_grid
set grid [odb::dbTrackGrid_create $block $layer]
set track_count [expr {[[$block getDieArea] dx] / $track_pitch + 1}]
for {set phase 0} {$phase < $reserved_period} {incr phase} {
  if {$phase != $reserved_phase} {
    $grid addGridPatternX [expr {$track_offset + $phase * $track_pitch}] \
      [expr {$track_count / $reserved_period}] [expr {$reserved_period * $track_pitch}]
  }
}
$grid addGridPatternY {*}$y_pattern

# banks on the east, 12 um apart at most
set core_top [expr {$die_height - $margin}]
set bank_x [snap [expr {$die_width - $margin - $east_strip - $bank_width}] $x_step]
set bank_y {}
foreach bank [get_cells -filter "ref_name == $bank_master"] {
  set name [get_full_name $bank]
  regexp $bank_pattern $name -> index
  set y [snap [expr {$core_top - ($index + 1) * $bank_height - $index * $bank_gap}] $y_step]
  place_macro -macro_name $name -location [list $bank_x $y] -orientation R0
  dict set bank_y $index $y
}

# the core a channel west of the banks, at mid-height
set core_x [expr {ceil(($bank_x - $partition_gap - $core_width) / $x_step) * $x_step}]
set core_y [snap [expr {($die_height - $core_height) / 2.0}] $y_step]
set core_name [get_full_name [get_cells -filter "ref_name == $core_master"]]
place_macro -macro_name $core_name -location [list $core_x $core_y] -orientation R0

# clock and reset just north of the core, the precoder vector beside its banks
set pin_regions {}
lappend pin_regions "left:[expr {$core_y + $core_height}]-[expr {$core_y + $core_height + 20}]" $pins_clock
lappend pin_regions "left:$core_y-[expr {$core_y + $core_height}]" [concat [port_names bearer_*] [port_names cmd_*]]
set lines_per_bank [package_value SLOTS]
foreach port [get_ports pre_data*] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]$} $name -> bit
  set bank [expr {$bit / 32 / $lines_per_bank}]
  dict lappend pre_by_bank $bank $name
}
dict for {bank names} $pre_by_bank {
  set y [dict get $bank_y $bank]
  lappend pin_regions "right:$y-[expr {$y + $bank_height}]" $names
}

