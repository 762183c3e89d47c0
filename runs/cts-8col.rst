Run cts-8col: scan chains and clock trees
=========================================

The placed database of run place-8col was taken through the new scan and
clock-tree stages (``make scan cts``, 8 threads). Scan stitching by location
put all 8,256 flops on the eight chains: four core_clk chains of 1,494 flops
and one of 1,493, 211 on each lane clock and 365 on hclk. No chain ends on a
synchronizer's first stage. The run decided the next work on the core tree and
on one crossing constraint.

Clock arrivals at the registers, from the stage's report (ns)::

  clock       ss min - max   ss skew   ff max / skew
  core_clk    3.81 - 4.71    0.90      1.78 / 0.38
  adc_i_clk   1.07 - 1.21    0.14
  adc_q_clk   1.08 - 1.24    0.16
  hclk        1.54 - 1.82    0.28

The SRAM clock pins arrive at 4.26 to 4.65 ns at ss, inside the register
range. After repair, setup at ss with the functional constraints is +0.071 ns
on core_clk, +2.42 and +2.37 ns on the lanes and +4.09 ns on hclk. Hold at ff
is -0.355 ns on core_clk (TNS -0.868 ns, 5 endpoints) and positive elsewhere.

The lane script (``scripts/lane_spread.tcl``, one corner a session, ideal
wires) gives a spread of 0.033 and 0.024 ns and an insertion of 1.01 and
1.03 ns at ss for the I and Q lanes, and 0.015, 0.012, 0.40 and 0.41 ns at ff.
It failed, as it must, on a copy with one capture flop moved 2,000 um (spread
0.630 ns). These figures are estimates until they are taken from the routed
database with extracted parasitics.

Misses and causes:

* core_clk insertion 4.71 ns against 3.5 ns, and skew 0.90 ns against 0.6 ns.
  The tree builder treats the tracker's clock gate (about 950 flops behind
  ``u_tracker.ring_clk``) as a macro, splits the tree and balances the halves
  with a 0.70 ns delay buffer and a splitter ahead of seven or eight levels of
  clkbuf_16. The next run builds the gated branch first and hangs the gate on
  a main-tree net of matching delay, with repeaters on the trunk from the pin.
* Hold -0.355 ns into ``u_regs.cfg_window``. Synthesis renamed the hclk flops
  of the held configuration bundle, so the crossing exception that selects
  them by name misses them and they are timed as a synchronous path. The
  constraint must select the bundle by its net names, or synthesis must keep
  the register names.
* ``scan_en`` was buffered as chains 3.5 to 10 ns deep. The stage scripts
  exclude it from setup repair, since both modes hold it constant; its hold
  paths are still repaired.

Routing was started from this database: global route had no overflow (met1 to
met4 at 25.5, 15.3, 13.9 and 2.1%), setup at global route went from -2.279 ns
to +0.009 ns in two repair rounds with hold still at -0.342 ns, antenna repair
took 596 violations to 5 with 47 diodes, and detailed route was in its second
pass (24,119 violations after the first, 10,736 part way through the second)
when this record was written. No routed database, DRC count or parasitics
exist yet.
