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
less) on the same outline and pins.

![Routed design](runs/images/gate-release-layout.png)

The picture shows the routing metals of the GDS of run `gate-release`
(release 1.2, see `runs/`), with four SRAMs in the north row, two behind the
MAC pins, and `core_clk` entering from the north edge between the second and
third.

## Status

| Release | Commit | Sign-off |
|---|---|---|
| 1.2, clock gating | `63ad2ea` | signed off, run gate-release: `make release` gave `SIGNOFF PASS pianette_rxfe: 29 passed`, and every project script passed; the bench runs 48 s against 40 s (open), and the flow does not repeat exactly at a fixed thread count (open, design review G16) |
| 1.1, lane slip ECO | `e97b1184cc3e7955d7d686926ae4cf0cf9bc4c20` | signed off: `make release` gave SIGNOFF PASS on both levels, and every project script passed; the bench runs 49 s against 40 s (open) |
| 1.0 | `2ec93ceb99f7a788bbe2db93d59e194c8a1acf47` | signed off, run `close-d`: `SIGNOFF PASS pianette_rxfe: 30 passed` under the release bars |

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

Closed: release 1.2 (`make release` at `63ad2ea`, run gate-release), with
every target of its section met, the power goal among them; the
specification, interface and integration documents, the design review (five
rounds, the fifth on the clock gating, with findings G1 to G15 fixed and C7
fixed), the reference model and its vectors, the RTL with release 1.1 folded
in and the clock gates of 1.2, the locked testbench with mutants and coverage
in CI, constraints for both modes, the flow from RTL to GDS with its ECO
stage, scan chains and their shift simulation, the four-state simulation,
`make signoff` and `make release`, the hand-off views (`make views`),
`make lane_spread`, `make lane_phase`, and for the power work `make duty`,
`make stage_power`, `scripts/gate_table.py`, `scripts/power_breakdown.py` and
`scripts/sram_slew.tcl`. Issue 15's misses of runs gate-full, gate-sign and
gate-rec (rtl, clock pin slew, Q lane spread, SRAM input slew, core clock,
pin slew of one clock net) all pass in gate-release. `tb/pending` has no row.

Open after release 1.2 (none is a target that the release misses):

- The flow does not repeat exactly at a fixed thread count (design review
  G16). The clock tree stage sorted its regions by the text of object
  handles, so two clean clones of `18b578a` built different trees and their
  routing differed; the worst load of one clock net read 0.760 ns in one
  and 0.733 ns in the other. Branch `cts-order` sorts by name, and two runs
  of the stage on one scan database then wrote the same database byte for
  byte; it has not been routed or signed off, so it is not on this branch.
- The tree stage can leave a region's gate copies far from their net's
  driver (G15). The ECO now routes such a net at double width, which brought
  it from 0.760 ns to 0.585 ns on the ECO's extraction; placing the copies
  nearer the driver in the tree stage is not done.
- The bench takes 48 to 50 s (runs gate-release and gate-final) against the
  40 s asked of it. The cause is in
  the locked bench's wait loops and in the gated SRAM models' extra events,
  not in a wide always_comb of the RTL; `tb/README.rst` gives the
  measurement.
- The clock gate duty probe runs in Verilator, which has two states, so it
  cannot see an unknown enable; the four-state simulation checks the block's
  outputs after reset, not each gate's enable. The probe's second line for the
  tracker's statistics gate is no longer seen: `make duty` at `18b578a`
  printed one line for each of the 67 gates, and the table script failed, as
  it should, on a copy of that log with the line doubled.
- Mutants that survive the locked bench in sign-off's draw: 8 (a packet
  detection index bit stuck at 1) and 10 (a CCK magnitude bit stuck at 0) of
  the whole draw, and 92, 96, 97 and 98 of the control draw (a detection
  gate's enable, the PLCP start, the AGC's sum valid reset and the
  demodulator's CCK apply flag), beside 11 and 28, which the RTL's assertions
  catch and the draw does not count. The bars are met (26 of 30, 16 of 20);
  the bench is locked for this job, so no test was added for them.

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
| `make xcheck` | Four-state simulation in Icarus: no control output is unknown after reset (about 20 s) |
| `make duty` | Each clock gate's duty and each SRAM port's access rate on the workload run (about 2 minutes) |
| `make stage_power` | Power of the placed database (or `STAGE_POWER_STAGE=cts`) on the workload run, from a gate-level simulation of its own netlist (about 8 minutes) |
| `scripts/gate_table.py` | Each gate's flops, duty, enable budget and expected saving, from the synthesized netlist and the duty table |
| `scripts/power_breakdown.py` | Sign-off's or the stage script's power by cell kind and by unit, with `--against` for a comparison |
| `scripts/sram_slew.tcl` | Slew at every SRAM input on sign-off's extraction at ss, against 0.4 ns (run by `make signoff`) |
| `scripts/core_clock.tcl` | Core clock skew and insertion at one corner, by gate, with the latest and earliest sinks' paths stage by stage |
| `scripts/cell_kinds.py`, `scripts/worst_paths.tcl` | Cells by kind, and the worst paths of one mode at one corner, for the run records |
| `make report`, `make image` | Placed timing in both modes, congestion, and the placement picture with the clock gates marked |
| `python3 model/test_model.py` | Self-test of the reference model |
| `python3 model/gen_cases.py` | Regenerates the vectors in `tests/cases/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The design, one module per file; `rxfe_sine_rom.sv` is generated by `scripts/gen_sine_rom.py` |
| `tb/` | The locked self-checking testbench, its notes and the pending list |
| `model/` | The bit-exact reference model, lane timing model, transmitter and vector generator |
| `tests/` | Vectors written by the model, the benches of the four-state and scan shift simulations, and the clock gate duty probe |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Synthesis, OpenROAD stage and ECO scripts |
| `scripts/` | The project's own checks, power scripts, views, pictures and kit views |
| `signoff/` | The sign-off configuration and its locked limits |
| `doc/` | Specification, interface, integration notes and pin map, design review |
| `runs/` | The run table, a record of each run that decided something, and `signoff.csv` |
