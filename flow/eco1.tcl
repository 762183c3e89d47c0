# Lane slip ECO on release 1.0's final database
source flow/backend.tcl
source flow/counts.tcl
set ::clock_tree_built 1
open_database $::env(ECO1_START)
set_dont_use $repair_dont_use
free_scan_enable
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the start's extraction at each corner
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco1_before_$corner.spef
}
set eco_counts [list [count_misses "1.0, extracted"]]

# Record each cell's master and place, and each net's pins
proc snapshot {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net:[$net getName] [lsort $pins]
  }
  return $state
}
set before [snapshot]

# Set the box for the new cells, in rows and sites from the core's south-west corner
# It lies north of the join's registers, between the two lanes' pointer flops. Its size and the density
# of the new cells in it are derived in the specification.
set box_row 74
set box_rows 12
set box_site 700
set box_sites 80
set core [$block getCoreArea]
set box_x0 [expr {[$core xMin] + round($box_site * $site_width * $dbu)}]
set box_y0 [expr {[$core yMin] + round($box_row * $row_height * $dbu)}]
set box_x1 [expr {$box_x0 + round($box_sites * $site_width * $dbu)}]
set box_y1 [expr {$box_y0 + round($box_rows * $row_height * $dbu)}]
puts [format "eco1 box: %.2f %.2f %.2f %.2f um" [expr {$box_x0 / double($dbu)}] [expr {$box_y0 / double($dbu)}] \
  [expr {$box_x1 / double($dbu)}] [expr {$box_y1 / double($dbu)}]]

# Clear fill and decap from the box
# A cell that reaches across the box's edge stays, so that no site outside the box comes free and
# every new cell is legalized inside it.
set cleared [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(decap|fill)_} $master]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $box_x0 || [$box xMax] > $box_x1 || [$box yMin] < $box_y0 || [$box yMax] > $box_y1} continue
  dict incr cleared $master
  odb::dbInst_destroy $inst
}
set cleared_total 0
foreach master [lsort [dict keys $cleared]] {
  puts [format "  cleared %-28s %4d" $master [dict get $cleared $master]]
  incr cleared_total [dict get $cleared $master]
}
puts "eco1: $cleared_total fill and decap cells cleared from the box"

# Find the join's registers and a flop's nets
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 60 "no instance $name in the start database"
  }
  return $inst
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 61 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 62 "no net $name in the start database"
  }
  return $net
}
set paired_flop [find_inst {u_join.paired_q$_DFFE_PN0P_}]
set fault_flop [find_inst {u_join.fault_valid$_DFF_PN0_}]

# Take the clock from the core_clk leaf buffer nearest the box
set box_center_x [expr {($box_x0 + $box_x1) / 2}]
set box_center_y [expr {($box_y0 + $box_y1) / 2}]
set clock_leaf ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_core_clk_root [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $box_center_x) + abs($y - $box_center_y)}]
  if {$clock_leaf eq "" || $distance < $nearest} {
    set clock_leaf $inst
    set nearest $distance
  }
}
if {$clock_leaf eq ""} {
  utl::error FLW 63 "no core_clk leaf buffer found"
}
set clock_net [pin_net $clock_leaf X]
puts [format "eco1: clock from %s, %.1f um from the box's centre" [$clock_leaf getName] [expr {$nearest / double($dbu)}]]

# Map the ECO logic's ports to the database's nets
set port_net(clk) $clock_net
set port_net(rst_n) [pin_net $paired_flop RESET_B]
foreach lane {i q} {
  for {set bit 0} {$bit < 5} {incr bit} {
    set sync [find_inst "u_lane_$lane.u_fifo.u_wr_ptr_sync.sync_stage2_q\\\[$bit\\\]\$_DFF_PN0_"]
    set read [find_inst "u_lane_$lane.u_fifo.rd_bin_q\\\[$bit\\\]\$_DFFE_PN0P_"]
    set port_net(${lane}_wr_gray_synced\[$bit\]) [pin_net $sync Q]
    set port_net(${lane}_rd_bin\[$bit\]) [pin_net $read Q]
  }
}
set port_net(pair_pop) [find_net u_join.pair_pop]
set port_net(fault) [find_net u_join.fault]
set port_net(paired) [pin_net $paired_flop Q]
set port_net(paired_next) [pin_net $paired_flop D]
set port_net(eco_paired_next) [odb::dbNet_create $block u_join.u_slip.paired_next]
set port_net(eco_fault_next) [odb::dbNet_create $block u_join.u_slip.fault_next]

