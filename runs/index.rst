Runs
====

Each run below has a record beside this table. Timing is setup at
ss_100C_1v60 in the functional mode, on core_clk, with ideal clocks and
estimated wires until the clock trees exist, and hold is at ff_n40C_1v95.
From run route-b on, both are signoff's worst over both modes and every
corner, on its own extraction, and DRC is the count of signoff's drc check.
Utilization is the standard cells with taps and macros over the core, placed
until route-b and routed from then on. From close-a on every run is on the
locked outline, and the timing of a run stopped at global route is the flow's
own, on global-route estimates after its repair rounds, and close-c's is the
ECO's own extraction after rerouting. Close-d is the database that signed off
as release 1.0. Eco1 is release 1.1 (commit ``e97b118``), the lane slip ECO
on close-d's final database. Its RTL was 1.0's with the patches that the
``eco/`` folder held at that commit. Those changes are part of the RTL now.
Gate-place and gate-cts are release 1.2's clock gating, judged on the flow's
estimates before a full run, and gate-full is its first sign-off run, which
failed on the rtl check and two project scripts. Gate-sign is the second,
which failed on the clock pins' slew and the Q lane's spread. Gate-fix ran
the fixes from the clock tree stage on and signed off only part of the
checks. Gate-rec ran commit ``18b578a`` through and failed sign-off's
electrical check on one clock net; gate-final and gate-release ran the ECO
of ``63ad2ea`` on the routed databases of two clean clones of ``18b578a``,
with ``make signoff`` and ``make release``: gate-release is release 1.2
(``runs/gate-release.rst`` records all three).
Reset-gp, reset-sign, reset-buffer, reset-drive and reset-release are
release 1.4 (``runs/reset.rst``): reset-gp stopped in global placement,
reset-sign is ``make signoff`` on the routed database of clone rel-a, which
wrote ``runs/signoff.csv``, reset-buffer's ECO stopped in global routing on
congestion, reset-drive failed sign-off's electrical check on one net, and
reset-release is release 1.4's sign-off run. Reset-drive and reset-release
ran from the ECO on in clones rel-b and rel-c with rel-a's stages up to
routing.
Mend-gr, mend-npc, mend-b and mend-a are release 1.3 in two clean clones
(``runs/mend.rst``): mend-gr stopped at global route at ``af2b2cb``,
mend-npc failed sign-off's drc on one npc.2 at ``8bd52b5``, and mend-b is
release 1.3's sign-off run, open only on the test vectors; mend-a built the
same databases as mend-b and was not signed off.
Faults-bench (``runs/faults.rst``) ran the bench alone, after release 1.4, on
the new crc checks and on two one-line faults; it built no layout and has no
row below. Faults-release is ``make release`` at ``b1f1655``, which adds those
checks, in a clean clone whose flow rebuilt release 1.4's layout from the same
inputs.

============== ============= ======== ======== ============ ================ ======= ============ ==============
Run            Stage reached WNS (ns) TNS (ns) Hold (ns)    Overflow         DRC     Utilization  RTL
============== ============= ======== ======== ============ ================ ======= ============ ==============
place-16col    placement     +0.049   0        not run      0 (trial route)  not run 45.2%        CCK_COLUMNS 16
place-8col     placement     -0.356   -0.690   not run      0 (trial route)  not run 43%          CCK_COLUMNS 8
cts-8col       clock trees   +0.071   0        -0.355 at ff 0 (global route) not run not measured CCK_COLUMNS 8
cts-gate       clock trees   +0.069   0        +0.042 at ff not run          not run 43.6%        commit 20f9f9b
route-b        sign-off      +0.780   0        +0.033       0 (global route) 0       44.1%        commit 20f9f9b
route-c        sign-off      +0.218   0        +0.023       0 (global route) 0       44.3%        commit 13079d6
close-a        global route  -0.131   -0.657   +0.051 at ff 0 (global route) not run not measured commit 2162014
close-b        global route  -0.205   -1.036   +0.051 at ff 0 (global route) not run not measured commit 2162014
close-c        ECO, finish   +0.211   0        +0.059 at ff 0 (global route) not run 44.5%        commit 2162014
close-d        sign-off      +0.161   0        +0.026       0 (global route) 0       44.5%        commit 2162014
eco1           sign-off      +0.161   0        +0.026       1 (global route) 0       44.5%        eco/, e97b118
gate-place     placement     +0.037   0        not run      not run          not run 43%          commit e858f32
gate-cts       global route  -0.179   -0.515   +0.056 at ff 0 (global route) not run not measured commit e858f32, trial D
gate-full      sign-off      +0.524   0        +0.058       0 (global route) 0       44.1%        commit 0bb79f0, trial J
gate-sign      sign-off      +0.513   0        +0.080       0 (global route) 0       44.0%        commit cfae04b
gate-fix       part sign-off +0.591   0        +0.069       0 (global route) not run not measured commit 68ee0db
gate-rec       sign-off      +0.597   0        +0.072       0 (global route) 0       44.0%        commit 18b578a
gate-final     sign-off      +0.599   0        +0.051       0 (global route) 0       44.0%        commit 63ad2ea
gate-release   release       +0.590   0        +0.066       0 (global route) 0       44.0%        commit 63ad2ea
mend-gr        global route  -0.345   -0.424   not measured 0 (global route) not run not measured commit af2b2cb, both clones
mend-npc       sign-off      +0.385   0        +0.072       0 (global route) 1       44.2%        commit 8bd52b5
mend-b         sign-off      +0.384   0        +0.074       0 (global route) 0       44.2%        commit 753e7ef
mend-a         ECO, finish   not run  not run  not run      0 (global route) not run not measured commit 753e7ef, same databases as mend-b
reset-gp       global place  not run  not run  not run      not run          not run not measured commit d84f8f0, GPL-0301 in the lane regions
reset-sign     sign-off      +0.253   0        +0.065       0 (global route) 0       44.6%        commit 18759fc
reset-buffer   ECO           +0.314   0        +0.080       GRT-0116 (ECO)   not run not measured commit 3581a10, estimates
reset-drive    release       +0.266   0        +0.067       0 (global route) 0       44.7%        commit 80853c4
reset-release  release       +0.253   0        +0.066       0 (global route) 0       44.8%        commit e70976a, signed off
faults-release release       +0.253   0        +0.066       0 (global route) 0       44.8%        commit b1f1655, signed off
============== ============= ======== ======== ============ ================ ======= ============ ==============
