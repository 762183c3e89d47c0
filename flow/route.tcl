# Global and detailed routing
source flow/backend.tcl
set ::clock_tree_built 1
open_database $build_dir/cts.odb
set_dont_use $repair_dont_use
free_scan_enable

# Route globally on met1 to met4
# A route with overflow stops here, ahead of the detailed router.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose

# Repair timing on the routed estimates, rerouting the changed nets, until setup is nearly met
# Rerouting after each round costs some of the repaired slack, so repair aims above the floor.
estimate_parasitics -global_routing
report_clock_slack "global route"
report_hold_slack "global route"
proc worst_setup_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
}
# Slew and capacitance are repaired here too, with a margin for the detailed routes, because the
# routed wires broke them on 316 long nets and on SRAM outputs in run route-b.
set route_slew_margin 20
set route_cap_margin 20
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $stage_tns_percent
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt
  estimate_parasitics -global_routing
  set worst_slack [worst_setup_slack]
  puts [format "repair round %d: setup slack %.3f ns" $round $worst_slack]
  if {$worst_slack >= $route_setup_target} break
}
report_clock_slack "global route after repair"
report_hold_slack "global route after repair"

# Stop unless setup is nearly met
if {$worst_slack < $route_setup_floor} {
  utl::error FLW 40 [format "setup slack %.3f ns at global route is below %.2f ns, so detailed routing is not started" \
    $worst_slack $route_setup_floor]
}

# Repair antennas on the global routes
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Route in detail, on the layers set for the global router
write_db $build_dir/route_global.odb
detailed_route -output_drc $build_dir/route.drc.rpt -verbose 1
write_db $build_dir/route_detailed.odb

# Repair antennas left on the detailed routes, rerouting after each round
# Repair at global route leaves a few nets that the detailed router lays out differently (33 in run
# route-b). Decap and fill go in after this loop, in the finishing stage, because the diodes need free
# sites beside their gates, and lifting the fill for a round left a pin without access (DRT-1231).
set antenna_repair_rounds 3
for {set round 1} {$round <= $antenna_repair_rounds} {incr round} {
  set antenna_nets [check_antennas]
  puts "antenna round $round: $antenna_nets nets"
  if {!$antenna_nets} break
  repair_antennas $diode_cell -iterations 5 -ratio_margin 10
  global_connect
  detailed_route -output_drc $build_dir/route.drc.rpt -verbose 1
}

# Count router violations and antennas
set violations 0
if {[file exists $build_dir/route.drc.rpt]} {
  set file [open $build_dir/route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "router violations: $violations"
check_antennas -report_file $build_dir/route.antenna.rpt

# Report
report_design_area
write_db $build_dir/route.odb
