# Drive each SRAM input whose driver stands far from the pin with a buf_8
# Repair judges the SRAM input nets on placement estimates and hangs each long one on a repeater, often a
# clkbuf_2, which it first puts in the channel beside the macro. The channels between the north-row SRAMs
# have no rows inside the halos, so legalization moves such a repeater out past the macro's corner, up to
# 200 um from a pin on its side edge, and the pin then reads up to 0.59 ns of slew at ss on the extraction
# (run gate-full: 12 of 288 inputs over the specification's 0.4 ns). In an ECO of trial T's routed
# database every input over 0.35 ns had its driver 150 to 225 um away, and none with its driver within
# 125 um read over 0.35 ns. The distance is judged once the new and resized cells are legalized, since a
# repeater in a halo reads as near until then. A buffer added at the pin is legalized just as far, so
# the far driver itself becomes a buf_8 where it is a buffer that drives the pin alone, and otherwise a
# buf_8 beside it takes the pin. A buf_8 drives 200 um of met2 and the pin well inside 0.4 ns at ss;
# a buf_6 or stronger driver is left as it is.
set sram_input_reach 120.0

# Legalize the cells that are new or resized since the snapshot, with every other cell held in place
proc legalize_new_cells {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before inst:$name] && [lindex [dict get $before inst:$name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc buffer_far_sram_inputs {prefix before} {
  global sram_input_reach
  set block [ord::get_db_block]
  legalize_new_cells $before
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getMTerm] getName]
      if {[regexp {^(clk|vccd|vssd)} $name]} continue
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [regexp {conb} [[[$driver getInst] getMaster] getName]]} continue
      set driver_inst [$driver getInst]
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set driver_box [$driver_inst getBBox]
      set distance [expr {(abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) + \
        abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)) / double([$block getDefUnits])}]
      if {$distance <= $sram_input_reach} continue
      set driver_master [[$driver_inst getMaster] getName]
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {[regexp {buf_(6|8|12|16)$} $driver_master]} continue
      if {$loads == 1 && [regexp {__(clk)?buf_\d+$} $driver_master]} {
        $driver_inst swapMaster $master
        set how "$driver_master [$driver_inst getName] made a buf_8"
      } else {
        set buffer_name "${prefix}_sram_input_buffer_$count"
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set input_net [odb::dbNet_create $block "${prefix}_sram_input_net_$count"]
        $iterm disconnect
        $iterm connect $input_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $input_net
        $buffer setLocation {*}[$driver_inst getLocation]
        $buffer setPlacementStatus PLACED
        set how "$buffer_name beside $driver_master [$driver_inst getName]"
      }
      puts [format "  %s/%s: driver %.0f um away, %s" [$inst getName] $name $distance $how]
      incr count
    }
  }
  puts "SRAM inputs given a buf_8 ($prefix): $count"
  return $count
}
