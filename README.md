# pianette-rxfe

pianette-rxfe is the 802.11b DSSS/CCK receive front end of an industrial Wi-Fi
baseband. It captures the I and Q converter lanes on their forwarded clocks,
finds packets, sets the VGA gain, removes the carrier frequency offset,
demodulates 1, 2, 5.5 and 11 Mb/s frames and streams the bytes to the MAC. It
is written in SystemVerilog and taken to layout in sky130hd with the project's
own Yosys and OpenROAD scripts, at an 80 MHz core clock with six SRAM macros,
on a die of 2,970.68 x 1,490.56 um. Release 1.1 added a check for a slipped
converter lane. Release 1.2 gates the clocks by unit and enable group, which
cut the power on the workload from 115.7 mW to 75.4 mW (goal: 98.0 mW or
less) on the same outline and pins. Release 1.3 mends how the tracker,
detection and the AGC take a configuration bundle, the return to search after
a packet, the RESET record's gain and the way a lane reset reaches the core.
Release 1.4 takes a lane reset of any width to both sides of its FIFO, keeps a
start word written with a lane reset from pairing, and keeps a reset's
assertion from changing the held handshake bundles and the lane FIFO words.

![Routed design](runs/images/reset-layout.png)

The picture shows the routing metals of the GDS of run `reset-release`
(release 1.4, see `runs/`), with four SRAMs in the north row, two behind the
MAC pins, and `core_clk` entering from the north edge between the second and
third.

## Status

