# Clock-domain crossings
# Every crossing is bounded to the core clock period with its hold check removed. The clocks are
# not declared asynchronous, so that a crossing left out here shows up as a violation.
set crossing_bound 12.5

# Asynchronous reset pins
# In functional mode each reset pin clears only reset synchronizers, which release on their own
# clocks. A lane reset pin also clears the flop on core_clk that holds it until a core_clk edge, and
# that flop feeds the first stage of a two-flop synchronizer, which is bounded again below.
set reset_pins [get_ports {core_rst_n adc_i_rst_n adc_q_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Two-flop synchronizers
# Gray pointers, handshake requests and acknowledges, reset states and the held lane resets enter
# each first stage from another clock or from a reset.
set first_stages [get_pins -hierarchical *sync_stage1_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Lane FIFO words
# The core reads a word only after the synchronized write pointer covers it, at least two core
# cycles after the word was written.
set fifo_words [get_cells -hierarchical *u_fifo.storage*]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# Configuration bundle
# The hclk side holds the bundle until the core has taken it after the synchronized request.
set config_bundle [get_cells -hierarchical {*u_config_tx.held_q* *u_regs.config_held*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $config_bundle -to [get_clocks core_clk]
set_false_path -hold -from $config_bundle -to [get_clocks core_clk]

# Status bundle
# The core holds each snapshot until the hclk side has taken it after the synchronized request.
set status_bundle [get_cells -hierarchical *u_status_tx.held_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_bundle -to [get_clocks hclk]
set_false_path -hold -from $status_bundle -to [get_clocks hclk]
