# a tall column: the crossbar buses leave on three edges, the links enter on the west
set sram_master_obj [[ord::get_db] findMaster $sram_master]
set ram_width [expr {double([$sram_master_obj getWidth]) / $dbu}]
set ram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]

set x_step 0.432
set y_step 2.16
set core_width [expr {ceil($core_width / $x_step) * $x_step}]
set core_height [expr {min(ceil($core_area / $core_width / $y_step) * $y_step, $core_height_max)}]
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
# The east edge carries the slices in the channel, which route across it and not along it: there
# each slice's pins stand in bit order, the five initiators' copies of a request bit side by side with
# the response bit of the same number, so that each bit of the slice's selection is local
proc east_order {slice} {
  set ports [package_value PORTS]
  set banks [package_value BANKS]
  set addr_w [package_value ADDR_W]
  set data_w [package_value DATA_W]
  set tag_w [package_value TAG_W]
  set names {}
  foreach pattern {xreq_valid xreq_write xreq_credit} {
    for {set p 0} {$p < $ports} {incr p} {
      lappend names "$pattern\[[expr {$p * $banks + $slice}]\]"
    }
  }
  lappend names "xrsp_valid\[$slice\]"
  for {set b 0} {$b < $tag_w} {incr b} {
    lappend names "xrsp_tag\[[expr {$slice * $tag_w + $b}]\]"
  }
  for {set b 0} {$b < $addr_w} {incr b} {
    for {set p 0} {$p < $ports} {incr p} {
      lappend names "xreq_addr\[[expr {($p * $banks + $slice) * $addr_w + $b}]\]"
    }
  }
  for {set b 0} {$b < $data_w} {incr b} {
    for {set p 0} {$p < $ports} {incr p} {
      lappend names "xreq_wdata\[[expr {($p * $banks + $slice) * $data_w + $b}]\]"
    }
    lappend names "xrsp_data\[[expr {$slice * $data_w + $b}]\]"
  }
  return $names
}

# slice 1's pins end near the north corner of the east edge and slice 2's start near the south corner,
# so that in the top both face the same span of their bank's west edge
set pin_pitch [expr {2 * $pin_track_pitch}]
dict for {slice names} $slice_pins {
  switch [lindex $slice_edges $slice] {
    top {lappend pin_regions top:* $names}
    bottom {lappend pin_regions bottom:* $names}
    right {
      set ordered [east_order $slice]
      if {[lsort $ordered] ne [lsort $names]} {
        error "floorplan: the bit order of slice $slice does not hold its [llength $names] pins"
      }
      if {$slice == 1} {
        set y [expr {$die_height - $slice_pin_inset - [llength $ordered] * $pin_pitch}]
      } else {
        set y $slice_pin_inset
      }
      foreach name $ordered {
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
      }
    }
  }
}
