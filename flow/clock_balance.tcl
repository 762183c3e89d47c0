# Bring the core clock's early leaves into a window below its latest sink
# After the gates and copies are in, the tree's latest sinks at ss come 0.6 to 0.7 ns after its earliest
# (trial T of run gate-cts: 3.318 and 2.654 ns on estimates), and the early ones are leaves of one to a
# few flops under a clkbuf_16, which is no slower than a small buffer at that load. Each leaf driver whose
# earliest sink lies more than the window below the latest sink takes, of the clock buffers and clock
# delay buffers, the cell that brings that sink into the window with the least delay to its own latest
# sink, or failing that the one that brings it closest. A cell is taken only while its latest sink
# stays 0.02 ns short of the tree's latest and its slew at the sinks stays under the limit, so insertion
# doesn't move. A clock gate or gate copy that drives sinks itself gets a buffer below it first. Sizing
# down alone made the early leaves earlier still, since their feed then drove less.
set balance_window 0.45
# Sign-off holds the register clock pins to 150 ps of slew at tt on its extraction. With a bound of
# 0.30 ns at ss on the estimate, 587 of 8,270 pins came out over it, up to 195 ps, behind leaves sized
# down to clkbuf_4 or to clock delay buffers (run gate-sign). Pins that the estimate gave 0.14 ns at ss
# already read over 150 ps at tt, and the tree's own clkbuf_16 leaves read up to 0.125 ns, so a leaf
# keeps to 0.13 ns and takes its delay from a cell in front of its driver instead.
set balance_slew_limit 0.13
set balance_delay_count 0
set balance_buffer_count 0
set balance_delays {}
foreach cell {clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1 clkbuf_2} {
  lappend balance_delays sky130_fd_sc_hd__$cell
}
set balance_cells {}
foreach cell {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2
    clkdlybuf4s15_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
  lappend balance_cells sky130_fd_sc_hd__$cell
}

# Estimate one net's parasitics after an edit; the whole design's estimate takes about 10 s
proc estimate_net {net} {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}

proc core_clock_sinks {} {
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -cells -clock core_clk] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {dlclkp} [get_property $cell ref_name]]} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || [regexp {conb} [get_property [get_cells -of_objects $driver] ref_name]]} continue
    lappend sinks $pin
  }
  return $sinks
}

proc sink_driver {pin} {
  return [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
}

# Earliest and latest arrival, and worst slew, at the clock pins that a cell drives
proc leaf_arrivals {driver} {
  set arrivals {}
  set slews {}
  set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_clock] != 1} continue
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
}

# Put a buffer between a gate and the sinks that it drives
proc buffer_below {name} {
  global block balance_cells balance_buffer_count
  set inst [$block findInst $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set index [incr balance_buffer_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $balance_cells 0]] "clkbuf_balance_$index"]
  set leaf_net [odb::dbNet_create $block "clknet_balance_$index"]
  $leaf_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  estimate_net $net
  estimate_net $leaf_net
  return "clkbuf_balance_$index"
}

# Put a delay cell in front of a leaf driver, on its input net, and return the cell's name
proc delay_above {name} {
  global block balance_delays balance_delay_count
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set net [$input getNet]
  set index [incr balance_delay_count]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $balance_delays 0]] "clkdly_balance_$index"]
  set delay_net [odb::dbNet_create $block "clknet_dly_balance_$index"]
  $delay_net setSigType CLOCK
  $input disconnect
  $input connect $delay_net
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  estimate_net $net
  estimate_net $delay_net
  return "clkdly_balance_$index"
}

