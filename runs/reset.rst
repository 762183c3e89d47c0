Runs reset-gp, reset-sign, reset-buffer and reset-release: release 1.4
======================================================================

A clean clone (``rel-a``), with ``build/`` pointing at an empty folder and 7
threads, built release 1.4 from RTL to GDS on 2026-12-23:

* **reset-gp**: ``make release`` at ``d84f8f0`` stopped in global placement::

    [ERROR GPL-0301] Utilization 123.964 % exceeds 100%.

  The 32-slot FIFO storage brings each lane region to 392 registers
  (14,367 um2 of cells) against 11,590 um2 of free area in a region 180 by
  160 um. Commit ``6c6eaf8`` makes the regions 200 um high, where the placer
  counts 76% of the free area.
* **reset-sign**: ``make release`` at ``6c6eaf8`` built the GDS; its sign-off
  step was stopped at once, since the record check would compare a new
  synthesis (44,648 cells) with release 1.3's 43,708, and the clone then ran
  ``make signoff`` at ``18759fc``, which changes only the testbench, the
  project's own vectors and documents. It wrote ``runs/signoff.csv`` and failed
  three checks (below).
* **reset-buffer**: the clone moved to ``3581a10``, whose ECO step
  (``c24b3b5``) buffers every storage output, and ran ``make release``. Every
  stage up to routing had the same inputs, so only the ECO and later stages
  ran. The ECO's global route gave up the lane clocks' wide rule (GRT-0273)
  and then stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

  Its congestion report lists 236 regions, all in the lane regions, with the
  704 new buffer nets among their sources, for example::

    violation type: Horizontal congestion
    	srcs: net:_32434_ net:u_lane_i.u_fifo.storage\[17\]\[1\] net:eco_slew_net_64 net:eco_slew_net_86 ...
    	comment: capacity:9 usage:11 overflow:2
    	bbox = (165.6000, 165.6000) - (172.5000, 172.5000) on Layer -

