Run eco1: the lane slip ECO on release 1.0's database
=====================================================

Run eco1 added the lane slip check to the final database of run close-d with
``make eco1`` (``flow/eco1.tcl`` on ``build/pianette_rxfe/final.odb``, 8
threads) at commit ``e97b118``, and signed it off with ``make release``, which
signs off release 1.0's level and the ECO level side by side. The release run
began in a clean clone with an empty build folder (see Release run below). The
figures of this record come from that run unless a line says otherwise. A
development run of the same flow before the commit gave the same database
figures, and its ``make signoff`` wrote the ECO level's rows of
``runs/signoff.csv``.

What the ECO changed
--------------------

The ECO logic was synthesized alone by ``flow/eco1_logic.tcl`` with the flow's
mapping at ss and taken into the database under ``u_join.u_slip``. It rebuilds
each lane's fill level from the FIFO pointer registers, since release 1.0's
netlist holds no net for it. The two new flops took their scan twins and went
into chain 0 just ahead of ``paired_q``, and their clock comes from
``clkbuf_leaf_1_core_clk_root``, the ``core_clk`` leaf buffer nearest the box
(63.7 um from its centre).

===================== ======
Cell                  Added
===================== ======
nand2_1               27
inv_1                 20
xor2_1                16
xnor2_1               11
nor2_1                8
a21oi_1               2
nor4_1                2
or2_2                 2
sdfstp_1              2
and2_1                1
nand3_1               1
o21a_1                1
o21ai_0               1
o21ai_1               1
o311ai_1              1
total                 96
===================== ======

Repair on placement estimates found three slew misses on the slip net
(0.84 ns against 0.75 ns at ss, an o311ai_0 driving the two changed next
states) and resized two ECO cells (o311ai_0 to o311ai_1, o21ai_0 to o21ai_1).
It added no buffer. Global routing of every net left one gcell one track
over (vertical, at x 441.6 um, y 158.7 um, among lane Q's FIFO words, outside
the box), which the detailed router resolved with 0 violations. The antenna
check found no net, so no diode was added. The ECO cleared the 91 fill and decap
cells lying wholly inside the box (decap_12 51, decap_8 17, decap_3 17, decap_4
2, decap_6 1, fill_2 2, fill_1 1) and put back 51 (decap_12 20, decap_8 8,
decap_3 6, decap_4 2, fill_2 7, fill_1 8). No cell of release 1.0 was removed.

Sign-off's frozen check, against ``build/pianette_rxfe/final.odb``:

=============================== ============ ============
Figure                          Goal         eco1
=============================== ============ ============
``cells_added``                 104 at most  96
``cells_removed``               0            0
``cells_resized``               none         0
``cells_moved``                 0            0
``nets_rerouted``               200 at most  140
ports, pins, pin order, outline kept         pass
placement, clock tree           kept         pass, 2 new flops excepted
=============================== ============ ============

Of the 140 rerouted nets, 96 are new and 27 belong to release 1.0 and gained
a pin; the rest are neighbours that the detailed router took up again.

The flow's own counts, on its extraction at ss and ff::

  step                     slew    cap  setup_ns   fail   hold_ns   fail
  1.0, extracted              0      0     0.214      0     0.059      0
  estimated                  11      0     0.154      0     0.078      0
  repair_design               8      0     0.154      0     0.078      0
  rerouted, extracted         0      0     0.214      0     0.059      0

Timing before and after
-----------------------

Sign-off's worst slack in ns, run close-d against eco1:

====== ============= ============= ========== ============ =========
Mode   Corner        Setup close-d Setup eco1 Hold close-d Hold eco1
====== ============= ============= ========== ============ =========
func   ss_100C_1v60  0.161         0.161      0.279        0.272
func   tt_025C_1v80  1.673         1.673      0.135        0.131
func   ff_n40C_1v95  2.286         2.286      0.059        0.059
shift  ss_100C_1v60  4.036         4.042      0.226        0.226
shift  tt_025C_1v80  8.105         8.108      0.075        0.075
shift  ff_n40C_1v95  9.702         9.701      0.026        0.026
====== ============= ============= ========== ============ =========

The worst paths through the new logic, on the flow's extraction
(``eco1_report.log``):

* Setup at ss, 4.141 ns, from ``u_lane_q.u_fifo.rd_bin_q[1]`` through the
  join's pop logic (the driver of ``u_join.pair_pop``) and a nor4_1 of the
  slip logic to ``u_join.u_slip.i_drained_q``.
