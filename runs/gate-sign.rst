Run gate-sign: second sign-off run of the gated design
======================================================

This run took release 1.2 through the whole flow and ``make signoff`` with 7
threads, from a clean clone and an empty build folder: RTL with the CCK bank's
quad code bits out of the quad register (commit ``5dd3645``), the core clock's
early leaves slowed into a 0.45 ns window, and the ECO's SRAM input drivers
(commit ``cfae04b``). The clone was made at ``5dd3645`` and moved to
``cfae04b`` while the clock tree stage ran; the two commits differ only in the
ECO scripts and documents, so every stage before the ECO had the same inputs
at both, and the ECO and later stages ran at ``cfae04b``. Synthesis gave 43,648
cells.

``make signoff`` ended::

  SIGNOFF FAIL pianette_rxfe (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

  sign-off summary
    pianette_rxfe        signoff            fail
    pianette_rxfe        lane_spread_slow   fail
    pianette_rxfe        core_clock_slow    pass
    pianette_rxfe        lane_phase_slow    pass
    pianette_rxfe        lane_spread_fast   pass
    pianette_rxfe        core_clock_fast    pass
    pianette_rxfe        lane_phase_fast    pass
    pianette_rxfe        sram_slew          pass
    pianette_rxfe        floorplan          pass
    pianette_rxfe        scan_shift         pass
    pianette_rxfe        xcheck             pass
    pianette_rxfe        views              pass

Every other check of sign-off passed: design, size, structure, crossings,
bench (18 of 18), antenna, grid, coverage (99.3% of lines, 98.9% of
branches), parasitics, electrical, slack (42 of 42), corners, placement,
exceptions, constrained, sdc, macros, routing, power, equiv, gatesim (24 of
24), ir, rtl (7 of 7), lvs (12 of 12), mutants (26 of 30, 16 of 20 in
control), drc (0 violations) and goals (6 of 6). The rtl check, which failed
in run gate-full, passes. ``runs/signoff.csv`` holds this run's figures. The
pin map that ``make views`` wrote from the final DEF equals the integration
notes' pin map, line for line.

.. image:: images/gate-sign-layout.png

.. image:: images/gate-sign.png

The first picture shows the routing metals of the GDS. The second marks the
366 clock gate cells of the final DEF in green (``scripts/placement_image.py``).

Figures
-------

=============================== ================= ================= =================
Figure                          eco1 (1.1)        gate-full         gate-sign
=============================== ================= ================= =================
power on the workload           115.68 mW         77.54 mW          74.29 mW
worst setup (func, ss)          +0.161 ns         +0.524 ns         +0.513 ns
worst hold, func at ff          +0.059 ns         +0.058 ns         +0.080 ns
worst hold, shift at ff         +0.026 ns         +0.058 ns         +0.080 ns
clock skew (sign-off)           0.370 ns          0.668 ns          0.482 ns
clock pin slew at tt (sign-off) within 150 ps     within 150 ps     195 ps (missed)
core_clk insertion at ss        3.209 ns          3.598 ns          3.343 ns
core_clk skew at ss             not recorded      0.702 ns          0.506 ns
core_clk insertion / skew at ff not recorded      1.371 / 0.285 ns  1.274 / 0.213 ns
lane spread I / Q at ss         within 0.5 ns     0.087 / 0.067 ns  0.117 / 1.164 ns
lane spread I / Q at ff         within 0.5 ns     0.031 / 0.027 ns  0.043 / 0.369 ns
utilization                     44.5%             44.1%             44.0%
wire length                     1.973 m           1.994 m           2.008 m
IR drop                         0.87%             0.65% (11.7 mV)   0.64% (11.6 mV)
DRC violations                  0                 0                 0
SRAM inputs over 0.4 ns at ss   not checked       12 of 288         0 (worst 0.353)
=============================== ================= ================= =================

Core clock, lane and SRAM slew figures are the project's scripts on
sign-off's extraction.

Power by cell kind, sign-off's report summed by ``scripts/power_breakdown.py``
against run gate-full (mW)::

  kind                      cells before  cells after  mW before   mW after  change mW
  flops and latches                8,270        8,270     14.029     14.014     -0.014
  clock tree                       1,161        1,031     14.145     10.878     -3.267
  clock gates                        335          366      2.079      2.075     -0.004
  SRAM macros, Liberty                 6            6      5.503      5.504     +0.001
  SRAM macros, macro_mw                0            0     36.000     36.000     +0.000
  other logic                     39,486       39,423      5.780      5.818     +0.038
  total                                                   77.536     74.289     -3.247

The clock tree lost 3.27 mW because the balance step sized early leaves down
from clkbuf_16.

Clock tree stage
----------------

The balance step (``flow/clock_balance.tcl``) changed 283 leaves in its first
round and 16 in its second, and the third found none left: on the stage's
estimate at ss the latest sink stayed at 3.402 ns and the earliest rose from
2.662 to 2.952 ns. It put 88 clock delay cells in front of leaf drivers and 5
buffers below gates that drove sinks themselves. Setup after the stage's
repair read -0.089 ns on three endpoints of the frequency estimator
(``est`` to ``nco_inc``), and hold +0.042 ns.

Routing and ECO
---------------

Global routing had no overflow (14.2% of the resources used; met1 23.1%,
met2 19.7%, met3 8.4%, met4 3.6%). Setup read -2.330 ns on global-route
estimates before repair, on a ripple path of the sample history
(``fetch_word_q``), -0.126 ns after the first repair round and +0.140 ns after
the second, so detailed routing started. It converged to 0 violations. The
routing stage took 52 minutes, the ECO 24. The ECO buffered 4 SRAM outputs,
gave 34 SRAM inputs a buf_8 driver, repaired slew, setup and hold in the
functional view, then hold in the shift view, and added 152 cells and
rerouted 154 nets::

  step                     slew    cap  setup_ns   fail   hold_ns   fail
  routed, extracted          79      0     0.539      0     0.053      0
  estimated                 106      0     0.477      0     0.059      0
  repair_design              11      0     0.477      0     0.059      0
  SRAM inputs                68      0     0.477      0     0.059      0
  repair_timing -setup       68      0     0.477      0     0.059      0
  repair_timing -hold        68      0     0.477      0     0.082      0
  shift, estimated           68      0     5.419      0     0.014      0
  shift, repair -hold        68      0     5.419      0     0.084      0
  func, after shift          68      0     0.477      0     0.082      0
  rerouted, extracted        51      0     0.555      0     0.080      0

The slew counts are against the flow's own views, which hold SRAM inputs to
0.25 ns; the SRAM inputs step legalizes the repair's new cells first, which
moves repeaters out of the macros' halos and shows their real wire.

Worst paths
-----------

Setup at ss in the functional mode, from ``scripts/worst_paths.tcl`` on
sign-off's extraction::

  max_delay/setup group core_clk
  u_out_buffer.stored_q[7]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_2)   14.15   13.60    0.55 (MET)
  u_out_buffer.stored_q[9]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)   14.21   13.66    0.56 (MET)
  max_delay/setup group path delay
  u_regs.u_hclk_state_sync.sync_stage1_q$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)   11.81   11.24    0.57 (MET)

