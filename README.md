# pianette-rxfe

pianette-rxfe is the 802.11b DSSS/CCK receive front end of an industrial Wi-Fi
baseband. It captures the I and Q converter lanes on their forwarded clocks,
finds packets, sets the VGA gain, removes the carrier frequency offset,
demodulates 1, 2, 5.5 and 11 Mb/s frames and streams the bytes to the MAC. It
is written in SystemVerilog and taken to layout in sky130hd with the project's
own Yosys and OpenROAD scripts, at an 80 MHz core clock with six SRAM macros.

![Placed design](runs/images/place.png)

The picture is the placed database of run `place-8col` (see `runs/`), with
the six SRAMs in grey, the lane capture regions in orange and the pins in red.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete, the testbench passes all eleven runs, and the flow
reaches a placed database with stitched scan chains and clock trees. Routing,
GDS and the full sign-off run are the next work. The bench figures come from commit
`7c900b2`; the run figures come from the runs named, made with the RTL of that
commit (unchanged since) and the flow scripts of commit `243c450`. Estimates
rest on databases without extracted parasitics and on the SRAMs'
typical-only views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained sample rate | at least 44 MS/s | 44.00 MS/s | bench, test=workload |
| Gain loop | at most 14 cycles | 11 cycles | bench, every gain step of every run |
| Setup at ss, func, core_clk | slack 0 | -0.356 ns (2 endpoints) | run `place-8col`, placement, ideal clocks (estimate) |
| Setup at ss, func, lanes and hclk | slack 0 | +1.254 ns, +4.215 ns | run `place-8col` (estimate) |
| Setup at ss, shift | slack 0 | +4.340 ns | run `place-8col` (estimate) |
| Utilization | 45% | 43%, placed | run `place-8col`; the outline is the plan's estimate until RTL freeze |
| Cells | 38,000 placed (plan), 76,000 synthesized at most | 43,903 synthesized, 49,934 placed | run `place-8col`, `CCK_COLUMNS` = 8 |
| Lane spread, ss and ff | 0.5 ns or less | I 0.033 / 0.015 ns, Q 0.024 / 0.012 ns | run `cts-8col`, before routing (estimate) |
| Lane clock insertion | 1.5 ns or less | I 1.01 ns, Q 1.03 ns at ss | run `cts-8col`, before routing (estimate) |
| core_clk skew and insertion | 0.6 ns, 3.5 ns | 0.90 ns, 4.71 ns at ss (miss) | run `cts-8col` |
| Hold at ff | slack 0 | -0.355 ns on core_clk, 5 endpoints (miss) | run `cts-8col`, before routing |
| IR drop | 3% per rail | not measured | needs routing and power |
| Gain, MAC, AHB port budgets | 5.6, 5.0, 9.0 ns | constrained; no failing port path at placement | run `place-8col` (estimate) |

Closed: the specification, interface and integration documents, the plan
review table with the cases of the second review, the reference model and its
vectors, the full RTL, the testbench, constraints for both modes, the flow
through placement, and CI.

Open:

- Mutants: 23 of 30 caught over all modules against a bar of 26 (control
  logic 15 of 20, bar 14). The survivors and the reason for each are in
  `tb/pending`.
- Placed setup on core_clk misses by 0.356 ns in the DQPSK decision of
  `rxfe_dsss_demod` (run `place-8col`); the fix is a pipeline register, due
  at the RTL freeze.
- An extra or missing edge on one forwarded clock shifts that lane by a
  sample without a flag until both lanes restart; the interface makes it a
  converter obligation.
- The testbench runs the first frame of each ppm case only (11 Mb/s, 1,500
  bytes, at +50 and -50 ppm); the 1, 2 and 5.5 Mb/s long frames at +/-50 ppm
  run only in the model's self-test, to keep the eleven runs near 40 s.
- The core_clk tree misses its skew and insertion targets, because the tree
  builder balances the tracker's clock gate as a macro; hold at ff misses on
  one configuration crossing whose launching flops synthesis renamed, so the
  exception does not select them (run `cts-8col`).
- Routing has been started but not finished; GDS, hand-off views and every
  sign-off check after placement are not run.

## Using it

Tools: Yosys with read_slang, OpenROAD, Verilator 5, Python 3 with NumPy, and
the `signoff` command, which is the project's sign-off and must be installed.
The sky130A PDK is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: signoff's lock, design, bench and mutants checks, the flow through global placement, the early sign-off run on that database, and the floorplan check |
| `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place` | One stage each; a stage is redone when the content of its inputs changes |
| `make scan`, `make cts`, `make route`, `make finish` | Scan stitching, clock trees, routing, and the final database with its GDS |
| `make report`, `make image` | Placed timing in both modes, congestion, and the placement picture |
| `scripts/lane_spread.tcl` | Each lane's spread and forwarded-clock insertion at one corner (`LANE_DATABASE`, `LANE_CORNER`) |
| `make xcheck` | Four-state simulation in Icarus: no control output is unknown after reset (about 20 s) |
| `python3 model/test_model.py` | Self-test of the reference model |
| `python3 model/gen_cases.py` | Regenerates the vectors in `tests/cases/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The design, one module per file; `rxfe_sine_rom.sv` is generated by `scripts/gen_sine_rom.py` |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model, transmitter and vector generator |
| `tests/cases/` | Vectors written by the model |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Synthesis and OpenROAD stage scripts |
| `signoff/` | The sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, plan review |
| `runs/` | The run table and a record of each run that decided something |
