# plain flops become scan flops of the same drive and name; scan enable joins every one
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# SDFH has more pins than DFFHQN, so each flop is made anew with its nets
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# flops that stay plain would break a chain
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain] > 0} {
  error "scan swap: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"
