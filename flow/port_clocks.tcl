# Clocks of the registers behind the level's output ports (port_clock_ports), brought to the mean register
# clock arrival after the tree. The port budgets count from that mean, and the tree builder clocks some
# groups of registers far from it (at the top, the precoder registers in the east strip ran 71 ps ahead of
# the mean that the slice registers in the channel pull late). The tree builder ignores latencies set on
# pins, so each leaf net's port registers that stand more than port_clock_threshold ps ahead of the mean
# get buffers of their own (port_clock_buffer) in front of them, one round at a time, until none does.
# Each buffer drives at most port_clock_fanout neighbouring registers, which keeps the clock pins' slew
# within the tree's limit (a buffer for a whole leaf net of 30 registers gave 91 ps at TT).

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

# halves along the longer side until each group has at most limit registers
proc split_registers {insts limit} {
  if {[llength $insts] <= $limit} {
    return [list $insts]
  }
  set points [lmap inst $insts { list $inst {*}[$inst getLocation] }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_registers [lrange $sorted 0 $half-1] $limit] [split_registers [lrange $sorted $half end] $limit]]
}

proc balance_port_clocks {clock patterns cell threshold fanout max_rounds parasitics} {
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
      dict lappend groups [[$iterm getNet] getName] $inst
    }
    set early {}
    set worst 0.0
    dict for {net insts} $groups {
      set sum 0.0
      foreach inst $insts {
        set sum [expr {$sum + [dict get $by_name [get_full_name [get_pins "[$inst getName]/CLK"]]]}]
      }
      set gap [expr {$mean - $sum / [llength $insts]}]
      set worst [expr {max($worst, $gap)}]
      if {$gap > $threshold} {
        lappend early $net $insts
      }
    }
    puts [format "port clocks: round %d, mean %.1f ps, %d leaf nets, %d more than %.1f ps ahead, the worst %.1f ps" \
      $round $mean [dict size $groups] [expr {[llength $early] / 2}] $threshold $worst]
    if {[llength $early] == 0} {
      break
    }
    foreach {net insts} $early {
      foreach group [split_registers $insts $fanout] {
        set pins [lmap inst $group { get_pins "[$inst getName]/CLK" }]
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name port_clock_buffer -net_name port_clock_net
        incr added
      }
    }
    {*}$parasitics
  }
  puts "port clocks: $added buffers"
}

# Registers behind the output ports that match patterns, each taken off its leaf buffer onto the net that
# drives that buffer, so that it is clocked one buffer earlier. For outputs whose inside share leaves no
# room for the tree's on-chip variation once the register sits at its pin.
proc advance_port_clocks {patterns} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set inst [port_register $bterm]
    if {$inst eq ""} {
      error "advance port clocks: no register drives [$bterm getName]"
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "advance port clocks: [$inst getName] has no leaf buffer"
    }
    set upper [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr moved
  }
  puts "advance port clocks: $moved registers behind $patterns one buffer earlier"
}
