Runs mend-a, mend-npc and mend-b: release 1.3, the bundle and reset mends
=========================================================================

Two clean clones of one commit, each with ``build/`` pointing at an empty
folder and 7 threads, built release 1.3 from RTL to GDS side by side on
2026-12-22 and 23:

* **mend-a** (clone A) and **mend-b** (clone B) were cloned at ``af2b2cb``,
  which holds the RTL, testbench and constraint changes of 1.3. Both stopped
  at global route, since setup read -0.345 ns after three repair rounds,
  below the floor of -0.1 ns (below).
* Both moved to ``fe411c5``, which lets repair run five rounds towards
  -0.1 ns and starts detailed routing from -0.4 ns. The placement, scan and
  tree stages ran again, since the routing settings are read by them too, and
  wrote the same tree database as before; routing passed. The ECO's routing
  then stopped twice (``7e24ce2`` and ``665ec89``, below) and passed at
  ``8bd52b5``. Only ECO scripts changed between those commits, so every stage
  up to routing had the same inputs.
* **mend-npc**: clone B ran ``make signoff`` at ``8bd52b5``. Sign-off's drc
  check failed on one npc.2 (below), with every other check passing or open
  on the test vectors, and every project script passed.
* **mend-b**: both clones moved to ``753e7ef``, which keeps every tie cell a
  site clear of its neighbours in the ECO, and ran the ECO and later stages
  again. Clone B then ran ``make signoff``, which wrote ``runs/signoff.csv``.
  Clone A (**mend-a**) ran no sign-off.

Synthesis gave 43,714 cells in both clones. Every database that the two
clones wrote, from synthesis to the final one, is the same byte for byte
(``route.odb``, ``eco.odb``, ``final.odb``, ``final.def`` and ``final.v``
compared by SHA-256), and the two GDS files differ only in the dates of their
library and structure headers (656 records; every other record is equal).
The flow therefore repeats exactly at 7 threads, which closes design review
G16.

