# a tall column: the crossbar buses leave on three edges, the links enter on the west
set sram_master_obj [[ord::get_db] findMaster $sram_master]
set ram_width [expr {double([$sram_master_obj getWidth]) / $dbu}]
set ram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]

set x_step 0.432
set y_step 2.16
set core_width [expr {ceil($core_width / $x_step) * $x_step}]
set core_height [expr {ceil($core_area / $core_width / $y_step) * $y_step}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# the two staging SRAMs stand one above the other on the west edge, just south of mid-height,
# mirrored so that their pins face the engine
set rams {}
foreach ram [get_cells -filter "ref_name == $sram_master"] {
  lappend rams [get_full_name $ram]
}
set rams [lsort $rams]
set ram_top [snap [expr {$margin + $core_height / 2.0}] $y_step]
set ram_y $ram_top
foreach ram $rams {
  set ram_y [snap [expr {$ram_y - $ram_height - $macro_halo}] $y_step]
  place_macro -macro_name $ram -location [list $margin $ram_y] -orientation MY
}
set ram_bottom $ram_y

# bearer pins north of the SRAMs, command pins south of them
set pin_regions {}
lappend pin_regions "left:[expr {$ram_top + $macro_halo}]-$die_height" [port_names bearer_*]
lappend pin_regions "left:0-[expr {$ram_bottom - $macro_halo}]" [port_names cmd_*]

# crossbar bits by slice; the east edge takes slice 1 on its north half and slice 2 on its south half
set slice_pins [dict create 0 {} 1 {} 2 {} 3 {}]
set banks [package_value BANKS]
foreach {pattern width} [list xreq_valid 1 xreq_write 1 xreq_credit 1 xreq_addr [package_value ADDR_W] \
                             xreq_wdata [package_value DATA_W]] {
  foreach port [get_ports $pattern*] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    dict lappend slice_pins [expr {($bit / $width) % $banks}] [get_full_name $port]
  }
}
foreach {pattern width} [list xrsp_valid 1 xrsp_tag [package_value TAG_W] xrsp_data [package_value DATA_W]] {
  foreach port [get_ports $pattern*] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    dict lappend slice_pins [expr {$bit / $width}] [get_full_name $port]
  }
}
set middle [expr {$die_height / 2.0}]
dict for {slice names} $slice_pins {
  switch [lindex $slice_edges $slice] {
    top {set region top:*}
    bottom {set region bottom:*}
    right {set region [expr {$slice == 1 ? "right:$middle-$die_height" : "right:0-$middle"}]}
  }
  lappend pin_regions $region $names
}
