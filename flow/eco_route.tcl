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

# Keep every tie cell a site clear of its neighbours
# A conb_1 that abuts some cells (o21ai_0 in run mend-b) breaks npc.2 in the GDS. Each tie cell with a
# neighbour on either side moves, within its row, to the nearest gap that leaves a site free on both
# sides. The detailed placer crashed with padding on the tie cells (in checkPadding), so this is done
# here. The whole design is routed again below, so a move costs nothing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set macro_boxes {}
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Return the index of a tie cell that abuts a neighbour in a sorted row, or -1
proc abutting_tie {cells} {
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] x_min x_max inst
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    if {$index > 0 && [lindex $cells [expr {$index - 1}] 1] == $x_min} {
      return $index
    }
    if {$index + 1 < [llength $cells] && [lindex $cells [expr {$index + 1}] 0] == $x_max} {
      return $index
    }
  }
  return -1
}

set tie_moves 0
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  while {[set index [abutting_tie $cells]] >= 0} {
    lassign [lindex $cells $index] x_min x_max inst
    set width [expr {$x_max - $x_min}]
    set best ""
    for {set gap 1} {$gap < [llength $cells]} {incr gap} {
      if {$gap == $index || $gap == $index + 1} continue
      set gap_start [lindex $cells [expr {$gap - 1}] 1]
      set gap_end [lindex $cells $gap 0]
      if {$gap_end - $gap_start < $width + 2 * $site_width} continue
      set place [expr {$gap_start + $site_width}]
      set in_row 0
      foreach span [dict get $row_spans $y] {
        if {$place >= [lindex $span 0] && $place + $width <= [lindex $span 1]} {
          set in_row 1
        }
      }
      if {!$in_row} continue
      set under_macro 0
      foreach macro $macro_boxes {
        lassign $macro macro_x_min macro_y_min macro_x_max macro_y_max
        if {$place < $macro_x_max && $place + $width > $macro_x_min && $y < $macro_y_max && $y + $row_height > $macro_y_min} {
          set under_macro 1
        }
      }
      if {$under_macro} continue
      set distance [expr {abs($place - $x_min)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $place]
      }
    }
    if {$best eq ""} {
      utl::error FLW 41 "no gap in the row at y = $y for tie cell [$inst getName]"
    }
    set place [lindex $best 1]
    $inst setLocation $place [lindex [$inst getLocation] 1]
    set cells [lsort -integer -index 0 [lreplace $cells $index $index [list $place [expr {$place + $width}] $inst]]]
    incr tie_moves
  }
}
puts "eco: $tie_moves tie cells moved clear of their neighbours"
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
