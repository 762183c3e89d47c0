===========
Plan review
===========

The plan was reviewed five times. The findings below came from reading
the plan and the requirements and working concrete cases through them: area and
pin counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Only faults shown by a
failing case are listed. The plan was changed as each row states, and the
specification holds the result. Tests are named by their testbench run.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A short preamble 30 dB above the target. The AGC measured the 16-symbol
       sum, which still held symbols from before its own step, so it stepped
       -30 dB twice, ran into its clamp and then cycled with a period of about
       23 symbols, never settling within the 56-symbol short preamble. Even a
       per-symbol peak swings (+20, 0, -20 dB) when the next measurement's
       41-sample span still holds samples at the old gain.
     - high
     - The AGC measures each symbol's own peak. A hold-off skips measurements
       until the filter span, the loop and the VGA latency all lie after the
       step, and each step restarts the accumulation. The model and the
       testbench's VGA apply a gain a fixed number of samples after the strobe.
     - test=agc over arrival phase and +10 to +40 dB (gain within two codes of
       its final value by a stated symbol, never at a clamp, settling symbol
       reported), and a model sweep over all 44 phases
   * - R2
     - I and Q were paired in FIFO order after each lane had seen a reset
       through its own synchronizer. With Q edges 10 ns after I, a core reset
       released 5 ns after an I edge started Q one sample before I in 44% of
       releases. A 1 us stop of one lane clock left an 8-sample skew, and one
       extra edge a lasting one-sample skew, with no flag. A one-sample skew
       caps signal-to-distortion near 13 dB.
     - high
     - Pairing by a start bit and a 2-bit tag that travel with each sample. The
       join pairs only matching heads, and a mismatch, an overflow or a reset
       ends the packet and waits for a common start. The integration notes
       require the converter to start both lanes on the same sample.
     - test=pairing (Q clock phase swept, core and lane resets released at
       several phases, one lane clock stopped, one extra edge) and
       test=reset_lane. Still open for the extra edge: a lane that captures one
       sample twice keeps equal tags, so the skew is not flagged and lasts
       until both valids restart together. Data and valid alone cannot tell
       it from a clock phase. The bench plays a real extra edge on one lane,
       checks that the lanes stay paired after it, and then that the next
       common start counts exactly one lane fault and discards the extra
       word.
   * - R3
     - No timing tracking. At 50 ppm the peak moves one sample in 455 us, so a
       1,500-byte packet at 1 Mb/s drifts 27 samples and fails after about byte
       90. At 11 Mb/s the drift reaches 0.65 chip by the end.
     - high
     - An early-late timing tracker makes the replay skip or repeat one sample.
     - test=ppm (1,500-byte packets at all four rates, +50 and -50 ppm with a
       matching carrier offset, every byte and CRC correct)
   * - R4
     - The steady-peak test ran on 16-symbol sliding sums, which share 15 of 16
       terms, so on noise the peak stayed put 66% of the time. With a run of
       four, about 158 false detections per ms followed.
     - high
     - The steady test uses each symbol's own peak, as the reference states.
       The sums serve only the PAR, the boundary and the registers.
     - test=noise (10 ms of noise at several levels, false detections below
       the stated rate, weak packets for the miss rate)
   * - R5
     - The sliding sum subtracted power-history entries never written since
       power-up or reset. Random initial contents left every sum wrong by about
       half its range. After a core reset in mid-packet, old entries of 40,000
       subtracted from noise wrapped a sum to 410,176, a strong false peak, and
       the AGC cut 24 dB.
     - high
     - A fill count per restart makes unwritten entries count as zero.
     - test=resets (core reset in mid-packet, then noise, then a weaker
       packet), gate simulation from random memory contents in sign-off, and
       the four-state run with no unknown on ``gain_code``
   * - R6
     - ``hresetn`` through a two-flop synchronizer lost the first transfer
       after reset. The fabric may start a write at the first edge after
       release, while the slave is still in reset with ``HREADYOUT`` high, so
       the write completes OKAY and is lost.
     - medium
     - ``hresetn`` resets the ``hclk`` domain directly and is timed as an
       ``hclk`` input with recovery and removal checks.
     - test=resets (``hresetn`` alone in mid-traffic, a write in the first
       cycle after release, read back)
   * - R7
     - With a toggle handshake for the configuration, an ``hclk`` reset after
       one transfer looked like a new request and loaded defaults, but after
       two transfers it did not. A core reset reloaded or not in the same way,
       while the registers read the programmed values.
     - medium
     - A four-phase handshake idle at 0, each side's reset state crossed to the
       other, requests ignored while ``hclk`` is in reset, the bundle sent
       again after either reset, and a stated outcome for each reset.
     - test=resets (one and two writes, each followed by ``hresetn`` alone and
       by ``core_rst_n`` alone, and a packet that only the programmed settings
       accept)
   * - R8
     - A core reset alone left the MAC with an open frame. With 40 of 100 bytes
       taken, a reset and then a 60-byte packet, the MAC saw 100 bytes ending
       in the second packet's status, lost both packets, and the status
       contradicted the count.
     - medium
     - After a core reset the output buffer first sends a RESET status record
       with ``mac_last``. The byte withdrawn at reset is the stated exception
       to valid/ready.
     - test=resets (a MAC model that is not reset, core reset in mid-packet,
       then another packet)
   * - R9
     - No sky130hd cell meets the SRAMs' 0.04 ns slew limit on address and
       mask pins at ss. A buf_12 into a bare pin gives 42 ps, buf_8 through
       200 um of channel 123 ps, repair stops with RSZ-0090, and the sign-off
       slew check would fail on about 90 pins.
     - medium
     - A run-time copy of the views without the limit, a reachable
       ``set_max_transition`` on those pins, and a listed reason in the
       sign-off file.
     - the first placement run's repair log at ss, and the slew items of the
       sign-off timing check at ss
   * - R10
     - The outline was sized from the synthesized area alone, (0.47 + 1.357) /
       4.05 mm2 = 45.1%, before taps and the 15 to 30% growth from scan, tree
       and repair, so the routed design would land at 46 to 50%.
     - medium
     - Utilization is measured on the routed database, the core estimate is
       raised to about 4.45 mm2, and the outline is set at RTL freeze from the
       first full pass.
     - utilization script on the routed database of every full run
   * - R11
     - The locked cell ceiling of 76,000 lets synthesis reach 114,000 cells,
       since sign-off allows 1.5 times the figure.
     - medium
     - Not changed. Synthesis settings alone move the count by up to 1.8
       times, so the figure is a ceiling against gross growth. The placed count
       is reported against the estimate, and ``CCK_COLUMNS`` is chosen to come
       nearest it.
     - cell count in the run table at every synthesis


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - An 11 Mb/s packet. On the CCK payload the Barker correlation gives about
       33 A^2 against 121 A^2 on the preamble, so the AGC read the level 5 to
       6 dB low, raised the gain in mid-payload and followed the data.
     - high
     - The gain is held from replay start until the packet ends or is
       abandoned, and no ``gain_strobe`` falls in a payload.
     - Fixed. test=gain and test=review (no strobe while a frame is
       delivered, gain field of each record checked against the model)
   * - S2
     - A detection with no SFD after it, from a reception that began after a
       frame's SFD or from a false detection. Nothing ended the search, so
       detection stayed off and the gain held, and every later frame was lost.
     - high
     - The search is abandoned when no SFD has ended within the limit counted
       from replay start, given in the specification. The replay stops,
       detection resumes, the gain is released, nothing reaches the MAC and a
       counter records it.
     - Fixed, with the limit at 176 replay symbols (144 plus the 32 that
       the replay starts early). test=review (reception entered after a
       frame's SFD, followed by a good frame)
   * - S3
     - A reset of one lane while the other streamed. The join could pair new I
       samples with old Q samples, or wait for a pair that never came.
     - high
     - A start bit in every FIFO word. While unpaired, words without it are
       discarded and the heads are paired only when both carry it. While
       paired, unequal start bits are a mismatch. A stale start word is dropped
       when its FIFO fills while the other is empty.
     - Fixed. test=reset_lane (each lane reset alone in mid-frame, the cut
       frame closed with LANE_FAULT, the next frame after a common start
       decoded) and test=pairing
   * - S4
     - The MAC stalled while a long frame arrived. The buffer filled, the
       frame's end was lost, and the next frame's bytes were appended to it.
     - high
     - Four words stay reserved for the open frame's record. When only those
       are free the rest of the frame is dropped and a BUFFER_OVERFLOW record
       with ``mac_last`` closes it. A new frame is admitted only when its
       record has room, and is otherwise dropped whole and counted.
     - Fixed. test=stalls (the MAC held through an 11 Mb/s frame: the frame
       closes with BUFFER_OVERFLOW and its own count, the next frame is
       intact)
   * - S5
     - A core reset returned ``gain_code`` to its reset value without a strobe,
       so the VGA kept its old gain while the AGC computed from the reset
       value, and the first step landed wrong by their difference.
     - medium
     - After the core reset is released, one ``gain_strobe`` carries the reset
       code, and a hold-off passes before any measurement.
     - Fixed. test=reset_core (core reset with the VGA model left at a low
       gain: strobe 127 within five cycles of release)
   * - S6
     - The window was changed while running. The sums kept the power of the old
       window, and only entries of the new age were subtracted, so the error
       stayed until the next restart and gave a false PAR and boundary.
     - medium
     - A configuration load that changes the window restarts the accumulation,
       the sums and the fill count, as does an ``hclk`` reset that brings
       another default.
     - Fixed. test=review (window changed at fixed gain in mid-traffic, no
       detection on the noise after) and test=reset_hclk


Findings in verification
========================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Two configuration loads in consecutive transfers change the window and
       change it back (4, then 16, while 16 is in force). The accumulation
       restarts only if a position 0 falls while 4 is in force, in 4 of 25
       phases of a trial outside the testbench, because the power tracker
       compares the window at position 0 instead of latching the change. The
       sums stay consistent with the window in force, so no false PAR or
       boundary follows, but the specification says that a load which changes
       the window restarts, and the model restarts.
     - low
     - Specified as built, since the sums always match the window in force.
       The window is sampled at position 0 of each symbol, and a load restarts
       the accumulation at the next position 0 only if the window then differs
       from the one in force. Loads that change the window and change it back
       in between restart nothing. The model follows this rule, and the RTL is
       unchanged.
     - test=review, case window (4 held over a position 0 and back to 16,
       then 4 and 16 in consecutive transfers within one symbol, status
       registers against the model), and the model self-test


Third review
============

This review covers the closure changes: the locked outline, the ``core_clk``
pin on the north edge, rows in the north gap above the power-history pair,
and the repair and ECO stages.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The new SRAM load rule is checked where no buffer exists yet. CI runs
       the floorplan check on the global placement database, and on the
       current one (new outline, rows in the north gap) it fails 35 of 98
       SRAM outputs: ``u_pwr_lo`` ``dout1[0]`` has its flop 599 um away and
       the ``u_obuf_0`` read data 160 to 312 um. The placer puts each flop by
       its fanout, and only repair after placement can put a buffer beside
       the pin, so CI fails on every landing. The rule is also stricter than
       its own derivation. In run route-c two ``u_hist_i`` outputs had their
       loads at 104 and 113 um and met their capacitance.
     - high
     - Fixed. The rule applies from the placed database on (the floorplan
       check with chains stitched, as on the final database), and at global
       placement the check prints a note that it is not applied there.
     - floorplan check on the global placement and placed databases
   * - C2
     - The ECO repairs on parasitics that no longer match the nets. It never
       estimates, so the resizer warns ``EST-0027 no estimated parasitics.
       Using wire load models`` and sizes every new net by wire load. A
       split net keeps its old extracted network. On run route-c's routed
       database with the sign-off extraction, the ECO's ``repair_design``
       inserted 1,465 buffers in 1,028 nets and left 1,027 drivers partly
       annotated. ``net10829`` then ran 175 um from its buf_12 to a new
       clkbuf_1 and still read 0.27 pF of wire, from its old 1.2 mm route.
       Worst setup at ss fell from +0.13 to -1.69 ns (ideal clocks), and
       ``repair_timing`` works from these figures.
     - high
     - Fixed. The ECO counts misses on the extraction, then repairs on
       placement estimates of every net, reroutes, extracts again in sessions
       of their own and counts again. Incremental global routing stopped the
       first timing repair on a database read back from disk (GRT-0703), so
       the ECO routes every net globally again.
     - ECO stage counts of the next full run, against the sign-off timing
       and electrical checks
   * - C3
     - The 250 um bound assumes a buf_2 driver, but repair picks smaller
       ones. Of the 1,465 buffers in case C2, 899 were clkbuf_1 and 4 buf_1.
       A clkbuf_1 into 250 um of met2 or met3 and a buf_4 input gives
       0.90 ns of slew at ss on the estimate alone, against 0.75 ns.
     - medium
     - Fixed. clkbuf_1 and buf_1 are kept out of repair from placement on.
       The bound itself is now 800 um, set for a buf_8, because 250 um
       chained high-fanout nets in run close-b.
     - slew items of the sign-off electrical check at ss
   * - C4
     - The buffers that the 250 um bound adds do not fit in the area margin.
       The 1,465 buffers of case C2 take 9,873 um2. Added to run route-c's
       cells, with the taps scaled to the locked core, they give 45.1%
       against the 45% target. Only the buffers no longer kept from global
       placement can offset them, and no run has measured that.
     - medium
     - Fixed with the 800 um bound (see the ECO row's runs). The floorplan
       check measured 44.5% on the final database of run close-c, where
       placement repair fell from 47,435 to 39,180 um2 and diodes from 9,044
       to 1,819 um2.
     - utilization in the floorplan check on the routed database
   * - C5
     - The trunk from the north-edge pin is about 0.82 mm, not 0.45 mm. Run
       route-c's first tree buffer stood at (1,453.6, 737.1) um, which is
       68 + 753 um from the pin at (1,521.45, 1,490.06). The 446 um channel
       is only its upper part. The root clkbuf_16 then drives about 150 fF
       instead of 242 fF, which saves about 0.1 ns (0.36 against 0.45 ns by
       the ss tables) of the 0.206 ns insertion miss. The rest depends on
       the larger clusters, which no run has measured.
     - medium
     - Fixed in the specification and the clock-tree stage's comment. Run
       close-a measured 850 um from the pin to the tree's first buffer.
     - core clock script on the next routed run
   * - C6
     - The integration notes still place ``core_clk`` on the west edge, say
       that the chip clock should arrive from the west, and list met3 on the
       west edge and met2 on the south edge only. The table in the
       specification's Clocks and modes section also says west edge. A chip
       route that follows them finds no clock pin there. Because nothing of
       the chip may cross the block below met5, a clock from the west must
       go about 1,070 um up the west side and 1,520 um along the north edge.
       The notes also still call the outline a proposal.
     - medium
     - Fixed in the clocks table and the integration notes, which give the
       pin from the DEF and the locked outline.
     - review of the integration notes against the floorplan check
   * - C7
     - The ECO times the functional mode only, but the worst hold in run
       route-c is in shift, at +0.023 ns at ff (``adc_i_data[6]`` to
       ``u_lane_i.data_q[6]``). That path has a 0 ns minimum input delay
       only in shift, so the ECO's 0.08 ns margin never reaches it. The
       clusters of 30 within 100 um apply to the lane trees too, and a lane
       clock arriving 0.024 ns later at that flop fails it.
     - low
     - Fixed. The ECO repairs hold in the functional view, then in a session
       of its own with the shift constraints and ``scan_en`` held at 1, then
       counts the functional misses again before it routes the changes. In
       run gate-full the shift session took the worst shift hold at ff from
       +0.028 to +0.080 ns on estimated wires, with functional setup
       unchanged at +0.488 ns.
     - ECO counts (``eco_shift`` lines) and hold items of the sign-off timing
       check in shift at ff
   * - C8
     - The specification routes clock trunks at double width and spacing,
       but no non-default rule is made or assigned anywhere in the flow. The
       trunk from the north pin now runs down a 60 um channel beside the
       port-0 pins of ``u_pwr_hi``.
     - low
     - Fixed in the specification, which no longer asks for the rule. The
       tree builder's repair of clock nets and the sign-off clock slew
       limit hold the trunk instead.
     - routed trunk width in the clock trees report
   * - C9
     - A cluster of 30 sinks within 100 um can miss sign-off's 150 ps
       clock-pin slew at tt. Thirty sdfxtp clock pins are 53 fF, and a
       Steiner tree over a 100 um cluster is about 400 um, or 70 fF at tt.
       A clkbuf_16 gives 0.14 ns into those 123 fF before the wire adds its
       share. Run route-c, with clusters of about 10, read 124.7 ps.
       These figures are estimates.
     - low
     - Fixed. Clusters are up to 20 sinks within 80 um (about 65 fF), and
       the sign-off clock slew at tt confirms it on the routed database.
     - clocks items of the sign-off timing check at tt


Fourth review
=============

This review covers the lane slip check of release 1.1: the slip detection
rule with its detection time, lane phase bound and other cases, the lane
capture and FIFO figures, the crossings, the sample-lane obligations of the
interface, and the RTL change (``rxfe_lane_slip`` and its use in
``rxfe_lane_join``). The cases were worked by hand, in a cycle model of the
capture, the pointer synchronizers and the join, in which a word that reaches a
synchronizer within 0.1 ns before an edge may be taken at that edge or the next,
and in Icarus on the patched lane capture, FIFO and join. The block's own lane
differences were measured on release 1.0's final database. In the cases below,
I edges are at 250 + 22.727\ *k* ns at the pins, and levels are given as I/Q.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A slip in the last samples before a common pause is not reported
       within the stated time. Q runs 8.0 ns after I, ``core_clk`` rises at
       5.0 ns plus multiples of 12.5 ns, and a session runs from sample 3 to
       99 with valid low up to sample 150. The I edge of sample 96 is
       missing. Q now leads by 14.7 ns, so each Q word is counted alone first
       (levels 0/1) and its pop finds 1/1. Q's next word comes 8.0 ns after
       the I word and is counted an edge later at this phase, so all three
       pops are fresh with D = 0, and they pass I97 with Q96, I98 with Q97 and
       I99 with Q98. Q's word 99 then waits alone while the join is paired,
       and no pop comes to check it. The slip shows only at the next common
       start, as a mismatch of I's start word with Q's old word, 104.9 cycles
       after the missing edge.
     - medium
     - Fixed in the specification, not in the RTL. A pause comes only where
       no packet can be on air, so no frame is lost and only the report is
       late. The specification and the interface now state that a slip in
       the last 11 samples before a common pause is reported at the next
       common start. The lone-word timeout that would report it sooner would
       also take over from the unpaired rule whenever a lane stops, which
       changes release 1.0's faults.
     - test=slip, case pause end (a missing I edge and an extra Q edge three
       samples before a pause, reported at the next common start); the
       model's self-test runs the same sessions
   * - D2
     - The no-fault bound used nominal periods, but the interface allows
       jitter up to the setup uncertainties (0.7 ns on the lanes, 0.35 ns on
       ``core_clk``). The lagging lane's word and the leading lane's next word
       must be more than a core period and the aperture apart, which with
       jitter leaves 22.727 - 0.7 - 12.5 - 0.35 = 9.18 ns, so 8.0 ns at the
       pins leaves 1.18 ns for the block, not 2.2 ns. The lane phase script
       measures 1.306 ns on release 1.0's final database at ss. In the cycle
       model with that layout, 8.0 ns at the pins, every other lane period
       0.7 ns short and every other core period 0.35 ns long, a slip that did
       not happen is reported at 51 of 1,250 ``core_clk`` phases.
     - medium
     - Fixed. The jitter is in the derivation. The converter keeps the lanes
       within 7.5 ns at the pins, and the block keeps 1.67 ns for its own
       differences and the aperture, which ``make lane_phase`` checks at ss
       and ff.
     - ``make lane_phase`` in ``make signoff``; test=slip, drift streams at
       7.5 ns with jitter; the model's self-test
   * - D3
     - The integration notes said that the four clocks need no phase
       relation, which the new obligation contradicts. A chip that met 1.0
       with its lanes half a sample apart (11.4 ns) loses every session with
       1.1. On the patched RTL with Q 12.06 ns after I and ``core_clk`` rising
       at 0.1 ns plus multiples of 12.5 ns, the start words pair with levels
       1/1, and the pop two cycles later finds I's sample 5 already counted
       (levels 2/1) and reports a slip.
     - low
     - Fixed. The integration notes give the lane phase obligation for 1.1
       and none for 1.0, and the README lists it as a change from 1.0.
     - reading of the integration notes and the README
   * - D4
     - The comment in ``rxfe_lane_slip`` said that discards are left out of
       the drained flags because a check needs a pair in the cycle before
       it. Most checked pops follow a cycle without a pair. In case D1 the
       cycle before each of the three fresh pops pops nothing.
     - low
     - Fixed. The comment gives the reason that holds: a checked cycle never
       follows a discard, since the join discards only while unpaired.
     - reading of the patch


Budgets that held
=================

These were recomputed and held: the north macro row (2,457 um of the 2,980 um
core width), the south-edge pin count and order, the 11-cycle gain loop at ss
with scan flops, the derate and the uncertainty, the SRAM read path, the lane
window and spread, the core clock insertion from the west-edge pin (which
misses by 0.28 ns in layout, run cts-gate), the port
budgets, the bandwidth of the sample and power history ports, and the replay
catch-up within the preamble.

For the closure changes these held: the area margin at 45% is 4,019 um2 when
the taps are scaled to the locked core (3,367 um2 without that scaling), the
met5 feed points lie on the strap ends of the locked die, the capacitance of a
read-data output allows about 118 um of routed wire to its first load, a buf_2
drives 250 um into 0.38 ns of slew at ss, and the port budgets, which count
from the mean clock arrival, do not move with the pin, because the tree below
its first buffer keeps its shape.

For the slip check these held: the no-fault bound of 10.227 ns less the
aperture without jitter (the cycle model gives false slips from 10.2 ns with a
0.1 ns aperture and from 10.0 ns with 0.3 ns, and none inside, at exactly 20:11
and at +/-50 ppm, with either resolution on each synchronizer and with in-place
starts after pauses of one and five samples), fresh pops in normal streams
(all 232,090 pops while paired were fresh, back-to-back pops included), the
detection time (the worst of 6,160 slips on the patched RTL, at skews up to
+/-9.5 ns, ten ``core_clk`` phases, 0 and +50 ppm, both kinds on both lanes, was
reported after 14.85 cycles, with at most five pairs passed one sample apart),
slips in the first 11 samples after an unpaired or an in-place start, a slip
with a lane reset or a mismatch, the stale-start drop, which acts only while
unpaired, the backlog bound of 36 pops, and a pair and a fault in the same
cycle, which reach only the counters and the packet sequencer. The written
detection time left out the 2.65 ns from a lane pin to its synchronizer at ss,
and now holds it (25 cycles).


Fifth review: clock gating
==========================

This review covers release 1.2's power recovery: clock gates by unit and
enable group, each SRAM port's clock gated by its access, the gates' place on
the core clock tree, and the SRAM input slew. Cases P1 to P4 were found in
the plan before any gate was written, and G1 to G7 in the plan and the first
gated RTL, with the kit's views and small timing runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The goal counted savings that the figure can't show. 98 mW needs
       17.7 mW off 115.7 mW. 36 mW is the limits' 6 mW a SRAM, and the SRAMs'
       own 21.1 mW is clock-pin energy that the views give alike in every
       chip-select state (9.589, 9.389 and 13.808 pJ an edge), so a chip
       select saves nothing.
     - high
     - Fixed. Each SRAM port's clock is gated by its access inside the
       wrappers, chip select counts as no saving, and the estimate by group
       is written before the first full run.
     - baseline breakdown of run eco1; sign-off power of the first full run
   * - P2
     - Duty counted as cycles that load marks the 17 free-running pipeline
       blocks 1.0. An enable of the CCK bank's scoring flag alone stops its
       stages 2 to 7 after pass 8, no winner is found and every 5.5 and
       11 Mb/s frame fails.
     - high
     - Fixed. Duty is the cycles that carry valid data, measured as the
       fraction of edges with a gate's enable high. A pipeline's enable is its
       issue valid or any stage's valid, computed a cycle ahead into one flop.
       The bank's covers the eight passes, the winner passes and every tag
       stage.
     - ``make duty``; test=workload (5.5 and 11 Mb/s frames with every gate
       in)
   * - P3
     - A gate hung near the root breaks insertion and shortens its enable's
       cycle. The ring gate hung one level below the root with 880 flops
       behind a 2.02 ns branch. Three gate wires on one upper net take
       insertion from 3.21 to about 3.48 ns.
     - high
     - Fixed. One RTL gate serves at most about 800 flops (the ring and the
       CCK bank each get two), and the wrapper has a drive parameter. The
       first fix, a cap of two gates a tree net and each gate hung where its
       own branch meets the register mean, failed in the clock tree stage
       (G8); the flow now puts copies of the gate in place of the buffers
       one level above the leaves. The enable budget stands in the gate
       table.
     - clock tree stage of the first gated run, ``scripts/core_clock.tcl``
       at ss and ff
   * - P4
     - Sign-off's mutants draw reads the RTL without assertions, and a
       mutant that holds an enable high is replaced only when its proof
       settles in about a minute. Three such enables in the control draw
       would leave 13 of 20 against 14.
     - medium
     - Each enable is a flop of its unit or an existing valid where the
       rules allow; the exceptions are listed in the gate table. The
       mutants check runs with the gates in before the first full run.
     - sign-off mutants check on the gated RTL
   * - G1
     - The unused ports' gates, with their enable tied low, block the clock
       in timing, so each port-1 clock pin has no arrival. The clock script
       then read an earliest sink of minus infinity, and the tree stage gave
       those gates an infinite error on every net and hung them on the root
       and its first net, with about 4 mm of gate wire there (insertion about
       3.7 ns).
     - high
     - Fixed. The unused port's clock pin takes the used port's gated clock
       (a tied pin failed the flow's check_setup as an unclocked register
       pin). The tree stage skips tied pins, and the clock script leaves
       tied SRAM pins out and fails on any other pin without an arrival.
     - clock tree stage log; ``scripts/core_clock.tcl``
   * - G2
     - The tree stage measured every gate's branch with all gates on the
       root net at once. The root's slew, 1.25 ns with 13 gates on about
       4.5 mm, slows each gate by 0.28 to 0.32 ns, so each was hung that much
       early. One SRAM pin's branch read 2.12 ns.
     - high
     - Fixed, then replaced. The stage measured the delay below each
       gate's output, hung the gate, then moved it until its branch mean was
       within 0.10 ns of the register mean. The hanging itself was dropped
       after G8.
     - clock tree stage log, gate by gate
   * - G3
     - The four-state check models only sdlclkp_1, so it fails to compile
       once a gate takes drive 2 or 4.
     - medium
     - Fixed. The check's models include sdlclkp_2 and sdlclkp_4.
     - ``make xcheck`` with every gate in
   * - G4
     - The 0.4 ns SRAM input slew had no margin. Repair works on placement
       estimates, which extraction exceeded by up to 1.7 times on nets with
       antenna diodes (run route-c), and a buf_8 into 800 um already gives
       0.397 ns. The specification and the sign-off file also gave different
       figures.
     - medium
     - Fixed. The flow's views hold SRAM inputs to 0.25 ns, and
       ``scripts/sram_slew.tcl`` holds sign-off's extraction at ss to 0.4 ns.
       The specification and the sign-off file's reason state both.
     - ``scripts/sram_slew.tcl`` on the first routed run
   * - G5
     - Registering a condition a cycle ahead fails where the condition reads
       a port or a synchronizer. ``mac_data`` loads on a pop that reads
       ``mac_ready`` in the same cycle, so a registered copy closes the gate
       on the cycle a stall is released, and a byte goes out twice. The
       status and configuration takes read synchronizer outputs, and their
       next value needs the synchronizer's first stage.
     - medium
     - Fixed. The MAC offer's gate opens while the prefetch queue holds a
       byte and ``mac_data`` keeps its condition. The held bundles, the
       status snapshot and the core configuration are gated on their exact
       start or take, one or two gates of synchronizer outputs, so that the
       crossings keep their structure.
     - test=stalls; sign-off crossings check on the first full run
   * - G6
     - An enable flop needs a reset value that matches its condition in the
       reset state, and a flop behind a gate that stays closed through reset
       keeps whatever it started with in simulation, where a reset held from
       time zero has no falling edge. The output buffer's first record after
       a core reset then wrote stale data.
     - medium
     - Fixed. Every gate in front of flops with an asynchronous reset also
       opens while its unit is in reset.
     - test=reset_core; sign-off gate simulation from random starts
   * - G7
     - The integration notes said that ``scan_mode`` opens every gate; the
       gates' test enable is ``scan_en``, so a test program written from the
       notes mispredicts every gated flop in a capture cycle.
     - low
     - Fixed in the integration notes.
     - reading of the notes against the RTL
   * - G8
     - Hung on the main tree, the gates did not meet the register mean. In
       the first gated tree the gates moved in three rounds (23, 22 and 5
       moves), branches still missed the mean by +0.43 and -0.28 ns, and the
       register mean rose from 3.15 to 3.57 ns at ss, over the 3.5 ns
       insertion limit once routed. Split into copies of up to 12 flops that
       hung below the leaves, the gated flops arrived at 3.68 ns on average
       against 3.15 ns for the others (skew 1.48 ns), because each gate adds
       its own delay below a leaf.
     - high
     - Fixed on the tree stage's estimate; the routed figures stand in the
       run that the README names. The tree is built with every gated flop on
       the gate's clock, so gated and ungated flops see the same number of
       stages. Copies in place of the leaf buffers reached insertion
       3.930 ns and skew 0.728 ns at ss (trial D), and copies in place of the
       buffers above the leaves 3.758 ns and 0.784 ns (trial J), against 3.5
       and 0.6 ns. With ungated flops regrouped as well (trial T) and the
       early leaves slowed into a 0.45 ns window below the latest sink, the
       tree stage of commit ``5dd3645`` reads 3.402 ns and 0.475 ns.
     - clock tree stage log and ``scripts/core_clock.tcl`` on the clock tree
       database (run gate-cts; commit ``5dd3645``)
   * - G9
     - Setup repair after the tree sized gate copies down to sdlclkp_1 to
       ease their enables, and such a copy took 1.9 ns to drive its leaves.
       The latest sink then arrived at 5.16 ns at ss.
     - high
     - Fixed. Repair may not use sdlclkp_1 or sdlclkp_2.
     - ``scripts/core_clock.tcl`` on the clock tree database (run gate-cts,
       trial F)
   * - G10
     - The tree builder leaves dummy loads (``clkload`` cells) on leaf and
       upper nets. The clock tree stage took a net with one for a net that
       drives more than flops, so it found 9 of the 33 buffers above the
       leaves and gave the rest copies in place of their leaf buffers.
     - medium
     - Fixed. The stage skips dummy loads and removes them with the leaves
       that they balanced.
     - clock tree stage log, regions found (run gate-cts, trials F and G)
   * - G11
     - Once the CCK bank's enable moved into its clock gate, the quad
       register's D input for bit 2 of the column code of columns 4 to 7 was
       the constant 1, and synthesis replaced the flop by the constant. The
       netlist then differed from the RTL from any start state that held
       the bit at 0: sign-off's rtl check failed on ``best_q[24]`` in run
       gate-full.
     - medium
     - Fixed. The quad register no longer holds the code bits that name the
       quad; they are put back after it as constants.
     - sign-off's rtl check on the stitched netlist of commit ``5dd3645``
       (scan stage), which found no failure under the pending row
   * - G12
     - Repair hangs some SRAM input nets on a clkbuf_2 about 200 um from
       the pin, which its estimate passes: 12 of 288 inputs read over the
       specification's 0.4 ns at ss on sign-off's extraction in run
       gate-full (worst 0.588 ns). The pins face the channels between the
       north-row SRAMs, which have no rows inside the halos, so the repeater
       is legalized out past the macro's corner. An ECO that buffered the
       inputs over 0.34 ns on the extraction at the pin left 7 others over
       0.4 ns, because its own repair rebuilt their repeaters; one that put
       a buf_4 at each pin whose driver stood over 120 um away left 12 over
       0.4 ns (worst 0.551 ns), because the far repeaters that repair had
       put inside the halos read as near and were legalized away later.
     - medium
     - Fixed in the flow: the ECO gives each SRAM input whose driver stands
       over 120 um away a buf_8 driver (the far repeater itself, or a buf_8
       beside the driver), after its repair and after each hold repair. The
       figure on sign-off's extraction stands in the run that the README
       names.
     - ``scripts/sram_slew.tcl`` on the ECO of trial T's routed database
       and on sign-off's extraction
   * - G13
     - The clock balance step sized early leaves down to clkbuf_4 and clock
       delay buffers under a bound of 0.30 ns of slew at ss on the flow's
       estimate. On sign-off's extraction 587 of 8,270 register clock pins
       then read over the 150 ps allowed at tt, up to 195 ps; pins at
       0.14 ns on the estimate already read over 150 ps.
     - high
     - Fixed in the flow: each leaf keeps to 0.13 ns at ss on the estimate
       (the tree's own clkbuf_16 leaves reach 0.125 ns), or to its own slew
       where that is higher, and takes its delay from a cell in front of its
       driver. Run gate-fix reads 134.7 ps, and run gate-release, the
       release of 1.2, 139.1 ps.
     - sign-off's clocks check, runs gate-sign, gate-fix and gate-release
   * - G14
     - The ECO's hold repair in the shift view puts a 1.0 ns delay cell
       after each lane input whose capture path needs it in that mode. In
       run gate-sign it passed over ``adc_q_valid``, whose capture window
       then stood 1.164 ns from the other Q inputs at ss, against the
       specification's 0.5 ns spread.
     - high
     - Fixed in the flow: after that repair, every input of a lane that
       lacks the delay cell that others of its lane have gets the same cell
       after its pin. Run gate-fix reads a Q spread of 0.121 ns at ss, and
       run gate-release 0.110 ns.
     - ``scripts/lane_spread.tcl`` on sign-off's extraction, runs gate-sign,
       gate-fix and gate-release
   * - G15
     - The clock tree stage hangs each region's gate copies and ungated
       buffers at the centre of their own leaves, on the net that fed the
       region's buffer. One such net, ``clknet_3_4_0_core_clk_root``, runs
       from its clkbuf_16 to a north group 500 um west and a south group
       550 um south, with 0.28 pF of wire. In run gate-rec its ten south
       loads read up to 0.760 ns of slew at ss on sign-off's extraction,
       against 0.75 ns, and sign-off's electrical check failed; in the
       release clone's routing of the same commit they read 0.733 ns. The
       flow's placement estimate reads the net at 0.33 ns, so no stage before
       the ECO sees it.
     - high
     - Fixed in the ECO: a core clock net with a load over 0.65 ns at ss on
       the routed extraction is routed again at twice the width and spacing
       on met3 and met4 (``flow/clock_nets.tcl``). On the ECO's extraction the
       net's worst load then reads 0.585 ns, its south loads 0.085 ns earlier
       and its north loads 0.04 ns later; sign-off's electrical check passes
       in runs gate-final and gate-release. A clkbuf_16 halfway to the south
       loads, tried first (commit ``c5ee5ef``), moved them 0.22 ns later and
       0.29 ns on the estimates; the shift view's hold repair then put a
       1.24 ns delay cell after ``mac_ready`` and functional setup read
       -0.565 ns at ss, so that change was replaced. The cause in the tree
       stage stays: a region's copies can stand far from the net's driver.
     - sign-off's electrical check, runs gate-rec, gate-final and
       gate-release
   * - G16
     - The clock tree stage sorted the regions by the text of their object
       handles, which follows memory addresses. Two clean clones of
       ``18b578a`` built the same scan database but different trees: the
       ungated buffers took other names and arrivals moved by a picosecond,
       and routing then differed (the worst load of the net in G15 read
       0.760 ns in one clone and 0.733 ns in the other). The flow does not
       repeat exactly at a fixed thread count.
     - medium
     - Fixed in release 1.3: the stage sorts the regions by the buffer's
       name. Two clean clones of release 1.3 (runs mend-a and mend-b, 7
       threads) wrote every database the same byte for byte, and GDS files
       that differ only in their header dates.
     - runs mend-a and mend-b

These were checked and held: the views' clock-pin energies (2.21, 1.50 and
1.53 mW a pin at 80 MHz, 20.98 mW in all), the SRAM saving from the gates
alone (16.4 to 17.0 mW of the 17.7 mW needed), an SRAM port gated in the cycle
after its read (the gated clock's falling edge within the access cycle always
comes, and the kit's model holds its output with no rising edge after it),
the enable setup at ss (12.5 - 2.02 - 0.35 - 0.41 ns of gating setup, about
9.7 ns, for a gate hung above its branch, and about 10.5 ns for a gate one
level above the leaves), the enable hold at ff (0.011 to 0.038 ns of gating
hold, with the gate clocked before the enable is launched), ``scan_en``
changing while a gate is closed (a latch-based gate makes no glitch),
asynchronous resets behind a gate, and the crossing constraints.


Sixth review: configuration bundles and resets
==============================================

This review covers release 1.3, which mends faults of release 1.2 in the
configuration bundles, the return to search and the lane resets. Cases C1 to
C6 were found by tests against the RTL of 1.2 and by a four-state simulation,
C7 by sign-off's crossing check once its reset entries named their
registers, and C8 to C10 by reading the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - After a core reset the RESET record read 0x00000006, with gain 0,
       where the Status word gives 127 for RESET.
     - medium
     - Fixed: the record is 0x07F00006, in the RTL and the model.
     - test=stalls (case overflow); test=reset_core compares the record
       after a core reset in mid-traffic, where the test vectors still
       carry gain 0 (C10)
   * - C2
     - A DETECT load in mid-symbol changed ``bnd_shift`` between positions
       of one boundary search, and the boundary came from neither shift (0
       where the old shift gives a position among 33 to 43 and the new one
       10). The shift and the run length of one decision could also come
       from different bundles.
     - high
     - Fixed: the tracker takes ``bnd_shift``, ``run_len`` and
       ``par_level`` together once per symbol and hands the last two to
       detection with the statistics.
     - test=review, boundary shift (48 of 300 reads from neither shift
       before the fix, none after)
   * - C3
     - A window changed and changed back in consecutive transfers restarted
       the accumulation with the window in force instead of the one that
       the registered comparison saw.
     - low
     - Fixed: a restart loads the registered copy that was compared.
     - test=review, window pairs
   * - C4
     - A window restart after a packet's end ended the wait for the
       restart that the end requested, so the sequencer returned to search
       and released the gain one symbol early.
     - medium
     - Fixed: the wait ends only on a symbol restarted by the request.
     - test=review, window before the resume (strobe for symbol 187
       instead of 188 before the fix)
   * - C5
     - The AGC read the target, the deadband and the limits in three
       stages a cycle apart, so a bundle between them gave one decision the
       old deadband and the new limits, and a strobe that neither bundle
       allows.
     - medium
     - Fixed: the AGC copies the bundle with each symbol's measurement, at
       no cost in the gain loop (11 cycles).
     - test=review, AGC bundle sweep (2 strobes before the fix, at every
       core cycle of a symbol)
   * - C6
     - A lane reset's assertion reached the join and the other lane's read
       pointers combinationally, which it does not reset, so a fall near a
       ``core_clk`` edge could update part of a pointer or lose the lane
       fault.
     - high
     - Fixed: each lane reset enters the core through a two-flop
       synchronizer on ``core_clk``, which stops the join and clears the
       lane's read pointers at a clock edge. The lane fault comes two
       cycles later than in 1.2.
     - sign-off's crossing check (C7); test=reset_lane and test=pairing
   * - C7
     - Sign-off's reset crossing entry named no registers, so it passed any
       crossing from the reset pins, the fault of C6 among them.
     - medium
     - Fixed: the entry is split by reset, and each names the synchronizer
       stages and registers that its reason covers. On the RTL of 1.2 the
       narrowed check fails with eight unlisted crossings; on 1.3 it passes.
       The check stops at a register that the reset clears, so a path from
       such a register into logic that the reset does not clear is not
       followed.
     - sign-off's crossing check
   * - C8
     - The write pointer drops to 0 on a lane reset at once, and the read
       side must see the reset first. The order depends on the two paths'
       delays, which the constraints do not time.
     - medium
     - Measured on the layout at each corner by
       ``scripts/lane_reset_order.tcl``: in run mend-b the margins are
       2.900 and 2.808 ns at ss and 0.977 and 0.950 ns at ff (I and Q). No
       fault in RTL simulation can show it.
     - ``make signoff``, run mend-b
   * - C9
     - The handshake senders' held bundles have no reset, and their load
       enables come from flops that a reset clears. A reset asserted near a
       clock edge while a request is in flight (the core reset for the
       status snapshot, ``hresetn`` for the configuration bundle) can load
       part of a bundle that the receiver is still taking, so one snapshot
       or bundle can be mixed.
     - low
     - Fixed in release 1.4 (D3 below).
     - reading of the RTL; the four-state simulation (``make xcheck``)
   * - C10
     - The test vectors' second RESET record (case reset, after the core
       reset in mid-traffic) carries gain 0, while the first record of every
       case carries 127.
     - medium
     - Fixed in the locked vectors for release 1.4, whose manifest matches
       the files that ``model/gen_cases.py`` writes.
     - test=reset_core


Seventh review: lane resets and reset assertion
===============================================

This review covers release 1.4. Cases D1 to D3 were found by tests and a
four-state simulation against the RTL of 1.3, and D4 by reading the lane FIFO
against the rule that no reset's assertion may reach, through an enable or
other logic, flops that it does not clear and that another domain reads.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A lane reset that fell and rose between two ``core_clk`` edges reached
       the FIFO's write pointer but never the lane reset synchronizer, so the
       read side counted unwritten words, the join reported a mismatch and a
       second lane fault, and the lanes stayed unpaired after the common
       start.
     - high
     - Fixed: the pin clears a ``core_clk`` flop that sets again at the first
       edge after the pin rises, ahead of the synchronizer, so a reset of any
       width is seen. The join sees the lane out of reset one edge later
       than in 1.3.
     - test=pairing, 5.1 ns lane resets at 19 positions (6 failed on 1.3)
   * - D2
     - A lane reset after the other lane had written the start word of a
       common start left that word in its FIFO, and it paired with the new
       start word of the next common start. The next pop mismatched, and
       the lanes stayed unpaired.
     - high
     - Fixed: while a lane is seen in reset, and for four cycles after, the
       join discards a start word at the other lane's head without counting
       it, and starts no session.
     - test=pairing, lane resets at a common start and a short reset just
       after it (all six failed on 1.3)
   * - D3
     - A core reset asserted just before a clock edge, with ``req_q``
       clearing before ``pending_q``, raised the status sender's start for
       the skew and clocked its held bundle from flops being reset, so the
       registers read a snapshot that the core never sent. ``hresetn`` did
       the same to the configuration bundle. This is C9.
     - medium
     - Fixed: the start is the AND of the pending flag, the enable and an
       idle flag registered a cycle after the handshake returns to idle,
       each cleared by the sender's reset, so a reset can only lower it.
     - four-state simulation with the reset skew forced (``make xcheck``):
       SAMPLES read 1760 for 1769 and the held configuration changed on
       1.3, and both hold now
   * - D4
     - The lane FIFO's storage has no reset, and the core reads it. A lane
       reset asserted just before a lane edge could write a word through
       the enable, where ``full`` could fall before ``valid_q``, or at a
       slot index that the reset had partly cleared, and so change a word
       that the core could still pop before it saw the reset.
     - low
     - Fixed: the storage has a slot for each pointer value, so the slot at
       the write pointer is never unread, and it is written at every sample
       of a running lane through a slot index that the reset clears at a
       lane edge. The write enable's flops can only lower it on a reset.
     - reading of the RTL; no test can force the race in two-state
       simulation

