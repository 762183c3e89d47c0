Run gate-fix: the fixes for gate-sign's misses, from the clock tree stage on
============================================================================

This run tried commit ``68ee0db`` from the clock tree stage on. It started
from run gate-sign's scan database, whose inputs are the same at that commit,
and used 7 threads. It ran the clock tree, routing, ECO and finishing
scripts by hand in the order that the Makefile runs them, and streamed the
GDS. It was not a ``make signoff`` run. Sign-off ran only the checks that
gate-sign failed or that the change could move::

  signoff run signoff/pianette_rxfe.toml --only clocks,slack,electrical,power -D build=build/fix/pianette_rxfe -j 8

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  FAIL  clocks       28 of 29 items passed
        fail pending/*: nothing fails under the pending row pianette_rxfe:clocks: remove the row
  PASS  power        6 of 6 items passed
  figures: power_mw=75.354 period_ns=12.5 setup_slack_ns=0.59081 hold_slack_ns=0.069422

The clocks check's one failure is the pending row itself, which this run no
longer needed. The row has since been removed from ``tb/pending``. The
project's core clock, lane spread and SRAM slew scripts ran on the
extraction of that sign-off run.

A second and a third partial run followed on the same database::

  signoff run signoff/pianette_rxfe.toml --only rtl,equiv,gatesim,structure,crossings,lvs,antenna,routing,ir,placement,macros,grid -D build=build/fix/pianette_rxfe -j 7
  signoff run signoff/pianette_rxfe.toml --only equiv -D build=build/fix/pianette_rxfe -j 4

The first passed rtl (7 of 7), structure, crossings, lvs (12 of 12),
antenna, routing, ir, placement, macros and grid. It stopped equiv and one
gatesim item with an error: the folder held no synthesized netlist, because
synthesis had run in gate-sign's folder. With gate-sign's ``synth.v`` copied
in, the second run passed equiv. Gatesim's item on the synthesized netlist
was not run again; its twelve items on the final netlist passed.
``make scan_shift`` on the final database passed. Not run on this database:
sign-off's drc, bench, coverage, mutants, size, corners, parasitics, sdc,
constrained, exceptions and goals checks, xcheck and views. Bench,
coverage, mutants and xcheck read the RTL, which is gate-sign's.

.. image:: images/gate-fix-layout.png

The picture shows the routing metals of the GDS.

Figures
-------

=============================== ================= =================
Figure                          gate-sign         gate-fix
=============================== ================= =================
power on the workload           74.29 mW          75.35 mW
worst setup (all modes)         +0.513 ns         +0.591 ns
worst hold (all modes)          +0.080 ns         +0.069 ns
clock pin slew at tt (sign-off) 195 ps (missed)   134.7 ps
clock skew (sign-off)           0.482 ns          0.455 ns
core_clk insertion / skew, ss   3.343 / 0.506 ns  3.293 / 0.478 ns
core_clk insertion / skew, ff   1.274 / 0.213 ns  1.268 / 0.215 ns
lane spread I / Q at ss         0.117 / 1.164 ns  0.107 / 0.121 ns
lane insertion I / Q at ss      1.321 / 1.244 ns  1.319 / 1.247 ns
lane spread I / Q at ff         0.043 / 0.369 ns  0.038 / 0.052 ns
SRAM inputs over 0.4 ns at ss   0 (worst 0.353)   0 (worst 0.349)
=============================== ================= =================

Core clock, lane and SRAM slew figures are the project's scripts on the
extraction of the sign-off run above.

Clock tree stage
----------------

With each leaf held to 0.13 ns of slew at ss on the estimate (or to its own
slew, where that is higher), the balance step changed 284 leaves in its
first round and 16 in its second, and found none in its third; the
earliest sink rose from 2.673 to 2.953 ns against a latest of 3.402 ns. It
put 191 clock delay cells in front of leaf drivers, against 88 in run
gate-sign, and 5 buffers below gates. No register clock pin read over
0.127 ns of slew at ss on the stage's estimate. Setup after the stage's
repair read -0.167 ns on five endpoints of the frequency estimator
(``est`` to ``nco_inc``), and hold +0.045 ns. A first try of this commit's
bound, which did not yet let a leaf keep its own slew, left leaves that
already exceeded 0.13 ns with no cell to choose, and the earliest sink
stuck at 2.815 ns; that try was stopped.

Routing and ECO
---------------

Global routing had no overflow (14.2% used). Setup read -2.185 ns on
global-route estimates before repair, -0.281 ns after the first round and
+0.108 ns after the second, and detailed routing converged to 0 violations.
The ECO gave 34 SRAM inputs a buf_8 driver, repaired hold in the shift view,
and then gave ``adc_q_valid`` the dlygate4sd3_1 that the other eight Q inputs
had (the I inputs already had nine). It added 205 cells and rerouted 209
nets::

  step                     slew    cap  setup_ns   fail   hold_ns   fail
  routed, extracted          79      0     0.558      0     0.041      0
  estimated                 106      0     0.518      0     0.049      0
  repair_design              11      0     0.518      0     0.049      0
  SRAM inputs                68      0     0.518      0     0.049      0
  repair_timing -setup       68      0     0.518      0     0.049      0
  repair_timing -hold        68      0     0.518      0     0.080      0
  shift, estimated           68      0     5.419      0     0.014      0
  shift, repair -hold        68      0     5.419      0     0.080      0
  shift, lane inputs         68      0     5.419      0     0.080      0
  func, after shift          68      0     0.518      0     0.080      0
  rerouted, extracted        49      0     0.553      0     0.069      0

What this run does not show
---------------------------

It is not a sign-off of 1.2. Its database came from a stage-by-stage run
on another run's scan database, and DRC and several timing checks were not
run on it. A full ``make signoff`` of this commit from a clean clone, then
``make release``, remain to be run.
