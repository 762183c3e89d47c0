Run place-16col: first placement of the full design
===================================================

The full RTL was synthesized with ``CCK_COLUMNS`` at 16, the plan's width, and
taken through the floorplan, power grid, scan replacement, timing-driven global
placement, repair at both corners and detailed placement, on the plan's
estimated outline of about 2,980 x 1,490 um. Threads were 8. The run decided
the width of the CCK bank and showed that the plan's stage depth closes at the
slow corner.

Synthesis gave 55,920 cells (0.46 mm2 of standard cells, 1.82 mm2 with the six
SRAMs) against the plan's 38,000. Placement added 9,036 scan flops in place of
plain ones and 8,643 repair buffers, for 63,500 standard cells and 37,115 taps.
The CCK bank alone was 26,700 cells at 16 columns and 14,500 at 8, so 8 columns
come nearest the plan's count and the design moved to 8 (run place-8col).

Timing at ss_100C_1v60 with ideal clocks and estimated wires, from
``make report``::

  place, func mode: setup at the slow corner
  clock         wns_ns      tns_ns  failing  worst path
  core_clk       0.049       0.000        0  u_freq_est.est[10] -> u_freq_est.nco_inc[19]
  adc_i_clk      1.308       0.000        0  adc_i_valid -> u_lane_i.valid_q
  adc_q_clk      1.252       0.000        0  adc_q_valid -> u_lane_q.valid_q
  hclk           4.169       0.000        0  haddr[6] -> u_regs.hrdata_q[6]

  place, shift mode: setup at the slow corner
  core_clk       3.490       0.000        0

A trial global route on met1 to met4 had no overflow::

  met1            491975        138377           28.13%             0 /  0 /  0
  met2            548896         90774           16.54%             0 /  0 /  0
  met3            567959         84909           14.95%             0 /  0 /  0
  met4            383978          3821            1.00%             0 /  0 /  0

.. image:: images/place-16col.png
   :width: 600

What failed or went unchecked: utilization was already 45.2% before the clock
trees and hold repair, so the floorplan check failed on it; 43 slew and
capacitance violators were left for the stage after the trees, among them the
0.03 pF limit on the power-history SRAMs' ``dout1``; removal on ``hresetn``
read -0.07 ns at ff with ideal clocks; ``repair_timing`` reported RSZ-0062
(not every setup path repaired) although no endpoint failed at the end. Hold,
clock trees, routing and parasitics were not run.

Before the run, a 60 um channel was added west of ``u_hist_i``: with that
macro flush against the core edge its west-facing port-0 pins overflowed the
trial route 102 times, and with the channel the overflow was 0.