| Release | Commit | Sign-off |
|---|---|---|
| 1.4, lane reset and reset assertion mends | `e70976a` | signed off, run reset-release: `make release` gave `SIGNOFF PASS pianette_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and every project script passed |
| 1.3, bundle and reset mends | `753e7ef` | not signed off: `make signoff` (run mend-b) gave `SIGNOFF OPEN pianette_rxfe (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record`, open only on the test vectors' second RESET record (test=reset_core, and coverage, mutants and gate simulation, which repeat that run); every other check and every project script passed |
| 1.2, clock gating | `63ad2ea` | signed off, run gate-release: `make release` gave `SIGNOFF PASS pianette_rxfe: 29 passed`, and every project script passed; the bench runs 48 s against 40 s (open), and the flow does not repeat exactly at a fixed thread count (open, design review G16) |
| 1.1, lane slip ECO | `e97b1184cc3e7955d7d686926ae4cf0cf9bc4c20` | signed off: `make release` gave SIGNOFF PASS on both levels, and every project script passed; the bench runs 49 s against 40 s (open) |
| 1.0 | `2ec93ceb99f7a788bbe2db93d59e194c8a1acf47` | signed off, run `close-d`: `SIGNOFF PASS pianette_rxfe: 30 passed` under the release bars |

The 1.4 section's figures come from run reset-release (`runs/reset.rst`),
`make release` at `e70976a` in a clean clone with 7 threads. Its stages up to
routing were built in another clean clone (rel-a) from an empty build folder
at `6c6eaf8`, whose inputs to those stages are the same by content, and the
ECO and later stages ran at `e70976a`. `runs/signoff.csv` comes from run
reset-sign, `make signoff` on that routed database before the ECO's new
steps, and the release run's record check compared with it. Commits after
`e70976a` add run records and documents, and two checks in the bench's crc
run with a case of the project's own vectors (see Bench checks after
release 1.4); the RTL, constraints and flow scripts are those of `e70976a`.

The 1.3 section's figures come from run mend-b (`runs/mend.rst`), `make
signoff` in a clean clone of `753e7ef` with an empty build folder and 7
threads, whose stages up to routing ran at earlier commits with the same
inputs (the record says which); it wrote `runs/signoff.csv`. Its twin, run
mend-a, built the same databases byte for byte. Commits after `753e7ef`
add run records and documents only.

The 1.2 section's figures come from run gate-release
(`runs/gate-release.rst`): a clean clone of commit `18b578a` with an empty
build folder and 7 threads built the design through routing; the clone then
moved to commit `63ad2ea`, which changes only the ECO scripts and the README,
so every stage up to routing had the same inputs at both commits, and the
ECO, finishing and `make release` ran at `63ad2ea`. The record run beside it,
gate-final (`make signoff` in a second clean clone, the same way), wrote
`runs/signoff.csv` at the time. The commits from `63ad2ea` to `789cce7`
add run records and documents only. Runs gate-sign and gate-fix (`runs/gate-sign.rst`, `runs/gate-fix.rst`)
hold the earlier 1.2 figures. The 1.1 and 1.0 figures come from the runs
that their sections name.

### Release 1.4

Release 1.4 changes the RTL of 1.3 in four places and is laid out again from
RTL on the same outline and pins, with taller lane regions:

- Each lane reset pin clears a `core_clk` flop (`rxfe_reset_hold`) that sets
  again at the first edge after the pin rises, ahead of the lane reset
  synchronizer, so a lane reset of any width, even one between two `core_clk`
  edges, clears both sides of its FIFO and reaches the join.
- While a lane is seen in reset, and for four `core_clk` cycles after, the
  join discards a start word at the other lane's head without counting it and
  starts no session, so a start word written with a lane reset never pairs
  with one written after it.
- A handshake sender starts only from flops that its reset clears (the
  pending flag, the enable and an idle flag registered a cycle after the
  handshake returns to idle), so a reset asserted between clock edges can't
  clock its held bundle. The status registers keep the last snapshot whole
  through a core reset, and an `hresetn` leaves the configuration sender's
  held bundle as it was.
- Each lane FIFO has 32 storage slots, one for each pointer value, written at
  every sample of a running lane through a slot index that the reset clears
  at a lane edge, so a lane reset's assertion can't change a word that the
  core can still read. The lane regions are 200 um high in place of 160 to
  hold the larger storage.

The test vectors are the lock's corrected ones, and `tb/pending` is empty.
test=pairing checks short lane resets and lane resets at a common start, the
four-state simulation forces the reset skew against both handshake senders,
and test=review adds a case that catches mutant 10 from vectors in
`tests/extra/`, written by `model/gen_extra.py`. The ECO now fixes, on the
routed extraction, a crossing first stage at a scan chain's end, slow signal
nets and slow register clock nets, and gives the FIFO storage flops the
stronger sedfxbp_2 (`flow/eco_nets.tcl`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Power on the workload | 98.0 mW at most (goal) | 77.69 mW | sign-off's power check, run reset-release |
| Setup and hold, every mode and corner | slack 0 or more | setup +0.253 ns (func, ss), hold +0.066 ns (ff) | sign-off's slack check, run reset-release |
| Clock pin slew | 150 ps at most at tt | 116.0 ps | sign-off's clocks check, run reset-release |
| Pin slew | 0.75 ns at most at ss | within, on every pin | sign-off's electrical check, run reset-release |
| core_clk insertion, ss and ff | 3.5 ns or less | 3.305 / 1.269 ns | `scripts/core_clock.tcl`, run reset-release |
| core_clk skew, ss and ff | 0.6 ns or less | 0.464 / 0.208 ns | as above |
| Lane spread and insertion, ss and ff | spread 0.5 ns, insertion 1.5 ns | I 0.089 / 1.363 ns, Q 0.110 / 1.357 ns at ss; I 0.030 / 0.520 ns, Q 0.044 / 0.523 ns at ff | `scripts/lane_spread.tcl`, run reset-release |
| Block's share of the lane phase bound | 1.67 ns | 1.036 / 0.330 ns at ss / ff | `scripts/lane_phase.tcl`, run reset-release |
| Lane reset ahead of the write pointer | margin above 0 | I 1.792 / 0.618 ns, Q 1.862 / 0.641 ns at ss / ff | `scripts/lane_reset_order.tcl`, run reset-release |
| SRAM input slew at ss | 0.4 ns | all 288 within, worst 0.368 ns | `scripts/sram_slew.tcl`, run reset-release |
| Utilization, IR drop, DRC, LVS, antennas | 45%, 3%, clean | 44.8%, 0.65%, 0 violations, 12 of 12, 0 nets | sign-off, run reset-release |
| Crossings, RTL against layout, equivalence | pass | crossings 11 of 11 (8,629 crossings), rtl 7 of 7, equiv 6 of 6 | sign-off, run reset-release |
| Scan shift, four-state simulation, views | pass | all 8 chains (8,708 flops); 5,720 output checks, 0 unknown, both skew checks; views read back | the release run's project scripts, run reset-release |
| Bench, gate simulation | every run passes | 18 of 18 items (31.5 s of runs); 24 of 24 | sign-off's bench and gatesim checks, run reset-release |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 in control | 99.27% and 98.91%; 26 of 30 and 16 of 20 | sign-off, run reset-release |

Release 1.4 is signed off: `make release` at `e70976a` (run reset-release)
gave SIGNOFF PASS under the release bars, and every project script passed.
Its record check compared the run with run reset-sign's `runs/signoff.csv`
(18 of 18 figures within 2%).

#### Rebuilding 1.4

Check out `e70976a` or a later commit of this branch (later commits change
only records, documents and the bench), point `build/` at an empty folder
and run `make release THREADS=7`. The routing stage took about an hour in
run reset-sign, and the whole run about two and a half hours.

#### Bench checks after 1.4

test=crc now also reads each RW register in the transfer after a write to
it, which must return the value written, and plays case cck_noise from
`tests/extra/`: two 11 Mb/s frames at a chip SNR of 9 dB, where codeword
scores come close and every byte must be the model's. Each catches a
one-line fault that passed every other test (`tb/README.rst`, Mutants): the
read value of `gain_min` taking `hwdata[5:0]`, and the correlator bank's
`pair_im[1]` left undriven. Run faults-bench (`runs/faults.rst`) gave the
bench's 18 of 18 items on the RTL of `e70976a` and the failure of test=crc on
each fault. Run faults-release, `make release` at `b1f1655` in a clean clone
whose flow rebuilt release 1.4's layout, gave `SIGNOFF PASS pianette_rxfe: 30
passed; not applicable: frozen, rebuilt, levels, faults` with every project
script passing: bench 18 of 18, gate simulation 24 of 24 with the new checks
on both netlists, coverage 99.27% and 98.91%, mutants 26 of 30 and 16 of 20,
and the layout figures of the 1.4 table unchanged.

### Release 1.3

Release 1.3 changes the RTL of 1.2 in six places and is laid out again from
RTL on the same outline and pins:

- The RESET record carries gain 127 (0x07F00006), as the Status word gives.
- The power tracker takes `bnd_shift`, `run_len` and `par_level` together
  once per symbol, so one boundary search and one detection decision use one
  bundle, and a window restart takes the window that its comparison saw.
- The return to search after a packet waits for the restart that the
  packet's end requested; a restart by a window change no longer ends it.
- The AGC copies its whole bundle with each symbol's measurement.
- Each lane reset reaches the core through a two-flop synchronizer on
  `core_clk`, which stops the join and clears the lane's read pointers at a
  clock edge; sign-off's reset crossing entries now name the registers that
  each reset may reach, and `scripts/lane_reset_order.tcl` checks on the
  layout that a lane reset is seen before the write pointer's drop.

The testbench's review run checks each bundle mend, and the reset_lane hold
sweep runs from 245 to 305 ns. The flow now repeats exactly at a fixed thread
count (design review G16): two clean clones built the same databases. The ECO
routes the whole design again, keeps every tie cell a site clear of its
neighbours, and repairs antennas on the global routes first.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Power on the workload | 98.0 mW at most (goal) | 75.55 mW | sign-off's power check, run mend-b |
| Setup and hold, every mode and corner | slack 0 or more | setup +0.384 ns (func, ss), hold +0.074 ns (ff) | sign-off's slack check, run mend-b |
| Clock pin slew | 150 ps at most at tt | 116.6 ps | sign-off's clocks check, run mend-b |
| core_clk insertion, ss and ff | 3.5 ns or less | 3.394 / 1.263 ns | `scripts/core_clock.tcl`, run mend-b |
| core_clk skew, ss and ff | 0.6 ns or less | 0.597 / 0.214 ns | as above |
| Lane spread and insertion, ss and ff | spread 0.5 ns, insertion 1.5 ns | I 0.072 / 1.161 ns, Q 0.147 / 1.266 ns at ss; I 0.028 / 0.448 ns, Q 0.063 / 0.487 ns at ff | `scripts/lane_spread.tcl`, run mend-b |
| Block's share of the lane phase bound | 1.67 ns | 0.977 / 0.308 ns at ss / ff | `scripts/lane_phase.tcl`, run mend-b |
| Lane reset ahead of the write pointer | margin above 0 | I 2.900 / 0.977 ns, Q 2.808 / 0.950 ns at ss / ff | `scripts/lane_reset_order.tcl`, run mend-b |
| SRAM input slew at ss | 0.4 ns | all 288 within, worst 0.379 ns | `scripts/sram_slew.tcl`, run mend-b |
| Utilization, IR drop, DRC, LVS, antennas | 45%, 3%, clean | 44.2%, 0.65%, 0 violations, 12 of 12, 0 nets | sign-off, run mend-b |
| Crossings, RTL against layout, equivalence | pass | crossings 11 of 11 (4,469 crossings), rtl 7 of 7, equiv 6 of 6 | sign-off, run mend-b |
| Scan shift, four-state simulation, views | pass | all 8 chains (8,334 flops); 5,720 output checks, 0 unknown; views read back | `make signoff`'s project scripts, run mend-b |
| Bench | every run passes | 17 of 18 items: reset_core fails on the vectors' second RESET record (open) | sign-off's bench check, run mend-b |
| Gate simulation | every run passes | 22 of 24: reset_core on both netlists (open, as above) | sign-off's gatesim check, run mend-b |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | not judged by sign-off (open, as above); 99.26% and 98.90%, 26 of 30 and 16 of 20 in a copy with the model's second RESET record | `-j 4 --only bench,coverage,mutants` in that copy at `2bdf5e1` |

Release 1.3 was not signed off. The locked test vectors' second RESET record
then carried gain 0 where the Status word gives 127 (design review C10), so
`tb/pending` listed the reset_core run and the checks that repeat it, and
`make release` was not run. The lock's vectors were corrected for release 1.4.

#### Rebuilding 1.3

Check out `753e7ef` or a later commit of this branch that changes only
records and documents, point `build/` at an empty folder and run `make
signoff THREADS=7`. Two clean clones on one machine built the same databases
at 7 threads, byte for byte, and GDS files that differ only in their header
dates.

### Release 1.2

Release 1.2 folds release 1.1 into the sources and adds clock gating. The
slip check, its RTL assertions and the lane timing model are in `rtl/` and
`model/`, the testbench in `tb/` and `tests/cases/` is the locked one, and
the ECO level of 1.1 (its patches, configuration and `make eco1`) has left
the branch. The general ECO stage on the routed database (`make eco`) stays.

The gating is planned in the specification's Clock gating section: 67 gates
in the RTL (53 on `core_clk` flops, 6 on `hclk` flops, 8 on SRAM ports) carry
7,045 of the 8,270 flops and every SRAM clock pin, each with its enable from
a flop of its unit and `scan_en` as its test enable. The flow builds the
clock tree as if nothing were gated and then puts copies of each gate in
place of the buffers one level above the leaves, over leaves regrouped by
gate (`flow/cts.tcl`, the specification's Gates and the tree section), and
slows the early leaves into a 0.45 ns window below the latest sink
(`flow/clock_balance.tcl`). The ECO repairs hold in the functional view and
then in the shift mode's own view, gives each SRAM input whose driver stands
over 120 um away a buf_8 driver, gives every input of a lane the same
hold delay cell, and routes a core clock net again at twice the width and
spacing where a load reads over 0.65 ns of slew at ss on the routed
extraction (`flow/clock_nets.tcl`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Power on the workload | 98.0 mW at most (goal in the sign-off file); estimate 76.9 mW | 75.36 mW, against 115.68 mW for 1.1 (run eco1) | sign-off's power check, run gate-release |
| Setup and hold, every mode and corner | slack 0 or more | setup +0.590 ns (func, ss), hold +0.066 ns (func and shift, ff) | sign-off's slack check, run gate-release |
| Clock pin slew | 150 ps at most at tt (sign-off) | 139.1 ps | sign-off's clocks check, run gate-release |
| Pin slew | 0.75 ns at most at ss (sign-off) | within, on every pin | sign-off's electrical check, run gate-release |
| core_clk insertion, ss and ff | 3.5 ns or less | 3.346 / 1.268 ns | `scripts/core_clock.tcl` on sign-off's extraction, run gate-release |
| core_clk skew, ss and ff | 0.6 ns or less | 0.526 / 0.214 ns | as above |
| Lane spread and insertion, ss and ff | spread 0.5 ns, insertion 1.5 ns | I 0.123 / 1.309 ns, Q 0.110 / 1.253 ns at ss; I 0.046 / 0.506 ns, Q 0.049 / 0.485 ns at ff | `scripts/lane_spread.tcl` on sign-off's extraction, run gate-release |
| SRAM input slew at ss | 0.4 ns | all 288 inputs within, worst 0.367 ns | `scripts/sram_slew.tcl`, run gate-release |
| Utilization, IR drop, DRC, LVS, antennas | 45%, 3%, clean | 44.0%, 0.65%, 0 violations, 12 of 12, 0 nets | sign-off, run gate-release |
| RTL against layout | every register equal | equal (rtl 7 of 7) | sign-off's rtl check, run gate-release |
| Scan shift, four-state simulation, views | pass | pass (shift through all 8 chains; 5,720 output checks, 0 unknown; views read back) | `make release`'s project scripts, run gate-release |
| Pin map | equal to 1.1's | equal, line for line | `make views` against the integration notes' pin map, run gate-release |
| Bench, coverage, mutants | bench passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control | 18 of 18 items (48 s of runs), 99.3% and 98.9%, 26 of 30 and 16 of 20 | sign-off, run gate-release |

Release 1.2 is signed off: `make release` at `63ad2ea` (run gate-release)
gave SIGNOFF PASS under the release bars, and every project script passed.
Its record check compared the run with run gate-sign's `runs/signoff.csv`;
run gate-final's figures stood in it until release 1.3. The specification's Gate table gives each gate's flops, duty, enable budget and
expected saving, and `doc/design_review.rst` holds the review of the gating
(P1 to P4, G1 to G16).

#### Rebuilding 1.0, 1.1 and 1.2

Check out the release's commit in a clean clone, point `build/` at an empty
folder and run `make release THREADS=7` (1.1 also builds its ECO level
there). For 1.2, use `63ad2ea` or any later commit of this branch that
changes only records and documents; the release check then compares the run
with the `runs/signoff.csv` of that commit. Two clean clones of one commit
build slightly different clock trees (design review G16), so a rebuild's
figures match run gate-release's within the record check's tolerance, not
bit for bit. A clean
checkout of 1.0 or 1.1 now fails sign-off's lock check on the testbench only,
because the locked limits have taken 1.1's testbench for this job. Each was
signed off against the lock of its day, as its section records.

### Release 1.1

Release 1.1 is commit `e97b1184cc3e7955d7d686926ae4cf0cf9bc4c20`. `make release` there, in a clean clone
whose build folder began empty, gave `SIGNOFF PASS pianette_rxfe: 29 passed;
not applicable: lock, frozen, rebuilt, levels, faults` and `SIGNOFF PASS
pianette_rxfe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults`,
each with its record compared (18 of 18), and every project script passed on
both levels. The clone was made at release 1.0's commit, built release 1.0's
stages from the empty folder (110 minutes, with the final DEF and netlist equal
to run close-d's), and was then moved to `e97b118`, where no 1.0 stage's inputs
had changed, for `make release` (96 minutes: the ECO and both sign-offs side by
side). The clone had no copy of the locked limits beside it, so the lock check
was not applicable there; `signoff lock` in the main checkout at the same
commit gave `LOCK PASS`. The ECO's layout is run `eco1` (`runs/eco1.rst`). The commits after it
that belong to 1.1 changed only documents and run records, which sign-off does
not read.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cells added by the ECO | 104 at most (estimate 96 to 104) | 96 | signoff frozen, run `eco1` |
| Cells of 1.0 removed, moved | 0 | 0, 0 (none resized) | signoff frozen, run `eco1` |
| Nets rerouted | 200 at most | 140 | signoff frozen, run `eco1` |
| Pins, pin order, outline, placement, clock tree of 1.0 | kept | kept (2 new flops on the clock tree) | signoff frozen, run `eco1` |
| Slip reported | within 25 core cycles | 6.3 to 8.1 cycles at the fault register in mid-frame (bench); 13.98 cycles worst in the model | bench, test=slip; model self-test |
| No false slip | lanes within 7.5 ns at the pins with jitter | no fault in 4,840 samples at +/-50 ppm with jitter and at 20:11 | bench, test=slip |
| Block's share of the lane phase bound | 1.67 ns | 1.296 / 0.407 ns at ss / ff | `make lane_phase` in `make release`, run `eco1` |
| Bench | twelve runs, 40 s | twelve runs, 49 s on a quiet machine (missed; 1.0's eleven runs take 40.9 s there) | signoff bench, after run `eco1` |
| Setup, every mode and corner | slack 0 | +0.161 ns (func, ss) | signoff slack, run `eco1` |
| Hold, every mode and corner | slack 0 | +0.026 ns (shift, ff); +0.059 ns in func at ff | signoff slack, run `eco1` |
| Lane spread, ss and ff | 0.5 ns or less | I 0.110 / 0.041 ns, Q 0.124 / 0.044 ns | `scripts/lane_spread.tcl`, run `eco1` |
| Lane clock insertion, ss and ff | 1.5 ns or less | I 1.184 / 0.456 ns, Q 1.189 / 0.461 ns | `scripts/lane_spread.tcl`, run `eco1` |
| core_clk skew, ss and ff | 0.6 ns or less | 0.388 / 0.156 ns | `scripts/core_clock.tcl`, run `eco1` |
| core_clk insertion, ss and ff | 3.5 ns or less | 3.208 / 1.244 ns | `scripts/core_clock.tcl`, run `eco1` |
| Utilization | 45% | 44.5% | the floorplan check, run `eco1` |
| IR drop | 3% per rail | 0.87% | signoff ir, run `eco1` |
| DRC, LVS, antennas | clean | 0 violations, 12 of 12, 0 nets | signoff, run `eco1` |
| Scan shift | every chain | 8 chains, 8,251 flops, 0 mismatches | `scripts/scan_shift.sh`, run `eco1` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 in control | signoff mutants, run `eco1` |
| Coverage | 90% of lines and branches | 99.2% and 99.2% | signoff coverage, run `eco1` |

Every other figure of release 1.0 holds for 1.1 within the record's 2%
(`runs/signoff.csv`, rows `pianette_rxfe_eco1`).

Changes from release 1.0 that a user sees:

- A slip, an extra or a missing edge on one forwarded lane clock, is a lane
  fault. It counts in `lane_faults`, closes an open frame with LANE_FAULT,
  and the lanes pair again at their next common start. A slip in the last
  11 samples before a common pause is reported at the next common start.
  The register map is unchanged.
- New converter obligation: the two forwarded edges that carry one sample
  reach the block's pins within 7.5 ns of each other. Release 1.0 asked for
  no phase relation between the lanes. See the integration notes.
- The two mutants that survived in 1.0 (bit 2 of the NCO phase, the status
  acknowledge falling early) are caught from 1.1 on by assertions in the
  patched RTL, each seen to kill its mutant in a run of its own. Sign-off's
  mutants check reads the RTL without assertions, so its own draw still
  lists them as survivors.

### Release 1.0

Release 1.0 is commit `2ec93ceb99f7a788bbe2db93d59e194c8a1acf47` (tagged
`v1.0` where the tag is carried). Its flow builds the database of run
`close-d`, and its `runs/signoff.csv` holds that run's record. On it,
`make signoff` gave `SIGNOFF PASS pianette_rxfe: 29 passed`, and
`signoff run signoff/pianette_rxfe.toml --release` gave
`SIGNOFF PASS pianette_rxfe: 30 passed; not applicable: frozen, rebuilt,
levels, faults`, both recorded in `runs/close-d.rst`. The release run of 1.1
rebuilt release 1.0 from an empty build folder, and its final DEF and netlist
equal those of run close-d.

The specification estimates 38,000 placed cells. The design synthesizes to
43,988 cells and places 49,491 (taps and fill apart, 726 antenna diodes in),
because the CCK bank is built with 8 columns, the fewest that the
specification accepts, and each column costs about 1,500 cells.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained sample rate | at least 44 MS/s | 44.00 MS/s | bench, test=workload, run `close-d` |
| Gain loop | at most 14 cycles | 11 cycles | bench, every gain step of every run, run `close-d` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 in control | signoff mutants, run `close-d` |
| Coverage | 90% of lines and branches | 99.2% and 99.2% | signoff coverage, run `close-d` |
| Setup, every mode and corner | slack 0 | +0.161 ns (func, ss) | signoff slack, run `close-d` |
| Hold, every mode and corner | slack 0 | +0.026 ns (shift, ff); +0.059 ns in func at ff | signoff slack, run `close-d` |
| Lane spread, ss and ff | 0.5 ns or less | I 0.111 / 0.041 ns, Q 0.123 / 0.044 ns | `make lane_spread` in `make signoff`, run `close-d` |
| Lane clock insertion, ss and ff | 1.5 ns or less | I 1.192 / 0.458 ns, Q 1.189 / 0.461 ns | `make lane_spread` in `make signoff`, run `close-d` |
| core_clk skew, ss and ff | 0.6 ns or less | 0.389 / 0.156 ns | `scripts/core_clock.tcl`, run `close-d` |
| core_clk insertion, ss and ff | 3.5 ns or less | 3.209 / 1.244 ns | `scripts/core_clock.tcl`, run `close-d` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | signoff electrical, run `close-d` |
| Utilization | 45% | 44.5%, routed, on the locked outline | the floorplan check, run `close-d` |
| Die area | 4,420,000 to 4,428,000 um2 (locked) | 4,427,977 um2 (2,970.68 x 1,490.56 um) | signoff goals, run `close-d` |
| IR drop | 3% per rail | 0.87% (15.7 mV) on each rail | signoff ir, run `close-d` (estimate: 6 mW per SRAM) |
| DRC, LVS, antennas | clean | 0 violations, 12 of 12, 0 nets | signoff, run `close-d` |
| Scan shift | every chain | 8 chains, 8,249 flops, 0 mismatches, 0 unknown | `scripts/scan_shift.sh`, run `close-d` |
| SRAM outputs | a load within 100 um | 98 of 98 | the floorplan check, run `close-d` |
| Cells | 76,000 synthesized at most; 38,000 placed (estimate) | 43,988 synthesized; 49,491 placed (taps and fill aside, 726 diodes in) | signoff size and `scripts/cell_kinds.py`, run `close-d` |
| Power | no target | 115.6 mW on the workload | signoff power, run `close-d` (estimate) |
| Gain, MAC, AHB port budgets | 5.6, 5.0, 9.0 ns | met | signoff slack and sdc, run `close-d` |

### Closed and open

Closed: the RTL of release 1.4 with its four mends, each of the first three
with a check that failed on 1.3 and passes now (test=pairing for the lane
resets, the four-state simulation's skew checks for the handshake senders);
the lock's corrected test vectors, with `tb/pending` empty; mutant 10, caught
by the abandon_edge case; the ECO's fixes for a chain end on a crossing first
stage, slow storage outputs and a slow register clock net; and
run reset-release's layout, signed off under the release bars with every
target of the 1.4 section met and every project script passing. The specification, interface and integration documents
describe release 1.4, and the integration notes take run reset-release's
figures. Release 1.2 stays signed off at `63ad2ea` (run gate-release).

Open after release 1.4:

- No test forces the lane FIFO race that the 32-slot storage removes (design
  review D4); a two-state simulation cannot skew a reset's arrival between
  flops, and the fix rests on reading the RTL.
- The join's four-cycle tail after a lane reset relies on the converter
  holding valid low for four lane cycles after the pin rises, as the
  integration notes require; it ends at most 100 ns after the pin rises, and
  the next common start's words reach the join 118 ns after it at the
  earliest (specification, Resets).
- The scan stage keeps only flops named `sync_stage1_q` off the chain ends.
  The ECO moves any other crossing first stage, the lane reset hold flops
  among them, off a chain end (`flow/eco_nets.tcl`); the scan stage's own
  rule was not widened, since that would have rebuilt the layout from the
  scan stage.
- Sign-off's rtl check failed on 556 registers when the lane reset hold flop
  was written in the top module, and passes with the same flop in a module
  of its own (`runs/reset.rst`). The cause was not found.
- The order of a lane reset against its FIFO's write pointer drop rests on
  path delays that the constraints do not time (C8). `make signoff` measures
  it at ss and ff; the margins are in the 1.4 table, smaller than in 1.3
  since the reset now passes the hold flop's clear arc.
- Sign-off's crossing check stops at a register that a reset clears, so a path
  from such a register into logic that the reset does not clear is not
  followed (C7).
- The tree stage can leave a region's gate copies far from their net's driver
  (G15), and one of its register clock nets read 168 ps at tt in reset-sign;
  the ECO now splits such a net.
- Mutants that survive: 12, 13, 20 and 28 of the whole draw and 92, 97, 98
  and 99 of the control draw (`tb/README.rst`). 12 and 20 were reasoned to be
  equivalent, without a proof; 13 and 28 are caught by RTL assertions that
  sign-off's mutants check does not read. Both bars are met.
- Global routing's estimate reads setup far below the routed extraction on
  the DSSS demodulator's step adder (-1.935 ns before repair in reset-sign),
  and the routing stage's repair took most of its 3,678 s.
- The bench's runs took about 25 to 37 s together up to release 1.4,
  against the 40 s asked, and follow the machine's load. On the machine of
  run faults-release they took 45 s before the crc checks of `b1f1655` and
  46 s with them, with nothing else running, and 72 s within that sign-off
  run (`runs/faults.rst`), so the 40 s is missed there.
- The clock gate duty probe runs in Verilator, which has two states, so it
  cannot see an unknown enable; the four-state simulation checks the block's
  outputs after reset and the held bundles, not each gate's enable.
- The flow ran in one clone for 1.4, so its exact repeat at 7 threads (design
  review G16, closed in 1.3) was not checked again.

Open from earlier releases, and not part of any target:

- A slip in the last 11 samples before a common pause is reported only at the
  next common start (review finding D1), and two slips that cancel can go
  unreported. The specification gives the reasons.
- The bench has no delay from a pin to a synchronizer, so the block's share
  of the lane phase bound is played in the model's self-test only and
  measured on the layout by `make lane_phase`.
- The bench plays the first frame of each ppm case only; the 1, 2 and 5.5 Mb/s
  long frames at +/-50 ppm run in the model's self-test only. The +/-50 ppm
  slip streams drift 2.5 ns against `core_clk`, which plays every alignment
  but not a whole lane sample.

## RTL freeze

Release 1.0's RTL was frozen at commit `2162014`. Release 1.1 changed the
design only through patches, which are part of the RTL from 1.2 on, and 1.2
adds the clock gates. The outline that the locked limits hold was derived
from run `route-c` in the specification's RTL freeze section.

## Using it

Tools: Yosys with read_slang, OpenROAD, KLayout, Icarus Verilog,
Verilator 5, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off and must be installed. The sky130A PDK is read from
`$PDK_ROOT` and the OpenROAD flow scripts' sky130hd platform from
`$FLOW_HOME`. Point `build/` at a folder outside the clone if you want the
results to survive it.

| Command | What it does |
|---|---|
| `make ci` | The test command: signoff's lock, design, bench, coverage and mutants checks, the flow through global placement, the early sign-off run on that database and the floorplan check |
| `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place` | One stage each; a stage is redone when the content of its inputs changes |
| `make scan`, `make cts`, `make route` | Scan stitching, clock trees with the gate copies, and routing with antenna repair |
| `make eco` | The ECO on the routed database: extraction at ss and ff, repair of slew, capacitance, setup and hold in the functional view, hold in the shift view, rerouting, and miss counts before and after each step |
| `make finish` | Decap and fill, the final database, DEF, netlist and GDS |
| `make signoff` | Builds the GDS, then runs `signoff run` on every check with `--record`, the project's scripts and `make views` (`scripts/signoff.sh`) |
| `make release` | The same run with signoff's release bars in place of `--record`, under which an open item fails; it compares the figures with `runs/signoff.csv` |
| `make lane_phase` | The block's share of the lane phase bound at ss and ff, on sign-off's extraction |
| `make views` | Hand-off views from the final database and sign-off's extraction: GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF and SDC, each read back once |
| `make lane_spread` | Each lane's spread and forwarded-clock insertion at ss and ff, on sign-off's extraction |
| `make scan_shift` | Shift simulation through every chain of the final database (about 5 minutes) |
| `make xcheck` | Four-state simulation in Icarus: no control output is unknown after reset, and a core reset or `hresetn` asserted with a forced skew just before a clock edge leaves the held status and configuration bundles as they were (about 1 s) |
| `make duty` | Each clock gate's duty and each SRAM port's access rate on the workload run (about 2 minutes) |
| `make stage_power` | Power of the placed database (or `STAGE_POWER_STAGE=cts`) on the workload run, from a gate-level simulation of its own netlist (about 8 minutes) |
| `scripts/gate_table.py` | Each gate's flops, duty, enable budget and expected saving, from the synthesized netlist and the duty table |
| `scripts/power_breakdown.py` | Sign-off's or the stage script's power by cell kind and by unit, with `--against` for a comparison |
| `scripts/lane_reset_order.tcl` | At one corner on sign-off's extraction, each lane reset pin's margin to reach its `core_clk` synchronizer ahead of its FIFO's write pointer drop (run by `make signoff`) |
| `scripts/sram_slew.tcl` | Slew at every SRAM input on sign-off's extraction at ss, against 0.4 ns (run by `make signoff`) |
| `scripts/core_clock.tcl` | Core clock skew and insertion at one corner, by gate, with the latest and earliest sinks' paths stage by stage |
| `scripts/cell_kinds.py`, `scripts/worst_paths.tcl` | Cells by kind, and the worst paths of one mode at one corner, for the run records |
| `make report`, `make image` | Placed timing in both modes, congestion, and the placement picture with the clock gates marked |
| `python3 model/test_model.py` | Self-test of the reference model |
| `python3 model/gen_cases.py` | Regenerates the vectors in `tests/cases/` |
| `python3 model/gen_extra.py` | Regenerates the project's own vectors in `tests/extra/`, for cases that the locked vectors lack |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The design, one module per file; `rxfe_sine_rom.sv` is generated by `scripts/gen_sine_rom.py` |
| `tb/` | The locked self-checking testbench, its notes and the pending list |
| `model/` | The bit-exact reference model, lane timing model, transmitter and vector generator |
| `tests/` | Vectors written by the model (the locked `tests/cases/` and the project's `tests/extra/`), the benches of the four-state and scan shift simulations, and the clock gate duty probe |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Synthesis, OpenROAD stage and ECO scripts |
| `scripts/` | The project's own checks, power scripts, views, pictures and kit views |
| `signoff/` | The sign-off configuration and its locked limits |
| `doc/` | Specification, interface, integration notes and pin map, design review |
| `runs/` | The run table, a record of each run that decided something, and `signoff.csv` |
