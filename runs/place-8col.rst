Run place-8col: placement with eight CCK columns
================================================

The same flow as run place-16col, on the RTL of this landing with
``CCK_COLUMNS`` at 8 (all 64 codewords in eight cycles, well inside the
32-cycle CCK symbol), on the plan's estimated outline. Threads were 8.

Synthesis gave 43,903 cells (1.75 mm2 with the SRAMs), against 55,920 at 16
columns. Placement holds 49,934 standard cells besides 37,115 taps and the six
macros: 8,256 sequential cells (all scan flops), 29,335 other logic cells,
5,375 inverters and 6,959 repair buffers. That is 31% over the plan's 38,000,
and eight columns is the smallest width that the specification accepts.
Utilization is 43% after placement, before clock trees and hold repair.

Timing at ss_100C_1v60 with ideal clocks and estimated wires, from
``make report``::

  place, func mode: setup at the slow corner
  clock         wns_ns      tns_ns  failing  worst path
  core_clk      -0.356      -0.690        2  u_demod.u_dsss_demod.step_re_q[1] -> u_demod.u_dsss_demod.symbol_bits_q[0]
  adc_i_clk      1.312       0.000        0  adc_i_valid -> u_lane_i.valid_q
  adc_q_clk      1.254       0.000        0  adc_q_valid -> u_lane_q.valid_q
  hclk           4.215       0.000        0  haddr[2] -> u_regs.hrdata_q[6]

  place, shift mode: setup at the slow corner
  core_clk       4.340       0.000        0

The core_clk miss is 2.8% of the period, inside the 5% that the trial netlist
allows. Its path is the DQPSK decision in ``rxfe_dsss_demod``: two 26-bit sums
of the differential product, their zero tests and the bit selection all sit in
one stage. Registering the two sums before the decision removes it; that change
is left for the RTL freeze, because the index that the packet-end rule carries
through the same stage must move with it.

A trial global route on met1 to met4 had no overflow::

  met1            492543        112385           22.82%             0 /  0 /  0
  met2            548896         73908           13.46%             0 /  0 /  0
  met3            567959         59465           10.47%             0 /  0 /  0
  met4            383978          2777            0.72%             0 /  0 /  0

.. image:: images/place.png
   :width: 600

Not run: clock trees, scan stitching, hold repair, routing and extraction.
Placement left RSZ-0062 (not every setup path repaired) and slew and
capacitance violators for the stage after the trees.
