# ECO legalization and routing
source flow/backend.tcl
source flow/counts.tcl
source flow/eco_snapshot.tcl
set ::clock_tree_built 1
open_database $build_dir/eco_shift.odb
set_dont_use $repair_dont_use
free_scan_enable
set block [ord::get_db_block]

# Read the snapshot and counts of the repair sessions
set file [open $build_dir/eco_before.dict]
set before [read $file]
close $file
set eco_counts {}
foreach counts {eco_repair eco_shift} {
  set file [open $build_dir/$counts.counts]
  lappend eco_counts {*}[split [string trim [read $file]] \n]
  close $file
}

# Count functional misses after the shift repair
estimate_parasitics -placement
lappend eco_counts [count_misses "func, after shift"]

# Legalize new and resized cells only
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
check_placement -verbose
global_connect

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
  if {$changed && ![$net isSpecial]} {
    incr touched
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [llength [dict keys $before inst:*]]}] cells added, $touched nets changed"

# Drop every signal wire
# With the untouched wires kept, the detailed router stopped with DRT-1231 (no access point) on the
# RESET_B pin of a flop that no new cell stood beside, in both clones of fe411c5, also after the nets
# of every cell near a change were dropped too. Every net is therefore routed in detail again.
set dropped 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: $dropped nets to reroute"

# Route every net
# Incremental global routing on this database stopped the first timing repair (GRT-0703), so every net is
# routed globally again.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/eco.congestion.rpt

# Repair antennas on the global routes, as the routing stage does
# Left to the rounds after detailed routing, 113 nets took so many diodes that the incremental global
# route stopped (GRT-0232).
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1

# Repair antennas that the new routes break, rerouting after each round
set antenna_repair_rounds 3
for {set round 1} {$round <= $antenna_repair_rounds} {incr round} {
  set antenna_nets [check_antennas]
  puts "eco antenna round $round: $antenna_nets nets"
  if {!$antenna_nets} break
  repair_antennas $diode_cell -iterations 5 -ratio_margin 10
  global_connect
  detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1
}

# Count router violations and antennas
set violations 0
if {[file exists $build_dir/eco.drc.rpt]} {
  set file [open $build_dir/eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "router violations: $violations"
check_antennas -report_file $build_dir/eco.antenna.rpt
write_db $build_dir/eco.odb

# Keep the counts for the report after the new routes are extracted
set file [open $build_dir/eco.counts w]
puts $file [join $eco_counts \n]
close $file
report_design_area
report_cell_usage
