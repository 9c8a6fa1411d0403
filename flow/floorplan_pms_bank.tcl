# two rows of SRAM pairs that face each other across vertical channels
set rams [get_cells -quiet -filter "ref_name == $sram_master"]
set sram_master_obj [[ord::get_db] findMaster $sram_master]
set ram_width [expr {double([$sram_master_obj getWidth]) / $dbu}]
set ram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]

# the rows take the height, so the channels take the area that the utilization leaves
set pair_count [llength $channels]
set core_height [expr {2 * $ram_height + $middle_gap}]
set core_width [expr {$core_area / $core_height}]
set channel_width [expr {($core_width - $west_strip - $east_strip - ($pair_count - 1) * $pair_gap) / $pair_count - 2 * $ram_width}]
set channel_width [expr {min(max($channel_width, $channel_min), $channel_max)}]
set pair_width [expr {2 * $ram_width + $channel_width}]
set core_width [expr {$west_strip + $pair_count * $pair_width + ($pair_count - 1) * $pair_gap + $east_strip}]
set core_height [expr {max($core_height, $core_area / $core_width)}]
puts [format "floorplan: channels %.2f um, core %.2f x %.2f um" $channel_width $core_width $core_height]

# grid steps that keep macros on sites, rows and the M4 and M5 tracks
set x_step 0.432
set y_step 2.16
set core_width [expr {ceil($core_width / $x_step) * $x_step}]
set core_height [expr {ceil($core_height / $y_step) * $y_step}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs by role: line and index within the line
set page_rams {}
set frame_rams {}
foreach ram $rams {
  set name [get_full_name $ram]
  if {[regexp $page_pattern $name -> line index]} {
    dict lappend page_rams $line [list $index $name]
  } elseif {[regexp $frame_pattern $name -> line index]} {
    dict lappend frame_rams $line [list $index $name]
  } else {
    error "floorplan: SRAM $name has no role"
  }
}

# columns of each channel, top row first: west column mirrored, east column plain
proc sorted_names {rams line} {
  set names {}
  foreach entry [lsort -integer -index 0 [dict get $rams $line]] {
    lappend names [lindex $entry 1]
  }
  return $names
}
set bottom_y $margin
set top_y [snap [expr {$margin + $core_height - $ram_height}] $y_step]
set x [expr {$margin + $west_strip}]
foreach channel $channels {
  set role [lindex $channel 0]
  if {$role eq "page"} {
    # page p in SRAMs 2p and 2p+1: page 0 on the top row, page 1 on the bottom row
    lassign [sorted_names $page_rams [lindex $channel 1]] top_west top_east bottom_west bottom_east
  } else {
    # one line's two frame buffers on each side of the channel
    lassign [sorted_names $frame_rams [lindex $channel 1]] top_west bottom_west
    lassign [sorted_names $frame_rams [lindex $channel 2]] top_east bottom_east
  }
  set west_x [snap $x $x_step]
  set east_x [snap [expr {$x + $ram_width + $channel_width}] $x_step]
  place_macro -macro_name $top_west -location [list $west_x $top_y] -orientation MY
  place_macro -macro_name $bottom_west -location [list $west_x $bottom_y] -orientation MY
  place_macro -macro_name $top_east -location [list $east_x $top_y] -orientation R0
  place_macro -macro_name $bottom_east -location [list $east_x $bottom_y] -orientation R0
  set x [expr {$x + $pair_width + $pair_gap}]
}

# crossbar pins in bit order on the west edge, each request bit beside its response bit, with the bit
# pitch of the core's pins for banks 1 and 2, so that the slices between them route across the channel
set ordered {}
foreach pattern {treq_valid treq_write treq_tag* treq_credit trsp_valid trsp_tag* treq_addr*} {
  lappend ordered {*}[lsort -dictionary [port_names $pattern]]
}
set data_w [package_value DATA_W]
set y [expr {$crossbar_first_bit - [llength $ordered] * $crossbar_bit_pitch / 2.0}]
foreach name $ordered {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $crossbar_bit_pitch / 2.0}]
}
for {set b 0} {$b < $data_w} {incr b} {
  set y [expr {$crossbar_first_bit + $b * $crossbar_bit_pitch}]
  place_pin -pin_name "treq_wdata\[$b\]" -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "trsp_data\[$b\]" -layer $pin_layer_horizontal \
    -location [list 0 [expr {$y + $crossbar_bit_pitch / 2.0}]] -force_to_die_boundary
}
