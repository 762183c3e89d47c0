=======================
pianette-rxfe interface
=======================

pianette-rxfe meets four neighbours at its ports: the converter interface block
on two forwarded-clock sample lanes, the VGA on the gain bus, the MAC on a
valid/ready byte stream, and the fabric on an AHB-Lite slave port. This document
gives what you see at each of them, and the registers, fully enough for you to
verify the block from its ports. The internals, the numerics and the reasons are
in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 80 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``adc_i_clk``
     - in
     - 1
     -
     -
     - I lane forwarded clock, 44 MHz
   * - ``adc_i_data``
     - in
     - 8
     - ``adc_i_clk``
     -
     - I sample, two's complement
   * - ``adc_i_valid``
     - in
     - 1
     - ``adc_i_clk``
     -
     - I sample valid
   * - ``adc_i_rst_n``
     - in
     - 1
     - asynchronous
     -
     - I lane reset, active low
   * - ``adc_q_clk``, ``adc_q_data``, ``adc_q_valid``, ``adc_q_rst_n``
     - in
     - as I
     - ``adc_q_clk``
     -
     - Q lane, as the I lane
   * - ``gain_code``
     - out
     - 7
     - ``core_clk``
     - 127
     - VGA gain in 1 dB steps, 127 is the most gain
   * - ``gain_strobe``
     - out
     - 1
     - ``core_clk``
     - 0
     - one-cycle pulse, the VGA takes ``gain_code``
   * - ``mac_data``
     - out
     - 8
     - ``core_clk``
     - undefined
     - byte to the MAC
   * - ``mac_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - byte on offer
   * - ``mac_last``
     - out
     - 1
     - ``core_clk``
     - 0
     - last byte of a frame
   * - ``mac_ready``
     - in
     - 1
     - ``core_clk``
     - ignored
     - the MAC takes the byte
   * - ``hclk``
     - in
     - 1
     -
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     -
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - ignored
     - AHB-Lite slave inputs
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - 0
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - 1
     - transfer done
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - per chain
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - per chain
     -
     - chain outputs

The "In reset" column gives what an output shows, or what happens to an input,
while the reset of its own domain is asserted. The block has one parameter,
``CCK_COLUMNS``, which changes no port.


Timing at the pins
==================

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget (functional mode)
   * - I and Q lanes
     - own forwarded clock, rising edge
     - data and valid valid from 3.0 ns before to 2.5 ns after the edge at the
       pins (input delay 19.727 ns max and 2.5 ns min, against the clock pin)
   * - gain bus
     - ``core_clk``
     - output delay 5.6 ns
   * - MAC stream
     - ``core_clk``
     - input delay 5.0 ns, output delay 5.0 ns
   * - AHB-Lite, ``hresetn`` included
     - ``hclk``
     - input delay 9.0 ns, output delay 9.0 ns
   * - test pins in shift
     - 20 MHz shift clocks
     - 40% of the period each way

Delays on ``core_clk`` and ``hclk`` interfaces count from the mean clock arrival
at the registers, and minimum delays are 0. Every output is driven by a
register with no logic after it, and no input reaches an output without a
register between them. ``core_rst_n``, ``adc_i_rst_n`` and ``adc_q_rst_n`` are
asynchronous. In functional use ``scan_en`` and ``scan_mode`` are held at 0.


Sample lanes
============

Each lane carries the same converter samples as the other, on its own forwarded
clock. A sample is taken at every rising edge of the lane clock, and
``adc_*_data`` is ignored while ``adc_*_valid`` is low.

The block turns each sample with valid high into a FIFO word
``{start, tag[1:0], data[7:0]}``. A lane starts at a sample with valid high that
follows a sample with valid low. That sample carries ``start`` = 1 and tag 0,
and each later sample carries the count since the start, modulo 4, until valid
falls. The core pairs I and Q only by these marks, so the converter must meet
these obligations:

* Start and stop valid on both lanes at the same sample.
* Keep valid high while a packet may be on air. A common pause starts a new
  session and ends any packet being received.
* Give each lane exactly one clock edge per sample. An extra or a missing
  edge on one lane shifts that lane by a sample (a slip). Each lane counts its
  own tags, so the tags stay equal, and the block finds the slip from the two
  FIFOs' fill levels instead. It reports it as a lane fault within 25
  ``core_clk`` cycles of the extra edge at the pin, or of the time at which the
  missing edge was due. A slip in the last 11 samples before a common pause is
  reported at the next common start instead, as a mismatch of the start words.
