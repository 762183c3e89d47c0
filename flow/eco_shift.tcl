# ECO hold repair in the shift view
source flow/backend.tcl
source flow/counts.tcl
source flow/sram_inputs.tcl
source flow/lane_inputs.tcl
set ::clock_tree_built 1
read_libraries
read_db $build_dir/eco_repair.odb
set_dont_use $dont_use
set_dont_use $repair_dont_use
set_parasitics

# Read the shift constraints with scan_en held
# This needs a session of its own, since the functional constraints can't be dropped from one. A
# warning while reading stops the stage, as for the functional constraints.
set ::flow_scan_en_free 0
utl::teeStringBegin
read_sdc constraints/shift.sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
if {[llength $warnings]} {
  utl::error FLW 50 "shift constraints gave warnings: [join $warnings {; }]"
}

# Repair hold on placement estimates
estimate_parasitics -placement
set eco_counts [list [count_misses "shift, estimated"]]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
lappend eco_counts [count_misses "shift, repair -hold"]
set file [open $build_dir/eco_before.dict]
set before [read $file]
close $file
if {[buffer_far_sram_inputs shift_hold $before]} {
  estimate_parasitics -placement
  lappend eco_counts [count_misses "shift, SRAM inputs"]
}
if {[equalize_lane_inputs]} {
  estimate_parasitics -placement
  lappend eco_counts [count_misses "shift, lane inputs"]
}
report_hold_slack "shift"

# Keep the counts for the routing session
set file [open $build_dir/eco_shift.counts w]
puts $file [join $eco_counts \n]
close $file
write_db $build_dir/eco_shift.odb