# Create the ECO cells and nets under u_join.u_slip
# Flops take their scan twins, as every flop of release 1.0 did.
source $build_dir/eco1_logic/logic.tcl
set scan_twin [dict create sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1 \
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1]
proc eco_name {name} {
  set name [regsub {^u_slip\.} $name ""]
  return "u_join.u_slip.[string map {[ \\[ ] \\]} $name]"
}
set new_insts {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[dict exists $scan_twin $master]} {
    set master [dict get $scan_twin $master]
  }
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 64 "no master $master"
  }
  set inst [odb::dbInst_create $block $db_master [eco_name $name]]
  lappend new_insts $inst
  if {[regexp {__sdf} $master]} {
    lappend new_flops $inst
  }
  foreach connection $pins {
    lassign $connection pin kind net_name
    if {$kind eq "port"} {
      if {![info exists port_net($net_name)]} {
        utl::error FLW 65 "ECO port $net_name has no net"
      }
      set net $port_net($net_name)
    } else {
      set net [$block findNet [eco_name $net_name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name $net_name]]
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco1: [llength $new_insts] cells inserted, [llength $new_flops] of them scan flops"

# Hand the join's two changed next states to the new gates
[$paired_flop findITerm D] disconnect
[$paired_flop findITerm D] connect $port_net(eco_paired_next)
[$fault_flop findITerm D] disconnect
[$fault_flop findITerm D] connect $port_net(eco_fault_next)

# Stitch the new flops into the chain just ahead of paired_q
# paired_q's chain is on core_clk, the new flops' clock, and its scan input already comes from a
# pointer flop that the ECO logic reads.
set scan_enable [pin_net $paired_flop SCE]
set link [pin_net $paired_flop SCD]
foreach inst $new_flops {
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $link
  set link [pin_net $inst Q]
}
[$paired_flop findITerm SCD] disconnect
[$paired_flop findITerm SCD] connect $link
puts "eco1: [llength $new_flops] flops stitched ahead of [$paired_flop getName]"

# Place each new cell at the mean of its nets' other pins, within the box
# Clock, reset and scan enable pins are left out, since their nets span the core.
set spread_nets [list $clock_net $port_net(rst_n) $scan_enable]
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
foreach inst $new_insts {
  set place($inst) [list $box_center_x $box_center_y]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $spread_nets} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[info exists place($other_inst)]} {
          lassign $place($other_inst) x y
        } else {
          lassign [pin_point $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      set x [expr {min(max($sum_x / $count, $box_x0), $box_x1)}]
      set y [expr {min(max($sum_y / $count, $box_y0), $box_y1)}]
      set place($inst) [list $x $y]
    }
  }
}
foreach inst $new_insts {
  lassign $place($inst) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only, with every start cell locked
proc legalize {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before inst:$name] && [lindex [dict get $before inst:$name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
legalize
set outside 0
foreach inst $new_insts {
  set box [$inst getBBox]
  if {[$box xMin] < $box_x0 || [$box xMax] > $box_x1 || [$box yMin] < $box_y0 || [$box yMax] > $box_y1} {
    incr outside
  }
}
puts "eco1: [llength $new_insts] cells legalized, $outside outside the box"
if {$outside} {
  utl::error FLW 67 "$outside new cells were legalized outside the box"
}

# Report the worst setup and hold paths through the new cells
proc eco_paths {title} {
  set through [get_pins -of_objects [get_cells u_join.u_slip.*] -filter "direction == output"]
  set into [get_pins -of_objects [get_cells u_join.u_slip.*] -filter "direction == input"]
  puts [format "%-22s %9s %9s" $title setup_ns hold_ns]
  set setup {}
  set hold {}
  foreach search [list [list -through $through] [list -to $into]] {
    foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$search] {
      lappend setup [get_property $path slack]
    }
    foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack {*}$search] {
      lappend hold [get_property $path slack]
    }
  }
  if {![llength $setup] || ![llength $hold]} {
    utl::error FLW 66 "no timed path through the ECO's cells"
  }
  set setup [tcl::mathfunc::min {*}$setup]
  set hold [tcl::mathfunc::min {*}$hold]
  puts [format "%-22s %9.3f %9.3f" "" $setup $hold]
  return [list $setup $hold]
}

# Keep repair on the ECO's own nets and cells
# Start cells have no free site outside the box, and repair on estimates would otherwise rework
# paths that the start's extraction passed. Every start cell and start net is set dont_touch for
# repair and released after it. A start net that gained an ECO pin stays closed too, since the
# resizer stops (RSZ-3006) where it would buffer such a net ahead of a dont_touch load.
set open_nets [dict create]
set touch_held {}
foreach inst [$block getInsts] {
  if {![dict exists $before inst:[$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend touch_held $inst
}
foreach net [$block getNets] {
  if {![dict exists $before net:[$net getName]]} {
    dict set open_nets $net 1
    continue
  }
  if {[$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend touch_held $net
}
puts "eco1: [dict size $open_nets] nets open to repair"
set eco_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set eco_nets [$iterm getNet] 1
    }
  }
}

# List slew and capacitance misses on nets with an ECO pin
proc eco_design_misses {} {
  global eco_nets
  set misses 0
  foreach check {-max_slew -max_capacitance} {
    utl::redirectStringBegin
    report_check_types $check -violators
    foreach line [split [utl::redirectStringEnd] "\n"] {
      if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)$} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[dict exists $eco_nets $net]} {
        puts "  $check miss on an ECO net: $line"
        incr misses
      }
    }
  }
  return $misses
}

