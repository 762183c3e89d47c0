# Timing of one stage in one mode
source flow/backend.tcl
set mode $::env(MODE)
set stage $::env(STAGE)

# Open the stage with the mode's own constraints, with clocks propagated once the trees exist
read_libraries
read_db $build_dir/$stage.odb
set_parasitics
if {$stage ni {global_place place scan}} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# Report
report_clock_slack "$stage, $mode mode"
puts "\nworst endpoints"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
puts "\nworst path"
report_checks -path_delay max -corner slow -format full -fields {fanout cap slew}
report_hold_slack "$stage, $mode mode"
puts "\nworst hold endpoints"
report_checks -path_delay min -corner fast -group_path_count 5 -format end
puts "\nslew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators
