# Clock trees and timing repair
source flow/backend.tcl
open_database $build_dir/scan.odb

set block [ord::get_db_block]

# Take the SRAM clock pins off the core clock before building its tree
# The tree builder gives macros a tree of their own, clocked well ahead of the registers. Each SRAM
# pin is clocked beside the leaf of its nearest register on the same clock once the tree is built instead.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {^clk\d$} [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {$sink ne $iterm && [$master isSequential] && ![$master isBlock] && ![regexp {dlclkp} [$master getName]]} {
        lappend registers $sink
      }
    }
    if {![llength $registers]} {
      utl::error FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register"
    }
    lappend sram_clocks [list $iterm $registers]
    $iterm disconnect
  }
}
puts "SRAM clock pins held back from the tree: [llength $sram_clocks]"

# Drive the core clock from a buffer at its pin
# Without it the port's driver pulls the whole trunk to the tree's root, which cost 1.1 ns of insertion
# at the slow corner. The lane trees start close to their pins and lose 0.2 ns with such a buffer.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
foreach clock {core_clk} {
  set bterm [$block findBTerm $clock]
  set port_net [$bterm getNet]
  set tree_net [odb::dbNet_create $block "${clock}_root"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $root_master "${clock}_root_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# Build a tree for each clock from its pin buffer
# The lane clocks and hclk drive nets of their own, so each gets a tree apart from the core clock's.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# Clock each SRAM pin from a buffer beside it, in parallel with its nearest register's leaf buffer
# The SRAM then sees as many stages as the registers, whatever the distance to the nearest leaf.
proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $sram_clocks {
  lassign $entry iterm registers
  set pin_box [$iterm getBBox]
  set best ""
  foreach register $registers {
    lassign [center $register] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $register]
    }
  }
  set leaf [[lindex $best 1] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "[string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$name"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$name"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "  %s/%s beside %s, from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf_buffer getName] [$parent getName]]
}

# Legalize the tree buffers
detailed_placement
global_connect

# Time with propagated clocks and port budgets that follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

free_scan_enable

report_clock_slack "clock trees before repair"

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns $stage_tns_percent
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_power_grid
require_clean_setup

# Report
estimate_parasitics -placement
report_clock_slack "clock trees"
report_clock_trees
report_hold_slack "clock trees"
puts "\nworst hold endpoints"
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_design_area
report_cell_usage
write_db $build_dir/cts.odb
