# Give every input of a lane the same hold delay cell after its pin
# The lane inputs are source synchronous, and the specification holds the spread of their capture
# windows to 0.5 ns at ss and ff. Hold repair in the shift view puts a dlygate4sd3_1 (1.0 ns at ss)
# behind the lane inputs whose capture paths need it there; in run gate-sign it passed over adc_q_valid,
# whose window then stood 1.164 ns from the other Q inputs at ss. Where some inputs of a lane have a
# delay cell straight after the pin and others have none, each of the others gets the same cell.
proc pin_delay_cell {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {dlygate|dlymetal|clkdlybuf} [$master getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc equalize_lane_inputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach lane {i q} {
    set pins {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^adc_${lane}_(data\\\[\\d+\\\]|valid)\$" [$bterm getName]]} {
        lappend pins $bterm
      }
    }
    set master ""
    set bare {}
    foreach bterm $pins {
      set cell [pin_delay_cell $bterm]
      if {$cell eq ""} {
        lappend bare $bterm
      } elseif {$master eq ""} {
        set master [$cell getMaster]
      } elseif {[$cell getMaster] ne $master} {
        utl::warn FLW 60 "lane $lane: [$bterm getName] has a [[$cell getMaster] getName] where others have a [$master getName]"
      }
    }
    puts "lane $lane: [llength $pins] inputs, [expr {[llength $pins] - [llength $bare]}] with a delay cell after the pin"
    if {$master eq "" || ![llength $bare]} continue
    foreach bterm $bare {
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set name "lane_hold_${lane}_$added"
      set cell [odb::dbInst_create $block $master $name]
      set cell_net [odb::dbNet_create $block "lane_hold_net_${lane}_$added"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $cell_net
      }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $cell_net
      $cell setLocation {*}[[[lindex $loads 0] getInst] getLocation]
      $cell setPlacementStatus PLACED
      puts "  [$bterm getName]: $name ([$master getName]) added after the pin"
      incr added
    }
  }
  return $added
}