# Repair the ECO's nets and paths on placement estimates
# As in release 1.0's ECO stage, the extraction judges before and after, while repair works on estimates.
# Repair runs only where an ECO net or path misses, because the start's estimates miss in places that
# its extraction passed.
estimate_parasitics -placement
lappend eco_counts [count_misses "estimated"]
lassign [eco_paths "ECO paths, estimated"] eco_setup eco_hold
set design_misses [eco_design_misses]
puts "eco1: $design_misses slew and capacitance misses on ECO nets"
if {$design_misses} {
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
  lappend eco_counts [count_misses "repair_design"]
}
if {$eco_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $stage_tns_percent
  lappend eco_counts [count_misses "repair_timing -setup"]
}
if {$eco_hold < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
  lappend eco_counts [count_misses "repair_timing -hold"]
}
lassign [eco_paths "ECO paths, repaired"] eco_setup eco_hold
foreach object $touch_held {
  $object setDoNotTouch 0
}

# Legalize the repair buffers
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before inst:[$inst getName]] && $inst ni $new_insts} {
    lappend repair_insts $inst
  }
}
puts "eco1: [llength $repair_insts] repair cells"
legalize

# Drop the wires of every net whose pins changed or moved
set after [snapshot]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $before net:$name] || [dict get $before net:$name] ne [dict get $after net:$name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $before inst:$inst_name] || [dict get $before inst:$inst_name] ne [dict get $after inst:$inst_name]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco1: $touched nets to reroute"

# Route the changes
# Every net is routed globally again, as in release 1.0's ECO stage, and the detailed router keeps
# the wires that are left.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/eco1.congestion.rpt
detailed_route -output_drc $build_dir/eco1.drc.rpt -verbose 1

# Repair antennas that the new routes break, rerouting after each round
set antenna_repair_rounds 3
for {set round 1} {$round <= $antenna_repair_rounds} {incr round} {
  set antenna_nets [check_antennas]
  puts "eco1 antenna round $round: $antenna_nets nets"
  if {!$antenna_nets} break
  repair_antennas $diode_cell -iterations 5 -ratio_margin 10
  global_connect
  detailed_route -output_drc $build_dir/eco1.drc.rpt -verbose 1
}

# Count router violations and antennas
set violations 0
if {[file exists $build_dir/eco1.drc.rpt]} {
  set file [open $build_dir/eco1.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "router violations: $violations"
check_antennas -report_file $build_dir/eco1.antenna.rpt

# Fill the box again with decap, and close the gaps with fill cells
filler_placement -prefix ECO1_FILL_ [concat $decap_cells $fill_cells]
check_placement -verbose
global_connect
require_power_grid

# Count the cells added and removed by kind
set added [dict create]
set removed [dict create]
set final_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set final_names $name 1
  if {![dict exists $before inst:$name]} {
    dict incr added [[$inst getMaster] getName]
  }
}
foreach key [dict keys $before inst:*] {
  set name [string range $key 5 end]
  if {![dict exists $final_names $name]} {
    dict incr removed [lindex [dict get $before $key] 0]
  }
}
set file [open $build_dir/eco1_cells.txt w]
puts $file "box $box_x0 $box_y0 $box_x1 $box_y1"
foreach inst [$block getInsts] {
  if {[dict exists $before inst:[$inst getName]] || [string match ECO1_FILL_* [$inst getName]]} continue
  set box [$inst getBBox]
  puts $file "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
puts "\neco1 cells added"
foreach master [lsort [dict keys $added]] {
  puts [format "  %-32s %4d" $master [dict get $added $master]]
}
puts "eco1 cells removed"
foreach master [lsort [dict keys $removed]] {
  puts [format "  %-32s %4d" $master [dict get $removed $master]]
}

# Write the ECO's database and views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Keep the counts for the report after the new routes are extracted
set file [open $build_dir/eco1.counts w]
puts $file [join $eco_counts \n]
close $file
report_design_area
