# pianette_rxfe constraints
source /opt/signoff/sdc.tcl

set shift [expr {$sdc_mode eq "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock periods by mode
if {$shift} {
  set core_period 50.0
  set lane_period 50.0
  set hclk_period 50.0
} else {
  set core_period 12.5
  set lane_period 22.727
  set hclk_period 20.0
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks
create_clock -name adc_i_clk -period $lane_period [get_ports adc_i_clk]
create_clock -name adc_q_clk -period $lane_period [get_ports adc_q_clk]
set_clock_uncertainty -setup 0.7 [get_clocks {adc_i_clk adc_q_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {adc_i_clk adc_q_clk}]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate clocks once the trees exist
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test pins for the mode
# scan_mode selects the reset bypass and test clocking, so it is 0 in functional mode and 1 in shift.
set_case_analysis $shift [get_ports scan_mode]

# The flow leaves scan_en free so that one set of constraints times both the functional and the
# shift paths; sign-off holds it at 0 in functional mode and at 1 in shift.
if {!([info exists ::flow_scan_en_free] && $::flow_scan_en_free)} {
  set_case_analysis $shift [get_ports scan_en]
}

# Resets are held inactive while the chains shift, so the scan_mode bypass carries no transition.
if {$shift} {
  set_case_analysis 1 [get_ports {core_rst_n adc_i_rst_n adc_q_rst_n hresetn}]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM views limit address and mask pins to 0.04 ns, which no sky130hd driver reaches at ss. The
# flow's run-time copies of the views hold every SRAM input to 0.4 ns instead, since a limit on a pin
# alone can't be set here, and sign-off holds the listed pins to this one.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the registers, except the lanes in functional mode.
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]
set lane_i_outside [at_mean_arrival adc_i_clk]
set lane_q_outside [at_mean_arrival adc_q_clk]

# I and Q lanes
# The lanes are source synchronous: data is valid from 3.0 ns before to 2.5 ns after the forwarded
# rising edge, so their budgets count from the clock pin and not from the registers' mean.
set lane_i_inputs [get_ports {adc_i_data[*] adc_i_valid}]
set lane_q_inputs [get_ports {adc_q_data[*] adc_q_valid}]
if {$shift} {
  set_input_delay {*}$lane_i_outside -max [expr {0.4 * $lane_period}] $lane_i_inputs
  set_input_delay {*}$lane_i_outside -min 0.0 $lane_i_inputs
  set_input_delay {*}$lane_q_outside -max [expr {0.4 * $lane_period}] $lane_q_inputs
  set_input_delay {*}$lane_q_outside -min 0.0 $lane_q_inputs
} else {
  set_input_delay -clock adc_i_clk -max [expr {$lane_period - 3.0}] $lane_i_inputs
  set_input_delay -clock adc_i_clk -min 2.5 $lane_i_inputs
  set_input_delay -clock adc_q_clk -max [expr {$lane_period - 3.0}] $lane_q_inputs
  set_input_delay -clock adc_q_clk -min 2.5 $lane_q_inputs
}

# Gain bus
set gain_outputs [get_ports {gain_code[*] gain_strobe}]
set_output_delay {*}$core_outside -max [expr {$shift ? 0.4 * $core_period : 5.6}] $gain_outputs
set_output_delay {*}$core_outside -min 0.0 $gain_outputs

# MAC stream
set mac_inputs [get_ports mac_ready]
set mac_outputs [get_ports {mac_data[*] mac_valid mac_last}]
set_input_delay {*}$core_outside -max [expr {$shift ? 0.4 * $core_period : 5.0}] $mac_inputs
set_input_delay {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max [expr {$shift ? 0.4 * $core_period : 5.0}] $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs

# AHB-Lite
# hresetn is released on hclk by the fabric, so it is an hclk input with recovery and removal checks.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max [expr {$shift ? 0.4 * $hclk_period : 9.0}] $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max [expr {$shift ? 0.4 * $hclk_period : 9.0}] $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Test pins
# Chains 0 to 4 shift on core_clk, 5 on adc_i_clk, 6 on adc_q_clk and 7 on hclk; each port counts
# from its chain's clock with 40% of that clock's period.
foreach {bits outside period} [list \
    {0 1 2 3 4} $core_outside $core_period \
    {5} $lane_i_outside $lane_period \
    {6} $lane_q_outside $lane_period \
    {7} $hclk_outside $hclk_period] {
  foreach bit $bits {
    set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$bit\]"]
  }
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]

# Resets
# In functional mode the reset pins are asynchronous. A lane reset pin also clears a flop on
# core_clk that holds it for the lane reset synchronizer, so it counts from core_clk with no delay,
# only so that the crossing bound times that path.
if {$shift} {
  set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
  set_input_delay {*}$lane_i_outside -max [expr {0.4 * $lane_period}] [get_ports adc_i_rst_n]
  set_input_delay {*}$lane_i_outside -min 0.0 [get_ports adc_i_rst_n]
  set_input_delay {*}$lane_q_outside -max [expr {0.4 * $lane_period}] [get_ports adc_q_rst_n]
  set_input_delay {*}$lane_q_outside -min 0.0 [get_ports adc_q_rst_n]
} else {
  set_input_delay {*}$core_outside 0.0 [get_ports {adc_i_rst_n adc_q_rst_n}]
}

# Crossings
source constraints/crossings.sdc
