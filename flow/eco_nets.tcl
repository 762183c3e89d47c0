# ECO net fixes judged on the routed extraction
# Run in eco.tcl while the extraction of the routed database is loaded, before any repair on estimates.

# Slew limits at ss on the extraction
# A signal net's driver is sized up, or the net buffered at it, from 0.5 ns on, against the 0.75 ns
# that sign-off holds every pin to. The ECO routes every net again, and in run reset-release an
# o311ai_4's output went from 0.575 ns on the routing stage's extraction to 0.844 ns after it. A register clock net of run reset-sign read 0.265 ns at ss and 168 ps at tt, against
# sign-off's 150 ps at tt, so a register clock net is split from 0.24 ns at ss.
set signal_slew_limit 0.5
set register_clock_slew_limit 0.24
set buffer_pattern {__(clk)?(buf|inv|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$}
set first_stage_pattern {sync_stage1_q|reset_hold\.held_n}

# Worst slew over a net's input pins, skipping macros
proc worst_load_slew {net {skip ""}} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {$skip ne "" && [regexp $skip [$master getName]]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Follow a net back through buffers to the cell that drives it
proc source_cell {net} {
  global buffer_pattern
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp $buffer_pattern [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Keep a crossing's first stage off the end of each scan chain
# The scan stage keeps synchronizer first stages off the chain ends by name, and the lane reset hold
# flops are first stages of the lane reset crossings too. In run reset-sign u_lane_i_reset_hold ended
# chain 0 and drove scan_out[0], which sign-off's crossing check fails. Such a flop changes places with
# the flop before it in its chain.
proc keep_first_stages_off_chain_ends {} {
  global first_stage_pattern
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[\d+\]$} [$bterm getName]]} continue
    for {set step 0} {$step < 4} {incr step} {
      set tail [source_cell [$bterm getNet]]
      if {$tail eq "NULL" || ![regexp $first_stage_pattern [$tail getName]]} break

      # The tail's own output net, and the first pin on the way from it to the port
      set tail_net [[$tail findITerm Q] getNet]
      set path_start $bterm
      set net [$bterm getNet]
      while {$net ne $tail_net} {
        set driver [[$net getFirstOutput] getInst]
        set path_start [$driver findITerm A]
        set net [$path_start getNet]
      }

      # The flop before it, and the net into that flop's scan input
      set tail_scan [$tail findITerm SCD]
      set into_tail [$tail_scan getNet]
      set before [source_cell $into_tail]
      if {$before eq "NULL" || [$before findITerm SCD] eq "NULL"} {
        utl::error FLW 31 "scan chain end [$tail getName] has no scan flop before it"
      }
      set before_scan [$before findITerm SCD]
      set into_before [$before_scan getNet]

      # Swap the two in the chain
      $tail_scan disconnect
      $tail_scan connect $into_before
      $before_scan disconnect
      $before_scan connect $tail_net
      $path_start disconnect
      $path_start connect $into_tail
      puts "  [$bterm getName]: [$tail getName] moved ahead of [$before getName]"
      incr moved
    }
  }
  puts "chain ends moved off first stages: $moved"
  return $moved
}

# Give each lane FIFO storage flop the stronger drive
# The storage flops (sedfxbp_1) drive the read multiplexers 150 to 180 um away. In run reset-sign 15 of
# their output pins read 0.76 to 0.88 ns at ss after the ECO's reroute, though none had read over 0.62 ns
# on the routing stage's extraction, so every storage flop becomes a sedfxbp_2. A buffer on each of the
# 704 outputs instead crowded the lane regions until the ECO's global route gave up the lane clocks'
# wide rule for congestion (run reset-buffer).
proc strengthen_storage_flops {} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sky130_fd_sc_hd__sedfxbp_2]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {u_fifo\.storage} [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__sedfxbp_1"} continue
    $inst swapMaster $strong
    incr count
  }
  puts "storage flops given the stronger drive: $count"
  return $count
}

