===========================
pianette-rxfe specification
===========================

pianette-rxfe is the 802.11b DSSS/CCK receive front end of an industrial Wi-Fi
baseband, and the chip holds one instance of it. It takes I and Q samples from
the converter interface block on its south edge, finds packets, sets the VGA
gain, removes the carrier frequency offset, demodulates 1, 2, 5.5 and 11 Mb/s
frames and passes their bytes to the MAC. The OFDM receive path and the MAC are
separate blocks.

The block is written in SystemVerilog and hardened flat as one level,
``pianette_rxfe``, in sky130hd with the project's own Yosys and OpenROAD flow.
It is estimated at 38,000 placed cells and holds six SRAM macros. At that size a
partition would buy no run time, so the lane capture is kept apart by placement
regions instead.

The gain, packet detection, symbol boundary and frequency algorithms follow
"The Study of Front-End Signal Process for Wireless Baseband Applications",
sections 4.1 to 4.4. The reference model in ``model/`` implements this document
bit for bit and writes the vectors that the testbench reads. What is seen at the
ports and registers is specified in the interface document.


Operation
=========

The converter streams both lanes continuously at 44 MS/s, four samples per chip
and 44 per Barker symbol. Each lane is captured on its own forwarded clock and
written into its own asynchronous FIFO. The core pops both FIFOs together, pairs
I with Q and accepts at most one complex sample per ``core_clk`` cycle. Every
paired sample is written to the sample history.

The live path runs a Barker matched filter and the complex power on every
sample, and tracks the power at each of the 44 positions of a symbol. From each
symbol's peak the AGC steps the VGA gain. Packet detection counts symbols whose
peak position holds still or whose peak-to-average ratio (PAR) is high, and
declares a packet after a programmed run of them.

After detection the boundary is latched and the frequency estimate runs for a
few more symbols. The demodulator then replays the history from well before the
boundary, through the NCO and rotator, so that the whole preamble is
demodulated with the corrected frequency. It finds the SFD, checks the header
and decodes the PSDU at the header's rate. The bytes and a status record go into
the output buffer, which feeds the MAC over a valid/ready stream. Detection
resumes when the packet ends.

The sample path has no back-pressure. At 44 MS/s on an 80 MHz clock a sample
arrives in 55% of the cycles, and every unit keeps up with one sample a cycle.
Only the output buffer sees back-pressure, from the MAC.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional
     - Shift
     - Setup / hold uncertainty
     - Contents
   * - ``core_clk``
     - chip PLL, north edge
     - 80 MHz (12.5 ns)
     - 20 MHz
     - 0.35 / 0.05 ns
     - everything not listed below, all six SRAMs
   * - ``adc_i_clk``
     - forwarded with the I lane
     - 44 MHz (22.727 ns)
     - 20 MHz
     - 0.7 / 0.05 ns
     - I capture flops, I FIFO write side
   * - ``adc_q_clk``
     - forwarded with the Q lane
     - 44 MHz (22.727 ns)
     - 20 MHz
     - 0.7 / 0.05 ns
     - Q capture flops, Q FIFO write side
   * - ``hclk``
     - fabric
     - 50 MHz (20 ns)
     - 20 MHz
     - 0.6 / 0.05 ns
     - AHB-Lite slave, register file

All four clocks are asynchronous to each other in both modes, and none is
generated or divided inside the block. Clock gating uses only the
``rxfe_clock_gate`` wrapper around sky130_fd_sc_hd__sdlclkp, whose test enable
is driven by ``scan_en`` so that every gate is open while the chains shift.

The block has two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1 by case analysis and every clock runs at 20 MHz.


Resets
======

Each domain has its own active-low reset pin, asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
     - Released
   * - ``core_rst_n``
     - the core domain, and both sides of both lane FIFOs
     - through ``rxfe_reset_sync`` on each clock it reaches, and through the
       two lane reset synchronizers on ``core_clk``
   * - ``adc_i_rst_n``
     - the I capture and FIFO write side at once, and the I FIFO read side at
       a ``core_clk`` edge
     - through ``rxfe_reset_sync`` on ``adc_i_clk``, and on ``core_clk``
       through a flop that holds it to the next edge and a two-flop
       synchronizer
   * - ``adc_q_rst_n``
     - as ``adc_i_rst_n`` for the Q lane
     - as ``adc_i_rst_n``
   * - ``hresetn``
     - the ``hclk`` domain
     - directly, since the fabric releases it synchronously to ``hclk``

A core reset clears both sides of a lane FIFO at once, and each side is
released in its own domain. A lane reset clears its capture flops and FIFO write
side at once. The join and the other lane's read pointers do not take it. It
clears a ``core_clk`` flop (``u_lane_i_reset_hold``, ``u_lane_q_reset_hold``)
that sets again at the first ``core_clk`` edge after the pin rises, and it
reaches the core only through that flop and a two-flop synchronizer
(``u_lane_i_reset_state_sync``, ``u_lane_q_reset_state_sync``). A reset of any
width, even one that falls and rises between two edges, is therefore seen for
at least two cycles. From the second ``core_clk`` edge after the pin falls, the
join sees the lane in reset, and at the next edge that lane's read pointers
clear. They stay at 0 until the third edge after the pin rises, when the join
sees the lane out of reset. Pairs written before the reset can leave the join
until the join sees it.

While the join sees a lane in reset, and for four ``core_clk`` cycles after, it
discards a start word at the other lane's head without counting it, and it
starts no session. The other lane can write a start word with the reset or one
sample after it, and such a word then never pairs with a start word written
after the reset. The four cycles cover a start word written one sample after a
reset shorter than a ``core_clk`` cycle, and they end before the words of the
next common start can reach the join, since the converter holds valid low for
four lane cycles after the pin rises.

The write pointer drops to 0 as soon as the lane reset reaches it, and its
synchronizer must not show the drop before the lane reset synchronizer shows
the reset. The pin's fall must therefore reach the first stage of the lane
reset synchronizer, through the held flop's clear, earlier than the dropped
pointer reaches the first stage of the pointer synchronizer, by more than the
``core_clk`` skew between the two stages and their setup and hold times. The constraints do not time this order.
``scripts/lane_reset_order.tcl`` measures it on the layout at each corner, on
sign-off's extraction, as part of ``make signoff``.

``hresetn`` is timed as an ``hclk`` input with recovery and removal checks. A
synchronizer on it would keep the slave in reset for two edges after the fabric
had released it, with ``HREADYOUT`` high, and a transfer in the first cycle
would then be lost. In ``scan_mode`` the reset synchronizers pass their input
straight through. The lane reset synchronizers on ``core_clk`` feed only
synchronous logic and have no bypass.

A reset of one domain alone does the following. The reset values at the ports
are listed in the interface document.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - While asserted
     - After release
   * - core
     - Any packet ends, without a status at that time. ``mac_valid`` falls, even
       if a byte was on offer. ``gain_code`` returns to its reset value without
       a strobe. Both lanes drop their samples, the FIFOs and the output buffer
       empty, and the counters clear. The registers keep their values.
     - The output buffer first offers a status record with the RESET code. The
       AGC sends one ``gain_strobe`` with the reset code and then waits one
       hold-off before it measures. The core runs on the default configuration
       until the register side has sent the bundle again. Both lanes wait for a
       new common start.
   * - one lane
     - That lane drops its samples and its FIFO empties. The join reports a lane
       fault, so an open frame closes with LANE_FAULT, the packet sequencer
       returns to search and the gain is released. The other lane's words are
       discarded.
     - Both lanes wait for a new common start. The AGC, the counters and the
       output buffer carry on.
   * - ``hclk``
     - The registers return to their defaults, and the core uses the defaults
       too. The core ignores configuration requests, and status snapshots stop.
     - The register side sends the bundle again and snapshots resume. Packet
       reception, the gain bus and the MAC stream carry on throughout.

No port accepts a transfer while the logic behind it is in reset. A lane drops
every sample while its write side is in reset. The MAC stream offers nothing and
ignores ``mac_ready`` while the core is in reset, and the gain bus does not
strobe. The AHB-Lite slave takes no transfer while ``hresetn`` is low. The AHB
port stays open during a core reset because the registers live in the ``hclk``
domain. A configuration written then reaches the core after it leaves reset.

A ``core_rst_n`` or ``hresetn`` pulse must last at least three cycles of the
slowest clock that the pin reaches. A lane reset pulse may have any width that
the flops' reset pins take. The pins may be released in any order.


Data path
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Rate
   * - ``rxfe_lane_capture`` (two)
     - capture flops on the forwarded clock, start detect and sample tag,
       ``rxfe_async_fifo`` write side
     - 44 MS/s a lane
   * - ``rxfe_lane_join``
     - pops both FIFOs and pairs I with Q by start bit and tag, checks the
       fill levels for slips (``rxfe_lane_slip``), reports faults
     - 1 sample a cycle
   * - ``rxfe_sample_history``
     - packs and writes every paired sample, replays from a given index
     - write 1 word per 4 samples, replay up to 1 sample a cycle
   * - ``rxfe_barker_mf`` (live)
     - Barker-11 matched filter at every sample, taps 4 samples apart
     - 1 a cycle
   * - ``rxfe_power``
     - complex power
     - 1 a cycle
   * - ``rxfe_power_tracker``
     - per-symbol peak in one cycle, power per position accumulated over the
       window through the power history, PAR, peak position and boundary
     - 1 a cycle
   * - ``rxfe_packet_detect``
     - detection run, packet sequencing, replay start index
     - 1 a symbol
   * - ``rxfe_agc``
     - gain step in dB from the per-symbol peak, drives the gain bus
     - 1 a symbol
   * - ``rxfe_freq_est``
     - CORDIC phase of each symbol peak, folded differences averaged over four
       symbols, NCO increment
     - 1 a symbol
   * - ``rxfe_nco``, ``rxfe_rotator``
     - phase accumulator, sine table, rotation of replayed samples
     - 1 a cycle
   * - ``rxfe_barker_mf`` (demodulator)
     - despreads the rotated replay
     - 1 a cycle
   * - ``rxfe_timing_track``
     - early-late measure, makes the replay skip or repeat one sample
     - 1 a symbol
   * - ``rxfe_dsss_demod``
     - DBPSK and DQPSK differential detection
     - 1 a symbol
   * - ``rxfe_cck_bank``
     - ``CCK_COLUMNS`` correlator columns, all 64 codewords in
       64 / ``CCK_COLUMNS`` cycles
     - 1 a CCK symbol
   * - ``rxfe_descrambler``
     - self-synchronizing descrambler
     - 1 bit a cycle
   * - ``rxfe_plcp``
     - SFD search, header and CRC-16, rate switch, PSDU byte count, status
     - per bit
   * - ``rxfe_demod_ctrl``
     - symbol timing, chip gathering and rate switch of the demodulator
     - 1 a cycle
   * - ``rxfe_out_buffer``
     - output FIFO in the output buffer SRAMs, MAC stream
     - 1 byte a cycle out
   * - ``rxfe_ahb_regs``
     - AHB-Lite slave, registers, configuration and status handshakes
     - 1 transfer an ``hclk`` cycle
   * - ``pianette_rxfe``
     - instances and wiring only
     -

