# Global and detailed routing
source flow/backend.tcl
set ::clock_tree_built 1
open_database $build_dir/cts.odb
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
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $stage_tns_percent
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt
  estimate_parasitics -global_routing
  set worst_slack [worst_setup_slack]
  puts [format "repair round %d: setup slack %.3f ns" $round $worst_slack]
  if {$worst_slack >= $route_setup_floor} break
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

# Fill free sites with decap ahead of the detailed router
# Fill cells close the gaps that no decap fits, since the filler stops on a gap that it cannot fill.
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
require_power_grid

# Route in detail, on the layers set for the global router
write_db $build_dir/route_global.odb
detailed_route -output_drc $build_dir/route.drc.rpt -verbose 1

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
