# Clocks of the registers behind the level's output ports (port_clock_ports), brought to the mean register
# clock arrival after the tree. The port budgets count from that mean, and the tree builder clocks some
# groups of registers far from it (at the top, the precoder registers in the east strip ran 71 ps ahead of
# the mean that the slice registers in the channel pull late). The tree builder ignores latencies set on
# pins, so each leaf net's port registers that stand more than port_clock_threshold ps ahead of the mean
# get a buffer of their own (port_clock_buffer) in front of them, one at a time, until none does.

# the register that drives an output port through buffers and inverters, or nothing
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc balance_port_clocks {clock patterns cell threshold max_rounds parasitics} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set inst [port_register $bterm]
    if {$inst eq ""} {
      error "port clocks: no register drives $name"
    }
    dict set registers [$inst getName] $inst
  }
  puts "port clocks: [dict size $registers] registers behind ports $patterns"

  set added 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    # register latencies at the slow corner, midway between early and late, as the port budgets take them
    set latencies [dict get [::clock_arrival::sinks $clock] slow]
    set mean [::clock_arrival::mean $latencies]
    set by_name {}
    dict for {pin latency} $latencies {
      dict set by_name [get_full_name $pin] $latency
    }

    # port registers by the net that clocks them
    set groups {}
    dict for {name inst} $registers {
      set iterm [$inst findITerm CLK]
      dict lappend groups [[$iterm getNet] getName] [get_pins "$name/CLK"]
    }
    set early {}
    set worst 0.0
    dict for {net pins} $groups {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [dict get $by_name [get_full_name $pin]]}]
      }
      set gap [expr {$mean - $sum / [llength $pins]}]
      set worst [expr {max($worst, $gap)}]
      if {$gap > $threshold} {
        lappend early $net $pins
      }
    }
    puts [format "port clocks: round %d, mean %.1f ps, %d leaf nets, %d more than %.1f ps ahead, the worst %.1f ps" \
      $round $mean [dict size $groups] [expr {[llength $early] / 2}] $threshold $worst]
    if {[llength $early] == 0} {
      break
    }
    foreach {net pins} $early {
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name port_clock_buffer -net_name port_clock_net
      incr added
    }
    {*}$parasitics
  }
  puts "port clocks: $added buffers"
}