SRAMs, clock gates and synchronizers sit behind the wrappers
``rxfe_sram_512x32``, ``rxfe_sram_1024x8``, ``rxfe_sram_256x32``,
``rxfe_clock_gate``, ``rxfe_sync`` (two flops, named ``sync_stage1_q`` and
``sync_stage2_q``) and ``rxfe_reset_sync``.

``CCK_COLUMNS`` is a parameter of the top, and 8, 16 and 32 are legal. A CCK
symbol is 8 chips, or 32 samples, which is 727 ns or 58 core cycles, so even 8
columns (8 cycles) leave a wide margin. The block is built with 8. Each column
costs about 1,500 cells, mostly its two exact squares, and at 16 columns the
design synthesized to 55,920 cells against the plan's 38,000; at 8 it gives
43,903 (run place-8col), the nearest that the legal widths allow. While
replay catches up, a CCK symbol can start every 32 cycles, and the bank at 8
columns answers in 24.


Algorithms
==========

Gain
----

"The Study of Front-End Signal Process for Wireless Baseband Applications",
section 4.1, computes the next gain as the current gain less the ratio of the
measured to the desired Barker correlator power in dB (eq. 4-4). It measures
the average correlator power while acquiring and each symbol's peak power
(eq. 4-1 and 4-5) while tracking.

The design uses the per-symbol peak power in every state, because the peak
reacts within one symbol while accumulated sums still hold power from before the
last step. It adapts the rule as follows:

* The peak is measured in quarter dB by a leading-one search and a table, and
  the step is rounded to whole dB, which is the VGA's step.
* A step no larger than the deadband is not taken.
* After each step a hold-off skips the symbols whose matched-filter span can
  still hold samples at the old gain.
* The new gain is clamped to the programmed limits.
* There is no tracking state. The gain is held while a packet is received,
  because on a CCK payload the Barker peak no longer measures the level (see
  Packet sequencing).

Packet detection
----------------

Section 4.2 counts symbols in which the peak position is within one chip of the
previous symbol's or the PAR is above a level, and declares a packet after a
run of them (eq. 4-9 and 4-10). The design applies the steady-position test to
each symbol's own peak, as that rule states, but within one sample (a quarter
chip), and takes the PAR from the sums accumulated over the window. Sliding sums share all but one symbol, so on noise
their peak position holds still most of the time and cannot serve the steady
test. The run length is the register field ``run_len``.

Symbol boundary
---------------

Section 4.3 chooses between the peak and the pilot, which is the first position
over a threshold (eq. 4-13), by the priority rule of eq. 4-15. The design takes
the pilot alone, on the accumulated sums. Positions are counted from the
session's first sample rather than from the transmitted symbol, so "first" is
counted round the ring from the position half a symbol after the previous
accumulated peak. The threshold is the previous symbol's accumulated peak
shifted right by ``bnd_shift``. The boundary of the detecting symbol is latched,
and the timing tracker follows any later drift, which the reference leaves out.

Frequency estimate
------------------

Section 4.4 takes the phase of each symbol's correlator peak (eq. 4-20), folds
the difference of consecutive phases into +/-90 degrees (eq. 4-22), averages
four differences (eq. 4-23) and rotates the samples by the estimate (eq. 4-24).
The design computes the phase by CORDIC instead of the absolute-to-relative
table of the reference, and rotates the replayed samples rather than the live
ones. The fold removes the 180-degree steps of the DBPSK preamble. It limits the
offset to 90 degrees a symbol (250 kHz), well above the 45 degrees a symbol
that two ends at 25 ppm each give at 2.48 GHz. The reference's CFO tracking,
which resets the NCO phase (eq. 4-25), is left out, because differential
detection absorbs the residual phase.


Numerics
========

Every stage works on integers in two's complement, and ``>>>`` is an arithmetic
shift that rounds toward minus infinity. The model and the RTL share the tables
given here.

Lane capture and FIFO
---------------------

The capture flops take D straight from the input pins. Each lane writes an
11-bit word ``{start, tag[1:0], data[7:0]}`` for every captured sample with
valid high while it is running. A lane starts running on a sample with valid
high that follows a sample with valid low (the start sample, with ``start`` = 1
and tag 0). The tag counts samples since the start, modulo 4. A lane stops
running when valid falls, when a write meets a full FIFO (that sample is lost)
and in reset. A lane released from reset with valid already high does not start
until valid has fallen and risen again.

The FIFO holds 16 words, with 5-bit Gray pointers crossed by two-flop
synchronizers both ways and storage in flops on the write side. A word written
at a lane edge can be popped at the second ``core_clk`` edge after it at the
earliest.

The storage has 32 slots, one for each pointer value, so the slot at the write
pointer is never an unread one, even with the FIFO full. A running lane writes
that slot at every sample, and the pointer moves on only when the FIFO has room.
The slot index is a copy of the write pointer that a reset clears at a lane
clock edge, and the write enable is built from flops that the reset clears or
sets, so that the reset can only lower it. A lane reset asserted between edges
therefore changes no word that the core can still read.

Join and position
-----------------

The join's pairing rules are given under I/Q pairing. A pair reaches the join
output one cycle after the pop edge. The first pair of a session has position
0, and the position counts 0 to 43 and wraps. Symbol *k* of a session is
samples 44\ *k* to 44\ *k* + 43.

Live matched filter and power
-----------------------------

The Barker sequence is ``b = +1 -1 +1 +1 -1 +1 +1 +1 -1 -1 -1``, with b[0] sent
first. For input sample *n*, on I and Q apart::

    y[n] = sum over k = 0..10 of b[k] * x[n - 4*(10 - k)]

The output is 12 bits, exact, three cycles after the input (delay line and two
adder-tree stages). On the first sample of a session every older tap is cleared.
The power is ``p = (yi*yi + yq*yq) >> 6``, 16 bits unsigned (at most 61,952),
two cycles later.

Power tracker
-------------

The per-symbol peak takes the sample at position 0 and then each sample whose
power is strictly greater. At position 43 it registers ``sym_peak``, its
position and the matched-filter values (I, Q) at the peak.

Power is accumulated per position over the window *W* (1 to 16 symbols). The
history entry of a sample is at address ``slot*44 + pos``, where the slot runs
0 to *W* - 1 and advances each symbol. Port 1 reads the entry *W* symbols old and
port 0 writes the new power at the same address later. Each position's sum is
20 bits, which holds 16 full-scale symbols::

    acc[pos] <= acc[pos] + p - (fill >= W ? old : 0)

``fill`` counts completed symbols since the last restart and saturates at 16, so
an entry not written since the restart counts as zero.

At the end of each symbol, after its last update, the tracker gives:

* ``acc_peak`` (20 bits) and ``acc_peak_pos``, the largest updated sum and its
  position (an equal sum keeps the earlier position).
* ``acc_sum``, the sum of the 44 updated values (26 bits).
* ``avg = (acc_sum * 1489) >> 16``, which divides by 44.
* ``par = min(255, floor(16 * acc_peak / avg))``, or 255 when ``avg`` is 0.
* ``boundary``. With ``start = (prev_acc_peak_pos + 22) mod 44`` and
  ``thr = prev_acc_peak >> bnd_shift``, the boundary is the position *p* with
  ``acc[p] > thr`` whose distance ``(p - start) mod 44`` is smallest. If no
  position is over the threshold, it is this symbol's ``acc_peak_pos``. After
  a restart the previous peak is taken as all ones, so the first symbol's
  boundary is its own ``acc_peak_pos``. With a previous peak of 0 a detection
  on that symbol took a boundary 18 samples off and lost 11 Mb/s frames in the
  reference model.

The tracker takes ``bnd_shift``, ``run_len`` and ``par_level`` together once a
symbol, in the cycle in which the symbol's position 0 updates its sum. That is
three cycles after position 0 reaches the tracker, and nine after it leaves its
lane FIFO. The boundary search uses that ``bnd_shift`` at every position, and
detection uses that ``run_len`` and ``par_level`` for the same symbol. A load
that arrives later applies from the next symbol.

A restart clears every sum, the slot and ``fill``. It is requested by a gain
step, by a new window and by a packet end, and it takes effect at the next
position 0. A session start restarts at once.

The window in force changes only at a restart. A configuration load, or an
``hclk`` reset that brings the default, changes only the configured window. In
the cycle before each position 0 reaches it, the tracker compares the configured
window with the one in force, and if they differ the accumulation restarts at
that position 0 with the window compared. Otherwise nothing happens, so loads
that change the window and change it back before that cycle (for example 4 and
then 16 in consecutive AHB transfers while 16 is in force) restart nothing. A
restart for any other reason also takes the configured window of the cycle
before the position 0. A window that reaches the tracker in the cycle of a
position 0 is therefore taken at the next one. For example, with 16 in force,
loads of 4 and then 16 whose second bundle reaches the tracker in the cycle of
a position 0 restart there with 4 and at the next position 0 with 16.

The window is compared one cycle before position 0 reaches the tracker and the
detection fields are taken three cycles after, so one load that lands between
the two gives that symbol the old window and the new detection fields. This is
allowed, because the window restart is a decision of its own.

A packet end restarts at a symbol fixed by the replay, not by when the end is
known. The demodulator reports the session index *h* of the sample whose
decision produced the packet's last event (a Barker symbol's late sample, or
the late sample of a CCK symbol's chip 7), and the live path restarts at session
symbol ``h // 44 + 2``, or at the next symbol if it has already reached that
one. The live path returns to search and releases the gain at the end of the
symbol that this restart starts. A restart by a window change at an earlier
position 0 does not end the wait, and one at the same position 0 coincides
with the requested restart. This keeps the gain strobes after a packet
independent of how far the replay lags.

Detection run
-------------

At each symbol end, ``steady`` is true when the circular distance between this
and the previous symbol's peak position on the 44-position ring is 1 or less.
The previous position is forgotten at a session start and after a packet, so
the first symbol after either is not steady. ``strong`` is true when
``par > par_level`` and ``fill`` is at least 4, because a single symbol of
noise exceeds a PAR of 5.0 about one time in four. This ``fill`` is the one
published with the statistics (SHAPE.fill), which counts the symbol just ended,
so the test can first hold at the fourth symbol after a restart. The run counts
up, saturating at 15, while either holds, and returns to 0 otherwise. It is also
cleared at a session start, on entry to search and at a detection. A packet is
detected when the run reaches ``run_len`` in search.

The decision waits for the 44 updated sums and the division. Counted as for the
gain loop, from the cycle in which the symbol's last sample leaves its lane
FIFO, it is taken in cycle 23 with the ``run_len`` and ``par_level`` that the
tracker took with the symbol's ``bnd_shift`` (see Power tracker), and the
sequencer's state changes in cycle 24.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - FIFO read and pairing, matched filter, power
     - 6
   * - accumulation (three pipeline stages and the sum update)
     - 4
   * - peak, total and boundary over the updated sums
     - 1
   * - statistics snapshot
     - 1
   * - average (two scaling stages)
     - 2
   * - PAR division (saturation test and eight quotient bits)
     - 9
   * - total
     - 23