Hold at ff in the shift mode::

  min_delay/hold group core_clk
  u_demod.u_cck_bank.g_column[0].square_re_q[19]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_2)    1.17    1.25    0.08 (MET)
  min_delay/hold group hclk
  u_regs.holdoff_q[2]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)    0.49    0.60    0.10 (MET)

What failed
-----------

* ``clocks``: 587 of 8,270 register clock pins exceed sign-off's 150 ps of
  slew at tt, the worst 195 ps at ``u_freq_est.nco_inc[13]``, in both modes.
  They sit behind leaves that the balance step sized down to clkbuf_4 (410 of
  the pins over), clkdlybuf4s18_2 (135) and other small cells, under its bound
  of 0.30 ns at ss on the estimate. Comparing the stage's estimate at ss with
  sign-off's extraction at tt pin by pin, pins at 0.14 ns on the estimate
  already read over 150 ps, and the tree's own clkbuf_16 leaves read at most
  0.125 ns. Commit ``68ee0db`` holds each leaf to 0.13 ns (or its own slew,
  where that is higher) so that the delay comes from a cell in front of the
  driver.
* ``lane_spread_slow``: the Q lane's spread is 1.164 ns at ss (0.369 ns at ff).
  The ECO's hold repair in the shift view put a dlygate4sd3_1 (1.0 ns at ss)
  after eight of the nine Q inputs and none after ``adc_q_valid``, so that
  input's window stands 1.2 ns from the others. In run gate-full every input
  got one. Commit ``68ee0db`` gives every input of a lane the same cell after
  its pin.

Not run: ``make release``, since the items above fail.
