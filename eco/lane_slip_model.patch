diff --git a/model/README.rst b/model/README.rst
index 6cd4fbc..b0cefbd 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -21,10 +21,12 @@ receiver.py    lane join, live path (matched filter, power, tracker, packet
                detect, AGC, frequency estimate), replay and demodulator,
                PLCP, output buffer, status registers
 gen_cases.py   the test cases and their vector files
+lane_timing.py lane clocks, FIFO fill levels and the join's slip check, cycle by
+               cycle
 test_model.py  self-test
 ============== ==============================================================
 
-Run ``python3 model/test_model.py`` for the self-test (about 70 s on one
+Run ``python3 model/test_model.py`` for the self-test (about 110 s on one
 core; it ends with ``N passed, M failed``) and ``python3 model/gen_cases.py``
 to regenerate the vectors (about 40 s). The model
 processes 100,000 to 150,000 samples per second on one core.
@@ -139,3 +141,50 @@ differs between the two bounds, so the outputs hold for every RTL whose replay
 keeps within them. It also fails if an event at either bound falls within 16
 samples before the end of a session, because the lane crossing and the MAC
 handshake decide whether such an event still lands before a core reset.
+
+Lane slip timing
+----------------
+
+``lane_timing.py`` follows both lanes at the level of clock edges, which the
+sample-level lane join in ``receiver.py`` leaves out. Each lane writes a word
+at every forwarded edge after a capture with valid high, with a start bit when
+the lane's capture before it had valid low. A word counts in its lane's fill
+level two ``core_clk`` edges after its write pointer changes, or three when the
+change falls within the synchronizer's aperture before an edge. The join pairs
+two start words, pops both lanes while paired, reports a mismatch when one head
+carries a start bit and the other does not, and applies the slip check of the
+specification at every pop. A run is set by the lane period, the phase of the
+first I edge against ``core_clk``, the skew from the I pin edge to the Q pin
+edge, each lane's path from its pin to the synchronizer, the aperture, how a
+change inside the aperture resolves and the clocks' jitter. Jitter moves every
+odd lane edge early on both lanes, so that the skew stays as set, and every odd
+``core_clk`` edge late. An extra edge falls 4 ns into the low phase and takes
+the next sample, as the testbench's does.
+
+The self-test puts the pins 7.5 ns apart, either lane first, and spends the
+block's 1.67 ns on the path difference with or against the skew, or 0.67 ns
+on the path and 1.0 ns on the aperture, or 1.036 ns and 0.27 ns as measured on
+release 1.0's layout. Each lane's path also carries 2.7 ns from the pin, so
+that detection times count from the pin. The test checks these outcomes:
+
+* No slip is reported over two core cycles of first I edge phases in 125 ps
+  steps at exactly 20:11, with and without the jitter (0.7 ns on the lanes,
+  0.35 ns on ``core_clk``), nor over 20,000 samples with the jitter at +50 and
+  -50 ppm.
+* With the jitter, the old bound of 8.0 ns at the pins gives false reports on
+  the measured layout.
+* False reports start near a lane skew of a lane period less a core cycle,
+  10.227 ns, and with the jitter near 9.177 ns.
+* Every extra or missing edge on either lane is reported within 25 core cycles
+  of the pin, in mid-stream, at session samples 0 to 4 and after a start in
+  place.
+* A slip in the last 11 samples before a common pause of 50 samples is
+  reported within 25 cycles, or else at the next common start as a mismatch,
+  and the lanes pair again within 4 cycles. The testbench's own case of this
+  kind is checked on its own.
+* Two slips that add are reported, and two that cancel give no report after
+  the second's detection time.
+
+It prints the worst detection times, how many slips before a pause are
+reported only at the next common start, and how often two slips that cancel
+go unreported.
diff --git a/model/lane_timing.py b/model/lane_timing.py
new file mode 100644
index 0000000..5706438
--- /dev/null
+++ b/model/lane_timing.py
@@ -0,0 +1,197 @@
+# Lane slip timing model
+
+import math
+import random
+from dataclasses import dataclass, field
+
+CORE_PERIOD_PS = 12500.0
+LANE_PERIOD_PS = 250000.0 / 11.0
+EXTRA_EDGE_PS = 4000.0
+
+EXTRA = "extra"
+MISSING = "missing"
+
+SLIP = "slip"
+MISMATCH = "mismatch"
+
+
+@dataclass
+class Slip:
+    lane: int
+    kind: str
+    sample: int
+
+
+@dataclass
+class LaneSetup:
+    """Clocks and paths of one session.
+
+    skew_ps is the time from an I edge at its pin to the Q edge of the same sample. delay_ps holds each lane's
+    time from its pin edge to the write pointer change at the core's synchronizer, core_clk skew included.
+    A pointer change less than aperture_ps before a core edge is taken at that edge or the next, as resolve
+    says: early, late, i_late (I late, Q early), q_late, or random. lane_jitter_ps moves the edges of odd
+    samples earlier on both lanes, so that lane periods alternate short and long with the skew unchanged, and
+    core_jitter_ps moves odd core edges later, so that core periods alternate long and short.
+    """
+    lane_period_ps: float = LANE_PERIOD_PS
+    core_period_ps: float = CORE_PERIOD_PS
+    phase_ps: float = 0.0
+    skew_ps: float = 0.0
+    delay_ps: tuple = (0.0, 0.0)
+    aperture_ps: float = 0.0
+    resolve: str = "random"
+    seed: int = 1
+    lane_jitter_ps: float = 0.0
+    core_jitter_ps: float = 0.0
+
+
+def core_edge_ps(setup, index):
+    return index * setup.core_period_ps + (setup.core_jitter_ps if index % 2 else 0.0)
+
+
+def first_core_edge_after(setup, time):
+    index = math.floor(time / setup.core_period_ps) - 1
+    while core_edge_ps(setup, index) <= time:
+        index += 1
+    return index
+
+
+def lane_edge_ps(setup, lane, sample):
+    origin = setup.phase_ps + (setup.skew_ps if lane == 1 else 0.0)
+    return origin + sample * setup.lane_period_ps - (setup.lane_jitter_ps if sample % 2 else 0.0)
+
+
+@dataclass
+class Outcome:
+    faults: list = field(default_factory=list)
+    kinds: list = field(default_factory=list)
+    pairings: list = field(default_factory=list)
+    checks: int = 0
+    pops: int = 0
+    slip_ps: list = field(default_factory=list)
+
+    def report_after(self, setup, time_ps):
+        """First fault whose register edge comes after a time, as (cycle, kind), or None."""
+        for cycle, kind in zip(self.faults, self.kinds):
+            if core_edge_ps(setup, cycle + 1) > time_ps:
+                return cycle, kind
+        return None
+
+    def latency_cycles(self, setup, index=0):
+        """Core cycles from a slip to the edge that raises fault_valid, or None without a report."""
+        slip_ps = self.slip_ps[index]
+        report = self.report_after(setup, slip_ps)
+        if report is None:
+            return None
+        return (core_edge_ps(setup, report[0] + 1) - slip_ps) / setup.core_period_ps
+
+
+def lane_edges(setup, lane, samples, slips):
+    """Edges of one lane as (time, captured sample); a missing edge captures nothing."""
+    removed = {slip.sample for slip in slips if slip.lane == lane and slip.kind == MISSING}
+    added = {slip.sample for slip in slips if slip.lane == lane and slip.kind == EXTRA}
+    edges = []
+    for sample in range(samples + 2):
+        time = lane_edge_ps(setup, lane, sample)
+        if sample not in removed:
+            edges.append((time, sample))
+        # the pins change at the falling edge, so an extra edge in the low phase takes the next sample
+        if sample in added:
+            edges.append((time + setup.lane_period_ps / 2 + EXTRA_EDGE_PS, sample + 1))
+    return edges
+
+
+def slip_times(setup, slips):
+    times = []
+    for slip in slips:
+        time = lane_edge_ps(setup, slip.lane, slip.sample)
+        if slip.kind == EXTRA:
+            time += setup.lane_period_ps / 2 + EXTRA_EDGE_PS
+        times.append(time)
+    return times
+
+
+def lane_words(setup, lane, edges, valid, rng):
+    """Words that a lane writes, as (core cycle from which the word counts, start bit).
+
+    A word captured at one edge is written at the next, and it carries a start bit when the lane's capture
+    before it had valid low. The synchronizer's first stage takes the pointer at the first core edge after it
+    changes, the second stage one edge later, and the level counts it in the cycle that follows.
+    """
+    words = []
+    before = False
+    for (time, _), (_, captured) in zip(edges[1:], edges[:-1]):
+        taken = valid(captured)
+        if taken:
+            change = time + setup.delay_ps[lane]
+            first = first_core_edge_after(setup, change)
+            if core_edge_ps(setup, first) - change < setup.aperture_ps:
+                if setup.resolve == "late" or (setup.resolve == "i_late" and lane == 0) or \
+                        (setup.resolve == "q_late" and lane == 1) or \
+                        (setup.resolve == "random" and rng.random() < 0.5):
+                    first += 1
+            words.append((first + 1, not before))
+        before = taken
+    return words
+
+
+def simulate(setup, samples, slips=(), pause=None):
+    """Samples on both lanes, with slips and an optional common pause (first, count) that starts a new session."""
+    rng = random.Random(setup.seed)
+
+    def valid(sample):
+        if pause and pause[0] <= sample < pause[0] + pause[1]:
+            return False
+        return 0 <= sample < samples
+
+    words = []
+    for lane in (0, 1):
+        edges = lane_edges(setup, lane, samples, slips)
+        words.append(lane_words(setup, lane, edges, valid, rng))
+    visible = [[cycle for cycle, _ in lane] for lane in words]
+    starts = [[start for _, start in lane] for lane in words]
+
+    # join: pairs start words, pops pairs while paired, checks heads and levels
+    outcome = Outcome(slip_ps=slip_times(setup, slips))
+    seen = [0, 0]
+    popped = [0, 0]
+    paired = False
+    drained = [True, True]
+    last_cycle = max(visible[0][-1] if visible[0] else 0, visible[1][-1] if visible[1] else 0) + 4
+    for cycle in range(last_cycle):
+        for lane in (0, 1):
+            while seen[lane] < len(visible[lane]) and visible[lane][seen[lane]] <= cycle:
+                seen[lane] += 1
+        level = [seen[0] - popped[0], seen[1] - popped[1]]
+        heads = [starts[lane][popped[lane]] if level[lane] else None for lane in (0, 1)]
+        pop = False
+        fault = None
+        if paired:
+            if level[0] and level[1]:
+                # tags stay equal through a slip, since each lane numbers its own words
+                if heads[0] != heads[1]:
+                    fault = MISMATCH
+                else:
+                    pop = True
+                    outcome.checks += 1
+                    if (drained[0] or drained[1]) and level[0] != level[1]:
+                        fault = SLIP
+        elif level[0] and level[1] and heads[0] and heads[1]:
+            pop = True
+            outcome.pairings.append(cycle)
+        drained = [level[lane] == int(pop) for lane in (0, 1)]
+        if fault:
+            outcome.faults.append(cycle)
+            outcome.kinds.append(fault)
+            paired = False
+        elif pop:
+            paired = True
+        if pop:
+            popped = [popped[0] + 1, popped[1] + 1]
+            outcome.pops += 1
+        # unpaired, the lanes drop words until both heads start again
+        if not paired and not pop:
+            for lane in (0, 1):
+                if level[lane] and not starts[lane][popped[lane]]:
+                    popped[lane] += 1
+    return outcome
diff --git a/model/test_model.py b/model/test_model.py
index f0b5387..70826eb 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,6 +11,7 @@ import numpy as np
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
+import lane_timing as lanes
 import receiver as rx
 import tables
 import transmitter as tx
@@ -250,10 +251,224 @@ def test_window_loads():
           fills([(30 * 44 + 6, short), (33 * 44 + 6, fixed)])[0] == 40 - 34)
 
 