AGC
---

At each symbol end the peak *P* is measured in quarter dB. With *e* the index
of the leading one and *m* the five bits below it (zeros padded when *e* < 5)::

    meas_q = 0 if P == 0, else E[e] + T[m]
    E[e] = floor(40*log10(2)*e + 0.5)
         = 0 12 24 36 48 60 72 84 96 108 120 132 144 157 169 181
    T[m] = floor(40*log10(1 + m/32) + 0.5)
         = 0 1 1 2 2 3 3 3 4 4 5 5 6 6 6 7 7 7 8 8 8 9 9 9 10 10 10 11 11 11 11 12
    step_db = (target_q - meas_q + 2) >>> 2

While the hold-off count is above 0 it is decremented and no step is taken.
Otherwise, if ``|step_db| > deadband``, the new gain is
``min(gain_max, max(gain_min, gain + step_db))``, so ``gain_max`` wins when the
limits cross. If the new gain differs from the old, ``gain_code`` takes it with
a one-cycle ``gain_strobe``, the hold-off count is loaded from ``holdoff`` and
the tracker restarts. A change of the limits applies from the next step, with no
immediate re-clamp. Each decision takes ``target_q``, ``deadband``,
``gain_min``, ``gain_max`` and ``holdoff`` from one configuration bundle, which
is copied in the cycle in which the symbol's peak reaches the AGC. The copy adds
no cycle to the gain loop.

The default ``holdoff`` skips two symbols. After a step from symbol *k*, the
first measurement used is that of symbol *k* + 3, whose matched-filter span
starts no earlier than sample 44\ *k* + 92. The testbench's VGA model applies a
gain from sample 44\ *k* + 67, and the VGA obligation is derived in the
integration notes.

After the core reset is released, the AGC strobes the reset code once, at the
first clock edge after the core leaves reset, and loads the hold-off.

Phase and estimate
------------------