* Hold at ff, 0.242 ns, the removal check of the core reset at
  ``q_drained_q``'s SET_B, and 0.27 ns on the scan link from ``i_drained_q``
  to ``q_drained_q``.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - eco1
     - close-d
   * - lane spread, ss / ff
     - I 0.110 / 0.041 ns, Q 0.124 / 0.044 ns
     - I 0.111 / 0.041 ns, Q 0.123 / 0.044 ns
   * - lane insertion, ss / ff
     - I 1.184 / 0.456 ns, Q 1.189 / 0.461 ns
     - I 1.192 / 0.458 ns, Q 1.189 / 0.461 ns
   * - core_clk skew, ss / ff
     - 0.388 / 0.156 ns
     - 0.389 / 0.156 ns
   * - core_clk insertion, ss / ff
     - 3.208 / 1.244 ns
     - 3.209 / 1.244 ns
   * - lane phase share, ss / ff
     - 1.296 / 0.407 ns (budget 1.67 ns)
     - 1.306 ns at ss
   * - utilization
     - 44.5%
     - 44.5%
   * - SRAM outputs with a load within 100 um
     - 98 of 98
     - 98 of 98
   * - scan shift
     - 8 chains, 8,251 flops, pass
     - 8 chains, 8,249 flops, pass
   * - four-state simulation
     - pass
     - pass
   * - views read back
     - pass
     - pass

The lane phase share is the larger difference between the lanes' Gray
pointer arrivals at their first synchronizer stages, less the ``core_clk``
arrival there (1.026 ns at ss, 0.347 ns at ff), plus the flop's setup and hold
window (0.270 and 0.060 ns). The script failed once as it should, with a budget
of 1.0 ns (``LANE PHASE FAIL (slow): share 1.296 ns``). The close-d figure was
measured on the ECO stage's own extraction of that database.

Layout
------

.. image:: images/eco1.png

The box (black) of 12 rows by 80 sites north of the join, with the ECO's 96
cells hatched in red (``make eco1_image``, ``scripts/eco1_layout_image.py``).
The new wires run mostly on met1 and met2 inside the box, and the pointer bits
reach it from the lane FIFOs to the south.

Release run
-----------

The release run is ``make release`` at commit ``e97b118`` in a clean clone.
The clone was made at release 1.0's commit (``2ec93ce``) with an empty build
folder, and ``make finish`` built release 1.0's stages from synthesis in 110
minutes at 8 threads. Its final DEF and netlist equal those of run close-d.
The clone was then moved to ``e97b118``. No 1.0 stage's inputs had changed, so
``make release`` built the patched copy, its synthesis and the ECO (18
minutes), and signed off both levels side by side (65 minutes for each
``signoff run``, 96 minutes in all)::

  SIGNOFF PASS pianette_rxfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS pianette_rxfe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  signoff: every step passed or is listed as open

Both runs compared their figures with ``runs/signoff.csv`` (18 of 18 each).
Every project script passed on both levels: lane spread and insertion, core
clock skew and insertion, the lane phase share (1.1 only), the floorplan
check, scan shift, the four-state simulation and the views. The clone had no
copy of the locked limits beside it, so signoff's lock check was not
applicable there. ``signoff lock`` in the main checkout at the same commit gave
``LOCK PASS`` (2 files).

The bench of the ECO level took 49 s for its twelve runs in that run's
sign-off and again alone on the quiet machine afterwards (twice), against the
40 s asked of it. Release 1.0's eleven runs took 40.9 s alone on the same
machine. Every run of the patched bench is about 15% slower than 1.0's, and a
copy without the two mutant assertions took 48 s, so the assertions are not
the cause. The slip run itself takes 3 s. The miss is open.

Not checked
-----------

* The two mutant assertions are in the RTL copy's simulation only. Sign-off's
  mutants check reads the RTL without them, so its draw still lists the NCO
  phase and status acknowledge mutants as survivors (28 of 30, 16 of 20 in
  control, as for release 1.0). Each assertion was seen to kill its mutant,
  made by hand, in all twelve bench runs.
* The four-state simulation compiles the copy with Icarus'
  ``-gsupported-assertions``, which leaves out the concurrent assertions that
  Icarus 13 cannot compile.
* The bench has no pin-to-synchronizer delays, so the block's own share of the
  lane phase bound is played only in the model's self-test, and measured on
  the layout by ``make lane_phase``.
