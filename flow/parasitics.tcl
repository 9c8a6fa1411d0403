# Cut resistance for extraction. The technology LEF gives the vias none, so extraction took every via as free
# and read the top's clock tree about 6% faster than sign-off, which extracts with the kit's resistance for
# each cut ('signoff help layout', ir). These are the same values, in ohms a cut; the platform's estimate
# (its set_layer_rc -via lines) uses them too, in kilohms.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {name ohms} $::cut_resistance {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no cut layer $name in the technology"
    }
    $layer setResistance $ohms
  }
  puts "extraction: cut resistance set on [expr {[llength $::cut_resistance] / 2}] via layers"
}