``make signoff`` in clone B (mend-b) ended::

  SIGNOFF OPEN pianette_rxfe (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

  sign-off summary
    pianette_rxfe        signoff            open
    pianette_rxfe        lane_spread_slow   pass
    pianette_rxfe        core_clock_slow    pass
    pianette_rxfe        lane_phase_slow    pass
    pianette_rxfe        lane_reset_order_slow pass
    pianette_rxfe        lane_spread_fast   pass
    pianette_rxfe        core_clock_fast    pass
    pianette_rxfe        lane_phase_fast    pass
    pianette_rxfe        lane_reset_order_fast pass
    pianette_rxfe        sram_slew          pass
    pianette_rxfe        floorplan          pass
    pianette_rxfe        scan_shift         pass
    pianette_rxfe        xcheck             pass
    pianette_rxfe        views              pass
  signoff: every step passed or is listed as open

The four open checks are the rows of ``tb/pending``: the test vectors' second
RESET record, after the core reset in mid-traffic of case reset, carries gain
0 (design review C10), so test=reset_core fails in the bench (``frame 1 byte
22 of 24 is f0, expected 00``) and in gate simulation on both netlists (22 of
24), and coverage and mutants, which need every run to pass, stop there. The
clone had no copy of the locked files beside it, so lock was not applicable;
``signoff lock`` in the main checkout passes.

.. image:: images/mend-layout.png

.. image:: images/mend-gates.png

The first picture shows the routing metals of mend-b's GDS. The second marks
its clock gate cells in green (``scripts/placement_image.py``).

Figures
-------

=============================== ================= =================
Figure                          mend-npc          mend-b
=============================== ================= =================
sign-off                        FAIL (drc)        OPEN (24 passed)
power on the workload           75.56 mW          75.55 mW
worst setup (all modes)         +0.385 ns         +0.384 ns
worst hold (all modes)          +0.072 ns         +0.074 ns
clock skew (sign-off)           0.529 ns          0.569 ns
clock pin slew at tt (sign-off) 115.3 ps          116.6 ps
core_clk insertion / skew, ss   3.314 / 0.556 ns  3.394 / 0.597 ns
core_clk insertion / skew, ff   1.228 / 0.194 ns  1.263 / 0.214 ns
lane spread I / Q at ss         0.072 / 0.155 ns  0.072 / 0.147 ns
lane insertion I / Q at ss      1.165 / 1.268 ns  1.161 / 1.266 ns
lane spread I / Q at ff         0.028 / 0.066 ns  0.028 / 0.063 ns
lane insertion I / Q at ff      0.449 / 0.487 ns  0.448 / 0.487 ns
lane phase share, ss / ff       0.963 / 0.302 ns  0.977 / 0.308 ns
lane reset order I / Q, ss      2.902 / 2.821 ns  2.900 / 2.808 ns
lane reset order I / Q, ff      0.979 / 0.954 ns  0.977 / 0.950 ns
SRAM inputs, worst at ss        0.388 ns          0.379 ns
utilization                     44.2%             44.2%
wire length                     2.050 m           2.051 m
IR drop                         0.65% (11.7 mV)   0.65% (11.7 mV)
DRC violations                  1 (npc.2)         0
=============================== ================= =================

Core clock, lane, lane reset order and SRAM figures are the project's scripts
on sign-off's extraction. In both runs: bench 17 of 18 (reset_core open),
gatesim 22 of 24 (reset_core open), crossings 11 of 11 (4,469 crossings),
rtl 7 of 7, equiv 6 of 6, lvs 12 of 12, goals 6 of 6, scan shift through all
8 chains (8,334 flops), four-state simulation 5,720 output checks with 0
unknown, views read back. The bench's runs took 36.3 s (mend-npc) and
29.5 s (mend-b) together. Synthesis gave 43,708 cells by sign-off's
count. Coverage and mutants, which sign-off could not judge, were measured in
a copy of the sources with the model's second RESET record in case reset, at
the RTL and testbench of ``2bdf5e1``: bench 18 of 18, coverage 99.26% of
lines and 98.90% of branches, mutants 26 of 30 and 16 of 20 in control.

Timing of mend-b by mode and corner (sign-off's slack check, ns)::

  mode   corner          setup     hold
  func   ss_100C_1v60   +0.384   +0.348
  func   tt_025C_1v80   +1.809   +0.126
  func   ff_n40C_1v95   +2.015   +0.074
  shift  ss_100C_1v60   +4.318   +0.348
  shift  tt_025C_1v80   +8.266   +0.126
  shift  ff_n40C_1v95   +9.891   +0.074

Against run gate-release of 1.2 (75.36 mW, +0.590 / +0.066 ns, 43,648
cells), power is 0.19 mW higher and setup 0.21 ns lower. Sign-off's worst
setup path runs from ``mac_ready`` to ``u_out_buffer.stored_q[7]``, as in 1.2,
and its worst hold from the DSSS demodulator to a CCK column's scan input at
ff.

Global route
------------

Global routing had no overflow (met1 to met4 at 23.5, 19.9, 8.3 and 3.9% of
their derated resources). Setup at global route read -2.023 ns before repair
on the DSSS demodulator's step adder::

  u_demod.u_dsss_demod.product_high_q (1527, 76 um) -> ... -> _39613_ (1619, 68 um)
    -> wire13572 (1654, 101 um) -> wire13570 (1656, 549 um) -> ... -> step_im_q[24]

The multiplier's high product register stands beside the south SRAMs, and
the adder that takes it 480 um north, so the path carries 0.83 ns of wire and
buffers beside 12 ns of logic. Repair rounds read -0.389, -0.448, -0.345,
-0.244 and -0.244 ns (``u_demod.u_dsss_demod.step_im_q[1]`` to
``real_major_q``). The routed extraction of the same database read +0.365 ns
at ss in the ECO, so the global routes' estimate was 0.61 ns below it.

ECO
---

The ECO of mend-b buffered 8 SRAM outputs, widened no clock net (none read
over 0.65 ns), repaired slew, setup and hold in the functional view and hold
in the shift view, added 177 cells on 358 changed nets, moved 77 of the 118
tie cells clear of their neighbours, and routed all nets again::

  step                     slew    cap  setup_ns   fail   hold_ns   fail
  routed, extracted          77      0     0.365      0     0.033      0
  estimated                  91      0     0.340      0     0.040      0
  repair_design               1      0     0.340      0     0.040      0
  SRAM inputs                32      0     0.340      0     0.040      0
  repair_timing -setup       32      0     0.340      0     0.040      0
  repair_timing -hold        32      0     0.340      0     0.081      0
  shift, estimated           32      0     4.125      0     0.042      0
  shift, repair -hold        32      0     4.125      0     0.081      0
  shift, lane inputs         32      0     4.125      0     0.081      0
  func, after shift          32      0     0.340      0     0.081      0
  rerouted, extracted        31      0     0.373      0     0.078      0

The slew counts are against the flow's own views, which hold SRAM inputs to
0.25 ns.

The ECO's routing kept the untouched wires up to 1.2 and first stopped in
detailed routing with ``[ERROR DRT-1231] Pin
u_demod.u_plcp.gain_q\[4\]$_DFFE_PN0P_/RESET_B does not have access point``.
No new, resized or moved cell stood within 3 um of that flop. Commit
``7e24ce2`` also dropped the nets of the 1,031 cells within 2 um of a change
(1,274 nets in all) and stopped on the same pin. Commit ``665ec89`` drops
every signal wire and routes all 49,629 nets in detail again. That passed
detailed routing with 0 violations, but 113 nets then broke the antenna
rule, and their repair stopped the incremental global route (GRT-0232).
Commit ``8bd52b5`` repairs antennas on the global routes first, as the
routing stage does (196 diodes), and the rounds after detailed routing then
took 17 nets and 1 net (24 diodes) to none, with 0 router violations.

What failed in mend-npc, and the fix
------------------------------------

Sign-off's drc check failed in mend-npc on one violation::

  fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1628.27, 93.32)

There the tie cell ``u_obuf_0.u_macro_114`` (conb_1, x 1,627.02 to
1,628.40 um) abutted the o21ai_0 ``_39572_``. The flow had never kept tie
cells apart; 93 sides of the 118 tie cells abutted another cell in the ECO's
database. Padding on the tie cells made the detailed placer crash (in
``checkPadding``), so commit ``753e7ef`` moves each tie cell with a neighbour
on either side to the nearest gap in its row that leaves a site free on both
sides, before the reroute. 77 tie cells moved, the placement check passed,
and drc passed in mend-b with 0 violations. Every other check of mend-npc
passed or was open on the test vectors, and every project script passed; its
figures are in the table above.

Worst paths
-----------

Setup at ss in the functional mode, from ``scripts/worst_paths.tcl`` on
mend-b's sign-off extraction (its slacks are the script's own and differ from
sign-off's)::

  max_delay/setup group core_clk
  u_out_buffer.stored_q[7]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)   14.14   13.90    0.24 (MET)
  u_demod.u_dsss_demod.real_major_q$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_1)   14.35   13.90    0.45 (MET)
  max_delay/setup group path delay
  u_regs.u_hclk_state_sync.sync_stage1_q$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)   11.86   10.84    1.02 (MET)
  u_regs.u_core_state_sync.sync_stage1_q$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)   12.16    8.78    3.38 (MET)

Hold at ff in the shift mode::

  min_delay/hold group core_clk
  u_lane_i.u_fifo.u_wr_ptr_sync.sync_stage1_q[1]$_DFF_PN0_/SCD (sky130_fd_sc_hd__sdfrbp_1)    1.09    1.15    0.05 (MET)
  u_demod.u_cck_bank.g_column[4].square_re_q[13]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_2)    1.18    1.26    0.08 (MET)
  min_delay/hold group hclk
  u_regs.par_level_q[1]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)    0.54    0.62    0.09 (MET)
  u_regs.gain_min_q[2]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)    0.54    0.62    0.09 (MET)

Run times
---------

Each clone: synthesis 45 s, global placement 363 s, placement 66 s, scan
134 s, clock trees 118 s, routing 1,178 s, the ECO with its full reroute
1,210 s of routing and 3 minutes besides, finishing 83 s. ``make signoff`` took 27 minutes for sign-off (drc 22 of them) and 7 for the project's scripts.

What was not run
----------------

Clone A ran no sign-off and no project script; its databases equal clone
B's. ``make release`` was not run: its bars allow no open item, and the
reset_core run is open on the test vectors (design review C10).
