# pianette_rxfe sign-off configuration
include = "signoff/pianette_rxfe.limits.toml"
design = "design.json"

# The layout read by the layout and timing checks; a stage's database can stand in with -D stage=place,
# and another build folder with -D build=FOLDER
[vars]
stage = "final"
build = "build/pianette_rxfe"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with antenna gate areas added to the kit's LEF in the flow's copy
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM views limit address and mask pins to a 0.04 ns slew, which no sky130hd driver reaches at ss even into a bare pin. Sign-off holds them to the SDC's 0.75 ns design limit, since the SDC can't limit a pin alone; the flow repairs every SRAM input to 0.4 ns at ss, the slew derived in the specification, and scripts/sram_slew.tcl checks that figure on sign-off's extraction."

# Power on the workload, 15% below release 1.1's 115.68 mW, from the cells and the SRAM clock pins alone
[[goal]]
figure = "power_mw"
max = 98.0

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.u_fifo.wr_gray_q", "u_lane_*.u_fifo.rd_gray_q", "u_lane_*.u_fifo.rd_bin_q[4]"]
reason = "Gray write and read pointers of the lane FIFOs. Synthesis merges the top bit of the read pointer with the top bit of its binary count, which is the same register."

[[crossing]]
scheme = "qualified"
from = ["u_lane_*.u_fifo.storage"]
reason = "Lane FIFO words, read by the core only once the synchronized write pointer covers them."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_tx.req_q", "u_regs.u_config_rx.ack_q", "u_regs.u_status_tx.req_q", "u_regs.u_status_rx.ack_q"]
reason = "Four-phase request and acknowledge of the configuration and status bundles."

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_tx.held_q", "u_regs.config_held", "u_regs.u_status_tx.held_q"]
reason = "Configuration and status bundles, held by the sender until acknowledged and taken by the receiver on its synchronized request."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1_q", "u_core_reset_sync.sync_stage2_q", "u_lane_*_wr_reset_sync.sync_stage1_q", "u_lane_*_wr_reset_sync.sync_stage2_q", "u_lane_*_reset_state_sync.sync_stage1_q", "u_lane_*_reset_state_sync.sync_stage2_q"]
reason = "core_rst_n clears at once the core reset synchronizer, the write-side reset synchronizers of both lanes and the core_clk synchronizers of both lane resets, and each of them releases on its own clock. Every other core_clk flop with a reset takes it from u_core_reset_sync. Scan shift holds every reset pin inactive, so that mode has no reset crossing."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["adc_i_rst_n"]
to = ["u_lane_i_wr_reset_sync.sync_stage1_q", "u_lane_i_wr_reset_sync.sync_stage2_q", "u_lane_i_reset_hold.held_n"]
reason = "adc_i_rst_n clears at once the reset synchronizer of the I capture and FIFO write side, which releases on adc_i_clk. On core_clk it clears only u_lane_i_reset_hold, which holds it until the next core_clk edge after the pin rises and feeds the two-flop synchronizer u_lane_i_reset_state_sync, whose output clears the I FIFO read side and stops the join at a core_clk edge."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["adc_q_rst_n"]
to = ["u_lane_q_wr_reset_sync.sync_stage1_q", "u_lane_q_wr_reset_sync.sync_stage2_q", "u_lane_q_reset_hold.held_n"]
reason = "adc_q_rst_n clears at once the reset synchronizer of the Q capture and FIFO write side, which releases on adc_q_clk. On core_clk it clears only u_lane_q_reset_hold, which holds it until the next core_clk edge after the pin rises and feeds the two-flop synchronizer u_lane_q_reset_state_sync, whose output clears the Q FIFO read side and stops the join at a core_clk edge."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.sync_stage2_q"]
to = ["u_regs.u_core_state_sync.sync_stage1_q"]
reason = "The core reset state crosses as data into a two-flop synchronizer on hclk, and the register side sends the configuration bundle again once it sees the core out of reset."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_regs.u_hclk_state_sync.sync_stage1_q"]
reason = "hresetn is released on hclk by the fabric and resets the hclk side directly; its state reaches the core through a two-flop synchronizer."

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Placement replaces every flop with a scan flop and stitches the chains; in functional mode the test pins are low."

# Power grid feed points, at the west and east ends of each met5 strap, where the chip grid continues
[power]
# Feed points at both ends of every met5 strap, where the chip grid continues: x = 1.0 um and the die
# width (2,970.68 um) less 1.02 um; y on the strap centres, 5.44 um of core margin plus 30 um of offset
# plus 120 um a pitch for VSS, and 60 um more for VDD. The straps run the die's full width.
sources.VDD = [
  ["met5", 1.0, 95.44], ["met5", 2969.66, 95.44], ["met5", 1.0, 215.44], ["met5", 2969.66, 215.44],
  ["met5", 1.0, 335.44], ["met5", 2969.66, 335.44], ["met5", 1.0, 455.44], ["met5", 2969.66, 455.44],
  ["met5", 1.0, 575.44], ["met5", 2969.66, 575.44], ["met5", 1.0, 695.44], ["met5", 2969.66, 695.44],
  ["met5", 1.0, 815.44], ["met5", 2969.66, 815.44], ["met5", 1.0, 935.44], ["met5", 2969.66, 935.44],
  ["met5", 1.0, 1055.44], ["met5", 2969.66, 1055.44], ["met5", 1.0, 1175.44], ["met5", 2969.66, 1175.44],
  ["met5", 1.0, 1295.44], ["met5", 2969.66, 1295.44], ["met5", 1.0, 1415.44], ["met5", 2969.66, 1415.44],
]
sources.VSS = [
  ["met5", 1.0, 35.44], ["met5", 2969.66, 35.44], ["met5", 1.0, 155.44], ["met5", 2969.66, 155.44],
  ["met5", 1.0, 275.44], ["met5", 2969.66, 275.44], ["met5", 1.0, 395.44], ["met5", 2969.66, 395.44],
  ["met5", 1.0, 515.44], ["met5", 2969.66, 515.44], ["met5", 1.0, 635.44], ["met5", 2969.66, 635.44],
  ["met5", 1.0, 755.44], ["met5", 2969.66, 755.44], ["met5", 1.0, 875.44], ["met5", 2969.66, 875.44],
  ["met5", 1.0, 995.44], ["met5", 2969.66, 995.44], ["met5", 1.0, 1115.44], ["met5", 2969.66, 1115.44],
  ["met5", 1.0, 1235.44], ["met5", 2969.66, 1235.44], ["met5", 1.0, 1355.44], ["met5", 2969.66, 1355.44],
  ["met5", 1.0, 1475.44], ["met5", 2969.66, 1475.44],
]

# Inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "No register field holds write data bits 31 to 24, which read back as zero. htrans[0] only tells SEQ from NONSEQ, and the slave serves both alike once htrans[1] is set."
