# Lane slip ECO results on the new routes' extraction
source flow/backend.tcl
source flow/counts.tcl
set ::clock_tree_built 1
open_database $build_dir/final.odb
free_scan_enable
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco1_after_$corner.spef
}

# Print the counts of each step
set file [open $build_dir/eco1.counts]
set eco_counts [split [string trim [read $file]] \n]
close $file
lappend eco_counts [count_misses "rerouted, extracted"]
puts "\neco1 counts"
puts [format "%-22s %6s %6s %9s %6s %9s %6s" step slew cap setup_ns fail hold_ns fail]
foreach line $eco_counts {
  puts $line
}

# Report
report_clock_slack "eco1"
report_hold_slack "eco1"

# Report the worst paths through the new cells at each corner
set eco_cells [get_cells u_join.u_slip.*]
set through [get_pins -of_objects $eco_cells -filter "direction == output"]
set into [get_pins -of_objects $eco_cells -filter "direction == input"]
puts "\nworst setup paths through the ECO's cells, slow corner"
report_checks -path_delay max -corner slow -through $through -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -through $through -fields {slew cap} -digits 3
puts "\nworst hold paths into and through the ECO's cells, fast corner"
report_checks -path_delay min -corner fast -to $into -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -through $through -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -to $into -fields {slew cap} -digits 3

puts "\nworst hold endpoints"
report_checks -path_delay min -corner fast -group_path_count 20 -format end
puts "\nworst setup endpoints"
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_design_area
