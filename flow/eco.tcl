# ECO repair in the functional view
source flow/backend.tcl
source flow/counts.tcl
source flow/eco_snapshot.tcl
source flow/sram_inputs.tcl
source flow/clock_nets.tcl
source flow/eco_nets.tcl
set ::clock_tree_built 1
open_database $build_dir/route.odb
set_dont_use $repair_dont_use
free_scan_enable
set block [ord::get_db_block]

# Read the routes' extraction at each corner
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_before_$corner.spef
}
set eco_counts [list [count_misses "routed, extracted"]]

# Snapshot the database before any change
set before [snapshot]

# Buffer each SRAM output whose nearest load lies more than 100 um away, as the floorplan check requires
# The placer sets each flop by its whole fanout, and in run close-c three read-data outputs had their
# nearest load 101 to 103 um away. The buffer is legalized just outside the macro's halo.
set sram_load_limit 100.0
set sram_output_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set sram_buffers 0
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [pin_center $iterm] pin_x pin_y
    set loads {}
    set nearest ""
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lappend loads $load
      lassign [pin_center $load] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest <= $sram_load_limit} continue
    set buffer [odb::dbInst_create $block $sram_output_master "sram_output_buffer_$sram_buffers"]
    set output_net [odb::dbNet_create $block "sram_output_net_$sram_buffers"]
    foreach load $loads {
      $load disconnect
      $load connect $output_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "  %s/%s: nearest load %.0f um away, buffered" [$inst getName] [[$iterm getMTerm] getName] $nearest]
    incr sram_buffers
  }
}
puts "SRAM outputs buffered: $sram_buffers"

# Widen each core clock net whose loads read over 0.65 ns of slew at ss on the extraction
# The placement estimates that repair works on below read such a net at under half its extracted slew,
# so the step judges the extraction, before any repair.
widen_slow_clock_nets

# Fix chain ends, storage drive, slow signal nets and slow register clock nets on the extraction
keep_first_stages_off_chain_ends
strengthen_storage_flops
buffer_slow_signal_nets
split_slow_register_clock_nets

# Repair slew and capacitance, then setup, then hold, on placement estimates
# The extraction judges before and after, but repair works on estimates: a net that repair splits keeps
# its whole extracted network otherwise (EST-0027), so its driver still reads the old load and repair
# keeps buffering it.
estimate_parasitics -placement
lappend eco_counts [count_misses "estimated"]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
lappend eco_counts [count_misses "repair_design"]
buffer_far_sram_inputs eco $before
estimate_parasitics -placement
lappend eco_counts [count_misses "SRAM inputs"]
repair_timing -setup -setup_margin $setup_margin -repair_tns $stage_tns_percent
lappend eco_counts [count_misses "repair_timing -setup"]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
lappend eco_counts [count_misses "repair_timing -hold"]
if {[buffer_far_sram_inputs eco_hold $before]} {
  estimate_parasitics -placement
  lappend eco_counts [count_misses "SRAM inputs after hold"]
}

# Keep the snapshot and counts for the routing session
set file [open $build_dir/eco_before.dict w]
puts $file $before
close $file
set file [open $build_dir/eco_repair.counts w]
puts $file [join $eco_counts \n]
close $file
write_db $build_dir/eco_repair.odb
