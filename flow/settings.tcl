# Flow settings

# Design and run
set design pianette_rxfe
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
  sky130_sram_1kbyte_1rw1r_32x256_8
}
set site unithd
set site_width 0.46
set row_height 2.72
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# Corners: slow with the kit's maximum RC rules, fast with its minimum ones
# The SRAM views are typical only, so both corners load the same copy and the SDC derates it.
set corners {slow fast}
set corner_lib(slow) sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) sky130_fd_sc_hd__ff_n40C_1v95.lib

# Cells kept out of synthesis and repair
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}

# Synthesis
set synth_period_ps 12500
set synth_liberty $cell_lib_dir/$corner_lib(slow)
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}

# Floorplan
# Locked outline, sized at RTL freeze so that the routed design measures 45%
set core_width [expr {6434 * $site_width}]
set core_height [expr {544 * $row_height}]
set core_margin_x [expr {12 * $site_width}]
set core_margin_y [expr {2 * $row_height}]
set utilization_target 45.0

set macro_halo 20.0
set macro_channel 60.0
set north_row_gap 40.0
set south_row_gap 120.0
set macro_pitch_y 6.9
set macro_top_offset 0.8

set north_row {u_hist_i u_hist_q u_pwr_hi u_pwr_lo}
set south_row {u_obuf_0 u_obuf_1}

# Pin groups, west to east on the south edge, and south to north on the west edge
set pin_pitch 4.6
set pin_pitch_west 4.76
set pin_start(lane_i) 200.0
set pin_start(lane_q) 420.0
set pin_start(gain) 900.0
set pin_start(mac) 1850.0
set pin_start(ahb) 2400.0
set pin_start(west) 420.0
# Each lane region holds 392 registers with the 32-slot FIFO storage, about 76% of its free area
set lane_region_width 180.0
set lane_region_height 200.0

set pin_layer_south met2
set pin_layer_north met2
set pin_layer_west met3
set signal_layers met1-met4
set clock_layers met3-met4

# Power grid
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 54.4
set strap_met5_width 3.0
set strap_met5_pitch 120.0
set strap_met5_offset 30.0

# Scan
# Chains are stitched by location after global placement, one clock domain a chain.
set scan_chains 8
set scan_chains_stitched 0

# Placement
set place_density 0.5

# Longest wire that repair leaves unbuffered, in um
# A buf_8 drives 800 um of met2 into 0.40 ns of slew at ss by the estimate. Routed, extracted nets
# with antenna diodes read up to 1.7 times their estimate in run route-c, which keeps 800 um within
# the 0.75 ns limit. A bound of 250 um, for a buf_2, chained high-fanout nets through 20 buffers or
# more in run close-b and cost 2 ns of setup at global route.
set max_wire_length 800
set setup_margin 0.05
set stage_tns_percent 100

# Global routing
# Share of each layer's tracks held back from the global router, met1 to met4
set route_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