# Take a delay cell out again
proc remove_delay {name} {
  global block
  set delay [$block findInst $name]
  set net [[$delay findITerm A] getNet]
  set delay_net [[$delay findITerm X] getNet]
  foreach iterm [$delay_net getITerms] {
    if {[$iterm getInst] eq $delay} continue
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
  estimate_net $net
}

# Of the given cells for one instance, take the one that brings the leaf's earliest sink over the floor
# with the least delay to its latest sink, or failing that the one that brings it closest; the leaf
# measured is the one below the leaf driver
# The cell as it stands competes only where it keeps within the bounds; a new delay cell does not.
proc choose_cell {inst leaf cells floor latest slew_limit {fresh 0}} {
  set original [get_full_name [get_lib_cells -of_objects [get_cells $inst]]]
  lassign [leaf_arrivals [get_cells $leaf]] low high slew
  set kept [list $original $low $high]
  set best $kept
  # A leaf whose slew already exceeds the bound may keep it, but not worsen it
  set slew_limit [expr {max($slew_limit, $slew)}]
  if {$fresh || $high > $latest - 0.02} {
    set best [list "" -1e9 1e9]
  }
  foreach cell $cells {
    replace_cell [get_cells $inst] $cell
    lassign [leaf_arrivals [get_cells $leaf]] new_low new_high new_slew
    if {$new_high > $latest - 0.02 || $new_slew > $slew_limit} continue
    lassign $best best_cell best_low best_high
    if {$best_low < $floor ? $new_low > $best_low : ($new_low >= $floor && $new_high < $best_high)} {
      set best [list $cell $new_low $new_high]
    }
  }
  if {[lindex $best 0] ne ""} {
    replace_cell [get_cells $inst] [lindex $best 0]
    return $best
  }
  replace_cell [get_cells $inst] $original
  return [list "" [lindex $kept 1] [lindex $kept 2]]
}

proc balance_core_clock {window slew_limit} {
  global balance_cells balance_delays block
  set sinks [core_clock_sinks]
  set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set floor [expr {$latest - $window}]
  puts [format "core clock balance: latest %.3f ns, earliest %.3f ns, floor %.3f ns" $latest \
    [tcl::mathfunc::min {*}$arrivals] $floor]
  set drivers {}
  foreach pin $sinks arrival $arrivals {
    if {$arrival >= $floor} continue
    set name [get_full_name [sink_driver $pin]]
    if {[lsearch -exact $drivers $name] < 0} {
      lappend drivers $name
    }
  }
  set changed 0
  foreach name $drivers {
    set master [get_property [get_cells $name] ref_name]
    if {[lsearch -exact $balance_cells $master] < 0 && [lsearch -exact $balance_cells "sky130_fd_sc_hd__$master"] < 0} {
      set name [buffer_below $name]
      puts "  $name added below $master [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter {direction == output}]]]"
    }
    set driver [get_cells $name]
    set original [get_full_name [get_lib_cells -of_objects $driver]]
    set before [lindex [leaf_arrivals $driver] 0]
    lassign [choose_cell $name $name $balance_cells $floor $latest $slew_limit] kept low
    if {$kept eq ""} {
      set kept $original
    }
    set how [regsub {^.*__} $kept ""]
    # A leaf that its own driver can't slow enough, within the slew limit, takes a delay cell in front
    # of the driver, on a net of its own; the cell is taken out again if it brings the leaf no closer
    # A leaf that has one from an earlier round has its cell chosen again.
    if {$low < $floor && ![regexp {dlclkp} $original]} {
      set feed [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
      if {$feed ne "NULL" && [regexp {^clkdly_balance_} [[$feed getInst] getName]]} {
        set delay [[$feed getInst] getName]
        lassign [choose_cell $delay $name $balance_delays $floor $latest $slew_limit] delay_cell delay_low
        set low [lindex [leaf_arrivals $driver] 0]
        append how " behind [regsub {^.*__} [get_property [get_cells $delay] ref_name] {}] $delay"
      } else {
        set delay [delay_above $name]
        lassign [choose_cell $delay $name $balance_delays $floor $latest $slew_limit 1] delay_cell delay_low
        if {$delay_cell ne "" && $delay_low > $low} {
          set low $delay_low
          append how " behind [regsub {^.*__} $delay_cell {}] $delay"
        } else {
          remove_delay $delay
        }
      }
    }
    if {$kept ne $original || [regexp {behind} $how]} {
      incr changed
    }
    puts [format "  %s: %s to %s, earliest sink %.3f to %.3f ns" $name [regsub {^.*__} $original ""] $how $before $low]
  }
  set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
  puts [format "core clock balance: %d leaves changed, latest %.3f ns, earliest %.3f ns" $changed \
    [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
  return $changed
}

# A leaf's change moves its neighbours' arrivals, so the balance runs until nothing changes, three times at most
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set start [clock seconds]
  set changed [balance_core_clock $balance_window $balance_slew_limit]
  estimate_parasitics -placement
  puts "core clock balance: round [expr {$round + 1}] took [expr {[clock seconds] - $start}] s"
  if {!$changed} break
}
detailed_placement