* Deliver the two forwarded edges that carry one sample to ``adc_i_clk`` and
  ``adc_q_clk`` within 7.5 ns of each other, either lane first, with lane clock
  jitter of 0.7 ns and ``core_clk`` jitter of 0.35 ns at most. Beyond that the
  block can report slips that did not happen.
* After any reset that reaches a lane (``adc_*_rst_n`` or ``core_rst_n``), hold
  valid low on both lanes for at least four lane clock cycles after the reset
  pin rises, then start both lanes on the same sample. A lane released with
  valid high waits for valid to fall and rise again before it accepts a sample.

While paired, the block reports a lane fault on any of these: the heads' tags or
start bits differ, one lane's FIFO holds 12 words while the other's is empty,
either lane is reset, or one lane has slipped. A fault ends the packet being
received, and the lanes wait for their next common start. A slip is found at a
pop, and the pair popped with it is still passed on. A slip while the lanes are
unpaired, or while valid is low, has no effect and is not reported. Words
without a start bit that arrive while the lanes are unpaired are discarded and
counted.


Gain bus
========

``gain_code`` changes only at the edge that raises ``gain_strobe``, and holds
until the next strobe. The one exception is a core reset, which returns
``gain_code`` to 127 without a strobe. ``gain_strobe`` is a one-cycle pulse,
and there is at most one strobe per symbol (44 samples). After the core reset
is released, ``gain_strobe`` is pulsed once with ``gain_code`` at 127. It is
high after the third ``core_clk`` rising edge that follows the rise of
``core_rst_n``, two edges for the reset synchronizer and one for the AGC's
output register, when ``core_rst_n`` meets the synchronizer's setup time.

A step's ``gain_strobe`` is high after at most the 19th ``core_clk`` rising edge
that follows the later of the two lane clock edges that capture the measured
symbol's last sample. That allows one lane period to the FIFO write, the pop at
the second or third ``core_clk`` edge after the write, and the specification's
gain loop of 14 cycles.

``gain_strobe`` never pulses while a packet is being received, that is, from the
replay start until the frame's status record or the abandon of the search. The
gain stays held after that until the live path returns to search, at the end of
the symbol that the restart after the packet starts (specification, Power
tracker).


MAC stream
==========

Transfers
---------

A byte is transferred at a rising edge of ``core_clk`` at which ``mac_valid``
and ``mac_ready`` are both high. Once ``mac_valid`` is high, ``mac_valid``,
``mac_data`` and ``mac_last`` hold their values until the byte is transferred.
The one exception is a core reset, which drops ``mac_valid`` at once and
withdraws the byte on offer. ``mac_ready`` may change in any cycle, whatever
``mac_valid`` is. ``mac_valid`` may be low between any two bytes, in a frame
too. While the buffer holds bytes and ``mac_ready`` is high, a byte is
delivered every cycle, except for at most one idle cycle for each word that the
demodulator writes into the buffer.

Frames
------

A frame is the PSDU bytes in the order received (the first bit received in bit
0), followed by a 4-byte status record. The status word is sent least
significant byte first, and ``mac_last`` is high on its fourth byte only. A
frame may have no PSDU bytes, for example after a header error. After a core
reset the first frame is a status-only RESET record with gain 127, that is the
status word 0x07F00006 (bytes 06 00 F0 07).

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - code
     - 0 OK, 1 HDR_CRC, 2 HDR_RATE, 3 LANE_FAULT, 4 REPLAY_OVERRUN,
       5 BUFFER_OVERFLOW, 6 RESET
   * - 5:4
     - rate
     - 0 1 Mb/s, 1 2 Mb/s, 2 5.5 Mb/s, 3 11 Mb/s, from the header (0 for
       HDR_CRC, HDR_RATE and RESET)
   * - 6
     - short
     - 1 after a short preamble (0 for RESET)
   * - 7
     - 
     - 0
   * - 19:8
     - bytes
     - PSDU bytes delivered in this frame
   * - 26:20
     - gain
     - ``gain_code`` held during the packet (127 for RESET)
   * - 31:27
     - 
     - 0

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - When
   * - OK
     - every PSDU byte was delivered
   * - HDR_CRC, HDR_RATE
     - the header failed its CRC, or SIGNAL named no rate (no bytes)
   * - LANE_FAULT
     - a lane fault or a new lane session after a good header
   * - REPLAY_OVERRUN
     - the sample history was about to overwrite samples not yet replayed,
       after a good header
   * - BUFFER_OVERFLOW
     - the output buffer could not take the next byte (see below)
   * - RESET
     - first record after a core reset, so that you can close a frame that the
       reset cut

