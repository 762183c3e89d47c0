# pianette_rxfe_eco1: limits from the specification, unchanged for the lane slip ECO on the released layout

kind = "block"
kit = "sky130hd"

# planned size ceiling: twice the 38,000-cell estimate
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 6 mW for each active SRAM, all six taken as active
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[timing]
max_delay_ns = 12.5

# functional mode clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["adc_i_clk", "adc_q_clk"]
modes = ["func"]
period_ns = 22.727
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 20 MHz on all four clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["adc_i_clk", "adc_q_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# lanes: valid from 3.0 ns before to 2.5 ns after the forwarded edge at the pins
[[timing.port]]
name = ["adc_i_data*", "adc_i_valid", "adc_q_data*", "adc_q_valid"]
modes = ["func"]
input_ns = [2.5, 19.727]
against = "pin"

# gain bus
[[timing.port]]
name = ["gain_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

# MAC stream
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# AHB-Lite
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# test pins in functional mode, where they carry no traffic
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# six SRAMs at full size: two 512x32, two 1024x8, two 256x32
[[goal]]
figure = "macro_area_um2"
min = 1357000

# sustained sample rate from the lanes in the workload
[[goal]]
figure = "bench_sample_rate_msps"
min = 44.0

# gain loop, last sample out of the lane FIFO to the registered gain bus
[[goal]]
figure = "bench_max_gain_loop_cycles"
max = 14

# outline fixed at RTL freeze: die 2,970.68 x 1,490.56 um, 2:1 with the long side south,
# sized so that the routed design measures 45% utilization
[[goal]]
figure = "die_area_um2"
min = 4420000
max = 4428000
