diff --git a/tb/rxfe_tb.sv b/tb/rxfe_tb.sv
index 41774a9..c4c06d3 100644
--- a/tb/rxfe_tb.sv
+++ b/tb/rxfe_tb.sv
@@ -20,6 +20,24 @@ module rxfe_tb;
   // A short window keeps each steady check to a few symbols, and a misaligned pair shows in any window.
   localparam int PAIRING_WINDOW = 4;
 
+  // slip reports: the interface's detection time, the status snapshot's delay and the record's pipeline
+  localparam int SLIP_CYCLES = 25;
+  localparam int SNAPSHOT_HCLK = 32;
+  localparam int RECORD_CYCLES = 17;
+  localparam int SLIP_FRAME_BYTES = 4;
+  localparam int DRIFT_NOISE = 3;
+
+  // the converter's bound on the phase between the lanes' forwarded edges, and the jitter it allows
+  localparam longint LANE_SKEW_PS = 7500;
+  localparam longint LANE_JITTER_PS = 700;
+  localparam longint CORE_JITTER_PS = 350;
+
+  // A slip this close before a common pause can pass every remaining pop unseen when the I edge after it
+  // comes this long before a core edge. The next common start then reports it.
+  localparam int PAUSE_SAMPLES = 50;
+  localparam int PAUSE_SLIP_BEFORE = 3;
+  localparam longint PAUSE_SLIP_LEAD_PS = 1600;
+
   typedef struct {
     logic [7:0] data;
     logic       last;
@@ -187,20 +205,27 @@ module rxfe_tb;
     $display("[%11.3f us] %s", $realtime / 1000000.0, text);
   endfunction
 
-  // core clock: edge k at core_first_ps + k * core_period_ps
+  // core clock: edge k at core_first_ps + k * core_period_ps, odd edges core_jitter_ps late
+  longint core_jitter_ps = 0;
+
   initial begin
     real period_ns;
     longint edge_ps;
+    longint late_ps;
+    bit odd;
     if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = longint'(period_ns * 1000.0);
     u_radio.set_core_clock(core_first_ps, core_period_ps);
     u_mac.set_core_clock(core_first_ps, core_period_ps);
     edge_ps = core_first_ps;
+    odd = 0;
     forever begin
-      wait_until_ps(edge_ps);
+      late_ps = odd ? core_jitter_ps : 0;
+      wait_until_ps(edge_ps + late_ps);
       core_clk = 1'b1;
-      wait_until_ps(edge_ps + core_period_ps / 2);
+      wait_until_ps(edge_ps + late_ps + core_period_ps / 2);
       core_clk = 1'b0;
       edge_ps += core_period_ps;
+      odd = !odd;
     end
   end
 
@@ -1480,6 +1505,61 @@ module rxfe_tb;
     run_case(case_names[1], 1'b0, 1'b0);
   endtask
 
+  // extra or missing forwarded-clock edge on one lane, returned once it has happened
+  task automatic inject_slip(int lane, bit extra);
+    int count;
+    count = u_radio.slip_count[lane];
+    if (extra) u_radio.extra_edge(lane);
+    else u_radio.stop_clock(lane, 1);
+    wait (u_radio.slip_count[lane] != count);
+  endtask
+
+  // Both registers must show the fault by a read whose address phase ends 25 core cycles and then 32 hclk
+  // cycles after the event. One snapshot can show the lanes unpaired before the count has risen. A mismatch
+  // at a common start pairs the lanes again within a few cycles, so no read need show them unpaired.
+  task automatic expect_lane_fault(string label, string event_name, longint event_ps, logic [31:0] faults_before,
+                                   bit unpaired_seen);
+    logic [31:0] status;
+    logic [31:0] faults;
+    longint bound_ps;
+    longint address_ps;
+    longint unpaired_ps;
+    longint counted_ps;
+    bound_ps = event_ps + SLIP_CYCLES * core_period_ps + SNAPSHOT_HCLK * hclk_period_ps;
+    unpaired_ps = unpaired_seen ? -1 : 0;
+    counted_ps = -1;
+    do begin
+      if (unpaired_ps < 0) begin
+        reg_read(REG_STATUS, status);
+        address_ps = now_ps() - hclk_period_ps / 2;
+        if (!status[0]) unpaired_ps = address_ps;
+      end
+      if (counted_ps < 0) begin
+        reg_read(REG_FAULTS, faults);
+        address_ps = now_ps() - hclk_period_ps / 2;
+        if (faults[15:0] != faults_before[15:0]) counted_ps = address_ps;
+      end
+    end while ((unpaired_ps < 0 || counted_ps < 0) && address_ps < bound_ps);
+    if (unpaired_ps < 0) begin
+      fail($sformatf("%s: lanes still paired in a read %0d ns after %s, bound %0d ns", label,
+                     (address_ps - event_ps) / 1000, event_name, (bound_ps - event_ps) / 1000));
+    end else if (counted_ps < 0 || faults[15:0] - faults_before[15:0] != 16'd1) begin
+      fail($sformatf("%s: lane_faults rose by %0d within %0d ns of %s, expected 1", label,
+                     faults[15:0] - faults_before[15:0], (bound_ps - event_ps) / 1000, event_name));
+    end else if (unpaired_seen) begin
+      progress($sformatf("%s: STATUS unpaired %0d ns and lane_faults one higher %0d ns after %s (bound %0d ns)",
+                         label, (unpaired_ps - event_ps) / 1000, (counted_ps - event_ps) / 1000, event_name,
+                         (bound_ps - event_ps) / 1000));
+    end else begin
+      progress($sformatf("%s: lane_faults one higher %0d ns after %s (bound %0d ns)", label,
+                         (counted_ps - event_ps) / 1000, event_name, (bound_ps - event_ps) / 1000));
+    end
+  endtask
+
+  task automatic expect_slip_report(string label, int lane, logic [31:0] faults_before);
+    expect_lane_fault(label, "the slip", u_radio.slip_ps[lane], faults_before, 1'b1);
+  endtask
+
   // I/Q pairing after a lane or core reset released at a given phase of the I clock
   task automatic pairing_event(string label, int lane_reset, int release_eighth);
     bit paired;
@@ -1557,11 +1637,9 @@ module rxfe_tb;
     end
   endtask
 
-  // An extra edge on the I clock shifts that lane by a sample, which no mark shows while the lanes run.
-  // The next common start meets the extra word at the head of the I lane, counts one lane fault for it
-  // and discards it.
+  // An extra edge on the I clock shifts that lane by a sample. The join reports it as a slip, and the
+  // words after it are discarded until the next common start, which pairs without a fault.
   task automatic extra_edge_check();
-    logic [31:0] status;
     logic [31:0] faults;
     bit paired;
     u_radio.stop_stream();
@@ -1569,11 +1647,9 @@ module rxfe_tb;
     discard_mark();
     start_pattern(PAIRING_LEVEL, 16);
     wait_symbols(6);
-    u_radio.extra_edge(LANE_I);
+    inject_slip(LANE_I, 1'b1);
     progress("pairing: extra edge on the I clock");
-    wait_symbols(4);
-    reg_read(REG_STATUS, status);
-    if (!status[0]) fail("pairing: lanes unpaired by an extra edge, which no mark shows");
+    expect_slip_report("pairing: extra edge", LANE_I, discard_faults);
 
     // next common start
     u_radio.stop_stream();
@@ -1601,22 +1677,24 @@ module rxfe_tb;
     reg_write(REG_ACCUM, PAIRING_WINDOW);
     wait_ns(1000);
 
-    // Q clock phase swept over one period
-    for (int step = 0; step < 8; step++) begin
+    // Q clock phase swept over the converter's bound, either lane first
+    for (longint skew_ps = -LANE_SKEW_PS; skew_ps <= LANE_SKEW_PS; skew_ps += LANE_SKEW_PS / 4) begin
       u_radio.stop_stream();
       u_radio.wait_stream_done();
-      u_radio.set_phase(LANE_Q, longint'(step) * u_radio.lane_period_ps / 8 + 700);
+      u_radio.set_phase(LANE_I, (skew_ps < 0) ? -skew_ps : 0);
+      u_radio.set_phase(LANE_Q, (skew_ps < 0) ? 0 : skew_ps);
       wait_ns(200);
       start_pattern(PAIRING_LEVEL, 16);
-      check_steady($sformatf("pairing: Q clock %0d ps after I", step * u_radio.lane_period_ps / 8 + 700),
-                   PAIRING_LEVEL, -1, PAIRING_WINDOW, 1'b1, paired);
+      check_steady($sformatf("pairing: Q clock %0d ps after I", skew_ps), PAIRING_LEVEL, -1, PAIRING_WINDOW, 1'b1,
+                   paired);
       if (!paired) fail("pairing: lanes not paired after a common start");
     end
 
     // resets released at several phases of the I clock
     u_radio.stop_stream();
     u_radio.wait_stream_done();
-    u_radio.set_phase(LANE_Q, 9100);
+    u_radio.set_phase(LANE_I, 0);
+    u_radio.set_phase(LANE_Q, LANE_SKEW_PS);
     start_pattern(PAIRING_LEVEL, 16);
     wait_symbols(20);
     for (int eighth = 0; eighth < 8; eighth += 2) begin
@@ -1642,6 +1720,275 @@ module rxfe_tb;
     extra_edge_check();
   endtask
 
+  // end the stream and wait for the lanes' last words, in steps of a lane period rather than the coarse poll
+  task automatic end_stream();
+    u_radio.stop_stream();
+    while (!u_radio.stream_done()) wait_until_ps(now_ps() + u_radio.lane_period_ps);
+  endtask
+
+  // pin time of the current session's sample on one lane
+  function automatic longint sample_edge_ps(int lane, longint sample);
+    return u_radio.edge_pin_ps(lane, u_radio.start_edge + sample);
+  endfunction
+
+  // time from a pin edge to the next rising core edge, while core_clk runs without jitter
+  function automatic longint core_lead_ps(longint time_ps);
+    return core_period_ps - (time_ps - core_first_ps) % core_period_ps;
+  endfunction
+
+  // Both lanes stream noise at one rate, skew and jitter, with no lane fault, and a slip then ends the session.
+  // No frame is open, so no record may come.
+  task automatic drift_then_slip(string name, longint num, longint den, longint skew_ps, bit jitter, longint samples,
+                                 int lane, bit extra);
+    string label;
+    logic [31:0] status;
+    logic [31:0] faults;
+    logic [31:0] faults_after;
+    label = $sformatf("slip: %s, Q %0.1f ns %s I%s", name, real'((skew_ps < 0) ? -skew_ps : skew_ps) / 1000.0,
+                      pick(skew_ps < 0, "before", "after"), pick(jitter, ", jitter", ""));
+    end_stream();
+    u_radio.set_lane_rate(num, den);
+    u_radio.set_phase(LANE_I, (skew_ps < 0) ? -skew_ps : 0);
+    u_radio.set_phase(LANE_Q, (skew_ps < 0) ? 0 : skew_ps);
+    u_radio.lane_jitter_ps = jitter ? LANE_JITTER_PS : 0;
+    core_jitter_ps = jitter ? CORE_JITTER_PS : 0;
+    wait_ns(300);
+    u_mac.received.delete();
+    reg_read(REG_FAULTS, faults);
+    u_radio.clear_stream();
+    u_radio.add_segment(u_radio.SOURCE_NOISE, 0, 64'h7FFF_FFFF, DRIFT_NOISE);
+    u_radio.start_stream(16);
+
+    // A false report leaves the lanes unpaired until the next common start, so one look at the end will do.
+    wait_until_ps(sample_edge_ps(LANE_I, samples));
+    reg_read(REG_STATUS, status);
+    reg_read(REG_FAULTS, faults_after);
+    if (!status[0] || faults_after[15:0] != faults[15:0]) begin
+      fail($sformatf("%s: %0d lane faults and the lanes %s after %0d samples without a slip", label,
+                     faults_after[15:0] - faults[15:0], pick(status[0], "paired", "unpaired"), samples));
+    end else begin
+      progress($sformatf("%s: %0d samples paired with no lane fault", label, samples));
+    end
+
+    inject_slip(lane, extra);
+    progress($sformatf("%s: %s edge on %s", label, pick(extra, "extra", "missing"), pick(lane == LANE_I, "I", "Q")));
+    expect_slip_report(label, lane, faults_after);
+    end_stream();
+    u_radio.lane_jitter_ps = 0;
+    core_jitter_ps = 0;
+    expect_quiet(label, 1, 1'b0);
+  endtask
+
+  // A slip in mid-frame closes the frame with LANE_FAULT and its bytes so far. Each frame begins at a
+  // common start after the previous slip, so its first bytes show that the lanes paired again.
+  task automatic slip_in_frame(case_t info, int lane, bit extra);
+    string label;
+    logic [7:0] bytes [$];
+    logic [31:0] status;
+    logic [31:0] faults;
+    longint first_cycle;
+    longint slip_ps;
+    longint record_ps;
+    int taken;
+    bit ok;
+    expect_byte_t expected_prefix [$];
+
+    label = $sformatf("slip: %s edge on %s in mid-frame", pick(extra, "extra", "missing"), pick(lane == LANE_I, "I", "Q"));
+    end_stream();
+    expect_quiet(label, 1, 1'b0);
+    clear_expected();
+    append_expected_mac(info, 1'b0, 1'b1);
+    expected_prefix = expected_mac;
+    u_radio.clear_stream();
+    u_radio.add_segment(u_radio.SOURCE_CASE, info.base, info.samples, 0);
+    u_radio.start_stream(info.lead_in);
+
+    while (u_mac.received.size() < SLIP_FRAME_BYTES && !u_radio.stream_done()) wait_ns(500);
+    if (u_mac.received.size() < SLIP_FRAME_BYTES) begin
+      fail($sformatf("%s: case %s gave fewer than %0d MAC bytes", label, info.name, SLIP_FRAME_BYTES));
+      return;
+    end
+    reg_read(REG_FAULTS, faults);
+    taken = u_mac.received.size();
+    inject_slip(lane, extra);
+    slip_ps = u_radio.slip_ps[lane];
+    progress($sformatf("%s: slip with %0d bytes taken", label, taken));
+    expect_slip_report(label, lane, faults);
+
+    // the frame closes with LANE_FAULT, within the detection time and the record's pipeline
+    wait_ns(1000);
+    collect_frame(50, bytes, status, first_cycle, ok);
+    if (!ok) begin
+      fail($sformatf("%s: no record for the frame cut by the slip", label));
+      return;
+    end
+    record_ps = core_first_ps + frame_last_cycle * core_period_ps;
+    if (status_code(status) != CODE_LANE_FAULT || status_count(status) != bytes.size()) begin
+      fail($sformatf("%s: cut frame gave %0d bytes and %s, expected LANE_FAULT with its byte count", label,
+                     bytes.size(), status_text(status)));
+    end else if (record_ps - slip_ps > (SLIP_CYCLES + RECORD_CYCLES) * core_period_ps) begin
+      fail($sformatf("%s: record ends %0d core cycles after the slip, bound %0d", label,
+                     (record_ps - slip_ps) / core_period_ps, SLIP_CYCLES + RECORD_CYCLES));
+    end
+    foreach (bytes[index]) begin
+      if (index >= expected_prefix.size() || bytes[index] != expected_prefix[index].data) begin
+        fail($sformatf("%s: cut frame byte %0d is %02x, not the frame's", label, index, bytes[index]));
+        break;
+      end
+    end
+    progress($sformatf("%s: %0d bytes as the model, %s, record ends %0.1f core cycles after the slip", label,
+                       bytes.size(), status_text(status), real'(record_ps - slip_ps) / real'(core_period_ps)));
+
+    // nothing more from this session
+    end_stream();
+    expect_quiet(label, 2, 1'b0);
+  endtask
+
+  // Session length from at_least on whose I edge after a slip on the third-last sample comes closest to
+  // PAUSE_SLIP_LEAD_PS before a core edge. Any 11 samples at 20:11 visit phases 1.136 ns apart.
+  function automatic longint pause_slip_length(longint at_least);
+    longint best;
+    longint best_error;
+    longint error;
+    best = at_least;
+    best_error = core_period_ps;
+    for (longint length = at_least; length < at_least + 11; length++) begin
+      error = core_lead_ps(sample_edge_ps(LANE_I, length - PAUSE_SLIP_BEFORE + 1)) - PAUSE_SLIP_LEAD_PS;
+      if (error < 0) error = -error;
+      if (error < best_error) begin
+        best = length;
+        best_error = error;
+      end
+    end
+    return best;
+  endfunction
+
+  // Missing edge: the edge of the sample is left out. Extra edge: one more edge after the sample's, which
+  // takes the next sample a second time.
+  task automatic slip_at_sample(int lane, bit extra, longint sample);
+    int count;
+    count = u_radio.slip_count[lane];
+    if (extra) begin
+      wait_until_ps(sample_edge_ps(lane, sample) + 1000);
+      u_radio.extra_edge(lane);
+    end else begin
+      wait_until_ps(sample_edge_ps(lane, sample - 1) + 1000);
+      u_radio.stop_clock(lane, 1);
+    end
+    wait (u_radio.slip_count[lane] != count);
+  endtask
+
+  // End the session with a slip on its third-last sample, start the case after a common pause of
+  // PAUSE_SAMPLES, and expect lane_faults to hold until that start and to rise by one after it.
+  task automatic pause_slip(string label, case_t info, int lane, bit extra, longint at_least);
+    logic [31:0] faults;
+    logic [31:0] status;
+    longint length;
+    longint slip_ps;
+    longint start_ps;
+    longint quiet_ps;
+    longint address_ps;
+
+    length = pause_slip_length(at_least);
+    u_radio.end_stream_at(length);
+    wait_until_ps(sample_edge_ps(LANE_I, length - PAUSE_SLIP_BEFORE - 8));
+    reg_read(REG_FAULTS, faults);
+    slip_at_sample(lane, extra, length - PAUSE_SLIP_BEFORE);
+    slip_ps = u_radio.slip_ps[lane];
+    progress($sformatf("%s: %s edge on %s at sample %0d of %0d, the I edge after it %0d ps before a core edge",
+                       label, pick(extra, "extra", "missing"), pick(lane == LANE_I, "I", "Q"),
+                       length - PAUSE_SLIP_BEFORE, length,
+                       core_lead_ps(sample_edge_ps(LANE_I, length - PAUSE_SLIP_BEFORE + 1))));
+
+    // Both lanes have written their last words once both have taken the edge after the last sample.
+    wait_until_ps(((sample_edge_ps(LANE_I, length) > sample_edge_ps(LANE_Q, length)) ? sample_edge_ps(LANE_I, length)
+                   : sample_edge_ps(LANE_Q, length)) + 1000);
+    u_radio.clear_stream();
+    u_radio.add_segment(u_radio.SOURCE_CASE, info.base, info.samples, 0);
+    u_radio.start_stream(PAUSE_SAMPLES - 2);
+    start_ps = sample_edge_ps(LANE_I, 0);
+
+    // The last read before the start must come after the detection time and the snapshot's delay.
+    quiet_ps = slip_ps + SLIP_CYCLES * core_period_ps + SNAPSHOT_HCLK * hclk_period_ps;
+    wait_until_ps(start_ps - 4 * hclk_period_ps);
+    reg_read(REG_FAULTS, status);
+    address_ps = now_ps() - hclk_period_ps / 2;
+    if (address_ps < quiet_ps || address_ps > start_ps) begin
+      fail($sformatf("%s: last read before the common start %0d ns after the slip, outside %0d to %0d ns", label,
+                     (address_ps - slip_ps) / 1000, (quiet_ps - slip_ps) / 1000, (start_ps - slip_ps) / 1000));
+    end else if (status[15:0] != faults[15:0]) begin
+      fail($sformatf("%s: lane_faults rose by %0d before the next common start", label, status[15:0] - faults[15:0]));
+    end else begin
+      progress($sformatf("%s: lane_faults unchanged %0d ns after the slip, %0d ns before the next common start",
+                         label, (address_ps - slip_ps) / 1000, (start_ps - address_ps) / 1000));
+    end
+    expect_lane_fault(label, "the common start", start_ps, faults, 1'b0);
+
+    // the new session pairs a few cycles after the mismatch
+    wait_ns(500);
+    reg_read(REG_STATUS, status);
+    if (!status[0]) fail($sformatf("%s: lanes unpaired 0.5 us after the report at the common start", label));
+  endtask
+
+  // frame bytes of the current session, waited for in short steps
+  task automatic wait_mac_bytes(int count);
+    while (u_mac.received.size() < count && !u_radio.stream_done()) wait_ns(1000);
+  endtask
+
+  // A slip on the third-last sample before a common pause, in sessions of 20:11 with Q 7.5 ns after I. It
+  // is placed where every pop after it sees the same level on both lanes, and the next common start reports
+  // it. The sessions after both pauses deliver their frames whole.
+  task automatic pause_slips(case_t info);
+    int frame_bytes;
+    end_stream();
+    u_radio.set_lane_rate(64'd250_000, 64'd11);
+    u_radio.set_phase(LANE_I, 0);
+    u_radio.set_phase(LANE_Q, LANE_SKEW_PS);
+    wait_ns(300);
+    clear_expected();
+    append_expected_mac(info, 1'b1, 1'b1);
+    frame_bytes = expected_mac.size();
+    append_expected_mac(info, 1'b1, 1'b1);
+
+    u_radio.clear_stream();
+    u_radio.add_segment(u_radio.SOURCE_NOISE, 0, 64'h7FFF_FFFF, DRIFT_NOISE);
+    u_radio.start_stream(16);
+    pause_slip("slip: missing edge on I before a pause", info, LANE_I, 1'b0, 200);
+
+    // the case's frame, then an extra edge soon after its record
+    wait_mac_bytes(frame_bytes);
+    pause_slip("slip: extra edge on Q before a pause", info, LANE_Q, 1'b1, u_radio.samples_driven() + 12);
+
+    wait_mac_bytes(2 * frame_bytes);
+    end_stream();
+    check_mac_stream("slip: frames after the pauses", 20);
+    expect_quiet("slip: frames after the pauses", 5, 1'b0);
+  endtask
+
+  // The drift streams sweep the lanes' phase against core_clk with the lane skew at +7.5 and -7.5 ns, the
+  // edges of the converter's bound, and each ends in a slip between frames. Two frames then take a slip each
+  // in mid-frame, and two sessions end with a slip just before a common pause.
+  task automatic test_slip();
+    case_t info;
+    u_radio.clear_samples();
+    load_case(case_names[0], 1'b1, info);
+    fresh_core("slip", 1'b1);
+    program_case(info);
+    wait_ns(1000);
+
+    // At 50 ppm the lanes move 1.136 ps a sample against core_clk, so 2,200 samples move them 2.5 ns, more
+    // than the 2.27 ns between the 11 phases of 20:11 over two core cycles of alternate lengths.
+    drift_then_slip("lanes at +50 ppm", 64'd250_000 * 20_000, 64'd11 * 20_001, LANE_SKEW_PS, 1'b1, 2_200, LANE_I, 1'b1);
+    drift_then_slip("lanes at -50 ppm", 64'd250_000 * 20_000, 64'd11 * 19_999, -LANE_SKEW_PS, 1'b1, 2_200, LANE_Q,
+                    1'b0);
+    drift_then_slip("lanes at 20:11", 64'd250_000, 64'd11, -LANE_SKEW_PS, 1'b0, 220, LANE_Q, 1'b1);
+    drift_then_slip("lanes at 20:11", 64'd250_000, 64'd11, LANE_SKEW_PS, 1'b0, 220, LANE_I, 1'b0);
+
+    slip_in_frame(info, LANE_Q, 1'b1);
+    slip_in_frame(info, LANE_I, 1'b0);
+    pause_slips(info);
+  endtask
+
   // header errors and AHB error responses
   task automatic test_crc();
     fresh_core("crc", 1'b1);
@@ -1830,6 +2177,7 @@ module rxfe_tb;
       "stalls": return 8;
       "crc": return 9;
       "review": return 10;
+      "slip": return 11;
       default: return -1;
     endcase
   endfunction
@@ -1898,6 +2246,12 @@ module rxfe_tb;
     end_run();
   end
 
+  initial begin
+    wait (test_id == 11);
+    test_slip();
+    end_run();
+  end
+
   // cases of each run, unless +cases= names others
   function automatic string default_cases(string test);
     case (test)
@@ -1912,6 +2266,7 @@ module rxfe_tb;
       "stalls": return "overflow";
       "crc": return "crc,diagonal";
       "review": return "abandon,window";
+      "slip": return "weak";
       default: return "";
     endcase
   endfunction
diff --git a/tb/rxfe_tb_radio.sv b/tb/rxfe_tb_radio.sv
index e0419f4..6e9dc5d 100644
--- a/tb/rxfe_tb_radio.sv
+++ b/tb/rxfe_tb_radio.sv
@@ -62,6 +62,20 @@ module rxfe_tb_radio
   bit     glitch_pending [2] = '{0, 0};
   longint edge_count [2] = '{-1, -1};
 
+  // lane period as a fraction of ps from an anchor edge, once set
+  longint rate_num = 0;
+  longint rate_den = 1;
+  longint rate_anchor_edge = 0;
+  longint rate_anchor_ps = 0;
+
+  // Odd edges come this much early on both lanes, so that periods alternate short and long and the
+  // skew between the lanes stays as set.
+  longint lane_jitter_ps = 0;
+
+  // time of the last extra or missing edge on each lane
+  longint slip_ps [2] = '{0, 0};
+  int     slip_count [2] = '{0, 0};
+
   // core clock, as the top generates it
   longint core_first_ps = 5000;
   longint core_period_ps = 12500;
@@ -217,6 +231,11 @@ module rxfe_tb_radio
     stream_on = 1;
   endtask
 
+  // end the stream after a given number of samples, if it would run longer
+  task automatic end_stream_at(longint samples);
+    if (samples < stream_length) stream_length = samples;
+  endtask
+
   // end the stream on the same sample in both lanes
   task automatic stop_stream();
     longint newest;
@@ -272,6 +291,27 @@ module rxfe_tb_radio
     disturbed = 1;
   endtask
 
+  // rising pin time of a lane edge, before the lane's phase and jitter
+  function automatic longint edge_nominal_ps(longint index);
+    if (rate_num == 0) return lane_origin_ps + index * lane_period_ps;
+    return rate_anchor_ps + ((index - rate_anchor_edge) * rate_num + rate_den / 2) / rate_den;
+  endfunction
+
+  function automatic longint edge_pin_ps(int lane, longint index);
+    return edge_nominal_ps(index) - ((index % 2 == 1) ? lane_jitter_ps : 0) + lane_phase_ps[lane];
+  endfunction
+
+  // Both lanes take the new period from the same edge, so that their phases stay as set.
+  task automatic set_lane_rate(longint num, longint den);
+    longint anchor;
+    anchor = ((edge_count[0] > edge_count[1]) ? edge_count[0] : edge_count[1]) + 1;
+    rate_anchor_ps = edge_nominal_ps(anchor);
+    rate_anchor_edge = anchor;
+    rate_num = num;
+    rate_den = den;
+    lane_period_ps = (num + den / 2) / den;
+  endtask
+
   task automatic set_vga_gain(int code);
     base_gain = gain_for(64'h7FFF_FFFF_FFFF);
     schedule_sample.push_back(next_undriven());
@@ -385,25 +425,33 @@ module rxfe_tb_radio
     margin_ps = half_ps;
     forever begin
       // skip edges too close to come, except the one after an extra edge
-      edge_ps = lane_origin_ps + lane_phase_ps[lane] + (edge_count[lane] + 1) * lane_period_ps;
+      edge_ps = edge_pin_ps(lane, edge_count[lane] + 1);
       while (edge_ps < now_ps() + margin_ps) begin
         edge_count[lane]++;
-        edge_ps += lane_period_ps;
+        edge_ps = edge_pin_ps(lane, edge_count[lane] + 1);
       end
       wait_until_ps(edge_ps);
       edge_count[lane]++;
-      if (stop_edges[lane] > 0) stop_edges[lane]--;
-      else pin_edge(lane);
+      if (stop_edges[lane] > 0) begin
+        stop_edges[lane]--;
+        slip_ps[lane] = edge_ps;
+        slip_count[lane]++;
+      end else begin
+        pin_edge(lane);
+      end
       wait_until_ps(edge_ps + half_ps);
       lane_clk[lane] = 1'b0;
       drive(lane, edge_count[lane] + 1);
 
       // extra cycle in the low phase: the next sample is captured twice
-      margin_ps = half_ps;
+      // An early edge comes a jitter sooner than half a period after the fall, and must not be skipped.
+      margin_ps = half_ps - 2 * lane_jitter_ps;
       if (glitch_pending[lane]) begin
         glitch_pending[lane] = 0;
         wait_until_ps(edge_ps + half_ps + 4000);
         pin_edge(lane);
+        slip_ps[lane] = now_ps();
+        slip_count[lane]++;
         wait_until_ps(edge_ps + half_ps + 7000);
         lane_clk[lane] = 1'b0;
         margin_ps = 0;
