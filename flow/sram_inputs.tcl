# Buffer each SRAM input whose driver stands far from the pin
# Repair judges the SRAM input nets on placement estimates and hangs each long one on a repeater, often a
# clkbuf_2, about 200 um from the pin. On the extraction such a pin reads up to 0.59 ns of slew at ss
# (run gate-full, 12 of 288 inputs over the specification's 0.4 ns); in the ECO of trial T's routed
# database every input over 0.35 ns had its driver 150 to 225 um away, and none with its driver within
# 125 um read over 0.35 ns. A buf_4 at the pin then takes the long wire on its own input, whose limit is
# the SDC's 0.75 ns, and drives the pin alone. The buffer is legalized just outside the macro's halo.
set sram_input_reach 120.0

proc buffer_far_sram_inputs {prefix} {
  global sram_input_reach
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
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
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {(abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) + \
        abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)) / double([$block getDefUnits])}]
      if {$distance <= $sram_input_reach} continue
      set buffer_name "${prefix}_sram_input_buffer_$count"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set input_net [odb::dbNet_create $block "${prefix}_sram_input_net_$count"]
      $iterm disconnect
      $iterm connect $input_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $input_net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      puts [format "  %s/%s: driver %s %.0f um away, buffered" [$inst getName] $name \
        [[$driver getInst] getName] $distance]
      incr count
    }
  }
  puts "SRAM inputs buffered ($prefix): $count"
  return $count
}