* **reset-drive**: a second clean clone (``rel-b``) at ``80853c4``, which
  gives every storage flop the stronger sedfxbp_2 in place of the buffers,
  took a copy of rel-a's build folder, whose stages up to routing had the same
  inputs by content, and ran ``make release`` from the ECO on. It ended::

    SIGNOFF FAIL pianette_rxfe (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

  on one net: ``fail slew/func/ss_100C_1v60: 4 pins over; worst _68763_/B
  0.8437 ns (at most 0.75), _68762_/Y 0.8437 ns``. The o311ai_4 ``_68762_``
  read 0.575 ns on the routing stage's extraction, under the ECO's 0.6 ns,
  and 0.844 ns after its reroute. Crossings, clocks and the record check
  passed. The message of commit ``e70976a`` calls this run reset-release.
* **reset-release**: a third clean clone (``rel-c``) at ``e70976a``, whose ECO
  sizes up the driver of every signal net over 0.5 ns at ss (or buffers the
  net where no larger drive exists), took rel-a's build folder up to routing
  in the same way and ran ``make release`` from the ECO on.

reset-sign
----------

``make signoff`` in the clone ended::

  SIGNOFF FAIL pianette_rxfe (not signed off): 26 passed; failed: crossings, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

with every project script passing. The three failures::

  fail reset/adc_i_rst_n: adc_i_rst_n to u_lane_i_reset_hold.held_n: stage 1 of 2 (u_lane_i_reset_hold.held_n) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[0], u_lane_i_reset_state_sync.sync_stage1_q
  fail slew/func/ss_100C_1v60: 15 pins over; worst _69850_/B 0.877 ns (at most 0.75), u_lane_i.u_fifo.storage[24][3]$_DFFE_PP_/SCD 0.8769 ns (at most 0.75)
  fail slew/func/tt_025C_1v80: 168.06 ps (at most 150), u_detect.end_index_clock_on_q$_DFFE_PN0P_/CLK; 9 of 8708 pins over

* The scan stage keeps flops named ``sync_stage1_q`` off the chain ends, and
  the lane reset hold flops are first stages of the lane reset crossings too.
  ``u_lane_i_reset_hold.held_n`` ended chain 0.
* All 15 slow pins lie on seven storage outputs of the lane FIFOs
  (``sedfxbp_1``), which drive the read multiplexers 150 to 180 um away. On
  the routing stage's own extraction none of the 704 storage outputs read over
  0.62 ns at ss, and ``u_lane_i.u_fifo.storage[24][4]`` read 0.251 ns; after
  the ECO's reroute it read 0.877 ns.
* ``clknet_regroup_186``, a clkbuf_16 with nine register loads in two groups
  about 480 um apart (six ``u_detect`` flops, one PLCP and two output buffer
  flops), read 0.265 ns at ss and 168 ps at tt. Its driver's output slew is
  most of it, so a wider route would not help, and a larger upstream buffer
  moved the loads by 1 ps in a trial on the extraction. Moving the three
  western loads to a copy of the driver brought the estimate from 0.193 to
  0.115 ns at tt.

The fix is ``flow/eco_nets.tcl``, run in the ECO while the routed extraction
is loaded: a crossing's first stage that ends a chain changes places with the
flop before it; every storage flop becomes a sedfxbp_2 (697 were sedfxbp_1);
every signal net over 0.5 ns at ss gets a driver of at least twice the drive
(571 nets) or, where none is larger, a buffer at its driver (98 nets); a
register clock net over 0.24 ns at ss is cut at its widest gap, and a copy of
its driver takes the farther group (one net). The first form buffered all 704
storage outputs, which crowded the lane regions (reset-buffer), and the second
buffered only nets over 0.6 ns (18 nets), which missed one (reset-drive).

Sign-off's rtl check
--------------------

The first form of the lane reset hold was a flop written in the top module.
On a floorplan netlist of that RTL, sign-off's rtl check failed::

  fail outputs: 1 of 52 outputs differ from the RTL: gain_strobe
  fail registers: 556 of 8790 registers' next states differ from the RTL: u_detect.agc_freeze, u_detect.cfo_latch, ...

and listed dozens of registers across the CCK bank and the tracker as only in
the RTL, none of them near the change. With the top module of 1.3 and every
other change the check passed, and with the same flop in a module of its own
(``rxfe_reset_hold``) or as a two-flop ``rxfe_reset_sync`` it passed 7 of 7.
Gate simulation had passed 24 of 24 on the failing netlist. The module form
stands; why the check failed was not found.

Figures
-------

=============================== ================= =================
Figure                          reset-sign        reset-release
=============================== ================= =================
sign-off                        FAIL (3 checks)   PASS (30 passed)
power on the workload           77.57 mW          77.69 mW
worst setup (all modes)         +0.253 ns         +0.253 ns
worst hold (all modes)          +0.065 ns         +0.066 ns
clock skew (sign-off)           0.447 ns          0.442 ns
clock pin slew at tt (sign-off) 168.1 ps          116.0 ps
core_clk insertion / skew, ss   3.302 / 0.469 ns  3.305 / 0.464 ns
core_clk insertion / skew, ff   1.266 / 0.208 ns  1.269 / 0.208 ns
lane spread I / Q at ss         0.091 / 0.098 ns  0.089 / 0.110 ns
lane insertion I / Q at ss      1.366 / 1.334 ns  1.363 / 1.357 ns
lane spread I / Q at ff         0.033 / 0.039 ns  0.030 / 0.044 ns
lane insertion I / Q at ff      0.525 / 0.515 ns  0.520 / 0.523 ns
lane phase share, ss / ff       1.050 / 0.330 ns  1.036 / 0.330 ns
lane reset order I / Q, ss      1.622 / 1.834 ns  1.792 / 1.862 ns
lane reset order I / Q, ff      0.558 / 0.628 ns  0.618 / 0.641 ns
SRAM inputs, worst at ss        0.368 ns          0.368 ns
utilization                     44.6%             44.8%
wire length                     2.140 m           2.143 m
IR drop                         0.65% (11.7 mV)   0.65% (11.7 mV)
DRC violations                  0                 0
crossings                       10 of 11 (8,629)  11 of 11 (8,629)
=============================== ================= =================

Core clock, lane, lane reset order and SRAM figures are the project's scripts
on sign-off's extraction. In reset-sign: bench 18 of 18 (24.6 s of runs),
coverage 99.27% of lines and 98.91% of branches, mutants 26 of 30 and 16 of
20, gatesim 24 of 24, rtl 7 of 7, equiv 6 of 6, lvs 12 of 12, goals 6 of 6,
scan shift through all 8 chains (8,708 flops), four-state simulation 5,720
output checks with 0 unknown and both skew checks passing, views read back.
Synthesis gave 44,648 cells by sign-off's count, 940 more than 1.3, most of
them the 32-slot storage.

The lane reset order margins are smaller than in 1.3 (2.900 / 2.808 ns at ss
and 0.977 / 0.950 ns at ff in mend-b), since the reset now reaches its
synchronizer through the hold flop's clear arc; they stay positive.

Global route and routing
------------------------

Global routing had no overflow (met1 to met4 at 24.1, 21.2, 9.1 and 3.9% of
their derated resources). Setup at global route read -1.935 ns before repair,
on the DSSS demodulator's step adder as in 1.3, and the repair rounds read
-0.141 and -0.080 ns, which met the -0.1 ns target. The routing stage took
3,678 s, against 1,178 s in mend-b; its first repair round alone took about
25 minutes while two sign-off runs and a CI run shared the machine. Antenna
repair took three rounds (32, 3 and 0 nets).

ECO
---

The ECO of reset-sign (before ``eco_nets.tcl``) buffered 12 SRAM outputs,
widened no clock net, added 221 cells on 508 changed nets, moved 68 tie cells
clear of their neighbours, and routed every net again::

  step                     slew    cap  setup_ns   fail   hold_ns   fail
  routed, extracted          82      0     0.326      0     0.047      0
  estimated                  99      0     0.314      0     0.052      0
  repair_design               0      0     0.314      0     0.052      0
  SRAM inputs                59      0     0.314      0     0.052      0
  repair_timing -setup       59      0     0.314      0     0.052      0
  repair_timing -hold        59      0     0.314      0     0.080      0
  shift, estimated           59      0     4.258      0     0.034      0
  shift, repair -hold        59      0     4.258      0     0.080      0
  shift, lane inputs         59      0     4.258      0     0.080      0
  rerouted, extracted        63      0     0.315      0     0.065      0

The ECO of reset-release, with ``eco_nets.tcl``, buffered the same 12 SRAM
outputs, moved one chain end, gave 697 storage flops the stronger drive,
sized up 571 drivers, buffered 98 nets, split one register clock net, added
325 cells on 3,906 changed nets and moved 68 tie cells::

  step                     slew    cap  setup_ns   fail   hold_ns   fail
  routed, extracted          82      0     0.326      0     0.047      0
  estimated                 110      0     0.320      0     0.052      0
  repair_design               0      0     0.320      0     0.052      0
  SRAM inputs                59      0     0.320      0     0.052      0
  repair_timing -setup       59      0     0.320      0     0.052      0
  repair_timing -hold        59      0     0.320      0     0.080      0
  shift, estimated           59      0     4.143      0     0.033      0
  shift, repair -hold        59      0     4.143      0     0.080      0
  shift, lane inputs         59      0     4.143      0     0.080      0
  func, after shift          59      0     0.320      0     0.080      0
  rerouted, extracted        48      0     0.156      0     0.066      0

Its detailed routing ended with 0 violations, and antenna repair took three
rounds (16, 1 and 1 nets).

Worst paths
-----------

Sign-off's worst setup path in reset-sign runs from ``mac_ready`` to
``u_out_buffer.stored_q[7]`` (+0.253 ns at ss), as in 1.2 and 1.3, and its
worst hold from ``u_demod.u_cck_bank.early_i_q[13]`` to
``u_demod.late_i_q[7][5]`` (+0.065 ns at ff).

In reset-release the worst setup path is the same (+0.253 ns), and the worst
hold runs from ``u_live_mf.line_q[38][0]`` to ``u_live_mf.line_q[40][1]``
(+0.066 ns at ff). Timing by mode and corner (sign-off's slack check, ns)::

  mode   corner          setup     hold
  func   ss_100C_1v60   +0.253   +0.106
  func   tt_025C_1v80   +1.867   +0.113
  func   ff_n40C_1v95   +2.055   +0.066
  shift  ss_100C_1v60   +4.159   +0.350
  shift  tt_025C_1v80   +8.321   +0.155
  shift  ff_n40C_1v95   +9.965   +0.066

``make release`` in reset-release ended::

  SIGNOFF PASS pianette_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check at 18 of 18 figures within 2% of reset-sign's
``runs/signoff.csv``, and every project script passed (lane spread, core
clock, lane phase and lane reset order at ss and ff, SRAM slew, floorplan,
scan shift through all 8 chains, the four-state simulation with both skew
checks, and the views). In reset-release: bench 18 of 18 (31.5 s of runs),
gatesim 24 of 24, coverage 99.27% of lines and 98.91% of branches, mutants 26
of 30 and 16 of 20, rtl 7 of 7, equiv 6 of 6, lvs 12 of 12, drc 0, and
44,648 cells from synthesis and 51,637 placed.

.. image:: images/reset-layout.png

.. image:: images/reset-gates.png

The first picture shows the routing metals of reset-release's GDS, the
second its clock gate cells in green and the lane regions' registers in orange
(``scripts/placement_image.py``), now 200 um high.

Not checked
-----------

No test forces the lane FIFO race that the 32-slot storage removes (design
review D4), since a two-state simulation has no skew between a reset's arrival
at different flops. The flow was run in one clone only, so its exact repeat at
7 threads (design review G16) was not checked again for 1.4.