+# lane slip check against lane skew, clock phase, jitter and ratio
+SLIP_BOUND_CYCLES = 25
+PIN_SKEW_PS = 7500.0
+BLOCK_SHARE_PS = 1670.0
+PIN_DELAY_PS = 2700.0
+LANE_JITTER_PS = 700.0
+CORE_JITTER_PS = 350.0
+PAUSE_SAMPLES = 50
+RATIOS = (("20:11", lanes.LANE_PERIOD_PS), ("+50 ppm", lanes.LANE_PERIOD_PS / (1 + 50e-6)),
+          ("-50 ppm", lanes.LANE_PERIOD_PS / (1 - 50e-6)))
+JITTERS = (("no jitter", 0.0, 0.0), ("jitter", LANE_JITTER_PS, CORE_JITTER_PS))
+SLIPS = [(lane, kind) for kind in (lanes.EXTRA, lanes.MISSING) for lane in (0, 1)]
+
+
+def block_shares(pin_skew):
+    """Ways to spend the block's share: path difference with the pin skew or against it, aperture, and the
+    split measured on release 1.0's layout at ss (1.036 ns between the lanes and a 0.27 ns aperture)."""
+    sign = 1.0 if pin_skew >= 0 else -1.0
+    return ((sign * BLOCK_SHARE_PS, 0.0, "random"), (-sign * BLOCK_SHARE_PS, 0.0, "random"),
+            (sign * (BLOCK_SHARE_PS - 1000.0), 1000.0, "i_late"), (sign * (BLOCK_SHARE_PS - 1000.0), 1000.0, "q_late"),
+            (sign * (BLOCK_SHARE_PS - 1000.0), 1000.0, "random"), (sign * 1036.0, 270.0, "random"))
+
+
+def lane_setup(pin_skew, share=(0.0, 0.0, "random"), jitter=(None, 0.0, 0.0), **options):
+    delay, aperture, resolve = share
+    return lanes.LaneSetup(skew_ps=pin_skew, delay_ps=(PIN_DELAY_PS, PIN_DELAY_PS + delay), aperture_ps=aperture,
+                           resolve=resolve, lane_jitter_ps=jitter[1], core_jitter_ps=jitter[2], **options)
+
+
+def slip_name(lane, kind):
+    return "%s edge on %s" % (kind, "IQ"[lane])
+
+
+def first_false_skew(skews, jitter):
+    """Smallest lane skew, either lane first, with a report in a drift of 2,200 samples at +50 ppm.
+
+    The drift moves the lanes 2.5 ns against core_clk, and with the 11 phases of 20:11 that reaches every
+    alignment against both kinds of core period."""
+    for skew in skews:
+        for sign in (1, -1):
+            setup = lane_setup(sign * skew, jitter=jitter, lane_period_ps=RATIOS[1][1], phase_ps=700.0)
+            if lanes.simulate(setup, 2200).faults:
+                return skew
+    return None
+
+
+def test_lane_slip():
+    # no report over every phase against core_clk, with the lanes at the edges of the phase bound
+    for jitter in JITTERS:
+        runs = 0
+        checks = 0
+        reports = []
+        for pin_skew in (-PIN_SKEW_PS, PIN_SKEW_PS):
+            for share in block_shares(pin_skew):
+                for phase in range(0, 25000, 125):
+                    setup = lane_setup(pin_skew, share, jitter, phase_ps=phase, seed=phase)
+                    outcome = lanes.simulate(setup, 150, pause=(70, 9))
+                    runs += 1
+                    checks += outcome.checks
+                    if outcome.faults:
+                        reports.append((pin_skew, share, phase))
+        check("20:11, %s: no slip reported in %d sessions, %d checked pops, pin skew +/-7.5 ns with 1.67 ns in the "
+              "block" % (jitter[0], runs, checks), not reports, "reports at %s" % reports[:4])
+
+    # +/-50 ppm: 20,000 samples move the lanes a whole sample against core_clk
+    for name, period in RATIOS[1:]:
+        for pin_skew in (-PIN_SKEW_PS, PIN_SKEW_PS):
+            for share in (block_shares(pin_skew)[4], block_shares(pin_skew)[5]):
+                setup = lane_setup(pin_skew, share, JITTERS[1], lane_period_ps=period, phase_ps=3100.0)
+                outcome = lanes.simulate(setup, 20000, pause=(9000, 30))
+                check("%s with jitter: no slip reported over 20,000 samples, pin skew %+.1f ns, %.2f ns path and "
+                      "%.2f ns aperture, %d checked pops" % (name, pin_skew / 1000, abs(share[0]) / 1000,
+                                                             share[1] / 1000, outcome.checks),
+                      not outcome.faults, "reports at cycles %s" % outcome.faults[:4])
+
+    # the old bound of 8.0 ns at the pins fails with jitter on the measured layout
+    false_phases = 0
+    for phase in range(0, 25000, 50):
+        setup = lane_setup(8000.0, block_shares(8000.0)[5], JITTERS[1], phase_ps=phase, seed=phase)
+        false_phases += bool(lanes.simulate(setup, 150).faults)
+    print("   8.0 ns at the pins, 1.036 ns path, 0.27 ns aperture, jitter: false reports at %d of 500 phases"
+          % false_phases)
+    check("8.0 ns at the pins with jitter gives false reports on the measured layout", false_phases > 0)
+
+    # beyond the bound: a lane skew past a lane period less a core cycle gives false reports
+    for jitter, low, high in ((JITTERS[0], 10000, 10500), (JITTERS[1], 9000, 9500)):
+        first_false = first_false_skew(range(low, high, 25), jitter)
+        limit = lanes.LANE_PERIOD_PS - jitter[1] - lanes.CORE_PERIOD_PS - jitter[2]
+        print("   %s: first false report at a lane skew of %s ps, against %.0f ps derived" % (jitter[0], first_false,
+                                                                                          limit))
+        check("%s: false reports start between %.0f and %.0f ps of lane skew" % (jitter[0], limit - 25, limit + 25),
+              first_false is not None and limit - 25 <= first_false <= limit + 25, "first at %s" % first_false)
+
+    # detection time in mid-stream over phase, skew, jitter and ratio, from the pin
+    worst = {}
+    missed = []
+    for name, period in RATIOS:
+        for pin_skew in (-PIN_SKEW_PS, -4000.0, 0.0, 4000.0, PIN_SKEW_PS):
+            shares = block_shares(pin_skew)
+            variants = [(shares[0], JITTERS[0])]
+            if abs(pin_skew) == PIN_SKEW_PS:
+                variants += [(shares[4], JITTERS[0]), (shares[0], JITTERS[1]), (shares[5], JITTERS[1])]
+            for share, jitter in variants:
+                for phase in range(0, 25000, 500):
+                    setup = lane_setup(pin_skew, share, jitter, lane_period_ps=period, phase_ps=phase, seed=phase)
+                    for lane, kind in SLIPS:
+                        outcome = lanes.simulate(setup, 140, [lanes.Slip(lane, kind, 100)])
+                        latency = outcome.latency_cycles(setup)
+                        if latency is None:
+                            missed.append((name, pin_skew, phase, lane, kind))
+                            continue
+                        key = (lane, kind)
+                        if latency > worst.get(key, (0.0,))[0]:
+                            worst[key] = (latency, name, jitter[0], pin_skew + share[0], phase)
+    for (lane, kind), (latency, name, jitter, skew, phase) in sorted(worst.items()):
+        print("   %s: reported %.2f core cycles after the slip at worst (%s, %s, lane skew %+.2f ns, first I edge "
+              "%.2f ns after a core edge)" % (slip_name(lane, kind), latency, name, jitter, skew / 1000, phase / 1000))
+    slowest = max(entry[0] for entry in worst.values())
+    check("every mid-stream slip reported within %d core cycles of the pin (worst %.2f)" % (SLIP_BOUND_CYCLES, slowest),
+          not missed and slowest <= SLIP_BOUND_CYCLES, "missed %s" % missed[:4])
+
+    # slips in the first samples of a session, and right after a start in place
+    slowest = 0.0
+    missed = []
+    for pin_skew in (-PIN_SKEW_PS - BLOCK_SHARE_PS, 0.0, PIN_SKEW_PS + BLOCK_SHARE_PS):
+        for jitter in JITTERS:
+            for phase in range(0, 25000, 1000):
+                setup = lane_setup(pin_skew, jitter=jitter, phase_ps=phase)
+                for sample, pause in ((0, None), (1, None), (2, None), (4, None), (60, (50, 6)), (61, (50, 6))):
+                    for lane, kind in SLIPS:
+                        outcome = lanes.simulate(setup, 100, [lanes.Slip(lane, kind, sample)], pause=pause)
+                        latency = outcome.latency_cycles(setup)
+                        if latency is None:
+                            missed.append((pin_skew, phase, sample, lane, kind))
+                        else:
+                            slowest = max(slowest, latency)
+    check("slips at session samples 0 to 4 and after a start in place reported within %d core cycles (worst %.2f)"
+          % (SLIP_BOUND_CYCLES, slowest), not missed and slowest <= SLIP_BOUND_CYCLES, "missed %s" % missed[:4])
+
+    # slips in the last samples before a common pause: in time, or as a mismatch at the next common start
+    late = {}
+    wrong = []
+    for pin_skew in (-PIN_SKEW_PS, 0.0, PIN_SKEW_PS):
+        for share in (block_shares(pin_skew)[0], block_shares(pin_skew)[1]):
+            for phase in range(0, 25000, 1000):
+                setup = lane_setup(pin_skew, share, phase_ps=phase, seed=phase)
+                for before in range(1, 12):
+                    first = 100 + before
+                    start_ps = min(lanes.lane_edge_ps(setup, lane, first + PAUSE_SAMPLES) for lane in (0, 1))
+                    for lane, kind in SLIPS:
+                        # an extra edge on the last sample takes a sample of the pause, so it adds no word
+                        if kind == lanes.EXTRA and before == 1:
+                            continue
+                        outcome = lanes.simulate(setup, first + PAUSE_SAMPLES + 40, [lanes.Slip(lane, kind, 100)],
+                                                 pause=(first, PAUSE_SAMPLES))
+                        latency = outcome.latency_cycles(setup)
+                        count = late.setdefault(before, [0, 0])
+                        count[1] += 1
+                        if latency is not None and latency <= SLIP_BOUND_CYCLES:
+                            continue
+                        count[0] += 1
+                        cycle, fault = outcome.report_after(setup, outcome.slip_ps[0]) or (None, None)
+                        again = [entry for entry in outcome.pairings if cycle is not None and entry > cycle]
+                        if fault != lanes.MISMATCH or lanes.core_edge_ps(setup, cycle + 1) < start_ps or \
+                                not again or again[0] - cycle > 4 or len(outcome.faults) != 1:
+                            wrong.append((pin_skew, share, phase, before, lane, kind))
+    print("   slips reported only at the next common start, by samples before the pause: %s"
+          % ", ".join("%d: %d of %d" % (before, count[0], count[1]) for before, count in sorted(late.items())))
+    check("slips before a common pause reported within %d core cycles, or as a mismatch at the next common start "
+          "with the lanes paired again within 4 cycles" % SLIP_BOUND_CYCLES, not wrong, "other outcomes %s" % wrong[:4])
+
+    # the testbench's case: no delays, Q 7.5 ns after I, and the I edge after the slip 1.6 ns before a core edge
+    slip_sample = 97
+    phase = (-1600.0 - (slip_sample + 1) * lanes.LANE_PERIOD_PS) % lanes.CORE_PERIOD_PS
+    setup = lanes.LaneSetup(skew_ps=PIN_SKEW_PS, phase_ps=phase)
+    for lane, kind in ((0, lanes.MISSING), (1, lanes.EXTRA)):
+        outcome = lanes.simulate(setup, 100 + PAUSE_SAMPLES + 40, [lanes.Slip(lane, kind, slip_sample)],
+                                 pause=(100, PAUSE_SAMPLES))
+        report = outcome.report_after(setup, outcome.slip_ps[0])
+        start_ps = lanes.lane_edge_ps(setup, 0, 100 + PAUSE_SAMPLES)
+        check("%s three samples before a pause, Q 7.5 ns after I: reported as a mismatch at the next common start"
+              % slip_name(lane, kind), report is not None and report[1] == lanes.MISMATCH
+              and lanes.core_edge_ps(setup, report[0] + 1) > start_ps and len(outcome.faults) == 1,
+              "report %s" % (report,))
+
+    # two slips: those that add are reported, those that cancel leave the pairing right
+    added = []
+    late = []
+    unreported = {}
+    for pin_skew in (-PIN_SKEW_PS - BLOCK_SHARE_PS, 0.0, PIN_SKEW_PS + BLOCK_SHARE_PS):
+        for phase in range(0, 12500, 500):
+            setup = lane_setup(pin_skew, phase_ps=phase)
+            for gap in range(1, 7):
+                for lane in (0, 1):
+                    pair = [lanes.Slip(lane, lanes.EXTRA, 100), lanes.Slip(1 - lane, lanes.MISSING, 100 + gap)]
+                    outcome = lanes.simulate(setup, 160, pair)
+                    if outcome.latency_cycles(setup) is None or outcome.latency_cycles(setup) > SLIP_BOUND_CYCLES:
+                        added.append((pin_skew, phase, gap, lane))
+                    for second in (lanes.Slip(lane, lanes.MISSING, 100 + gap), lanes.Slip(1 - lane, lanes.EXTRA, 100 + gap)):
+                        pair = [lanes.Slip(lane, lanes.EXTRA, 100), second]
+                        outcome = lanes.simulate(setup, 160, pair)
+                        last_ps = max(outcome.slip_ps)
+                        if outcome.report_after(setup, last_ps + SLIP_BOUND_CYCLES * setup.core_period_ps):
+                            late.append((pin_skew, phase, gap, lane))
+                        count = unreported.setdefault(gap, [0, 0])
+                        count[0] += not outcome.faults
+                        count[1] += 1
+    print("   cancelling slips left unreported, by samples between them: %s"
+          % ", ".join("%d: %d of %d" % (gap, count[0], count[1]) for gap, count in sorted(unreported.items())))
+    check("two slips that add are reported within %d core cycles of the first" % SLIP_BOUND_CYCLES, not added,
+          "late or missed %s" % added[:4])
+    check("two slips that cancel give no report after the second's detection time", not late, "reports %s" % late[:4])
+
+
 def main():
     start = time.time()
     for test in (test_tables, test_buffer, test_frames, test_timing_bounds, test_window_loads, test_noise,
-                 test_agc_sweep, test_ppm):
+                 test_agc_sweep, test_ppm, test_lane_slip):
         print("== %s" % test.__name__.replace("test_", ""), flush=True)
         test()
     print("%d passed, %d failed (%.0f s)" % (results["passed"], results["failed"], time.time() - start))
