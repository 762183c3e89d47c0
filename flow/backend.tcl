# Settings and reports after placement
source flow/kit.tcl

# Cells kept out of repair
# The wire bound assumes a buf_2 or stronger. A clkbuf_1 drives 250 um into 0.9 ns of slew at ss.
# Setup repair sized clock gates down to ease their enables, and an sdlclkp_1 took 1.9 ns to drive its leaves.
set repair_dont_use {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
}

# Clock trees and timing repair
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set hold_margin 0.05
set eco_hold_margin 0.08

# Routing
# Detailed routing starts only if setup slack at global route is at least the floor.
# The global routes' estimate reads setup well below the routed extraction, on which the ECO repairs
# again. The floor of -0.1 ns stopped a run at -0.345 ns after three rounds that went -0.389, -0.448
# and -0.345 ns, on a step adder fed from the multiplier's register 480 um south, so repair aims for
# -0.1 ns over up to five rounds and routing starts from -0.4 ns.
set route_setup_floor -0.4
set route_setup_target -0.1
set route_setup_margin 0.15
set route_repair_rounds 5
set diode_cell sky130_fd_sc_hd__diode_2
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}

# Finishing
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set rcx_rules $platform_dir/rcx_patterns.rules

# Leave the scan enable's setup paths out of repair
# Sign-off holds scan_en at 0 in functional mode and at 1 in shift, so its setup paths exist only in
# the flow's view with the enable free. Its hold paths stay in, to be repaired with the shift paths.
proc free_scan_enable {} {
  set_false_path -setup -from [get_ports scan_en]
}

# Report hold slack and the worst path for each clock at the fast corner
proc report_hold_slack {title} {
  puts "\n$title: hold at the fast corner"
  puts [format "%-10s %9s %11s %8s  %s" clock wns_ns tns_ns failing "worst path"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0 -to $clock]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay min -corner fast -sort_by_slack -to $clock]
    if {![llength $worst]} {
      puts [format "%-10s %9s" $name none]
      continue
    }
    set path [lindex $worst 0]
    puts [format "%-10s %9.3f %11.3f %8d  %s -> %s" $name [get_property $path slack] $tns [llength $paths] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Report each clock's insertion and skew at both corners, and the SRAM clock pins' arrival
proc report_clock_trees {} {
  global corners
  foreach corner $corners {
    puts "\nclock latency at the $corner corner"
    report_clock_latency -clocks [all_clocks] -scenes $corner
  }
  puts "\nSRAM clock pins, slow corner"
  foreach pin [get_pins -hierarchical */clk*] {
    if {![regexp {^sky130_sram_} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    puts [format "  %-40s %7.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
