# Lane reset order against the write pointer
# Usage: ORDER_DATABASE=build/pianette_rxfe/final.odb ORDER_CORNER=slow [ORDER_SPEF=FILE]
#   openroad -no_init -exit scripts/lane_reset_order.tcl
# A lane reset drops the write pointer of its FIFO to 0 at once, and the read side must not see the
# drop before its lane reset synchronizer sees the reset. That holds when, after any core_clk edge,
# the pointer's earliest change reaches its synchronizer later than the reset pin's latest change
# reaches its own, through the flop that holds the reset, with each flop's setup and hold and their
# clock arrivals counted. With both paths launched from the pin at 0 and captured by a core_clk of
# period T, the margin is the pointer's hold slack plus the reset's setup slack less T.
# ORDER_SLOW_DRIVER=N multiplies the late delay of the cell that drives the reset synchronizer's
# input by N, to show the check failing.
source flow/settings.tcl

set database $::env(ORDER_DATABASE)
set corner $::env(ORDER_CORNER)
set spef [expr {[info exists ::env(ORDER_SPEF)] ? $::env(ORDER_SPEF) : ""}]
set slow_driver [expr {[info exists ::env(ORDER_SLOW_DRIVER)] ? $::env(ORDER_SLOW_DRIVER) : 1.0}]
set period 12.5
set failures 0

# Load one corner
if {$corner ni $corners} {
  puts "LANE RESET ORDER FAIL: corner $corner is not one of $corners"
  exit 1
}
foreach file [concat $database $spef] {
  if {![file exists $file]} {
    puts "LANE RESET ORDER FAIL: missing $file"
    exit 1
  }
}
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/$corner_lib($corner)
foreach master $sram_masters {
  read_liberty -corner $corner $kit_dir/${master}_$corner.lib
}
read_db $database
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted from $spef"
} else {
  source $kit_dir/rc_$corner.tcl
  set_wire_rc -corner $corner -signal -layers {met2 met3}
  set_wire_rc -corner $corner -clock -layers {met3 met4}
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "lane reset order in $database at the $corner corner ($corner_lib($corner)), parasitics $parasitics"

# Time both paths from the pins on core_clk alone
# The clear arcs of the held reset and the pointer flops carry the reset and the pointer's drop.
set sta_preset_clear_arcs_enabled 1
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]
set_input_delay 0.0 -clock core_clk [get_ports {adc_i_rst_n adc_q_rst_n}]

# Return a path's slack, or fail when no path is found
proc path_slack {kind from to} {
  set paths [find_timing_paths -path_delay $kind -from $from -to $to -sort_by_slack -group_path_count 1000]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

foreach lane {i q} {
  set pin [get_ports adc_${lane}_rst_n]
  set reset_stage [get_pins -quiet u_lane_${lane}_reset_state_sync.sync_stage1_q*/D]
  set pointer_stages [get_pins -quiet u_lane_${lane}.u_fifo.u_wr_ptr_sync.sync_stage1_q*/D]
  if {![llength $reset_stage] || [llength $pointer_stages] != 5} {
    puts "  FAIL lane $lane: found [llength $reset_stage] reset and [llength $pointer_stages] pointer first stages, expected 1 and 5"
    incr failures
    continue
  }
  if {$slow_driver != 1.0} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $reset_stage] -filter "direction == output"]]
    set_timing_derate -late -cell_delay $slow_driver $driver
    puts "  lane $lane: late delay of [get_full_name $driver] multiplied by $slow_driver, to show a failure"
  }
  set reset_slack [path_slack max $pin $reset_stage]
  set pointer_slack [path_slack min $pin $pointer_stages]
  if {$reset_slack eq "" || $pointer_slack eq ""} {
    puts "  FAIL lane $lane: no timed path from the pin to the reset stage or to the pointer stages"
    incr failures
    continue
  }
  set margin [expr {$pointer_slack + $reset_slack - $period}]
  puts [format "  lane %s: reset stage setup slack %.3f ns, pointer stages hold slack %.3f ns, margin %.3f ns" \
    $lane $reset_slack $pointer_slack $margin]
  if {$margin <= 0.0} {
    puts "  FAIL lane $lane: the pointer's drop can reach its synchronizer before the reset reaches its own"
    incr failures
  }
}

if {$failures} {
  puts "LANE RESET ORDER FAIL: $failures failures"
  exit 1
}
puts "LANE RESET ORDER PASS"