The phase of each symbol peak (x = peak I, y = peak Q, 12 bits) is computed in
1/32768 of a turn, with 16-bit working registers::

    if x == 0 and y == 0: theta12 = 0
    base = 0; if x < 0: x = -x, y = -y, base = 16384
    x = x << 2; y = y << 2; z = 0
    for i in 0..13:
        if y >= 0: (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
        else:      (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
    A = 4096 2418 1278 649 326 163 81 41 20 10 5 3 1 1
    theta12 = ((((base + z) mod 32768) + 4) >> 3) mod 4096

Each iteration uses the previous x and y. The difference from the previous
phase is wrapped to -2048..2047, then folded: above 1024 it loses 2048, below
-1024 it gains 2048. The estimate is the sum of the last four differences
``>>> 2``, 12 bits signed, in 1/4096 of a turn per symbol. It restarts with each
session and is latched at the end of the estimate phase, when four differences
always exist.

NCO and rotator
---------------

The increment per sample is ``inc = (-((est * 5958) >>> 6)) mod 2**24`` on a
24-bit phase, since 5958 / 64 is close to 4096 / 44. Replayed sample *k*
(*k* = 0 for the first one emitted) is rotated by phase ``k * inc mod 2**24``.
The table index is ``phase[23:14]``, and the table holds
``floor(511*cos(2*pi*j/1024) + 0.5)`` and the sine alike, 10 bits signed
(a quarter-wave table is allowed). The rotation is::

    ri = sat8((i*c - q*s + 256) >>> 9)
    rq = sat8((i*s + q*c + 256) >>> 9)

``sat8`` clamps to -128..127.

Demodulator
-----------

A second matched filter despreads the rotated replay. At each boundary sample
(replay index *r0* + 44\ *k*, counted in emitted samples) it gives the complex
output *z*, and the powers one sample early and one late.

The timing tracker adds 1 to a score when the late power is greater, subtracts 1
when the early power is greater, and clears it at replay start. At +8 the replay
skips one sample and at -8 it repeats one, and the score returns to 0. For CCK
the early and late powers are those of the winning codeword.

Differential detection uses ``w = z[k] * conj(z[k-1])`` at full precision. A
DBPSK bit is 1 when ``Re(w) < 0``. A DQPSK dibit (first bit first) is decided as
follows. When ``|Re(w)| >= |Im(w)|`` it is 00 if ``Re(w) >= 0`` and 11 if not.
Otherwise it is 01 if ``Im(w) > 0`` and 10 if not.

On-time chip *j* of CCK symbol *m* is replay sample ``b + 4 + 32*m + 4*j``,
where *b* is the boundary sample of the last header symbol. With phases in
quadrants (q times 90 degrees) and phi1 = 0, the codeword of index
``p2q*16 + p3q*4 + p4q`` is::

    c = ( e^j(p2+p3+p4), e^j(p3+p4), e^j(p2+p4), -e^j(p4),
          e^j(p2+p3),    e^j(p3),    -e^j(p2),   1 )

The bank scores ``|sum of r[j] * conj(c[j])|^2`` exactly and the largest wins,
the lowest index on a tie. At 11 Mb/s all 64 codewords are searched. At 5.5 Mb/s
only those with p3q = 0, p2q of 1 or 3 and p4q of 0 or 2 are searched. The
bits follow IEEE Std 802.11-2016, clause 16. The dibit d0 d1 comes from phi1 by
the DQPSK rule on the winner's output against the previous symbol's (the last
header symbol's *z* for the first), with 180 degrees removed on odd PSDU
symbols, counting from 0. At 11 Mb/s the dibits d2 d3, d4 d5 and d6 d7 are the
quadrants of p2, p3 and p4 (0 is 00, 1 is 01, 2 is 10, 3 is 11). At 5.5 Mb/s
d2 is 1 when p2q is 3 and d3 is 1 when p4q is 2.

The descrambler is ``out = in ^ s[4] ^ s[7]``, where ``s[1]`` is the previous
received bit, and starts from zero at replay start.

PLCP
----

The long SFD is 0xF3A0 and the short SFD 0x05CF, both sent least significant
bit first. The 48 header bits after the SFD (1 Mb/s after a long preamble,
2 Mb/s after a short one) are SIGNAL, SERVICE and LENGTH, each sent least
significant bit first, and the CRC. The CRC-16 (x^16 + x^12 + x^5 + 1) covers
the first 32 header bits in the order sent, starts from all ones, and is sent
inverted with the x^15 term first. SIGNAL 0x0A, 0x14, 0x37 and 0x6E select 1,
2, 5.5 and 11 Mb/s, and any other value is a rate error. The PSDU length in
bytes is ``LENGTH/8``, ``LENGTH/4``, ``floor(LENGTH*11/16)`` and
``floor(LENGTH*11/8) - SERVICE[7]`` at the four rates, each rounded down, and
is at most 4,095. The PSDU starts with the first symbol after the header.


I/Q pairing
===========

The lanes carry the same converter samples on clocks of equal frequency and
unknown phase. The core therefore pairs them by the start bit and tag that
travel with the data, never by when a reset or a flush reaches each lane.

The join has two states. While unpaired, it discards every head word without a
start bit, and pairs the two heads when both carry one. That pair is the first
of a new session. If one head carries a start bit while the other FIFO is empty
and the start word's FIFO holds 12 words or more, the start word is stale and is
discarded. Twelve samples is far more than the offset between the lanes.

While paired, the join pops both FIFOs when both hold a word. It reports a fault
and goes back to unpaired in these cases:

* The heads' tags differ, or their start bits differ (mismatch). Nothing is
  popped, and the start word that remains waits for its partner.
* One FIFO holds 12 words or more while the other is empty (unpaired).
* Either lane is seen in reset on ``core_clk`` (lane reset, see Resets). This
  is reported once.
* A pop shows that one lane has slipped by a sample or more (slip, below). The
  pair popped in that cycle still goes out.

While either lane is seen in reset, and for four cycles after, the join
discards a start word at the other lane's head without counting it, and no
session starts (see Resets).

Two heads that both carry a start bit with equal tags start a new session in
place. Every new session and every fault ends the packet in progress. The start
bits and tags show a lane that stops or restarts on its own, and an overflowing
FIFO stops its lane, which the other lane then reports as unpaired. A slip keeps
the tags equal, because each lane counts its own samples, so it is found from
the fill levels instead.

Slip detection
--------------

An extra or a missing edge on one forwarded clock adds or drops a word on that
lane, and from then on the join would pair I with Q one sample apart. The one
time reference that both lanes share is the pair of fill levels as the core sees
them, each the synchronized write pointer less the read pointer.

Pairs leave both FIFOs together, and every session starts with a pop of both
start words in one cycle, in place too. From that pop on, the difference
D = ``i_level - q_level`` counts the words of this session that one lane has
delivered ahead of the other. Its reference is therefore zero, taken afresh at
every session start, and nothing is learned from the first words of a session.
A slip there is found like any other.

Without a slip, D still carries the lanes' phase. Let the lane skew be the time
from an I word's arrival at its write-pointer synchronizer to the arrival of the
Q word of the same sample. It is the skew between the forwarded edges at the
pins plus the block's own differences: the two lanes' clock insertion, the Gray
pointer paths into the synchronizers, the ``core_clk`` skew between the two
lanes' synchronizers and the synchronizer's aperture. A word is counted from the
second ``core_clk`` edge after it reaches the synchronizer, or from the third if
the first stage goes metastable. Only one pointer bit changes per word, so the
synchronized pointer is either the old value or the new one. Lane words are
22.727 ns apart, longer than a core cycle, so a lane's level rises by one word a
cycle at most. While the lane skew is below a lane period, D is 0 or 1 (0 or -1
when Q leads). It is 1 in a cycle where the leading lane's next word is already
counted and the lagging lane's word is not, and the join pops in such a cycle
only while it works off a backlog.

The join checks D only at a fresh pop, that is, a pop while paired where either
lane held no word after the previous cycle's pair, so that its word has just
been counted. The leading lane's next word reaches its synchronizer one lane
period less the skew after the lagging lane's word. If that gap exceeds a core
cycle and the aperture, the two words are counted at different ``core_clk``
edges even when the first resolves late and the second early, and D is zero at
every fresh pop. This holds for a lane skew of up to 22.727 - 12.5 = 10.227 ns
less the aperture. In steady operation every pop is fresh, also when two pops
fall in consecutive cycles. Pops that work off a backlog, for example after
pairing behind discarded words, are not checked.

A slip is reported when D is not zero at a fresh pop. The pop that pairs two
start words from the unpaired state is not checked, because the next fresh pop,
one or two samples later, sees the same difference. The pop of an in-place start
is checked.

Detection time
~~~~~~~~~~~~~~

An extra edge gives its lane one word more, and a missing edge one word fewer.

* If the lane that gains a word is the one that leads afterwards, the next fresh
  pop finds two words on it, and D is 1 or -1 at once.
* Otherwise the slip makes the other lane lead, by a lane period less the skew.
  A fresh pop then sees D at -1 or 1 only when the leading lane's next word is
  counted at the same edge as the lagging lane's word. That happens when the
  lagging word arrives in a window of the core cycle that is 12.5 ns less the
  skew and twice the aperture wide.

At exactly 20:11 the lane edges take 11 phases against ``core_clk``, 1.136 ns
apart (each sample moves the phase by 22.727 - 2 x 12.5 = -2.273 ns, modulo
12.5 ns), and any 11 consecutive samples visit all of them. At +/-50 ppm the
phases drift by less than 13 ps over 11 samples. Within the bound below the
lane skew is 9.2 ns at most, and the window is at least 2 ns wide even with the
clocks' jitter, so one of any 11 consecutive samples falls in it. The pattern repeats every 11 samples, so a window narrower than the
1.136 ns spacing could be missed for good, and this is one reason for the bound
on the lanes' phase below.

A slip is reported at most 25 core cycles after the extra edge at the pin, or
after the time at which the missing edge was due: 11 samples (20 cycles), up to
2.7 ns from the pin to the synchronizer (ss), 3 cycles for the word to be
counted and 1 for the fault register. With the lanes in phase it is reported at
the first fresh pop.

This needs the lanes to keep delivering after the slip. If a common pause
begins within 11 samples of it, the last words may all pass fresh pops with D at
zero, and the lagging lane's last word then waits alone with no pop to check
it. The slip is then reported at the next common start, where that word meets
the other lane's start word as a mismatch, and the new session pairs a few
cycles later. No packet can be on air at a pause, so no frame is lost, and only
the report comes late. A timeout on a lone word would report it sooner, but it
would also take over from the unpaired rule whenever a lane stops.

Lane phase
~~~~~~~~~~

The converter must deliver the forwarded edges that carry one sample to the two
clock pins within 7.5 ns of each other, either lane first. The gap above must
hold with the clocks' jitter too, which the interface allows up to the setup
uncertainties (0.7 ns on the lanes, 0.35 ns on ``core_clk``). A lane period can
then be 22.027 ns and a core cycle 12.85 ns, which leaves 9.177 ns. The pins
take 7.5 ns of it, and the block keeps 1.67 ns for its own differences and the
aperture. Outside the bound a fresh pop can find the leading lane's next word
already counted, and the block can report slips that did not happen. The
block's share is measured on the layout at ss and ff by ``make lane_phase``
(see Lane slip ECO).

Other cases
~~~~~~~~~~~

* A slip while unpaired does nothing. Words without a start bit are discarded,
  and the next common start restarts the tags of both lanes.
* An extra edge while valid is low writes no word.
* A missing edge at one lane's start sample starts that lane a sample late with
  equal tags, and the check reports it after pairing.
* A slip while the join works off a backlog after pairing is reported once the
  backlog is gone. The join pops one pair a cycle against 0.55 arriving, so 16
  words take at most 36 pops.
* Two slips that cancel can go unreported if the second comes before the first
  is found. Pairing is right again after the second, and the samples between
  them were paired one apart. Two slips that add are reported.
* A lane reset that reaches the join in the cycle of a slip is reported as the
  lane reset. A tag or start mismatch stops the pop, so it is reported as the
  mismatch. After any fault the join is unpaired, and a later slip or lane
  reset is not reported again before the next common start.

A slip counts in ``lane_faults`` with the other lane faults, ends a frame in
progress with LANE_FAULT, and leaves the lanes waiting for their next common
start. The register map does not change, because no register gives the cause of
any lane fault, and every cause calls for the same action.


Tracking and replay
===================

The per-symbol peak feeds the AGC, the steady test and the frequency estimate.
The accumulated sums feed the PAR, the boundary and the status registers.

The sample history packs four samples into a word (sample 4\ *w* + *j* in byte
*j*), writes I and Q words at address *w* mod 512 when the fourth sample
arrives, and counts sample indices from 0 at the session start. At replay start
the replay boundary is ``r0 = n_b - 32*44``, where ``n_b`` is the session index
of the latched boundary. When ``n_b`` is below ``32*44 + 43`` (1,451), ``r0`` is
the first index of the boundary's phase ``n_b mod 44`` that is 43 or more. The
replay emits samples from ``r0 - 43`` (or from 0 if that is negative) so that
the matched-filter output at ``r0`` is complete. It emits up to one sample a
cycle, but only samples whose word has been written.

The replay starts about 38 symbols behind the writer, gains 0.45 samples a cycle
on it, and catches up within about 46 us. It never reads a word that has not
been written. If the writer comes within 64 samples of overwriting the next
sample to replay, that is, more than 1,984 samples ahead, the packet ends with
REPLAY_OVERRUN.

Transmitter and receiver clocks may differ by 50 ppm, which moves the peak one
sample in 455 us and 27 samples over a 1,500-byte packet at 1 Mb/s. The
timing tracker follows this by making the replay skip or repeat a sample. The
NCO counts emitted samples.


Packet sequencing
=================

The sequencer has three states:

1. Search. The live path runs and the AGC steps freely. The sequencer leaves a
   core reset in this state, so ``STATUS.searching`` reads 1 while the lanes
   wait to pair.
2. Estimate. Entered on detection with the boundary latched. The frequency
   estimate runs for four more symbols and is then latched.
3. Replay. The replay starts and the gain is held.

The following rules bound each packet. Each answers a failing case of the plan
review (see the design review).

* The gain is held from the end of the symbol that latches the estimate, which
  starts the replay, until the packet ends or is abandoned. That symbol's
  measurement gives no step, and there is no ``gain_strobe`` during a payload.
  On an 11 Mb/s payload the Barker correlation of CCK chips is about 33 A^2
  against 121 A^2 on the preamble, so an AGC that kept running would read 5 to
  6 dB low and follow the data.
* The search is abandoned when no SFD has ended by the bit of replay symbol
  175, counting the symbol whose boundary is ``r0`` as 0. That symbol gives no
  bit, so the search takes 175 bits over 176 symbols, a long preamble (144
  symbols) plus the 32 symbols that the replay starts before the boundary. The
  abandon's *h* (see Power tracker) is the late sample of replay symbol 175,
  ``r0 + 44*175 + 1``, plus one for each sample that the timing tracker skips
  and less one for each that it repeats. The replay stops, the sequencer returns
  to search, the gain is released and the accumulation restarts. Nothing is sent
  to the MAC, and the abandon counter counts it. A packet that begins during a search that is
  later abandoned is received at the held gain, or missed.
* A lane fault or a new session in any state returns the sequencer to search,
  and a frame that is open closes with LANE_FAULT.
* A frame always ends with its status record. The output buffer keeps room for
  the open frame's record, closes a frame that reaches that reserve with
  BUFFER_OVERFLOW, and drops whole, with a count, a frame that it cannot admit
  with room for its record. The word counts are given with the MAC stream in the
  interface document.
* After a core reset the AGC strobes the reset code once and then holds off, so
  that the VGA and the AGC agree.
* A window that differs from the one in force at a position 0 restarts the
  accumulation there, whether a configuration load or an ``hclk`` reset brought
  it (see Power tracker).

A frame opens when its header has passed the CRC and rate checks. A header error
gives a status-only record. An abort before the header is complete writes
nothing. An abort after a good header, before or during the PSDU, writes the
record with the abort's code. When the packet ends, whether with a frame's
status, an abort or an abandon, the sequencer returns to search and the
accumulation restarts.

The replay also searches noise, about 26 symbols of it ahead of a preamble at
the default ``run_len`` of 6, and 175 bits after a detection on noise. Either can
hold one of the two SFDs by chance, about once in 1,000 frames after a long
preamble, once in 700 after a short one, and once in 200 searches that find no
frame. The header that follows then almost always fails its checks, so a
status-only HDR_CRC or HDR_RATE record is sent and counted in
``header_errors``, the sequencer returns to search, and a frame behind it is
detected again from its later symbols.

With ``run_len`` 0 or 1, a detection on a frame's first symbol can latch a
boundary taken from the noise, because the window's sums still hold mostly
noise. That frame can then be missed, as can a packet that begins during a
search.


Gain loop budget
================

The loop is counted from the cycle in which a symbol's last sample leaves its
lane FIFO to the cycle in which the registered gain bus changes, and the
specification's limit is 14 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - FIFO read and pairing
     - 1
   * - matched filter (delay line, two adder-tree stages)
     - 3
   * - power
     - 2
   * - per-symbol peak compare-and-select
     - 1
   * - dB conversion (leading one, table)
     - 2
   * - gain update and clamp
     - 1
   * - output register
     - 1
   * - total
     - 11

This leaves three cycles of margin. The accumulation is off this path. At ss
with scan flops, the 5% derate, the setup uncertainty and the core skew, a stage
has about 9.4 ns for logic (estimate). The testbench measures the loop at every
gain step and reports the largest as ``bench_max_gain_loop_cycles``.

At the pins, ``gain_strobe`` is high at most 16 ``core_clk`` edges after the
later of the two lane edges that capture the symbol's last sample. The FIFO
write follows one lane period later, within two edges, the pop comes at the
second or third edge after the write, and the loop takes 11 more.


Memories
========

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro (size, um)
     - Contents
     - Ports used
   * - ``u_hist_i``, ``u_hist_q``
     - sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.5)
     - sample history, four samples a word, 2,048 samples a lane
     - port 0, writes first and replay reads in the gaps
   * - ``u_pwr_hi``, ``u_pwr_lo``
     - sky130_sram_1kbyte_1rw1r_8x1024_8 (455.3 x 446.5)
     - power history, 44 positions by 16 symbols, high and low bytes
     - port 1 reads the entry *W* symbols old, port 0 writes the new one
   * - ``u_obuf_0``, ``u_obuf_1``
     - sky130_sram_1kbyte_1rw1r_32x256_8 (479.8 x 397.5)
     - output buffer, one 512-word FIFO, one byte or status byte a word
     - port 0, writes first

The six macros take 1.357 mm2. Port 0 of the sample history carries a write
every four samples (14% of cycles at 44 MS/s) and a replay read every four
replayed samples (at most 25%). Each power-history port works in 55% of the
cycles, and the history uses 704 of its 1,024 entries. A read and a write of the
same power-history address never fall in the same cycle, because the write of a
position follows its read and the next read is the next position. The output
buffer takes at most one byte per 58 cycles from the demodulator (11 Mb/s)
plus four status words a frame, so the MAC reads fill the other cycles. It
absorbs a MAC stall of about 370 us at 11 Mb/s before the reserve is reached.

Read data comes after the falling edge and is registered at the next rising
edge with no logic between. The read path has about 4.5 ns of slack at ss
(estimate on the typical-only views). The kit's views limit the address and
mask pins to a 0.04 ns slew, which no sky130hd cell meets at ss even on a bare
pin. The flow therefore uses a run-time copy of the views without that limit,
the SDC sets a reachable ``set_max_transition`` on those pins, and the sign-off
file lists them under ``[[timing.macro_pin]]`` with this reason. Unused port-1
inputs are tied inactive in the wrappers. The views are typical only, so the
SRAMs carry a 10% derate at every corner and every figure that rests on them is
an estimate.


Crossings
=========

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - lane write pointer (Gray)
     - ``core_clk``
     - two-flop synchronizer
   * - core read pointer (Gray)
     - lane clock
     - two-flop synchronizer
   * - lane FIFO words
     - ``core_clk``
     - qualified by the synchronized write pointer
   * - ``core_rst_n``
     - each clock it reaches
     - reset synchronizer
   * - ``adc_i_rst_n``, ``adc_q_rst_n``
     - the lane's own clock
     - reset synchronizer
   * - ``adc_i_rst_n``, ``adc_q_rst_n``
     - ``core_clk``
     - a flop that the pin clears and the next edge sets, then a two-flop
       synchronizer, asserted and released at a ``core_clk`` edge
   * - configuration bundle
     - ``hclk`` to ``core_clk``
     - four-phase request and acknowledge, idle at 0, bundle held until
       acknowledged
   * - status snapshot
     - ``core_clk`` to ``hclk``
     - the same handshake, repeated continuously
   * - ``hclk`` reset state
     - ``core_clk``
     - two-flop synchronizer, the core ignores requests while it is low
   * - core reset state
     - ``hclk``
     - two-flop synchronizer, the register side sends the bundle again after
       it rises

A write during a configuration transfer marks the bundle for another transfer
once the handshake is idle. A sender clocks its held bundle only at a start,
and the start is the AND of its pending flag, its enable and an idle flag that
is registered one cycle after the request and the acknowledge have fallen. The
sender's reset clears each of them, so a reset asserted between clock edges
can't start a transfer or clock the held bundle, and the receiver keeps the
last bundle whole. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 12.5 ns with ``set_false_path -hold``
and has its ``[[crossing]]`` entry in the sign-off file. In functional mode the
lane reset pins count from ``core_clk`` with no input delay, only so that this
bound times their path into the synchronizer.


Floorplan
=========

Outline
-------

The die is a rectangle of about 2:1 with the long side south. Utilization is the
area of standard cells (taps, scan, clock tree and repair buffers included, fill
and decap not) plus the six macros, over the core area, measured on the routed
database. The specification's target is 45%. The core area is sized from
estimates:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - cells from synthesis (estimate)
     - 0.47
   * - scan, clock tree and repair, 15 to 30%
     - 0.07 to 0.14
   * - taps (estimate)
     - 0.04
   * - macros
     - 1.357
   * - total
     - 1.94 to 2.01
   * - core area at 45%, upper end
     - 4.46

A 2:1 rectangle of 4.45 mm2 is 2,983 x 1,492 um, so the core is about
2,980 x 1,490 um (4.44 mm2, estimate). The utilization then lies between 43.6%
and 45.2%. The outline is set at RTL freeze from the routed area of the first full
pass and locked then, and until then the floorplan uses this estimate.

RTL freeze
----------

The RTL is frozen as of commit ``2162014``, its last change, and a later change
needs a reason from a report, a review or a failing test. The routed database
of run route-c, on the estimated core of 2,979.88 x 1,490.56 um (4.4417 mm2),
measures 44.3%:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - logic, scan, clock tree and repair buffers
     - 51,718
     - 554,796
   * - antenna diodes
     - 3,614
     - 9,044
   * - taps
     - 37,115
     - 46,438
   * - macros
     - 6
     - 1,357,049
   * - total
     -
     - 1,967,327

Taps scale with the core area *A* and the rest does not, so the routed design
measures 45% where 1,920,889 + 46,438 *A* / 4,441,690 = 0.45 *A*, which gives
*A* = 4.3702 mm2. A 2:1 core of whole sites (0.46 um) and rows (2.72 um) just
above that area is 6,434 sites by 544 rows, 2,959.64 x 1,479.68 um
(4.3793 mm2), where the routed design would measure 44.9%. With the margins of
12 sites and 2 rows on each side, the die is 2,970.68 x 1,490.56 um. This is
the outline that the locked limits hold, as a die area of 4,420,000 to
4,428,000 um2, and every run from close-a on is laid out on it.

The margin is small: at 45% the core holds 1,970,694 um2 of cells and macros,
3,367 um2 more than run route-c placed. The flow therefore keeps the cells that
it adds after synthesis in check, and the run records count them by kind.

Macros
------

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - ``u_hist_i``, ``u_hist_q``, ``u_pwr_hi``, ``u_pwr_lo``
     - north row, 40 um below the north edge, from the west end eastward in
       this order, 60 um channels between them
     - port 0 pins face south
   * - ``u_obuf_0``, ``u_obuf_1``
     - side by side behind the MAC stream pins, 120 um north of the south edge
     - port 0 pins face south

The north row is 2 x 683.1 + 2 x 455.3 + 3 x 60 = 2,457 um long, which leaves
503 um of the 2,960 um width. The power-history pair uses port 1 too, with its
read data on the north face and part of its address and select on the east
face. Rows stay in the north gap above the pair, so that each read-data output
is buffered beside its pin, and the east face keeps a 60 um channel. A
read-data output allows 27.56 fF, which is about 118 um of routed met2 or met3
at 0.19 fF/um after 5 fF for the first cell's pin and a diode. The floorplan
check therefore requires a load within 100 um of every SRAM output. In run
route-c, with no rows in the north gap, the nearest loads of 18 outputs were
324 to 409 um away and 12 were over their capacitance. The row's lower edge lies about 1,003 um
above the south edge and the output buffer's upper edge 518 um above it, so a
band of about 485 um stays clear of macros across the core for the demodulator.
Taking about 0.24 mm2 of halos into account, the rows outside the macros are
about one fifth full (estimate), which leaves room to keep the lane regions
loose.

Macros stay on the placement grid in R0 or MX. Every macro has a 20 um halo, and
each channel has soft blockages at its mouths. Macro pins are on met3 and met4
and the macros block met1 to met4, so nothing routes over them.

Regions and pins
----------------

All wide interfaces are on the south edge, in the neighbour's order from west
to east. Bits are listed west to east, as the floorplan places them and the
integration notes' pin map gives them. Each forwarded clock pin is in the middle of its lane's group so that
its tree to the nine capture flops is short and balanced.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins in order
     - Count
     - Behind it
   * - I lane
     - ``adc_i_rst_n``, ``adc_i_data[0:3]``, ``adc_i_clk``,
       ``adc_i_data[4:7]``, ``adc_i_valid``
     - 11
     - I lane region, south-west corner
   * - Q lane
     - as the I lane
     - 11
     - Q lane region, east of the I lane
   * - gain bus
     - ``gain_code[0:6]``, ``gain_strobe``
     - 8
     - AGC
   * - MAC stream
     - ``mac_ready``, ``mac_valid``, ``mac_data[0:7]``, ``mac_last``
     - 11
     - output buffer
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``hwrite``,
       ``htrans[0:1]``, ``hsize[0:2]``, ``haddr[0:11]``, ``hwdata[0:31]``,
       ``hreadyout``, ``hresp``, ``hrdata[0:31]``
     - 88
     - AHB slave, south-east corner

That is 129 pins on the south edge. ``core_rst_n`` and the 18 test pins are on
the west edge. ``core_clk`` is on the north edge, in the 60 um channel between
``u_hist_q`` and ``u_pwr_hi`` (x = 1,521.45 um), which leads straight down to
the middle of the register area. Signal pins are on met2 on the south and
north edges and on met3 on the west edge.

Each lane's capture flops and FIFO write side sit in a placement region right
behind its pins. The live path (join, matched filter, power, tracker, AGC)
fills the west centre between the lanes and the power history, with the gain
pins in front of the AGC. The demodulator (rotator, demodulator filter, CCK
bank, PLCP) sits in the centre between the sample history and the output
buffer. The AHB slave sits in the south-east corner behind its pins.

Lane capture
------------

The lanes are single data rate. Data and valid are valid at the pins from
3.0 ns before to 2.5 ns after the forwarded rising edge, so the input delay is
19.727 ns at most and 2.5 ns at least, counted from the clock pin. Less the lane
setup uncertainty, the hold uncertainty and the flops' own setup and hold, the
data arrival at D less the clock arrival at CK may lie between about -2.4 and
+2.1 ns.

The tighter rule is the spread. For each lane, the nine values of data or valid
arrival at D less the clock arrival at that flop's CK must lie within 0.5 ns of
each other, at ss and at ff, and the forwarded clock's insertion must be 1.5 ns
or less. A spread of 0.5 ns centred near zero leaves about 2 ns to the window on
each side, so the placement of the region, not the window, decides the result.
The lane spread script reports both figures per lane and corner from the routed
database.

Hold repair in the shift view, where the lane inputs have no input delay, puts
a delay cell of about 1.0 ns at ss after each lane input whose capture path
needs it in that mode. An input left without one stands that much apart from
the rest of its lane: in run gate-sign ``adc_q_valid`` had none and the Q
lane's spread was 1.164 ns at ss. The ECO therefore gives every input of a
lane the cell that the others of that lane have (``flow/lane_inputs.tcl``).


Power grid
==========

met5 belongs to the chip grid and carries no signal. The block draws the chip
grid's met5 horizontal straps across its width as its supply pins, with met4
vertical straps and met1 rails below, and straps met5 down to each SRAM's met4
supply pins. For IR drop the met5 straps are fed at their west and east ends,
where the chip grid continues, and each SRAM draws 6 mW. The specification's
limit is 3% per rail, and it is the block's own share. Free area is filled with
decap once detailed routing, its antenna repair and the ECO are done, because the
diodes that the repair adds need free sites beside their gates. The decap
cells have no metal above met1 but their rails, so they do not disturb the
routes.


Clock trees
===========

``core_clk`` has one tree from its north-edge pin, with the SRAM clock pins
balanced with the registers. Its skew must be 0.6 ns or less and its insertion
3.5 ns or less at ss. From the west-edge pin of the plan, the root buffer drove
1.8 mm of trunk to the tree's first buffer, and the tree builder's clusters of
10 sinks within 50 um gave 592 clusters under six H-tree levels. That tree
measured 3.706 ns at ss in run route-c. From the north-edge pin the trunk is
about 0.8 mm, and clusters of up to 20 sinks within 80 um take one level off
the tree. A leaf clkbuf_16 then drives about 65 fF, where the clock pins
allow 150 ps of slew at tt. Clusters of 30 within 100 um would come to about
120 fF and 140 ps before the wire. The tree builder hangs a few registers
straight on nets above the leaves, which clocks them up to 0.7 ns early (12
registers in run close-a), so each of them gets a leaf buffer of its own.

Each lane clock has its own small tree from its pin, built apart from the core
tree, and ``hclk`` has its own. The project's scripts measure skew and
insertion for every clock on the routed database.


Clock gating
============

Release 1.2 cuts the block's power on the workload from 115.7 mW (release 1.1,
sign-off power of run eco1) to 98.0 mW or less, with the same outline, pins and
function. The goal stands as ``power_mw`` in the sign-off file. Of the 1.1
figure, 36 mW is the 6 mW that sign-off adds for each SRAM whatever its access
rate, so every saving must come from the cells and the SRAMs' clock pins.

Where the power goes
--------------------

Sign-off's power report of release 1.1 (run eco1, commit ``e97b118``), summed
by ``scripts/power_breakdown.py``, splits the 115.68 mW as follows.

.. list-table::
   :header-rows: 1

   * - Cell kind
     - Cells
     - mW
     - Share
   * - flops and latches
     - 8,251
     - 30.28
     - 26.2%
   * - clock tree buffers and inverters
     - 1,084
     - 21.20
     - 18.3%
   * - clock gate (the ring's)
     - 1
     - 0.01
     - 0.0%
   * - SRAMs, from their views
     - 6
     - 21.07
     - 18.2%
   * - SRAMs, 6 mW each by the limits
     - 
     - 36.00
     - 31.1%
   * - other logic
     - 39,525
     - 7.12
     - 6.2%
   * - total
     - 
     - 115.68
     - 

The flops and the tree draw almost all of it as clock power, since every flop
is clocked in every cycle. The largest units by their flops' power are the
CCK bank (1,411 flops, 4.96 mW), the power tracker (1,472, 4.29 mW), the
live matched filter (764, 3.58 mW), the demodulator's matched filter (770,
3.40 mW), the demodulator's own control (527, 2.15 mW) and the sample history
(469, 1.93 mW). Combinational cells lose their unit in flat synthesis, so the
unit figures hold the flops, the SRAMs and their ties.

The SRAM views give each clock pin the same energy per edge in every
chip-select and write-enable state, so a port whose clock runs idle draws as
much as one in use. At 80 MHz, with both edges counted, one pin draws:

.. list-table::
   :header-rows: 1

   * - Macro
     - Energy per edge (tt)
     - Per clock pin
     - Pins
     - Total
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 13.808 pJ
     - 2.21 mW
     - 4
     - 8.84 mW
   * - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 9.389 pJ
     - 1.50 mW
     - 4
     - 6.01 mW
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 9.589 pJ
     - 1.53 mW
     - 4
     - 6.14 mW

That is 21.0 mW with every clock running, as the report gives, and four of
the twelve pins belong to ports that are never used (port 1 of the sample
history and of the output buffer). A chip select held high saves nothing.
Every enable flop (``edfxtp``, 4,204 of the 8,251) is a multiplexer and a flop
clocked in every cycle. Before 1.2 the design had one gate, on the power
tracker's ring.

Rules
-----

* Every gate is an ``rxfe_clock_gate`` (sky130_fd_sc_hd__sdlclkp, a latch and
  an AND) with ``scan_en`` on its test enable, so that every flop is clocked
  while the chains shift. The wrapper's ``DRIVE`` parameter picks the cell's
  strength (1, 2 or 4).
* A gate's enable is a single flop of its unit, or a valid register that
  already exists, so that the path into the gate is short and a mutant that
  holds the enable high can be proved to change no output. Where the
  condition reads a port or a synchronizer in the same cycle (the MAC pop,
  the configuration and status takes and starts), the gate takes the exact
  condition, one or two gates deep, because a registered copy would close
  the gate in the cycle a stall is released or need a synchronizer's first
  stage.
* A gate in front of flops with an asynchronous reset also opens while its
  unit is in reset. In silicon the flops reset anyway, but in simulation a
  reset held from time zero has no falling edge, and a flop behind a closed
  gate would keep whatever it started with.
* A load-on-enable group (registers written under one condition) is clocked
  only when that condition holds, and its flops lose their enable
  multiplexer.
* A pipeline's enable covers every cycle in which any of its stages holds or
  receives valid data: its issue valid or any stage's valid. It is computed
  one cycle ahead into its enable flop, so that the last stage still loads
  after the first has stopped.
* One gate drives at most about 800 flops. A larger group gets several gates
  on the same enable flop, each serving flops that sit together.
* Each SRAM port's clock is gated by the port's own access inside its
  wrapper. An unused port, never selected, takes the used port's gated
  clock: a tied clock pin is an unclocked register pin to timing, and a gate
  with its enable tied low blocks the clock there and leaves the pin with no
  arrival. This costs the unused pin's energy in the used port's cycles,
  about 1.2 mW for the sample history at its 27% duty and next to nothing
  for the output buffer.
* Nothing on the forwarded lane clocks is gated, so that the lanes' spread
  and insertion do not move.
* Each gated group has an assertion, on the same condition as its enable, of
  the cycles in which its clock must be off. Verilator checks the assertions
  in every bench run. Sign-off's mutants check reads the RTL without them.

Duty is the fraction of clock edges at which a gate's enable is high, which
is the fraction of cycles in which the group holds or receives valid data.
``make duty`` measures it for every gate on the workload run (see
Verification).

Gate table
----------

The design has 67 gates: 53 on ``core_clk`` flops, 6 on ``hclk`` flops in the
register file and 8 on SRAM ports. They carry 7,045 of the 8,270 flops of
synthesis. Flops come from
the synthesis of commit ``e858f32`` (``build/pianette_rxfe/synth.v``), duty
from ``make duty`` on the workload run of the same RTL, and the budget and
saving from ``scripts/gate_table.py``, which derives them as follows.

* Budget is the enable's time at ss: the period less the setup uncertainty,
  the gate's setup at ss (0.41 ns) and the 1.2 ns by which the gate's clock
  leads the flops that launch its enable. That lead is a gate copy or tree
  buffer and a leaf buffer with their wires (see Gates and the tree), at most
  1.22 ns at ss on the flow's estimate in run gate-cts, trial J.
* Saving is each flop's power with its share of the leaf tree, 2.91 uW plus
  2.35 uW for a plain flop and 4.10 uW plus 2.35 uW for an enable flop (run
  eco1), times the fraction of cycles that the gate is closed, and for an SRAM
  pin its energy per edge at 80 MHz times the same fraction. The multiplexers
  that the gates removed are not counted.

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 7 7 7 7

   * - Gate
     - Registers or pins
     - Enable
     - Flops
     - Duty
     - Budget (ns)
     - Saving (mW)
   * - ``u_live_mf.u_line_gate``
     - delay line, depth count
     - ``in_valid`` (join's ``s_valid``)
     - 662
     - 54.1%
     - 10.5
     - 1.60
   * - ``u_live_mf.u_sum_gate``
     - partial and final sums, tag
     - own flop: a sample in the two sum stages
     - 96
     - 98.4%
     - 10.5
     - 0.01
   * - ``u_live_power.u_output_gate``
     - power, I/Q out
     - own valid flop
     - 40
     - 54.1%
     - 10.5
     - 0.10
   * - ``u_live_power.u_square_gate``
     - squares, held I/Q
     - ``in_valid`` (filter's valid flop)
     - 72
     - 54.1%
     - 10.5
     - 0.17
   * - ``u_tracker.u_pipeline_gate``
     - stages 1 to 3, history write data
     - own flop: stage 0, 1 or 2 valid
     - 81
     - 98.4%
     - 10.5
     - 0.01
   * - ``u_tracker.u_ratio_gate``
     - PAR product, divider, reported sums
     - own flop: snapshot, scale, multiply or divide busy
     - 236
     - 14.8%
     - 10.5
     - 1.16
   * - ``u_tracker.u_result_gate``
     - symbol peak and fill
     - ``last_pos_q`` (position 43)
     - 53
     - 2.3%
     - 10.5
     - 0.33
   * - ``u_tracker.u_ring_gate_0``
     - ring positions 0 to 21
     - ``stage2_valid``
     - 440
     - 54.1%
     - 10.5
     - 1.06
   * - ``u_tracker.u_ring_gate_1``
     - ring positions 22 to 43
     - ``stage2_valid``
     - 440
     - 54.1%
     - 10.5
     - 1.06
   * - ``u_tracker.u_sample_gate``
     - position count, per-sample peak, stage 0
     - ``in_valid`` (power's valid flop)
     - 113
     - 54.1%
     - 10.5
     - 0.27
   * - ``u_tracker.u_statistics_gate``
     - maximum, sum, threshold search
     - ``stage3_valid``
     - 92
     - 54.1%
     - 10.5
     - 0.24
   * - ``u_detect.u_boundary_gate``
     - boundary index
     - ``acc_valid``
     - 38
     - 1.2%
     - 10.5
     - 0.24
   * - ``u_detect.u_end_index_gate``
     - end index
     - own flop: state REPLAY
     - 32
     - 82.6%
     - 10.5
     - 0.04
   * - ``u_detect.u_index_gate``
     - replay indices
     - own flop: state ESTIMATE
     - 32
     - 1.5%
     - 10.5
     - 0.17
   * - ``u_detect.u_symbol_gate``
     - symbol base, steady test
     - ``sym_valid``
     - 70
     - 1.3%
     - 10.5
     - 0.36
   * - ``u_agc.u_level_gate``
     - peak level
     - ``sym_valid``
     - 10
     - 1.2%
     - 10.5
     - 0.05
   * - ``u_agc.u_step_gate``
     - gain step
     - ``level_valid``
     - 10
     - 1.2%
     - 10.5
     - 0.05
   * - ``u_agc.u_sum_gate``
     - gain sum, step size
     - ``step_valid``
     - 12
     - 1.2%
     - 10.5
     - 0.06
   * - ``u_freq_est.u_increment_gate``
     - NCO increment
     - ``scale_pending_q``
     - 23
     - 0.0%
     - 10.5
     - 0.12
   * - ``u_freq_est.u_phase_gate``
     - previous phase, phase differences
     - ``phase_ready``
     - 60
     - 1.3%
     - 10.5
     - 0.37
   * - ``u_freq_est.u_start_gate``
     - zero peak, base
     - ``sym_valid``
     - 2
     - 1.2%
     - 10.5
     - 0.01
   * - ``u_history.u_read_gate``
     - read data
     - ``read_stage2_q``
     - 64
     - 13.2%
     - 10.5
     - 0.29
   * - ``u_history.u_replay_gate``
     - replay queue, replay sample and index
     - ``active_q`` or ``replay_start``
     - 239
     - 82.0%
     - 10.5
     - 0.26
   * - ``u_history.u_write_gate``
     - write index, packing, write data
     - ``s_valid``
     - 144
     - 54.1%
     - 10.5
     - 0.41
   * - ``u_nco.u_fold_gate``
     - table addresses, signs
     - ``advance``
     - 19
     - 52.7%
     - 10.5
     - 0.05
   * - ``u_nco.u_phase_gate``
     - phase accumulator
     - ``advance`` or ``start``
     - 24
     - 52.8%
     - 10.5
     - 0.06
   * - ``u_nco.u_table_gate``
     - sine and cosine
     - ``folded_q``
     - 20
     - 52.7%
     - 10.5
     - 0.05
   * - ``u_rotator.u_hold_gate``
     - held sample
     - ``valid_q[0]``
     - 48
     - 52.7%
     - 10.5
     - 0.12
   * - ``u_rotator.u_input_gate``
     - input sample and index
     - ``in_valid`` (history's ``rp_valid``)
     - 48
     - 52.7%
     - 10.5
     - 0.12
   * - ``u_rotator.u_output_gate``
     - rotated sample
     - ``product_valid_q``
     - 48
     - 52.7%
     - 10.5
     - 0.12
   * - ``u_rotator.u_product_gate``
     - four products
     - ``valid_q[1]``
     - 104
     - 52.7%
     - 10.5
     - 0.26
   * - ``u_demod.u_filter.u_line_gate``
     - demodulator delay line
     - ``rx_valid`` and ``active_q``
     - 665
     - 52.8%
     - 10.5
     - 1.65
   * - ``u_demod.u_filter.u_sum_gate``
     - partial and final sums
     - own flop, as the live filter
     - 102
     - 61.7%
     - 10.5
     - 0.21
   * - ``u_demod.u_power.u_output_gate``
     - power, I/Q out
     - own valid flop
     - 43
     - 52.7%
     - 10.5
     - 0.11
   * - ``u_demod.u_power.u_square_gate``
     - squares, held I/Q
     - filter's valid flop
     - 75
     - 52.7%
     - 10.5
     - 0.19
   * - ``u_demod.u_on_time_gate``
     - on-time chips
     - own flop: CCK chip at phase 0
     - 128
     - 5.6%
     - 10.5
     - 0.78
   * - ``u_demod.u_late_gate``
     - late chips
     - own flop: CCK chip at phase 1
     - 128
     - 7.1%
     - 10.5
     - 0.77
   * - ``u_demod.u_early_gate``
     - early chips
     - own flop: CCK chip at phase 3
     - 128
     - 3.7%
     - 10.5
     - 0.79
   * - ``u_demod.u_cck_bank.g_bank_gate[0].u_bank_gate``
     - phases, columns 0 to 3, quad 0, tags
     - own flop: a pass issued or a tag stage valid
     - 515
     - 8.5%
     - 10.5
     - 2.48
   * - ``u_demod.u_cck_bank.g_bank_gate[1].u_bank_gate``
     - columns 4 to 7, quad 1, winner, output
     - the same flop
     - 499
     - 8.5%
     - 10.5
     - 2.51
   * - ``u_demod.u_cck_bank.u_chip_gate``
     - chip copies
     - ``start`` (``bank_start_q``)
     - 385
     - 0.4%
     - 10.5
     - 2.02
   * - ``u_demod.u_dsss_demod.u_decision_gate``
     - decision, symbol bits, bit shift
     - own flop: a stage valid or bits left
     - 56
     - 7.2%
     - 10.5
     - 0.34
   * - ``u_demod.u_dsss_demod.u_multiply_gate``
     - operands, products, accumulators
     - own flop: running or a stage valid
     - 95
     - 12.9%
     - 10.5
     - 0.44
   * - ``u_demod.u_descrambler.u_bit_gate``
     - descrambler history
     - ``in_valid`` (DSSS ``bit_valid``)
     - 8
     - 3.4%
     - 10.5
     - 0.04
   * - ``u_demod.u_plcp.u_bit_gate``
     - SFD, header fields, CRC, byte shift
     - ``in_valid`` (descrambler's valid)
     - 81
     - 3.4%
     - 10.5
     - 0.49
   * - ``u_out_buffer.u_byte_gate``
     - frame byte count, format, gain
     - ``byte_valid``
     - 22
     - 0.4%
     - 10.5
     - 0.13
   * - ``u_out_buffer.u_offer_gate``
     - MAC offer, queue head
     - own flop: queue not empty
     - 11
     - 1.8%
     - 10.5
     - 0.06
   * - ``u_out_buffer.u_read_gate``
     - read stages, prefetch queue
     - own flop: a read in flight
     - 58
     - 1.0%
     - 10.5
     - 0.34
   * - ``u_out_buffer.u_record_gate``
     - status record, OK count
     - ``frame_end``
     - 41
     - 0.0%
     - 10.5
     - 0.22
   * - ``u_counters.u_fault_gate``
     - lane fault count
     - ``fault_valid``
     - 16
     - 0.0%
     - 10.5
     - 0.08
   * - ``u_counters.u_sample_gate``
     - sample count
     - ``sample_valid``
     - 32
     - 54.1%
     - 10.5
     - 0.08
   * - ``u_regs.u_accum_gate``
     - window
     - ``write_accum_q``
     - 5
     - 0.0%
     - 17.8
     - 0.03
   * - ``u_regs.u_config_gate``
     - core copy of the settings
     - configuration take
     - 51
     - 0.0%
     - 10.5
     - 0.27
   * - ``u_regs.u_config_tx.u_held_gate``
     - held configuration bundle
     - handshake start
     - 51
     - 0.0%
     - 17.8
     - 0.27
   * - ``u_regs.u_detect_gate``
     - detection settings
     - ``write_detect_q``
     - 14
     - 0.0%
     - 17.8
     - 0.07
   * - ``u_regs.u_limits_gate``
     - gain limits, hold-off, deadband
     - ``write_limits_q``
     - 22
     - 0.0%
     - 17.8
     - 0.12
   * - ``u_regs.u_snapshot_gate``
     - status snapshot
     - status take (synchronized request)
     - 216
     - 12.5%
     - 17.8
     - 0.99
   * - ``u_regs.u_status_tx.u_held_gate``
     - held status bundle
     - handshake start
     - 216
     - 7.8%
     - 10.5
     - 1.05
   * - ``u_regs.u_target_gate``
     - AGC target
     - ``write_target_q``
     - 10
     - 0.0%
     - 17.8
     - 0.05
   * - ``u_hist_i.u_port0_gate``
     - ``u_hist_i`` clk0 and clk1
     - ``hist_en``
     - 2 pins
     - 26.7%
     - 10.5
     - 3.24
   * - ``u_hist_q.u_port0_gate``
     - ``u_hist_q`` clk0 and clk1
     - ``hist_en``
     - 2 pins
     - 26.7%
     - 10.5
     - 3.24
   * - ``u_pwr_hi.u_read_gate``
     - ``u_pwr_hi`` clk1
     - ``pwr_rd_en``
     - 1 pins
     - 46.7%
     - 10.5
     - 0.80
   * - ``u_pwr_hi.u_write_gate``
     - ``u_pwr_hi`` clk0
     - ``pwr_wr_en``
     - 1 pins
     - 54.1%
     - 10.5
     - 0.69
   * - ``u_pwr_lo.u_read_gate``
     - ``u_pwr_lo`` clk1
     - ``pwr_rd_en``
     - 1 pins
     - 46.7%
     - 10.5
     - 0.80
   * - ``u_pwr_lo.u_write_gate``
     - ``u_pwr_lo`` clk0
     - ``pwr_wr_en``
     - 1 pins
     - 54.1%
     - 10.5
     - 0.69
   * - ``u_obuf_0.u_port0_gate``
     - ``u_obuf_0`` clk0 and clk1
     - ``ob_en_0``
     - 2 pins
     - 0.4%
     - 10.5
     - 3.06
   * - ``u_obuf_1.u_port0_gate``
     - ``u_obuf_1`` clk0 and clk1
     - ``ob_en_1``
     - 2 pins
     - 0.3%
     - 10.5
     - 3.06

The gates save about 41.4 mW by this estimate. The ring's 2.1 mW was saved in
release 1.1 already, and the 67 gate cells draw about 0.4 mW (5.6 uW each,
as the ring's gate in run eco1), so the estimate for release 1.2 on the
workload is 115.7 - 39.2 + 0.4 = 76.9 mW against the goal of 98.0 mW. Of the
saving, 17.6 mW is the SRAM clock pins and 21.6 mW the flops and the leaf
tree. The figure assumes that the tree above the gates keeps its power.
Measured after the first full runs, sign-off's power check read 77.54 mW
(run gate-full) and 75.36 mW in run gate-release, the release of 1.2: 1.5 mW
under the estimate, 40.3 mW under release 1.1 (115.68 mW, run eco1) and
22.6 mW under the goal.

Pipelines whose valid data arrive in most cycles gain little: the live
matched filter's sums and the tracker's pipeline stages are open in 98% of
the cycles, because a sample arrives in 55% of them and each stage holds it
for two. Their gates stay, as each costs less than a flop.

Left on the free-running clock, 1,225 flops in the same synthesis:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Unit
     - Flops
     - Reason
   * - lane capture and FIFOs (``u_lane_i``, ``u_lane_q``)
     - 456
     - the capture flops and FIFO write sides are on the forwarded lane
       clocks, whose spread and insertion must not move; the read side's
       pointers load on the join's pop, decided in the same cycle
   * - demodulator control (``u_demod``)
     - 146
     - packet, header and symbol state, timing steps and indices, with
       conditions from the rotator's and the power stage's valids in the
       same cycle; only ``active_q`` covers them a cycle ahead, which would
       keep every multiplexer
   * - DSSS demodulator, PLCP
     - 197
     - the symbol capture's input valid is formed in the same cycle, and the
       sequencer's start and abort act at once
   * - frequency estimator
     - 85
     - the rotation state loads on ``sym_valid`` or while rotating, with
       ``sym_valid`` known only in its own cycle, and the estimate and
       average on a restart that no valid implies
   * - output buffer
     - 82
     - SRAM port registers and pointers, decided in the same cycle from
       ``byte_valid``, the room compare and the MAC pop
   * - packet detection, tracker, AGC, history, rotator, filters, power,
       CCK bank, descrambler
     - 146
     - sequencers, valid flops and the enable flops themselves; the AGC's
       gain code drives the gain bus
   * - register file and handshakes
     - 52
     - AHB read data and response, decoded from the AHB inputs in the same
       cycle, write strobes, requests and acknowledges
   * - join, counters, timing tracker
     - 47
     - pairing state, the discard sum (two bits of the join, not one flop)
       and the timing score, which load in most cycles
   * - synchronizers and reset synchronizers
     - 14
     - never gated

Gates and the tree
------------------

The core tree is built as if nothing were gated: every gated flop is put on
its gate's clock while the tree builder runs, so the tree is the one that
release 1.1 had. The gates then take the place of the buffers one level above
the leaves. Below each buffer whose net drives only leaf buffers, the gated
flops leave their leaves and are regrouped by gate and by location into new
leaves of up to 20 flops, each with a clkbuf_16. Every two of a gate's new
leaves hang on a copy of the gate, placed at their centre and clocked from the
buffer's input net. Ungated flops keep their leaves, and a buffer left without
a load is removed. A gated flop then sees a gate copy and a leaf buffer where
an ungated one sees the buffer and its leaf.

Each copy takes the gate's enable and ``scan_en`` and is an sdlclkp_4. Repair
may not size a gate down, because an sdlclkp_1 took 1.9 ns to drive its
leaves in one trial. Each SRAM port's gate gets a copy beside each of its pins,
clocked from the nearest net above an ungated leaf, so that the pin sees two
stages below that net like the flops. Where these steps leave a tree net with
more than 16 loads, a copy of its driver on the same input net takes each
further group. The tree builder's dummy loads are removed with the leaves that
they balanced.

Ungated flops are regrouped the same way under clkbuf_8 copies of the buffer
that they hung on, and each SRAM gate copy has a clkbuf_16 of its own beside
the nearest buffer above the leaves (trial T).

The early leaves are then slowed into a window below the latest sink
(``flow/clock_balance.tcl``). The early sinks of trial T were leaves of one to
a few flops under a clkbuf_16, which at that load is no slower than a small
buffer; full leaves came early where their branch was short. Each leaf
driver whose earliest sink lies more than 0.45 ns below the tree's latest
sink at ss takes, of the clock buffers and clock delay buffers, the cell that
brings that sink into the window with the least delay to its own latest
sink. A leaf keeps to 0.13 ns of slew at its sinks on that estimate, or to
its own slew where that is higher: with 0.30 ns, 587 register clock pins read
over the 150 ps that sign-off allows at tt (run gate-sign), and the tree's own
clkbuf_16 leaves reach 0.125 ns. A leaf that its own driver can't slow enough
within that bound takes a clock delay cell in front of the driver. A gate copy that
drives sinks itself gets a buffer below it first. No cell is taken that
brings a leaf's latest sink within 0.02 ns of the tree's latest, so insertion
doesn't move. Sizing down alone made the early leaves earlier still, because
their feed then drove less.

The core clock must still meet skew 0.6 ns and insertion 3.5 ns at ss. On the
flow's estimate after the tree (run gate-cts, trial J), the structure without
the ungated regrouping and the balance has 323 copies and reaches insertion
3.758 ns and skew 0.784 ns, so it misses both. Trial T reaches 3.318 and
0.664 ns, and routed, 3.167 and 0.630 ns on the flow's extraction. With the
balance, the tree stage of commit ``5dd3645`` reads insertion 3.402 ns and
skew 0.475 ns at ss on its estimate, and 1.310 and 0.219 ns at ff, after
changing 283 leaves in the first of three rounds.
Earlier trials of this release gated otherwise. Gates hung on the main tree
took the register mean from 3.15 to 3.57 ns at ss. Copies that were sinks below
the leaves clocked the gated flops at 3.68 ns on average. Copies in place of
the leaf buffers, up to 10 flops each, needed 1,313 of them and reached
insertion 3.930 ns and skew 0.728 ns (trial D).

Enable timing
-------------

A gate copy's clock pin sees the edge one stage before the flops that launch
its enable, because those flops sit behind a gate copy or tree buffer and a
leaf buffer. The lead is at most 1.22 ns at ss in trial J, so the enable has

  12.5 ns - 0.35 ns setup uncertainty - 0.41 ns gating setup at ss - 1.2 ns

that is about 10.5 ns at ss, and 17.8 ns on ``hclk``. Every enable comes
straight from a flop, so the path is a wire, the buffers that fan it out to
the copies and at most a few gates. Hold at ff is safe for the same reason:
the enable's launching flop is clocked later than the gate. Sign-off times the
gating setup and hold checks at every gate in both modes.

SRAM input slew
---------------

The SRAM views limit address and mask pins to 0.04 ns, which no sky130hd
driver reaches at ss even on a bare pin, and give the other inputs their
default of 0.5 ns. Their timing tables end at 0.04 ns. Every SRAM data,
address, mask and select input is held to 0.4 ns at ss, which repair
reaches: by the flow's estimate at ss a buf_8 drives the longest wire that
repair leaves, 800 um of met2, into a buf_4 input with 0.40 ns of slew, and an
SRAM input (6.9 fF) loads less than that wire. Repair works on placement
estimates, which the extraction of run route-c exceeded by up to 1.7 times on
nets with antenna diodes, so the flow's run-time views hold these inputs to
0.25 ns, and ``scripts/sram_slew.tcl`` holds sign-off's extraction at ss to
0.4 ns. The SDC can't limit a pin alone, so sign-off itself holds the address
and mask pins, listed under ``[[timing.macro_pin]]``, to the SDC's 0.75 ns.

Repair leaves some of these nets on a clkbuf_2 repeater about 200 um from the
pin, which its estimate passes and the extraction does not: 12 of 288 inputs
read over 0.4 ns at ss in run gate-full (worst 0.588 ns). Such pins sit on the
side edges of the north-row SRAMs, facing the channels between them, which
have no rows inside the halos: repair puts its repeater in the channel, and
legalization moves it out past the macro's corner. In an ECO of trial T's
routed database every input over 0.35 ns had its driver 150 to 225 um away,
and none with its driver within 125 um read over 0.35 ns. The ECO therefore
gives each SRAM input whose driver stands over 120 um from the pin a buf_8
driver: the far repeater itself becomes a buf_8 where it drives the pin
alone, and otherwise a buf_8 beside the driver takes the pin. It does so
after its repair and again after each hold repair (``flow/sram_inputs.tcl``).
A buffer added at the pin instead was legalized as far away as the repeater.


Scan
====

Chains are stitched by location, one clock domain a chain, with no lockup
latches.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 4
     - ``core_clk``
   * - 5
     - ``adc_i_clk``
   * - 6
     - ``adc_q_clk``
   * - 7
     - ``hclk``

No chain ends on a synchronizer's first stage. The scan ports are in the RTL
with ``scan_out`` tied low, and the sign-off file lists them under
``[[inserted]]``.


Repair and ECO
==============

Every input pin must see 0.75 ns of slew or less at ss. Repair leaves no wire
longer than 800 um unbuffered. By the flow's estimate at ss a buf_8 drives
800 um of met2 into a buf_4 input with 0.40 ns of slew (a buf_2 reaches
0.75 ns at about 500 um). The routed and extracted nets of run route-c read up
to 1.7 times their estimate, because the antenna repair hung up to 40 diodes
on a long net, and 1.7 times 0.40 ns is 0.68 ns. The 144 slew misses of that
run were the loads and diodes of eight nets, six of them 400 to 740 um of met3
from a placement buffer to a single flop and two of them 1.35 mm, mostly met1,
from a buf_12. A bound of 250 um, which a buf_2 would meet, split high-fanout
nets into chains of 20 buffers or more (the core reset reached its last flops
after 11.5 ns) and cost 2 ns of setup at global route in run close-b, so the
bound is set for the buffers that repair places on long nets.

The timing-driven passes of global placement only weight nets. Their own
repairs, had they been kept, would place thousands of buffers by wire length
rather than beside their loads (5,954 in run route-c), and repair after
placement buffers the same nets from legal positions.

After detailed routing, an ECO stage extracts the routes at ss and ff with the
kit's RC rules and counts the misses. It buffers every SRAM output whose
nearest load lies more than 100 um away, and gives every core clock and
``hclk`` net with a load over 0.65 ns of slew at ss on that extraction a rule
of twice the width and spacing on met3 and met4, so that it is routed again
with half its wire resistance. The tree stage can leave a region's gate copies
far from their net's driver: one net read up to 0.760 ns in run gate-rec,
against the 0.75 ns above, and 0.585 ns once widened (design review
G15). The placement estimates read such a net at under half its extracted
slew, so the step judges the extraction. On the same extraction it moves a
crossing's first stage that ends a scan chain ahead of the flop before it,
gives every lane FIFO storage flop a sedfxbp_2, sizes up the driver of every
signal net with a load over 0.5 ns at ss (to at least twice its drive, or
buffers the net where no larger drive exists), and splits every register clock
net with a register over 0.24 ns at ss, the slew that matches 150 ps at tt,
between its driver and a copy of it. The rerouting below can raise a net's
slew by half (0.575 to 0.844 ns in run reset-drive) and a storage output's
more than threefold, so these limits lie well under 0.75 ns. It then repairs slew and capacitance,
setup, and hold with a 0.08 ns margin, on placement estimates, because a net
that repair splits keeps its whole extracted network otherwise. It legalizes
only the new and resized cells, and moves each conb_1 tie cell that abuts a
neighbour to the nearest gap in its row with a site free on both sides,
because a tie cell beside some cells (an o21ai_0 in run mend-npc) breaks
npc.2. It then routes every net again, globally and in detail, with antenna
repair on the global routes first. Incremental global routing stopped the
timing repair on a database read back from disk, and a detailed route that
kept the untouched wires stopped on a pin without an access point (DRT-1231).
It repeats the antenna repair, extracts again and counts again. Decap and fill
go in after it.

Detailed routing starts once setup at global route reaches -0.4 ns after up
to five repair rounds aimed at -0.1 ns. The global routes' estimate read the
DSSS demodulator's step adder 0.61 ns below the routed extraction in run
mend-b, because its multiplier register stands 480 um south of the adder.

Lane slip ECO
-------------

Release 1.1 added the slip check of I/Q pairing to release 1.0's routed and
filled database as an ECO, without a change to the pins, the outline or any
placed cell of 1.0. Its 96 cells went into a box cleared of fill and decap
north of the join's ``paired_q`` flop, and its layout is run eco1 (commit
``e97b118``).

The check is now part of the RTL. The join's slip detector (``u_slip``)
compares the two fill levels that the FIFOs give the join, and a slip clears
``paired_q`` and raises ``fault_valid`` as the join's other faults do. The
flow synthesizes, places and routes it with the rest of the block.

``make lane_phase`` measures the block's share of the lane phase bound on the
final database and sign-off's extraction, at ss and at ff, and ``make
signoff`` runs it too. The share is the widest difference between the two
lanes' Gray pointer arrivals at the first synchronizer stages, each less the
``core_clk`` arrival at that stage, plus the widest setup and hold window of
those flops. Run eco1 measured 1.296 ns at ss and 0.407 ns at ff (release
1.1).


Sign-off set-up
===============

Timing is signed off at the kit's ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
corners, with 5% derates early and late, in both modes. Hold is checked at ff
too. The locked limits hold the periods and uncertainties of both modes, the
port budgets, the 12.5 ns bound on crossings, the cell ceiling of 76,000 (twice
the estimate, because synthesis settings alone move the count by up to 1.8
times), IR drop, the routing layers, the macro area and the bench figures
``bench_sample_rate_msps`` (44 at least) and ``bench_max_gain_loop_cycles``.
Utilization, lane spread and insertion, and core skew and insertion are
measured by the project's own scripts.

Port budgets for ``core_clk`` and ``hclk`` count from the mean clock arrival at
the registers. The lanes are source synchronous, so their budgets count from the
clock's edge at its pin. Inputs are driven by sky130_fd_sc_hd__buf_4 (clocks
too) and outputs load 10 fF.