# The next drive of a cell, at least twice its own, or nothing
proc stronger_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} [$master getName] -> base drive]} {
    return "NULL"
  }
  foreach candidate {2 4 8 12 16} {
    if {$candidate < 2 * $drive} continue
    set stronger [[ord::get_db] findMaster ${base}_$candidate]
    if {$stronger ne "NULL"} {
      return $stronger
    }
  }
  return "NULL"
}

# Size up the driver of each signal net whose loads read over the limit at ss, or buffer the net at it
proc buffer_slow_signal_nets {} {
  global signal_slew_limit
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master isBlock] || [regexp {conb} [$driver_master getName]]} continue
    set worst [worst_load_slew $net]
    if {$worst > $signal_slew_limit} {
      lappend slow [list $net $driver $worst]
    }
  }
  set count 0
  set resized 0
  foreach entry $slow {
    lassign $entry net driver worst
    set driver_inst [$driver getInst]
    set stronger [stronger_master [$driver_inst getMaster]]
    if {$stronger ne "NULL"} {
      puts [format "  %s (%s %s): %.3f ns at ss, driver made a %s" [$net getName] [[$driver_inst getMaster] getName] \
        [$driver_inst getName] $worst [$stronger getName]]
      $driver_inst swapMaster $stronger
      incr resized
      continue
    }
    set buffer [odb::dbInst_create $block $strong "eco_slew_buffer_$count"]
    set driver_net [odb::dbNet_create $block "eco_slew_net_$count"]
    $driver disconnect
    $driver connect $driver_net
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$driver_inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "  %s (%s %s): %.3f ns at ss, buffered" [$net getName] [[$driver_inst getMaster] getName] \
      [$driver_inst getName] $worst]
    incr count
  }
  puts "signal nets for slew: $resized drivers sized up, $count nets buffered"
  return [expr {$resized + $count}]
}

# Split each register clock net whose registers read over the limit at ss
# The loads are cut in two at the widest gap along the net's longer side. A copy of the driver, fed by the
# driver's own input, takes the group farther from the driver, so both groups stay one stage from the
# same net.
proc split_slow_register_clock_nets {} {
  global register_clock_slew_limit clock_wide_clocks
  set block [ord::get_db_block]
  set not_register {dlclkp|__(clk)?(buf|inv)_|diode}
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set names [lmap clock [get_property $driver_pin clocks] {get_property $clock name}]
    if {![llength $names]} continue
    set ours 1
    foreach name $names {
      if {$name ni $clock_wide_clocks} {
        set ours 0
      }
    }
    if {!$ours} continue
    set worst [worst_load_slew $net $not_register]
    if {$worst > $register_clock_slew_limit} {
      lappend slow [list $net $driver $worst]
    }
  }
  set count 0
  foreach entry $slow {
    lassign $entry net driver worst
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] driver_x driver_y

    # Loads by position along the longer side
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {diode} [[[$iterm getInst] getMaster] getName]]} continue
      lappend loads [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set loads [lsort -integer -index 0 $loads]
    if {[llength $loads] < 2} continue
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
      set gap [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }

    # The group farther from the driver moves to the copy
    set groups [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]]
    set farthest -1
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign [[[lindex $load 1] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set center_x [expr {$sum_x / [llength $group]}]
      set center_y [expr {$sum_y / [llength $group]}]
      set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set moving $group
        set location [list $center_x $center_y]
      }
    }
    set copy [odb::dbInst_create $block [$driver_inst getMaster] "eco_clock_split_$count"]
    set copy_net [odb::dbNet_create $block "eco_clock_split_net_$count"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach load $moving {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    puts [format "  %s: registers at %.3f ns at ss, %d of %d loads moved to %s" [$net getName] $worst \
      [llength $moving] [llength $loads] [$copy getName]]
    incr count
  }
  puts "register clock nets split for slew: $count"
  return $count
}