A detection that ends before a good header (no SFD found, a lane fault or an
overrun) sends nothing, and only the registers count it.

Output buffer limits
--------------------

The output buffer holds 512 words, one byte of a frame or of its status record
in each, and a word is free once the MAC has taken it. The rules keep every
frame closed by its record:

* A frame is admitted at its first byte only if at least five words are free,
  and a status-only record only if at least four are. Otherwise the whole frame
  is dropped, record included, and the dropped-frame counter counts it.
* While a frame is open, a byte is written only if at least five words are
  free. Otherwise that byte and the rest of the frame are dropped, and the frame
  is closed at once with BUFFER_OVERFLOW and the count of bytes delivered. The
  frame's own later status is dropped too.

The sample path never waits for the MAC, so a long stall costs frames but never
samples.


AHB-Lite slave
==============

An address phase is taken in a cycle in which ``hsel``, ``hready`` and
``htrans[1]`` are high. SEQ and NONSEQ are treated alike, and IDLE, BUSY and
unselected cycles are ignored. Only word transfers to mapped registers are
served, with zero wait states and an OKAY response. Read data is sampled at the
end of the address phase and driven in the data phase, and write data is taken
in the data phase. ``hrdata`` is defined only in the data phase of an OKAY read.

These get a two-cycle ERROR response (``hreadyout`` low with ``hresp`` high,
then both high) and change nothing:

* ``hsize`` other than word (3'b010), or ``haddr[1:0]`` not 0.
* Any address not in the register table.
* A write to a read-only register.

While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is OKAY and no
transfer is taken. A transfer whose address phase falls in the first ``hclk``
cycle after ``hresetn`` rises is served normally.


Registers
=========

Every register is 32 bits. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 12 6 8 16 10 40

   * - Address
     - Name
     - Access
     - Bits
     - Field
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 31:0
     - id
     - 0x52584645
     - block identifier ("RXFE")
   * - 0x004
     - DETECT
     - RW
     - 3:0
     - run_len
     - 6
     - symbols in a run that declares a packet (0 detects at the first symbol
       end in search)
   * -
     -
     -
     - 15:8
     - par_level
     - 80
     - PAR level, 4 integer and 4 fraction bits (80 is 5.0)
   * -
     -
     -
     - 17:16
     - bnd_shift
     - 1
     - boundary threshold is the previous accumulated peak shifted right by
       this
   * - 0x008
     - ACCUM
     - RW
     - 4:0
     - window
     - 16
     - accumulation window in symbols. 0 and values above 16 read back as
       written, and the core uses 1 and 16 for them.
   * - 0x00C
     - AGC_TARGET
     - RW
     - 9:0
     - target_q
     - 139
     - desired peak power in quarter dB (139 puts the sample magnitude near
       40 of 127 on a clean preamble)
   * - 0x010
     - AGC_LIMITS
     - RW
     - 6:0
     - gain_min
     - 0
     - lowest gain code
   * -
     -
     -
     - 14:8
     - gain_max
     - 127
     - highest gain code, which wins if the limits cross
   * -
     -
     -
     - 19:16
     - holdoff
     - 2
     - symbol measurements skipped after each strobe
   * -
     -
     -
     - 23:20
     - deadband
     - 1
     - steps of this many dB or fewer are not taken
   * - 0x040
     - STATUS
     - RO
     - 0
     - paired
     - 0
     - the lanes are paired
   * -
     -
     -
     - 1
     - searching
     - 0
     - the sequencer is searching
   * -
     -
     -
     - 2
     - active
     - 0
     - a packet is in estimate or replay
   * -
     -
     -
     - 3
     - frozen
     - 0
     - the gain is held
   * -
     -
     -
     - 4
     - core_reset
     - live
     - the core is in reset, as seen from ``hclk`` (not a snapshot). Reads 1
       in the first two ``hclk`` cycles after ``hresetn`` rises, whatever the
       core does.
   * - 0x044
     - GAIN
     - RO
     - 6:0
     - gain
     - 0
     - current gain code
   * - 0x048
     - ACC_PEAK
     - RO
     - 19:0
     - acc_peak
     - 0
     - accumulated peak of the last symbol
   * - 0x04C
     - ACC_AVG
     - RO
     - 19:0
     - avg
     - 0
     - accumulated average of the last symbol
   * - 0x050
     - SHAPE
     - RO
     - 7:0
     - par
     - 0
     - PAR of the last symbol, 4 integer and 4 fraction bits
   * -
     -
     -
     - 13:8
     - acc_peak_pos
     - 0
     - position of the accumulated peak
   * -
     -
     -
     - 21:16
     - boundary
     - 0
     - first position over the threshold
   * -
     -
     -
     - 28:24
     - fill
     - 0
     - symbols accumulated since the last restart (at most 16)
   * - 0x054
     - CFO
     - RO
     - 11:0
     - cfo
     - 0
     - latched frequency estimate, signed, 4096 is one turn per symbol
   * - 0x058
     - SAMPLES
     - RO
     - 31:0
     - samples
     - 0
     - paired samples accepted since the core reset
   * - 0x05C
     - FAULTS
     - RO
     - 15:0
     - lane_faults
     - 0
     - lane faults
   * -
     -
     -
     - 31:16
     - discards
     - 0
     - words discarded while unpaired, each lane's counted
   * - 0x060
     - PACKETS
     - RO
     - 15:0
     - frames_ok
     - 0
     - frames closed with OK whose record the output buffer took (a frame
       dropped whole counts only in drops)
   * -
     -
     -
     - 31:16
     - detections
     - 0
     - packets detected
   * - 0x064
     - ERRORS
     - RO
     - 7:0
     - header_errors
     - 0
     - HDR_CRC and HDR_RATE records, also when the output buffer drops the
       record
   * -
     -
     -
     - 15:8
     - abandons
     - 0
     - searches abandoned without an SFD
   * -
     -
     -
     - 23:16
     - overruns
     - 0
     - replay overruns
   * -
     -
     -
     - 31:24
     - drops
     - 0
     - frames dropped whole by the output buffer

The read-only registers from 0x040 to 0x064 are one status snapshot taken in the
core. Their reset value is what they read after ``hresetn`` until the first
snapshot arrives. The counters clear on a core reset. ``lane_faults`` and
``discards`` stop at 65,535, and the others wrap at their width.
The count of discarded words depends on the clock phases, so only zero is an
exact figure.

The RW registers form the configuration bundle, which the core uses. While
``hclk`` is in reset, the core uses the reset values.


Configuration and status transfer
=================================

A write to a configuration register is read back at once. The core takes the
whole bundle in one cycle, so a unit never sees a mix of old and new values,
and the bundle is in use in the core within 32 ``hclk`` cycles after the write's
data phase, when neither domain is in reset. Each unit then takes the fields of
one decision together and keeps them for that decision. The AGC takes its
fields as each symbol's peak reaches it, so a load applies from its next symbol
end. Detection takes ``bnd_shift``, ``run_len`` and ``par_level`` as the first
sample of each symbol (position 0) is accumulated, so a load in mid-symbol
applies from the following symbol. A new window is compared just before the
next position 0, where it restarts the accumulation if it differs from the one
in force. The specification gives the cycles under Power tracker and AGC.

Status snapshots are taken one after another without pause. A change in the
core shows in the registers within 32 ``hclk`` cycles. While the core is in
reset, the registers keep the last snapshot and ``STATUS.core_reset`` reads 1.
After a core reset the register side sends the configuration bundle again.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write and then a read of one register in consecutive transfers
     - The read returns the value written.
   * - A read and then a write of one register in consecutive transfers
     - The read returns the value before the write.
   * - A configuration write while a bundle transfer is in flight
     - The register reads the new value at once. The transfer in flight carries
       the values it took, and another transfer with the values of that time
       follows when the handshake is idle. After several writes in one
       transfer, only the last values are sure to reach the core.
   * - A configuration load in the cycle in which a unit takes the fields of a
       decision
     - The order is free. That decision uses either all old or all new values,
       and every later one uses the new.
   * - A configuration load while an AGC decision or a symbol's detection is
       under way
     - The decision uses the fields taken at its start, the AGC's with the
       symbol's peak and detection's with the symbol's position 0, all old.
       The load applies from the next symbol.
   * - A status read while a snapshot arrives
     - The read returns the snapshot held at the end of its address phase,
       whole. Registers read in separate transfers may come from different
       snapshots, so fields that must agree (par, peak position, boundary, fill)
       share SHAPE. The join and the sequencer learn of a lane fault a cycle
       apart, so one snapshot can show ``STATUS.paired`` at 0 with
       ``STATUS.active`` at 1.
   * - A replay read and a history write in one cycle
     - The write goes first and the read follows. The replay reads only written
       words and ends with REPLAY_OVERRUN before any is overwritten, so the
       replayed samples are always those received.
   * - A power-history read and write
     - They never address the same entry in one cycle. The read returns the
       entry written a window earlier, or counts as zero when it has not been
       written since the last restart.
   * - An output buffer read and write in one cycle
     - The write goes first. The MAC may see one idle cycle, and the bytes and
       their order are unchanged.
   * - MAC stall while the buffer is full
     - As under Output buffer limits. The frame in progress closes with
       BUFFER_OVERFLOW, later frames are dropped whole until words are free,
       and no sample is lost.
   * - A lane fault or overrun in the same cycle as a frame's end
     - The order is free. The frame closes with OK or with the fault's code,
       always with exactly one record.
   * - A lane fault while symbols popped before it are still in the live path
     - The order is free. The join pops nothing after the fault, but a symbol
       whose last sample was popped before it reaches the AGC and the estimate
       count 7 cycles after its pop, and the detection decision 23 cycles after
       it. Its gain step, estimate symbol and detection can each come before or
       after the fault. When the fourth estimate symbol comes after it, no
       estimate is latched and CFO keeps its previous value. A detection after
       it holds the sequencer in estimate until the next session start.
   * - A gain step due at the symbol end that starts the replay
     - No step is taken.
   * - A window change in mid-symbol
     - The accumulation restarts at the next position 0. A load that reaches
       the core in the cycle of a position 0 is taken at the next one, and a
       restart at that position 0 takes the window of the cycle before.
   * - A window restart in the symbol before the restart that a packet end
       requested
     - The sequencer returns to search and releases the gain at the end of the
       symbol that the requested restart starts.


Resets during traffic
=====================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - ``core_rst_n`` falls while a byte is on offer
     - ``mac_valid`` falls at once. The byte counts as taken only if an earlier
       edge saw ``mac_valid`` and ``mac_ready`` high. The frame is cut without
       a record, and the RESET record follows after release.
   * - ``core_rst_n`` falls while a packet is received
     - The packet is lost, with no record of its own, and the counters clear.
   * - ``core_rst_n`` falls during a configuration transfer
     - The register side sends the bundle again after the core leaves reset.
   * - ``core_rst_n`` rises
     - ``mac_valid`` rises for the RESET record within 16 ``core_clk`` cycles,
       and ``gain_strobe`` is pulsed as under Gain bus. Samples are accepted
       from the next common start of both lanes.
   * - ``adc_*_rst_n`` falls while paired
     - One lane fault is counted, for a pulse of any width. An open frame
       closes with LANE_FAULT, the packet sequencer returns to search, and the
       gain is released. The core takes the fall through a flop that holds it
       until a ``core_clk`` edge and a two-flop synchronizer, so the fault is
       registered at the third ``core_clk`` edge after the pin falls when the
       fall meets the synchronizer's setup time, and at the fourth otherwise.
       Pairs already in both FIFOs can still leave the join up to the second
       edge. The lanes pair again at their next common start.
   * - ``adc_*_rst_n`` falls after the other lane has taken the start sample
       of a common start, or with it
     - The other lane's start word is discarded without being counted, so it
       never pairs with a start word written after the reset. The lanes pair
       at their next common start.
   * - ``adc_*_rst_n`` falls while unpaired
     - No fault is counted.
   * - A lane sample while that lane is in reset, or in the two lane clock
       cycles after its reset pin rises
     - The sample is dropped.
   * - ``hresetn`` falls during a transfer
     - The transfer is lost. No transfer is taken until ``hresetn`` rises.
   * - ``hresetn`` rises
     - A transfer in the first ``hclk`` cycle is served. The status registers
       read their reset values until the first snapshot arrives. Configuration
       reads return the reset values, and the core, which used them during
       the reset, receives the bundle again.
   * - ``hresetn`` falls while the programmed window differs from its reset
       value
     - The core changes to the reset window and restarts the accumulation.
   * - Any reset while the MAC stalls
     - A core reset empties the output buffer. Lane and ``hclk`` resets leave
       it as it is.
