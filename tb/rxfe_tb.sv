// pianette_rxfe top-level testbench
module rxfe_tb;
  import rxfe_tb_pkg::*;
  // Delays are integers in ps, because Verilator truncates a real delay to
  // whole time units.
  timeunit 1ps;
  timeprecision 1ps;

  localparam string CASE_DIR = "tests/cases/";
  localparam string EXTRA_DIR = "tests/extra/";
  localparam int MAC_WORDS = 1 << 18;
  localparam int GAIN_WORDS = 1 << 16;
  localparam int REG_WORDS = 512;
  localparam int LANE_I = 0;
  localparam int LANE_Q = 1;

  // bench pattern levels: with the AGC free, and at gain 127
  localparam int PATTERN_LEVEL = 280;
  localparam int PAIRING_LEVEL = 28;

  // A short window keeps each steady check to a few symbols, and a misaligned pair shows in any window.
  localparam int PAIRING_WINDOW = 4;

  // slip reports: the interface's detection time, the status snapshot's delay and the record's pipeline
  localparam int SLIP_CYCLES = 25;
  localparam int SNAPSHOT_HCLK = 32;
  localparam int RECORD_CYCLES = 17;
  localparam int SLIP_FRAME_BYTES = 4;
  localparam int DRIFT_NOISE = 3;

  // the converter's bound on the phase between the lanes' forwarded edges, and the jitter it allows
  localparam longint LANE_SKEW_PS = 7500;
  localparam longint LANE_JITTER_PS = 700;
  localparam longint CORE_JITTER_PS = 350;

  // A slip this close before a common pause can pass every remaining pop unseen when the I edge after it
  // comes this long before a core edge. The next common start then reports it.
  localparam int PAUSE_SAMPLES = 50;
  localparam int PAUSE_SLIP_BEFORE = 3;
  localparam longint PAUSE_SLIP_LEAD_PS = 1600;

  typedef struct {
    logic [7:0] data;
    logic       last;
    logic [7:0] mask;
  } expect_byte_t;

  typedef struct {
    int code;
    int symbol;
  } expect_strobe_t;

  typedef struct {
    string  name;
    string  folder;
    longint samples;
    int     mac_bytes;
    int     strobes;
    int     writes;
    int     lead_in;
    logic [31:0] extra [3];
    longint base;
    int     frame_limit;
    longint sample_limit;
  } case_t;

  // clocks and resets
  longint core_period_ps = 12500;
  longint core_first_ps = 5000;
  longint hclk_period_ps = 20000;
  longint hclk_first_ps = 3300;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        adc_i_rst_n = 1'b0;
  logic        adc_q_rst_n = 1'b0;

  // design ports
  logic        adc_i_clk;
  logic [7:0]  adc_i_data;
  logic        adc_i_valid;
  logic        adc_q_clk;
  logic [7:0]  adc_q_data;
  logic        adc_q_valid;
  logic [6:0]  gain_code;
  logic        gain_strobe;
  logic [7:0]  mac_data;
  logic        mac_valid;
  logic        mac_last;
  logic        mac_ready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  pianette_rxfe dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .adc_i_clk   (adc_i_clk),
    .adc_i_data  (adc_i_data),
    .adc_i_valid (adc_i_valid),
    .adc_i_rst_n (adc_i_rst_n),
    .adc_q_clk   (adc_q_clk),
    .adc_q_data  (adc_q_data),
    .adc_q_valid (adc_q_valid),
    .adc_q_rst_n (adc_q_rst_n),
    .gain_code   (gain_code),
    .gain_strobe (gain_strobe),
    .mac_data    (mac_data),
    .mac_valid   (mac_valid),
    .mac_last    (mac_last),
    .mac_ready   (mac_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  rxfe_tb_radio u_radio (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .gain_code   (gain_code),
    .gain_strobe (gain_strobe),
    .adc_i_clk   (adc_i_clk),
    .adc_i_data  (adc_i_data),
    .adc_i_valid (adc_i_valid),
    .adc_q_clk   (adc_q_clk),
    .adc_q_data  (adc_q_data),
    .adc_q_valid (adc_q_valid)
  );

  rxfe_tb_mac u_mac (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mac_data   (mac_data),
    .mac_valid  (mac_valid),
    .mac_last   (mac_last),
    .mac_ready  (mac_ready)
  );

  rxfe_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // single slave, so the bus ready is its own
  assign hready = hreadyout;

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  task automatic wait_until_ps(longint time_ps);
    longint delta;
    delta = time_ps - now_ps();
    if (delta > 0) #(delta);
  endtask

  // coarse wait inside polling loops; every event of interest carries its own time stamp
  // Ending on a falling core edge keeps the wait from adding a time step of its own.
  task automatic poll();
    wait_until_ps(u_radio.next_core_fall_ps(now_ps() + 50000));
  endtask

  task automatic wait_ns(longint delay_ns);
    wait_until_ps(now_ps() + delay_ns * 1000);
  endtask

  task automatic wait_symbols(int symbols);
    wait_until_ps(now_ps() + longint'(symbols) * SYMBOL * u_radio.lane_period_ps);
  endtask

  function automatic void progress(string text);
    $display("[%11.3f us] %s", $realtime / 1000000.0, text);
  endfunction

  // core clock: edge k at core_first_ps + k * core_period_ps, odd edges core_jitter_ps late
  longint core_jitter_ps = 0;

  initial begin
    real period_ns;
    longint edge_ps;
    longint late_ps;
    bit odd;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = longint'(period_ns * 1000.0);
    u_radio.set_core_clock(core_first_ps, core_period_ps);
    u_mac.set_core_clock(core_first_ps, core_period_ps);
    edge_ps = core_first_ps;
    odd = 0;
    forever begin
      late_ps = odd ? core_jitter_ps : 0;
      wait_until_ps(edge_ps + late_ps);
      core_clk = 1'b1;
      wait_until_ps(edge_ps + late_ps + core_period_ps / 2);
      core_clk = 1'b0;
      edge_ps += core_period_ps;
      odd = !odd;
    end
  end

  initial begin
    longint edge_ps;
    edge_ps = hclk_first_ps;
    forever begin
      wait_until_ps(edge_ps);
      hclk = 1'b1;
      wait_until_ps(edge_ps + hclk_period_ps / 2);
      hclk = 1'b0;
      edge_ps += hclk_period_ps;
    end
  end

  // watchdog on simulated time
  longint watchdog_us = 0;

  // about three times the run's own length
  initial begin
    string test;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      void'($value$plusargs("test=%s", test));
      watchdog_us = (test == "workload") ? 12000 : 7000;
    end
    wait_until_ps(watchdog_us * 1000 * 1000);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    $finish;
  end

  // --------------------------------------------------------------------------
  // register access

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    u_ahb.transfer(1'b1, address, 3'b010, data, 1'b0, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    u_ahb.transfer(1'b0, address, 3'b010, 32'h0, 1'b0, data);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, address, value,
                     expected, mask));
    end
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size);
    logic [31:0] unused;
    u_ahb.transfer(write, address, size, 32'h0000_0003, 1'b1, unused);
  endtask

  // A write and then a read of one register in consecutive transfers, with two complementary
  // patterns: the read returns the value written, so every field bit reads 1 and 0 in the data
  // phase of the write that sets it
  task automatic expect_write_then_read(logic [11:0] address, logic [31:0] mask, string what);
    logic [31:0] patterns [2];
    logic [31:0] value;
    bit write_error;
    bit read_error;
    patterns[0] = 32'h5555_5555;
    patterns[1] = 32'hAAAA_AAAA;
    foreach (patterns[index]) begin
      u_ahb.write_then_read(address, patterns[index], value, write_error, read_error);
      if (write_error || read_error || value !== (patterns[index] & mask)) begin
        fail($sformatf("%s: write 0x%08x, read in the next transfer: write error %0d, read error %0d, %s",
                       what, patterns[index], write_error, read_error,
                       $sformatf("read 0x%08x, expected 0x%08x", value, patterns[index] & mask)));
      end
    end
  endtask

  task automatic write_defaults();
    reg_write(REG_DETECT, DETECT_DEFAULT);
    reg_write(REG_ACCUM, ACCUM_DEFAULT);
    reg_write(REG_AGC_TARGET, AGC_TARGET_DEFAULT);
    reg_write(REG_AGC_LIMITS, AGC_LIMITS_DEFAULT);
  endtask

  // --------------------------------------------------------------------------
  // case files

  string test_name = "";
  string case_names [$];
  expect_byte_t expected_mac [$];
  expect_strobe_t expected_gain [$];
  int expected_frames = 0;

  logic [7:0]  mac_words [MAC_WORDS];
  logic [31:0] gain_words [GAIN_WORDS];
  logic [31:0] small_words [REG_WORDS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // read a small file of hex words into small_words
  task automatic read_small(string path, int count, string what, output bit ok);
    ok = 0;
    if (count > REG_WORDS) begin
      fail($sformatf("%s: %0d words do not fit the bench store", path, count));
      return;
    end
    if (!file_exists(path)) begin
      fail($sformatf("%s: %s not found", what, path));
      return;
    end
    for (int index = 0; index < REG_WORDS; index++) small_words[index] = 32'hDEAD_BEEF;
    if (count > 0) $readmemh(path, small_words, 0, count - 1);
    if (count > 0 && small_words[count - 1] === 32'hDEAD_BEEF) begin
      fail($sformatf("%s: %s has fewer than %0d words", what, path, count));
      return;
    end
    ok = 1;
  endtask

  // parameters and, if asked, the analog samples; "name:f2" keeps two frames, "name:s44000" that many samples
  task automatic load_case(string spec, bit with_samples, output case_t info);
    string path;
    string name;
    bit ok;
    name = spec;
    info.frame_limit = 0;
    info.sample_limit = 0;
    for (int index = 0; index + 2 < spec.len(); index++) begin
      if (spec[index] == ":") begin
        name = spec.substr(0, index - 1);
        if (spec[index + 1] == "f") info.frame_limit = spec.substr(index + 2, spec.len() - 1).atoi();
        if (spec[index + 1] == "s") info.sample_limit = longint'(spec.substr(index + 2, spec.len() - 1).atoi());
      end
    end
    info.name = name;
    info.base = 0;
    info.samples = 0;
    // a case that tests/cases lacks comes from tests/extra
    info.folder = file_exists({CASE_DIR, name, ".params.hex"}) ? CASE_DIR : EXTRA_DIR;
    path = {info.folder, name, ".params.hex"};
    read_small(path, 8, $sformatf("case %s", name), ok);
    if (!ok) return;
    info.samples = longint'(small_words[0]);
    info.mac_bytes = int'(small_words[1]);
    info.strobes = int'(small_words[2]);
    info.writes = int'(small_words[3]);
    info.lead_in = int'(small_words[4]);
    for (int index = 0; index < 3; index++) info.extra[index] = small_words[5 + index];
    if (with_samples) u_radio.load_samples({info.folder, name, ".samples.hex"}, info.samples, info.base);
  endtask

  // expected MAC bytes; relaxed leaves out the status gain field
  task automatic append_expected_mac(case_t info, bit relaxed, bit strip_reset);
    string path;
    int first;
    int start;
    path = {info.folder, info.name, ".mac.hex"};
    if (info.mac_bytes == 0) return;
    if (2 * info.mac_bytes > MAC_WORDS) begin
      fail($sformatf("case %s: %0d MAC bytes do not fit the bench store", info.name, info.mac_bytes));
      return;
    end
    if (!file_exists(path)) begin
      fail($sformatf("case %s: %s not found", info.name, path));
      return;
    end
    mac_words[2 * info.mac_bytes - 2] = 8'hC3;
    $readmemh(path, mac_words, 0, 2 * info.mac_bytes - 1);
    if (mac_words[2 * info.mac_bytes - 2] == 8'hC3) fail($sformatf("case %s: mac.hex is short", info.name));

    // a leading reset record is checked on its own after the bench's reset
    first = 0;
    if (strip_reset && info.mac_bytes >= 4 && mac_words[0] == 8'h00 && mac_words[2] == 8'h00 && mac_words[4] == 8'h00
        && mac_words[6] == 8'h01 && mac_words[1][3:0] == 4'(CODE_RESET) && mac_words[3] == 8'h00
        && mac_words[5][3:0] == 4'h0) begin
      first = 4;
    end

    start = expected_mac.size();
    for (int index = first; index < info.mac_bytes; index++) begin
      expect_byte_t entry;
      entry.data = mac_words[2 * index + 1];
      entry.last = mac_words[2 * index][0];
      entry.mask = 8'hFF;
      expected_mac.push_back(entry);
    end

    // frames and their status words
    for (int index = start + 3; index < expected_mac.size(); index++) begin
      if (expected_mac[index].last) begin
        if (relaxed) begin
          expected_mac[index - 1].mask = 8'h0F;
          expected_mac[index].mask = 8'hF8;
        end
        expected_frames++;
      end
    end
  endtask

  // drop expected frames beyond the limit
  function automatic void limit_expected_frames(int frames);
    int kept;
    int index;
    kept = 0;
    index = 0;
    while (index < expected_mac.size() && kept < frames) begin
      if (expected_mac[index].last) kept++;
      index++;
    end
    while (expected_mac.size() > index) void'(expected_mac.pop_back());
    expected_frames = kept;
  endfunction

  task automatic append_expected_gain(case_t info, bit strip_reset);
    string path;
    int first;
    path = {info.folder, info.name, ".gain.hex"};
    if (info.strobes == 0) return;
    if (2 * info.strobes > GAIN_WORDS) begin
      fail($sformatf("case %s: %0d strobes do not fit the bench store", info.name, info.strobes));
      return;
    end
    if (!file_exists(path)) begin
      fail($sformatf("case %s: %s not found", info.name, path));
      return;
    end
    gain_words[2 * info.strobes - 2] = 32'hFFFF_FF00;
    $readmemh(path, gain_words, 0, 2 * info.strobes - 1);
    if (gain_words[2 * info.strobes - 2] == 32'hFFFF_FF00) fail($sformatf("case %s: gain.hex is short", info.name));

    // the strobe after the bench's own reset is checked on its own
    first = 0;
    if (strip_reset && gain_words[0] == 32'd127 && gain_words[1] == 32'hFFFF_FFFF) first = 1;
    for (int index = first; index < info.strobes; index++) begin
      expected_gain.push_back('{code: int'(gain_words[2 * index]), symbol: int'($signed(gain_words[2 * index + 1]))});
    end
  endtask

  // defaults first, then the case's writes
  task automatic program_case(case_t info);
    bit ok;
    write_defaults();
    if (info.writes == 0) return;
    read_small({info.folder, info.name, ".regs.hex"}, 2 * info.writes, $sformatf("case %s", info.name), ok);
    if (!ok) return;
    for (int index = 0; index < info.writes; index++) begin
      reg_write(small_words[2 * index][11:0], small_words[2 * index + 1]);
    end
  endtask

  // registers after the stream, under the file's masks
  task automatic check_status_file(case_t info, string label);
    bit ok;
    logic [31:0] value;
    int count;
    int wrong;
    count = 11;
    read_small({info.folder, info.name, ".status.hex"}, 3 * count, $sformatf("case %s", info.name), ok);
    if (!ok) return;
    wrong = 0;
    for (int index = 0; index < count; index++) begin
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] mask;
      address = small_words[3 * index][11:0];
      expected = small_words[3 * index + 1];
      mask = small_words[3 * index + 2];
      reg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register 0x%03x reads 0x%08x, model 0x%08x (mask 0x%08x)", label, address, value,
                       expected, mask));
        wrong++;
      end
    end
    if (wrong == 0) progress($sformatf("%s: %0d status registers as the model", label, count));
  endtask

  // detections of a cut stream, no more than the model's over the whole case
  task automatic check_detections(case_t info, string label);
    bit ok;
    logic [31:0] packets;
    read_small({info.folder, info.name, ".status.hex"}, 33, $sformatf("case %s", info.name), ok);
    if (!ok) return;
    reg_read(REG_PACKETS, packets);
    for (int index = 0; index < 11; index++) begin
      if (small_words[3 * index][11:0] == REG_PACKETS && packets[31:16] > small_words[3 * index + 1][31:16]) begin
        fail($sformatf("%s: %0d detections, the model has %0d over the whole case", label, packets[31:16],
                       small_words[3 * index + 1][31:16]));
      end
    end
    progress($sformatf("%s: %0d detections, %0d frames closed OK", label, packets[31:16], packets[15:0]));
  endtask

  function automatic void clear_expected();
    expected_mac.delete();
    expected_gain.delete();
    expected_frames = 0;
  endfunction

  // --------------------------------------------------------------------------
  // MAC and gain bus checks

  bit frozen_check = 0;
  int gain_cut_symbol = -1;
  bit sample_cut = 0;
  expect_strobe_t seen_gain [$];
  longint seen_cycle [$];
  longint frame_first_cycle [$];
  int settle_symbol_max = -1;

  // next MAC byte; timeout_us counts from the end of the lane stream
  task automatic mac_get(longint timeout_us, output logic [7:0] data, output logic last, output longint cycle,
                         output bit ok);
    longint deadline;
    deadline = now_ps() + timeout_us * 1000 * 1000;
    while (u_mac.received.size() == 0 && now_ps() < deadline) begin
      if (!u_radio.stream_done()) deadline = now_ps() + timeout_us * 1000 * 1000;
      poll();
    end
    if (u_mac.received.size() == 0) begin
      ok = 0;
      data = 8'h00;
      last = 1'b0;
      cycle = 0;
      return;
    end
    data = u_mac.received[0].data;
    last = u_mac.received[0].last;
    cycle = u_mac.received[0].cycle;
    void'(u_mac.received.pop_front());
    ok = 1;
  endtask

  // one frame: bytes up to mac_last, status word from the last four
  longint frame_last_cycle = 0;

  task automatic collect_frame(longint timeout_us, output logic [7:0] bytes [$], output logic [31:0] status,
                               output longint first_cycle, output bit ok);
    logic [7:0] data;
    logic last;
    longint cycle;
    bytes.delete();
    status = 32'h0;
    first_cycle = 0;
    forever begin
      mac_get(timeout_us, data, last, cycle, ok);
      if (!ok) return;
      if (bytes.size() == 0) first_cycle = cycle;
      frame_last_cycle = cycle;
      bytes.push_back(data);
      if (last) break;
    end
    if (bytes.size() < 4) begin
      fail($sformatf("MAC: frame of %0d bytes is shorter than its status record", bytes.size()));
      ok = 0;
      return;
    end
    status = {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]};
    repeat (4) void'(bytes.pop_back());
  endtask

  // expected bytes against received ones, frame by frame
  task automatic check_mac_stream(string label, longint idle_us);
    logic [7:0] bytes [$];
    logic [7:0] wanted [$];
    logic [7:0] masks [$];
    logic [31:0] status;
    logic [31:0] wanted_status;
    longint first_cycle;
    expect_byte_t entry;
    bit ok;
    int frame;
    int first_mismatch;

    frame = 0;
    frame_first_cycle.delete();
    while (expected_mac.size() > 0) begin
      // wait for a frame, or give up once the stream has ended and idle_us passed
      collect_frame(idle_us, bytes, status, first_cycle, ok);
      if (!ok && sample_cut) begin
        progress($sformatf("%s: %0d frames after the cut left out", label, expected_frames - frame));
        expected_mac.delete();
        return;
      end
      if (!ok) begin
        fail($sformatf("%s: %0d expected MAC bytes never came (%0d frames of %0d done)", label, expected_mac.size(),
                       frame, expected_frames));
        expected_mac.delete();
        return;
      end
      frame++;
      frame_first_cycle.push_back(first_cycle);

      // expected frame up to its last byte
      wanted.delete();
      masks.delete();
      while (expected_mac.size() > 0) begin
        entry = expected_mac.pop_front();
        wanted.push_back(entry.data);
        masks.push_back(entry.mask);
        if (entry.last) break;
      end
      wanted_status = 32'h0;
      if (wanted.size() >= 4) begin
        wanted_status = {wanted[wanted.size() - 1], wanted[wanted.size() - 2], wanted[wanted.size() - 3],
                         wanted[wanted.size() - 4]};
      end

      // compare PSDU and status
      for (int index = 0; index < 4; index++) bytes.push_back(status[8 * index +: 8]);
      first_mismatch = -1;
      if (bytes.size() != wanted.size()) begin
        fail($sformatf("%s: frame %0d has %0d bytes and %s, expected %0d bytes and %s", label, frame,
                       bytes.size() - 4, status_text(status), wanted.size() - 4, status_text(wanted_status)));
        first_mismatch = 0;
      end else begin
        foreach (bytes[index]) begin
          if (first_mismatch < 0 && ((bytes[index] ^ wanted[index]) & masks[index]) != 0) first_mismatch = index;
        end
        if (first_mismatch >= 0) begin
          fail($sformatf("%s: frame %0d byte %0d of %0d is %02x, expected %02x", label, frame, first_mismatch,
                         bytes.size(), bytes[first_mismatch], wanted[first_mismatch]));
        end
      end
      progress($sformatf("%s: frame %0d of %0d: %0d bytes %s, %s", label, frame, expected_frames, bytes.size() - 4,
                         pick(first_mismatch < 0, "OK", "WRONG"), status_text(status)));
      if (frozen_check && status_code(status) == CODE_OK && bytes.size() > 4) begin
        check_frozen(label, frame, status, first_cycle);
      end
    end
  endtask

  // no strobe while the frame's bytes come out, and the status gain is the gain in force
  function automatic void check_frozen(string label, int frame, logic [31:0] status, longint first_cycle);
    longint last_cycle;
    int code;
    last_cycle = frame_last_cycle - 40;
    foreach (u_radio.strobe_history[entry]) begin
      if (u_radio.strobe_history[entry].cycle > first_cycle && u_radio.strobe_history[entry].cycle < last_cycle) begin
        fail($sformatf("%s: frame %0d: gain_strobe to %0d while its payload was delivered", label, frame,
                       u_radio.strobe_history[entry].code));
      end
    end
    code = u_radio.code_at_cycle(first_cycle, 127);
    if (status_gain(status) != code) begin
      fail($sformatf("%s: frame %0d: status gain %0d, but the VGA held %0d during the frame", label, frame,
                     status_gain(status), code));
    end
  endfunction

  // expected strobes against the ones seen, in order
  task automatic check_gain_stream(string label, longint idle_us);
    longint deadline;
    int index;
    int differences;
    index = 0;
    differences = 0;
    seen_gain.delete();
    seen_cycle.delete();
    while (expected_gain.size() > 0) begin
      deadline = now_ps() + idle_us * 1000 * 1000;
      while (u_radio.strobes.size() == 0 && now_ps() < deadline) begin
        if (!u_radio.stream_done()) deadline = now_ps() + idle_us * 1000 * 1000;
        poll();
      end
      if (u_radio.strobes.size() == 0) begin
        if (gain_cut_symbol >= 0 && expected_gain[0].symbol >= gain_cut_symbol - 1) break;
        fail($sformatf("%s: %0d expected gain strobes never came, next code %0d for symbol %0d", label,
                       expected_gain.size(), expected_gain[0].code, expected_gain[0].symbol));
        break;
      end
      // report the first few differences, then stop comparing
      if (u_radio.strobes[0].code != expected_gain[0].code || u_radio.strobes[0].symbol != expected_gain[0].symbol)
      begin
        fail($sformatf("%s: gain strobe %0d is code %0d for symbol %0d, expected code %0d for symbol %0d", label,
                       index, u_radio.strobes[0].code, u_radio.strobes[0].symbol, expected_gain[0].code,
                       expected_gain[0].symbol));
        differences++;
        if (differences >= 3) break;
      end
      seen_gain.push_back(expected_gain[0]);
      seen_cycle.push_back(u_radio.strobes[0].cycle);
      void'(u_radio.strobes.pop_front());
      void'(expected_gain.pop_front());
      index++;
    end
    if (index > 0) progress($sformatf("%s: %0d gain strobes, %0d differ from the model", label, index, differences));
    expected_gain.delete();
    if (differences >= 3) u_radio.strobes.delete();
  endtask

  task automatic expect_quiet(string label, longint quiet_us, bit strobes_too);
    wait_until_ps(now_ps() + quiet_us * 1000 * 1000);
    if (u_mac.received.size() > 0) begin
      fail($sformatf("%s: %0d MAC bytes beyond the expected ones, first %02x", label, u_mac.received.size(),
                     u_mac.received[0].data));
      u_mac.received.delete();
    end
    if (strobes_too && u_radio.strobes.size() > 0) begin
      fail($sformatf("%s: %0d gain strobes beyond the expected ones, first code %0d for symbol %0d", label,
                     u_radio.strobes.size(), u_radio.strobes[0].code, u_radio.strobes[0].symbol));
    end
    u_radio.strobes.delete();
  endtask

  // --------------------------------------------------------------------------
  // resets

  longint last_release_ps = 0;

  // assert just after a core edge, so that no MAC transfer is in flight
  bit mac_ready_in_reset = 1'b0;

  task automatic core_reset_pulse(longint hold_ns, bit stop_lanes, bit clear_strobes);
    logic [31:0] status;
    @(posedge core_clk);
    #1000;
    core_rst_n = 1'b0;
    u_radio.disturbed = 1;
    if (stop_lanes) u_radio.stop_stream();
    wait_ns(150);
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b1) fail($sformatf("STATUS bit 4 is 0 during core reset (0x%08x)", status));
    wait_ns(150);

    // let a held MAC take offers again while the core is still in reset
    if (mac_ready_in_reset) u_mac.mode = u_mac.MODE_READY;
    wait_until_ps(now_ps() + hold_ns * 1000 - 400000);
    if (clear_strobes) u_radio.strobes.delete();
    core_rst_n = 1'b1;
    last_release_ps = now_ps();
  endtask

  // reset strobe and, unless the MAC is held, the reset record
  task automatic expect_reset_outcome(longint release_ps, string what, bit with_record);
    logic [7:0] bytes [$];
    logic [31:0] status;
    longint first_cycle;
    longint release_cycle;
    bit ok;

    // the strobe comes at the third core edge after the release, once the reset synchronizer lets go
    release_cycle = (release_ps - core_first_ps) / core_period_ps + 1;
    while (u_radio.strobes.size() == 0 && now_ps() < release_ps + 20 * core_period_ps) poll();
    if (u_radio.strobes.size() == 0) begin
      fail($sformatf("%s: no gain_strobe within 20 core_clk cycles of the core reset release", what));
    end else begin
      progress($sformatf("%s: reset strobe at core edge %0d after the release", what,
                         u_radio.strobes[0].cycle - release_cycle + 1));
      if (u_radio.strobes[0].cycle != release_cycle + 2) begin
        fail($sformatf("%s: reset gain_strobe at core edge %0d after the release, expected edge 3", what,
                       u_radio.strobes[0].cycle - release_cycle + 1));
      end
      if (u_radio.strobes[0].code != 127) begin
        fail($sformatf("%s: first gain_strobe after core reset carries %0d, expected 127", what,
                       u_radio.strobes[0].code));
      end
      void'(u_radio.strobes.pop_front());
    end
    if (!with_record) return;

    collect_frame(300, bytes, status, first_cycle, ok);
    if (!ok) begin
      fail($sformatf("%s: no status record after the core reset", what));
      return;
    end
    if (bytes.size() != 0 || status_code(status) != CODE_RESET || status_count(status) != 0) begin
      fail($sformatf("%s: first record after core reset is %0d bytes and %s, expected a RESET record", what,
                     bytes.size(), status_text(status)));
    end
  endtask

  // idle lanes, then a core reset with its outcome checked
  task automatic fresh_core(string label, bit with_record);
    if (!u_radio.stream_done()) u_radio.stop_stream();
    u_radio.wait_stream_done();
    u_mac.received.delete();
    core_reset_pulse(400, 1'b1, 1'b1);
    expect_reset_outcome(last_release_ps, label, with_record);
  endtask

  // --------------------------------------------------------------------------
  // case runs

  longint rate_samples = 0;
  longint rate_window_ps = 0;
  longint mac_count_at_start = 0;
  longint frames_at_start = 0;

  // wait until the lanes have sent a session sample
  task automatic wait_sample(longint sample);
    while (u_radio.next_undriven() <= sample && !u_radio.stream_done()) poll();
  endtask

  // wait until both lanes drive a session sample, without polling
  task automatic wait_driven(longint sample);
    wait (u_radio.driven_max[0] >= sample && u_radio.driven_max[1] >= sample);
  endtask

  // the case's samples with its own actions at the samples it names
  task automatic play_samples(case_t info, string label, int lead_in);
    logic [31:0] value;
    longint split;
    longint drained;
    split = info.samples;
    if (info.sample_limit > 0 && info.sample_limit < split) split = info.sample_limit;
    if (info.name == "reset") split = longint'(info.extra[0]);
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_CASE, info.base, split, 0);
    u_radio.start_stream(lead_in);
    case (info.name)
      "crc": begin
        wait_sample(longint'(info.extra[0]));
        reg_write(REG_ACCUM, info.extra[1]);
        progress($sformatf("%s: ACCUM = %0d at sample %0d", label, info.extra[1], info.extra[0]));
      end
      "window": begin
        bit error;
        wait_driven(longint'(info.extra[0]));
        reg_write(REG_ACCUM, 32'd4);
        wait_driven(longint'(info.extra[1]));
        reg_write(REG_ACCUM, 32'd16);
        wait_driven(longint'(info.extra[2]));
        u_ahb.write_pair(REG_ACCUM, 32'd4, 32'd16, error);
        if (error) fail($sformatf("%s: ERROR response to a window write", label));
        progress($sformatf("%s: ACCUM 4 at sample %0d, 16 at sample %0d, 4 and 16 in consecutive transfers at sample %0d",
                           label, info.extra[0], info.extra[1], info.extra[2]));
      end
      "overflow": begin
        wait_sample(longint'(info.extra[0]));
        u_mac.mode = u_mac.MODE_READY;
        // the full buffer drains at a byte a cycle, since nothing is written meanwhile
        drained = u_mac.received_count;
        repeat (520) @(posedge core_clk);
        progress($sformatf("%s: mac_ready high from sample %0d, %0d words taken in 520 cycles", label,
                           info.extra[0], u_mac.received_count - drained));
        if (u_mac.received_count - drained < 512) begin
          fail($sformatf("%s: the full buffer gave %0d words in 520 cycles with mac_ready high", label,
                         u_mac.received_count - drained));
        end
      end
      "pairing": begin
        wait_sample(longint'(info.extra[1] + info.extra[2]) / 2);
        reg_read(REG_ACC_PEAK, value);
        if (value[19:0] != info.extra[0][19:0]) begin
          fail($sformatf("%s: ACC_PEAK %0d in the steady window, model %0d", label, value[19:0], info.extra[0]));
        end else begin
          progress($sformatf("%s: ACC_PEAK %0d in the steady window, as the model", label, value[19:0]));
        end
      end
      default: ;
    endcase

    // stop the lanes once the frames kept have reached the MAC
    if (info.frame_limit > 0) begin
      while (u_mac.frames_received - frames_at_start < info.frame_limit && !u_radio.stream_done()) poll();
      u_radio.stop_stream();
    end
    u_radio.wait_stream_done();
    if (info.frame_limit > 0 || info.sample_limit > 0) begin
      gain_cut_symbol = int'(u_radio.samples_driven() / SYMBOL);
      progress($sformatf("%s: stream cut after %0d samples", label, u_radio.samples_driven()));
    end

    // the rest after a core reset, as a new session
    if (info.name == "reset") begin
      progress($sformatf("%s: core reset after sample %0d, %0d bytes taken, VGA at %0d", label, split,
                         u_mac.received_count - mac_count_at_start, u_radio.gain_for(split)));
      if (u_radio.gain_for(split) > 117) fail($sformatf("%s: VGA not at a low gain before the core reset", label));
      core_reset_pulse(400, 1'b0, 1'b0);
      u_radio.clear_stream();
      u_radio.add_segment(u_radio.SOURCE_CASE, info.base + split, info.samples - split, 0);
      u_radio.start_stream(lead_in);
      u_radio.wait_stream_done();
    end
  endtask

  // one case: fresh core, programmed, every byte, strobe and status register checked
  task automatic case_body(string name, bit fresh, bit with_writes);
    case_t info;
    string label;
    logic [31:0] samples_before;
    logic [31:0] samples_after;
    logic [31:0] grown;
    bit hold_mac;
    bit cut;

    label = $sformatf("case %s", name);
    if (!u_radio.stream_done()) u_radio.stop_stream();
    u_radio.wait_stream_done();
    u_radio.clear_samples();
    load_case(name, 1'b1, info);
    if (info.samples == 0) return;
    progress($sformatf("%s: %0d samples (%0.2f ms), %0d MAC bytes, %0d gain strobes", label, info.samples,
                       real'(info.samples) / 44000.0, info.mac_bytes, info.strobes));
    cut = (info.frame_limit > 0 || info.sample_limit > 0);

    // MAC held from before the reset record in the overflow case
    hold_mac = (info.name == "overflow");
    if (hold_mac) u_mac.mode = u_mac.MODE_HOLD;
    if (fresh) fresh_core(label, !hold_mac);
    if (with_writes) program_case(info);
    wait_ns(1000);
    reg_read(REG_SAMPLES, samples_before);

    clear_expected();
    append_expected_mac(info, 1'b0, !hold_mac);
    if (info.frame_limit > 0) limit_expected_frames(info.frame_limit);
    append_expected_gain(info, 1'b1);
    mac_count_at_start = u_mac.received_count;
    frames_at_start = u_mac.frames_received;
    gain_cut_symbol = -1;
    sample_cut = (info.sample_limit > 0);
    fork
      play_samples(info, label, info.lead_in);
      check_mac_stream(label, 400);
      check_gain_stream(label, 20);
    join
    expect_quiet(label, cut ? 20 : 30, 1'b1);

    // every session sample reached the correlator
    reg_read(REG_SAMPLES, samples_after);
    grown = samples_after - samples_before;
    if (info.name != "reset") begin
      if (longint'(grown) != u_radio.samples_driven()) begin
        fail($sformatf("%s: SAMPLES grew by %0d, %0d samples were sent", label, grown, u_radio.samples_driven()));
      end
      rate_samples += longint'(grown);
      rate_window_ps += u_radio.samples_driven() * u_radio.lane_period_ps;
    end
    expect_reg(REG_FAULTS, 32'h0, 32'hFFFF_FFFF, {label, ": FAULTS"});
    if (cut) check_detections(info, label);
    else check_status_file(info, label);
    if (info.name == "agc") check_settling(info, label);
  endtask

  // one process runs every case, so that its code exists once
  string runner_name = "";
  bit    runner_fresh = 0;
  bit    runner_writes = 0;
  int    runner_requested = 0;
  int    runner_completed = 0;

  task automatic run_case(string name, bit fresh, bit with_writes);
    runner_name = name;
    runner_fresh = fresh;
    runner_writes = with_writes;
    runner_requested++;
    wait (runner_completed == runner_requested);
  endtask

  initial begin
    forever begin
      wait (runner_completed != runner_requested);
      case_body(runner_name, runner_fresh, runner_writes);
      runner_completed++;
    end
  end

  // AGC settling per packet against the model's table
  task automatic check_settling(case_t info, string label);
    bit ok;
    int packets;
    packets = int'(info.extra[0]);
    if (info.frame_limit > 0 && info.frame_limit < packets) packets = info.frame_limit;
    read_small({CASE_DIR, "agc.settle.hex"}, 3 * packets, label, ok);
    if (!ok) return;
    for (int packet = 0; packet < packets; packet++) begin
      int arrival;
      int next_arrival;
      int expected_settle;
      int final_code;
      int settle;
      int far_symbol;
      bit clamp;
      longint end_cycle;
      arrival = int'(small_words[3 * packet]);
      expected_settle = int'(small_words[3 * packet + 1]);
      final_code = int'(small_words[3 * packet + 2]);
      next_arrival = (packet + 1 < packets) ? int'(small_words[3 * packet + 3]) : 32'h7FFF_FFFF;
      end_cycle = (packet < frame_first_cycle.size()) ? frame_first_cycle[packet] : 64'h7FFF_FFFF_FFFF;

      // steps of this packet up to its freeze, as the model counts them
      far_symbol = -1;
      settle = 0;
      clamp = 0;
      foreach (seen_gain[index]) begin
        if (seen_gain[index].symbol >= arrival && seen_gain[index].symbol < next_arrival
            && seen_cycle[index] < end_cycle) begin
          if (seen_gain[index].code == 0 || seen_gain[index].code == 127) clamp = 1;
          if (seen_gain[index].code - final_code > 2 || final_code - seen_gain[index].code > 2) begin
            far_symbol = seen_gain[index].symbol;
          end
        end
      end
      if (far_symbol >= 0) begin
        settle = -1;
        foreach (seen_gain[index]) begin
          if (settle < 0 && seen_gain[index].symbol > far_symbol && seen_gain[index].symbol < next_arrival
              && seen_cycle[index] < end_cycle) begin
            settle = seen_gain[index].symbol - arrival;
          end
        end
      end
      progress($sformatf("%s: packet %0d at symbol %0d: gain within two codes of %0d from symbol %0d (model %0d)",
                         label, packet + 1, arrival, final_code, settle, expected_settle));
      if (settle != expected_settle) begin
        fail($sformatf("%s: packet %0d settles at symbol %0d, model %0d", label, packet + 1, settle,
                       expected_settle));
      end
      if (clamp) fail($sformatf("%s: packet %0d: the gain reached a clamp", label, packet + 1));
      if (settle > settle_symbol_max) settle_symbol_max = settle;
    end
    if (settle_symbol_max > int'(info.extra[1])) begin
      fail($sformatf("%s: settling symbol %0d beyond the bound %0d", label, settle_symbol_max, info.extra[1]));
    end
  endtask

  // a case again in a running core, without its reset record
  task automatic replay_case(case_t info, string label, int lead_in, bit relaxed);
    clear_expected();
    append_expected_mac(info, relaxed, 1'b1);
    if (!relaxed) append_expected_gain(info, 1'b1);
    play_samples(info, label, lead_in);
    check_mac_stream(label, 400);
    if (!relaxed) check_gain_stream(label, 20);
    expect_quiet(label, 20, !relaxed);
  endtask

  // --------------------------------------------------------------------------
  // steady pattern checks

  // wait for a steady accumulation and compare ACC_PEAK with the pattern's power
  task automatic steady_body(string label, int level, int target_q, int window, bit check_position,
                             output bit paired);
    logic [31:0] status;
    logic [31:0] shape;
    logic [31:0] shape_again;
    logic [31:0] acc_peak;
    logic [31:0] gain_value;
    longint quiet_since;
    int peak;
    int peak_pos;
    int code;
    int step;
    bit target_seen;
    bit acc_seen;
    longint since_ps;

    paired = 0;
    target_seen = (target_q < 0);
    acc_seen = 0;
    since_ps = now_ps();
    for (int attempt = 0; attempt < 80 && !(target_seen && acc_seen); attempt++) begin
      wait_symbols(2);
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        if (attempt >= 6) return;
        continue;
      end
      paired = 1;
      // the whole window must lie after the event and after the last gain step
      quiet_since = (u_radio.strobe_history.size() > 0) ? u_radio.strobe_history[$].time_ps : 0;
      if (quiet_since < since_ps) quiet_since = since_ps;
      if (now_ps() - quiet_since < (window + 2) * SYMBOL * u_radio.lane_period_ps) continue;

      // gain held, and settled for the target in use
      reg_read(REG_GAIN, gain_value);
      code = int'(gain_value[6:0]);
      if (code != u_radio.gain_for(u_radio.next_undriven())) begin
        fail($sformatf("%s: GAIN reads %0d, the VGA holds %0d", label, code,
                       u_radio.gain_for(u_radio.next_undriven())));
      end
      pattern_power(level, u_radio.linear[code], peak, peak_pos);
      if (!target_seen) begin
        step = agc_step_db(target_q, peak);
        if (step > 1 || step < -1) begin
          fail($sformatf("%s: gain held at %0d with a peak power of %0d, %0d dB from target %0d", label, code, peak,
                         step, target_q));
        end else begin
          progress($sformatf("%s: gain %0d holds the peak power at %0d quarter dB, target %0d", label, code,
                             power_quarter_db(peak), target_q));
        end
        target_seen = 1;
      end

      // accumulated peak over a full window
      reg_read(REG_SHAPE, shape);
      reg_read(REG_ACC_PEAK, acc_peak);
      reg_read(REG_SHAPE, shape_again);
      if (int'(shape[28:24]) < window || int'(shape_again[28:24]) < window) continue;
      if (u_radio.strobe_history.size() > 0 && u_radio.strobe_history[$].time_ps > quiet_since) continue;
      if (acc_peak[19:0] != 20'(window * peak)) begin
        fail($sformatf("%s: ACC_PEAK %0d, expected %0d (window %0d, gain %0d, peak power %0d)", label, acc_peak[19:0],
                       window * peak, window, code, peak));
      end else if (check_position && int'(shape[13:8]) != peak_pos) begin
        fail($sformatf("%s: accumulated peak at position %0d, expected %0d", label, shape[13:8], peak_pos));
      end else begin
        progress($sformatf("%s: ACC_PEAK %0d at position %0d, gain %0d: as the bench model", label, acc_peak[19:0],
                           shape[13:8], code));
      end
      acc_seen = 1;
    end
    if (paired && !(target_seen && acc_seen)) fail($sformatf("%s: accumulation never held steady", label));
  endtask

  string steady_label = "";
  int    steady_level = 0;
  int    steady_target = 0;
  int    steady_window = 0;
  bit    steady_position = 0;
  bit    steady_paired = 0;
  int    steady_requested = 0;
  int    steady_completed = 0;

  task automatic check_steady(string label, int level, int target_q, int window, bit check_position,
                              output bit paired);
    steady_label = label;
    steady_level = level;
    steady_target = target_q;
    steady_window = window;
    steady_position = check_position;
    steady_requested++;
    wait (steady_completed == steady_requested);
    paired = steady_paired;
  endtask

  initial begin
    forever begin
      wait (steady_completed != steady_requested);
      steady_body(steady_label, steady_level, steady_target, steady_window, steady_position, steady_paired);
      steady_completed++;
    end
  end

  // pattern stream from a common start
  task automatic start_pattern(int level, int lead_in);
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_PATTERN, 0, 64'h7FFF_FFFF, level);
    u_radio.start_stream(lead_in);
  endtask

  task automatic restart_pattern_and_check(string label, int level, int target_q, int window);
    bit paired;
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    wait_ns(300);
    start_pattern(level, 16);
    check_steady(label, level, target_q, window, 1'b1, paired);
    if (!paired) fail($sformatf("%s: lanes not paired after a common start", label));
  endtask

  // --------------------------------------------------------------------------
  // runs

  // sustained traffic with MAC stalls
  task automatic test_workload();
    real rate;
    u_mac.mode = u_mac.MODE_STALLS;
    foreach (case_names[index]) run_case(case_names[index], 1'b1, 1'b1);
    if (rate_window_ps > 0) begin
      rate = real'(rate_samples) / (real'(rate_window_ps) / 1.0e6);
      progress($sformatf("workload: %0d samples accepted in %0.3f us of traffic, MAC stalled %0d cycles",
                         rate_samples, real'(rate_window_ps) / 1.0e6, u_mac.stall_cycles));
      $display("FIGURE sample_rate_msps %0.2f", rate);
    end
  endtask

  task automatic test_cases();
    frozen_check = 1;
    foreach (case_names[index]) run_case(case_names[index], 1'b1, 1'b1);
    if (settle_symbol_max >= 0) $display("FIGURE gain_settle_symbol %0d", settle_symbol_max);
  endtask

  // core reset in mid-frame with an offer pending and the VGA left low
  task automatic test_reset_core();
    case_t info;
    expect_byte_t expected_prefix [$];
    int taken;

    run_case(case_names[0], 1'b1, 1'b1);

    u_radio.clear_samples();
    load_case(case_names[1], 1'b1, info);
    fresh_core("reset_core", 1'b1);
    program_case(info);
    wait_ns(1000);
    clear_expected();
    append_expected_mac(info, 1'b0, 1'b1);
    expected_prefix = expected_mac;
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_CASE, info.base, info.samples, 0);
    u_radio.start_stream(info.lead_in);

    // stall the MAC once a dozen bytes are through
    taken = 0;
    while (u_mac.received.size() < 12 && !u_radio.stream_done()) poll();
    if (u_mac.received.size() < 12) fail($sformatf("reset_core: case %s gave fewer than 12 MAC bytes", info.name));
    u_mac.mode = u_mac.MODE_HOLD;
    while (!u_mac.offer_pending && !u_radio.stream_done()) poll();
    u_radio.set_vga_gain(40);
    progress($sformatf("reset_core: core reset with %0d bytes taken and an offer pending, VGA at 40",
                       u_mac.received.size()));
    mac_ready_in_reset = 1'b1;
    core_reset_pulse(400, 1'b1, 1'b1);
    mac_ready_in_reset = 1'b0;
    if (u_mac.withdrawn_count == 0) fail("reset_core: no MAC offer was pending at the core reset");

    // bytes before the reset are a prefix of the frame
    foreach (u_mac.received[index]) begin
      if (index < expected_prefix.size() && u_mac.received[index].data != expected_prefix[index].data) begin
        fail($sformatf("reset_core: byte %0d before the reset is %02x, expected %02x", index,
                       u_mac.received[index].data, expected_prefix[index].data));
      end
    end
    progress($sformatf("reset_core: %0d bytes of %s before the reset match", u_mac.received.size(), info.name));
    u_mac.received.delete();
    expect_reset_outcome(last_release_ps, "reset_core", 1'b1);
    if (u_radio.gain_for(u_radio.next_undriven()) != 127) fail("reset_core: VGA not back at 127 after the reset");
    progress("reset_core: RESET record first and gain strobe 127 after the release");

    // the case again as from power-up
    run_case(case_names[1], 1'b0, 1'b1);
  endtask

  // lane reset in mid-frame, a packet from the first edge after it, then one after a common start
  task automatic lane_reset_case(int lane, case_t first, case_t second);
    string label;
    logic [7:0] bytes [$];
    logic [31:0] status;
    logic [31:0] faults;
    longint first_cycle;
    longint start;
    bit ok;
    expect_byte_t expected_prefix [$];

    label = $sformatf("reset_lane %s", pick(lane == LANE_I, "I", "Q"));
    fresh_core(label, 1'b1);
    program_case(first);
    wait_ns(1000);
    clear_expected();
    append_expected_mac(first, 1'b0, 1'b1);
    expected_prefix = expected_mac;
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_CASE, first.base, first.samples, 0);
    u_radio.start_stream(first.lead_in);

    // reset one lane once a dozen bytes are through
    while (u_mac.received.size() < 12 && !u_radio.stream_done()) poll();
    if (u_mac.received.size() < 12) begin
      fail($sformatf("%s: case %s gave fewer than 12 MAC bytes", label, first.name));
      return;
    end
    if (lane == LANE_I) adc_i_rst_n = 1'b0;
    else adc_q_rst_n = 1'b0;
    u_radio.disturbed = 1;
    u_radio.stop_stream();
    progress($sformatf("%s: lane reset with %0d bytes taken", label, u_mac.received.size()));
    program_case(second);

    // both valids restart so that the lane's first edge after the release takes the first sample
    u_radio.wait_stream_done();
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_CASE, second.base, second.samples, 0);
    u_radio.start_stream(0);
    start = u_radio.start_edge;
    wait (u_radio.edge_count[lane] >= start - 1);
    wait_until_ps(u_radio.lane_origin_ps + u_radio.lane_phase_ps[lane] + (start - 1) * u_radio.lane_period_ps
                  + u_radio.lane_period_ps / 2 + 1000);
    if (lane == LANE_I) adc_i_rst_n = 1'b1;
    else adc_q_rst_n = 1'b1;
    progress($sformatf("%s: lane reset released, case %s starts on the next edge", label, second.name));

    // the cut frame closes with LANE_FAULT
    collect_frame(300, bytes, status, first_cycle, ok);
    if (!ok) begin
      fail($sformatf("%s: no record for the frame cut by the lane reset", label));
    end else begin
      if (status_code(status) != CODE_LANE_FAULT || status_count(status) != bytes.size()) begin
        fail($sformatf("%s: cut frame gave %0d bytes and %s, expected LANE_FAULT with its byte count", label,
                       bytes.size(), status_text(status)));
      end
      foreach (bytes[index]) begin
        if (index < expected_prefix.size() && bytes[index] != expected_prefix[index].data) begin
          fail($sformatf("%s: cut frame byte %0d is %02x, expected %02x", label, index, bytes[index],
                         expected_prefix[index].data));
          break;
        end
      end
      progress($sformatf("%s: cut frame: %0d bytes OK, %s", label, bytes.size(), status_text(status)));
    end

    // a lane released with valid high waits for a new start, so nothing comes from this packet
    wait_symbols(20);
    reg_read(REG_STATUS, status);
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    wait_ns(20000);
    if (status[0] || u_mac.received.size() > 0) begin
      fail($sformatf("%s: the packet from the first edge after the lane reset was taken (paired %0d, %0d bytes)", label,
                     status[0], u_mac.received.size()));
    end else begin
      progress($sformatf("%s: the packet from the first edge after the release was not taken", label));
    end
    expect_quiet(label, 1, 1'b0);
    reg_read(REG_FAULTS, faults);
    if (faults[15:0] == 16'h0) fail($sformatf("%s: FAULTS shows no lane fault after the lane reset", label));

    // next packet after a common start
    replay_case(second, $sformatf("%s: case %s after a common start", label, second.name), 64, 1'b1);
  endtask

  // the Q lane takes the third case after its common start, if one is named
  task automatic test_reset_lane();
    case_t first;
    case_t second;
    case_t third;
    u_radio.clear_samples();
    load_case(case_names[0], 1'b1, first);
    load_case(case_names[1], 1'b1, second);
    third = second;
    if (case_names.size() > 2) load_case(case_names[2], 1'b1, third);
    lane_reset_case(LANE_I, first, second);
    lane_reset_case(LANE_Q, first, third);
    lane_reset_sweep();
  endtask

  // One lane held in reset while the other streams. The lane clocks rise together, 4 ns after a core
  // edge, so that a reset of I and a reset of Q meet the same clock phases. Returns the words that the
  // join discarded and the lane faults it counted.
  task automatic lane_hold_trial(int lane, longint hold_ps, output int discarded, output int faults);
    logic [31:0] marks;
    logic [31:0] counts;
    longint anchor_ps;
    longint phase_ps;
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    anchor_ps = core_first_ps + (now_ps() + 3_000_000 - core_first_ps) / core_period_ps * core_period_ps;
    phase_ps = (anchor_ps + 4000 - u_radio.lane_origin_ps) % u_radio.lane_period_ps;
    u_radio.set_phase(LANE_I, phase_ps);
    u_radio.set_phase(LANE_Q, phase_ps);
    start_pattern(PAIRING_LEVEL, 16);
    wait_ns(1500);
    reg_read(REG_FAULTS, marks);

    // reset 3 ns after a lane edge, release after the hold
    wait_until_ps(anchor_ps + 7000);
    if (lane == LANE_I) adc_i_rst_n = 1'b0;
    else adc_q_rst_n = 1'b0;
    u_radio.disturbed = 1;
    wait_until_ps(anchor_ps + 7000 + hold_ps);
    if (lane == LANE_I) adc_i_rst_n = 1'b1;
    else adc_q_rst_n = 1'b1;

    // let the other lane run on, then stop both and let the counts settle
    wait_ns(500);
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    wait_ns(1500);
    reg_read(REG_FAULTS, counts);
    discarded = int'(counts[31:16] - marks[31:16]);
    faults = int'(counts[15:0] - marks[15:0]);
  endtask

  // The other lane's FIFO fills during the hold, and that lane stops when a write meets it full
  // unless the join has begun to discard its words in time, which it does once the reset lane's read
  // side leaves its synchronizer. The holds straddle that point, and each must give the same counts
  // for either lane, since nothing in the design favours one.
  task automatic lane_reset_sweep();
    localparam int HOLDS = 13;
    localparam longint FIRST_HOLD_PS = 245000;
    localparam longint HOLD_STEP_PS = 5000;
    localparam int FIFO_WORDS = 16;
    int discarded [2];
    int faults [2];
    int stopped;
    int running;
    int differ;

    fresh_core("reset_lane sweep", 1'b1);
    write_defaults();
    wait_ns(1000);
    stopped = 0;
    running = 0;
    differ = 0;
    for (int step = 0; step < HOLDS; step++) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_hold_trial(lane, FIRST_HOLD_PS + step * HOLD_STEP_PS, discarded[lane], faults[lane]);
      end
      if (discarded[LANE_I] != discarded[LANE_Q] || faults[LANE_I] != faults[LANE_Q]) begin
        fail($sformatf("reset_lane sweep: hold of %0d ns: I reset gives %0d discards and %0d faults, Q reset %0d and %0d",
                       (FIRST_HOLD_PS + step * HOLD_STEP_PS) / 1000, discarded[LANE_I], faults[LANE_I],
                       discarded[LANE_Q], faults[LANE_Q]));
        differ++;
      end
      // a stopped lane leaves no more than its full FIFO to discard
      if (discarded[LANE_I] > FIFO_WORDS || discarded[LANE_Q] > FIFO_WORDS) running++;
      if (discarded[LANE_I] <= FIFO_WORDS || discarded[LANE_Q] <= FIFO_WORDS) stopped++;
      progress($sformatf("reset_lane sweep: hold of %0d ns: %0d words discarded after an I reset, %0d after a Q reset",
                         (FIRST_HOLD_PS + step * HOLD_STEP_PS) / 1000, discarded[LANE_I], discarded[LANE_Q]));
    end
    if (stopped == 0 || running == 0) begin
      fail($sformatf("reset_lane sweep: the streaming lane stopped after %0d of %0d holds, so the holds miss the point where its FIFO fills",
                     stopped, HOLDS));
    end else if (differ == 0) begin
      progress($sformatf("reset_lane sweep: %0d holds, the streaming lane stopped after %0d, same counts for either lane",
                         HOLDS, stopped));
    end
    u_radio.set_phase(LANE_I, 0);
    u_radio.set_phase(LANE_Q, 7300);
  endtask

  // hclk reset alone in mid-traffic: defaults return, the first transfer after it lands, the core follows
  task automatic hclk_sequence(int writes);
    logic [31:0] value;
    bit write_error;
    bit read_error;
    bit paired;
    string label;
    int window;

    label = $sformatf("reset_hclk, %0d write%s", writes, pick(writes == 1, "", "s"));
    fresh_core(label, 1'b1);
    write_defaults();
    reg_write(REG_AGC_TARGET, 32'd163);
    window = 16;
    if (writes == 2) begin
      wait_ns(2000);
      reg_write(REG_ACCUM, 32'd12);
      window = 12;
    end
    wait_ns(1000);
    start_pattern(PATTERN_LEVEL, 16);
    check_steady({label, ": programmed"}, PATTERN_LEVEL, 163, window, 1'b1, paired);
    if (!paired) fail({label, ": lanes not paired"});

    // core reset alone: the bundle is sent again
    core_reset_pulse(400, 1'b1, 1'b1);
    expect_reset_outcome(last_release_ps, label, 1'b1);
    restart_pattern_and_check({label, ": after core reset"}, PATTERN_LEVEL, 163, window);

    // hresetn alone in mid-traffic, with a write that must not be taken
    wait_ns(3170);
    hresetn = 1'b0;
    reg_write(REG_DETECT, 32'h0000_5A03);
    repeat (2) @(posedge hclk);
    #1000;
    hresetn = 1'b1;
    u_ahb.write_then_read(REG_ACCUM, 32'd8, value, write_error, read_error);
    if (write_error || read_error || value !== 32'd8) begin
      fail($sformatf("%s: first transfer after hresetn: write error %0d, read error %0d, read 0x%08x", label,
                     write_error, read_error, value));
    end else begin
      progress($sformatf("%s: write and read back in the first cycles after hresetn: 0x%08x", label, value));
    end
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {label, ": ID"});
    expect_reg(REG_DETECT, DETECT_DEFAULT, 32'h0003_FF0F, {label, ": DETECT default"});
    expect_reg(REG_AGC_TARGET, AGC_TARGET_DEFAULT, 32'h0000_03FF, {label, ": AGC_TARGET default"});
    expect_reg(REG_AGC_LIMITS, AGC_LIMITS_DEFAULT, 32'h00FF_7F7F, {label, ": AGC_LIMITS default"});
    restart_pattern_and_check({label, ": after hresetn"}, PATTERN_LEVEL, 139, 8);

    // and a core reset after it
    core_reset_pulse(400, 1'b1, 1'b1);
    expect_reset_outcome(last_release_ps, label, 1'b1);
    restart_pattern_and_check({label, ": core reset after hresetn"}, PATTERN_LEVEL, 139, 8);
    expect_reg(REG_ACCUM, 32'd8, 32'h0000_001F, {label, ": ACCUM"});
  endtask

  task automatic test_reset_hclk();
    logic [31:0] value;
    bit write_error;
    bit read_error;
    hclk_sequence(1);
    hclk_sequence(2);

    // programmed settings in force
    run_case(case_names[0], 1'b1, 1'b1);

    // hresetn alone on a fresh core: the core takes the reset values
    fresh_core("reset_hclk", 1'b1);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1000;
    hresetn = 1'b1;
    u_ahb.write_then_read(REG_ACCUM, 32'd5, value, write_error, read_error);
    if (write_error || read_error || value !== 32'd5) begin
      fail($sformatf("reset_hclk: first transfer after hresetn: write error %0d, read error %0d, read 0x%08x",
                     write_error, read_error, value));
    end
    reg_write(REG_ACCUM, ACCUM_DEFAULT);
    expect_reg(REG_DETECT, DETECT_DEFAULT, 32'h0003_FF0F, "reset_hclk: DETECT default");
    expect_reg(REG_AGC_TARGET, AGC_TARGET_DEFAULT, 32'h0000_03FF, "reset_hclk: AGC_TARGET default");
    expect_reg(REG_AGC_LIMITS, AGC_LIMITS_DEFAULT, 32'h00FF_7F7F, "reset_hclk: AGC_LIMITS default");
    run_case(case_names[1], 1'b0, 1'b0);
  endtask

  // extra or missing forwarded-clock edge on one lane, returned once it has happened
  task automatic inject_slip(int lane, bit extra);
    int count;
    count = u_radio.slip_count[lane];
    if (extra) u_radio.extra_edge(lane);
    else u_radio.stop_clock(lane, 1);
    wait (u_radio.slip_count[lane] != count);
  endtask

  // Both registers must show the fault by a read whose address phase ends 25 core cycles and then 32 hclk
  // cycles after the event. One snapshot can show the lanes unpaired before the count has risen. A mismatch
  // at a common start pairs the lanes again within a few cycles, so no read need show them unpaired.
  task automatic expect_lane_fault(string label, string event_name, longint event_ps, logic [31:0] faults_before,
                                   bit unpaired_seen);
    logic [31:0] status;
    logic [31:0] faults;
    longint bound_ps;
    longint address_ps;
    longint unpaired_ps;
    longint counted_ps;
    bound_ps = event_ps + SLIP_CYCLES * core_period_ps + SNAPSHOT_HCLK * hclk_period_ps;
    unpaired_ps = unpaired_seen ? -1 : 0;
    counted_ps = -1;
    do begin
      if (unpaired_ps < 0) begin
        reg_read(REG_STATUS, status);
        address_ps = now_ps() - hclk_period_ps / 2;
        if (!status[0]) unpaired_ps = address_ps;
      end
      if (counted_ps < 0) begin
        reg_read(REG_FAULTS, faults);
        address_ps = now_ps() - hclk_period_ps / 2;
        if (faults[15:0] != faults_before[15:0]) counted_ps = address_ps;
      end
    end while ((unpaired_ps < 0 || counted_ps < 0) && address_ps < bound_ps);
    if (unpaired_ps < 0) begin
      fail($sformatf("%s: lanes still paired in a read %0d ns after %s, bound %0d ns", label,
                     (address_ps - event_ps) / 1000, event_name, (bound_ps - event_ps) / 1000));
    end else if (counted_ps < 0 || faults[15:0] - faults_before[15:0] != 16'd1) begin
      fail($sformatf("%s: lane_faults rose by %0d within %0d ns of %s, expected 1", label,
                     faults[15:0] - faults_before[15:0], (bound_ps - event_ps) / 1000, event_name));
    end else if (unpaired_seen) begin
      progress($sformatf("%s: STATUS unpaired %0d ns and lane_faults one higher %0d ns after %s (bound %0d ns)",
                         label, (unpaired_ps - event_ps) / 1000, (counted_ps - event_ps) / 1000, event_name,
                         (bound_ps - event_ps) / 1000));
    end else begin
      progress($sformatf("%s: lane_faults one higher %0d ns after %s (bound %0d ns)", label,
                         (counted_ps - event_ps) / 1000, event_name, (bound_ps - event_ps) / 1000));
    end
  endtask

  task automatic expect_slip_report(string label, int lane, logic [31:0] faults_before);
    expect_lane_fault(label, "the slip", u_radio.slip_ps[lane], faults_before, 1'b1);
  endtask

  // I/Q pairing after a lane or core reset released at a given phase of the I clock
  task automatic pairing_event(string label, int lane_reset, int release_eighth);
    bit paired;
    longint start;
    if (lane_reset >= 0) begin
      // the converter stops both valids and restarts them on the first edge after the release
      if (lane_reset == LANE_I) adc_i_rst_n = 1'b0;
      else adc_q_rst_n = 1'b0;
      u_radio.disturbed = 1;
      u_radio.stop_stream();
      wait_until_ps(now_ps() + 5 * u_radio.lane_period_ps);
      u_radio.wait_stream_done();
      start_pattern(PAIRING_LEVEL, 0);
      start = u_radio.start_edge;
      wait (u_radio.edge_count[LANE_I] >= start - 1);
      wait_until_ps(u_radio.lane_origin_ps + (start - 1) * u_radio.lane_period_ps
                    + release_eighth * u_radio.lane_period_ps / 8 + 500);
      if (lane_reset == LANE_I) adc_i_rst_n = 1'b1;
      else adc_q_rst_n = 1'b1;
    end else begin
      // the converter does not see a core reset and keeps both valids high
      @(posedge core_clk);
      #1000;
      core_rst_n = 1'b0;
      u_radio.disturbed = 1;
      wait_ns(300);
      @(posedge adc_i_clk);
      wait_until_ps(now_ps() + release_eighth * u_radio.lane_period_ps / 8 + 500);
      u_radio.strobes.delete();
      u_mac.received.delete();
      core_rst_n = 1'b1;
      last_release_ps = now_ps();
      expect_reset_outcome(last_release_ps, label, 1'b1);
    end

    // paired correctly or waiting for a common start, never misaligned
    check_steady({label, ": after the release"}, PAIRING_LEVEL, -1, PAIRING_WINDOW, 1'b0, paired);
    if (!paired) progress($sformatf("%s: lanes wait for a common start", label));
    restart_pattern_and_check({label, ": after a common start"}, PAIRING_LEVEL, -1, PAIRING_WINDOW);
  endtask

  // Words left unpaired are counted exactly: every word a lane writes is paired, discarded or still
  // queued, and the marks are taken with both lanes stopped and drained.
  longint      discard_words [2];
  logic [31:0] discard_samples;
  logic [31:0] discard_faults;

  task automatic discard_mark();
    wait_ns(2000);
    reg_read(REG_SAMPLES, discard_samples);
    reg_read(REG_FAULTS, discard_faults);
    discard_words = u_radio.words_sent;
  endtask

  task automatic discard_check(string label);
    logic [31:0] samples;
    logic [31:0] faults;
    longint sent;
    longint expected;
    longint counted;
    wait_ns(2000);
    reg_read(REG_SAMPLES, samples);
    reg_read(REG_FAULTS, faults);
    sent = u_radio.words_sent[LANE_I] - discard_words[LANE_I] + u_radio.words_sent[LANE_Q] - discard_words[LANE_Q];
    expected = sent - 2 * longint'(samples - discard_samples);
    counted = longint'(faults[31:16]) - longint'(discard_faults[31:16]);
    if (counted != expected) begin
      fail($sformatf("%s: %0d words discarded, %0d sent less %0d pairs gives %0d", label, counted, sent,
                     samples - discard_samples, expected));
    end else begin
      progress($sformatf("%s: %0d and %0d words sent, %0d paired, %0d discarded as counted, %0d lane faults", label,
                         u_radio.words_sent[LANE_I] - discard_words[LANE_I],
                         u_radio.words_sent[LANE_Q] - discard_words[LANE_Q], 2 * (samples - discard_samples), counted,
                         faults[15:0] - discard_faults[15:0]));
    end
  endtask

  // An extra edge on the I clock shifts that lane by a sample. The join reports it as a slip, and the
  // words after it are discarded until the next common start, which pairs without a fault.
  task automatic extra_edge_check();
    logic [31:0] faults;
    bit paired;
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    discard_mark();
    start_pattern(PAIRING_LEVEL, 16);
    wait_symbols(6);
    inject_slip(LANE_I, 1'b1);
    progress("pairing: extra edge on the I clock");
    expect_slip_report("pairing: extra edge", LANE_I, discard_faults);

    // next common start
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    start_pattern(PAIRING_LEVEL, 16);
    check_steady("pairing: common start after an extra edge", PAIRING_LEVEL, -1, PAIRING_WINDOW, 1'b1, paired);
    if (!paired) fail("pairing: lanes not paired after a common start");
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    discard_check("pairing: extra edge");
    reg_read(REG_FAULTS, faults);
    if (faults[15:0] - discard_faults[15:0] != 16'd1) begin
      fail($sformatf("pairing: %0d lane faults from an extra edge and a common start, expected 1",
                     faults[15:0] - discard_faults[15:0]));
    end
  endtask

  // Lane reset pin low from fall_ps to rise_ps, with valid stopped on both lanes from the next sample.
  // Both lanes start the pattern again gap samples after the first edge that each takes after the rise.
  task automatic lane_pulse_restart(int lane, longint fall_ps, longint rise_ps, int gap);
    longint first_edge;
    longint end_edge;
    longint ended_ps;

    wait_until_ps(fall_ps);
    if (lane == LANE_I) adc_i_rst_n = 1'b0;
    else adc_q_rst_n = 1'b0;
    u_radio.disturbed = 1;
    u_radio.stop_stream();

    // start edge, and the time by which both lanes have driven the stream's end
    first_edge = (u_radio.edge_count[LANE_I] < u_radio.edge_count[LANE_Q]) ? u_radio.edge_count[LANE_I]
                 : u_radio.edge_count[LANE_Q];
    while (u_radio.edge_pin_ps(LANE_I, first_edge) <= rise_ps || u_radio.edge_pin_ps(LANE_Q, first_edge) <= rise_ps) begin
      first_edge++;
    end
    first_edge += gap;
    end_edge = u_radio.start_edge + u_radio.stream_length;
    ended_ps = u_radio.edge_pin_ps(LANE_I, end_edge);
    if (u_radio.edge_pin_ps(LANE_Q, end_edge) > ended_ps) ended_ps = u_radio.edge_pin_ps(LANE_Q, end_edge);
    ended_ps += 1000;

    if (ended_ps < rise_ps) begin
      wait_until_ps(ended_ps);
      start_pattern_on(first_edge);
    end
    wait_until_ps(rise_ps);
    if (lane == LANE_I) adc_i_rst_n = 1'b1;
    else adc_q_rst_n = 1'b1;
    if (ended_ps >= rise_ps) begin
      wait_until_ps(ended_ps);
      start_pattern_on(first_edge);
    end
  endtask

  // pairing pattern from a given lane edge, once both lanes have driven the edge before the next
  task automatic start_pattern_on(longint first_edge);
    longint newest;
    newest = (u_radio.edge_count[LANE_I] > u_radio.edge_count[LANE_Q]) ? u_radio.edge_count[LANE_I]
             : u_radio.edge_count[LANE_Q];
    if (first_edge < newest + 2) fail($sformatf("pairing: common start at edge %0d is too close to edge %0d", first_edge,
                                                newest));
    start_pattern(PAIRING_LEVEL, int'(first_edge - newest - 2));
  endtask

  // End the session, hold valid low on both lanes for 8 samples, then start a session of length samples.
  // With place_ps at 0 or more, the session ends on the edge, of the next eleven, that puts the Q edge of
  // the start closest to place_ps after a core edge. Returns the start's edge.
  task automatic pause_then_start(longint length, longint place_ps, output longint start);
    longint end_edge;
    longint best_error;
    longint error;
    longint ended_ps;
    longint newest;

    end_edge = ((u_radio.edge_count[LANE_I] > u_radio.edge_count[LANE_Q]) ? u_radio.edge_count[LANE_I]
                : u_radio.edge_count[LANE_Q]) + 2;
    if (place_ps >= 0) begin
      best_error = core_period_ps;
      for (longint candidate = end_edge; candidate < end_edge + 11; candidate++) begin
        error = (u_radio.edge_pin_ps(LANE_Q, candidate + 8) - core_first_ps) % core_period_ps - place_ps;
        if (error < 0) error = -error;
        if (error < best_error) begin
          best_error = error;
          start = candidate;
        end
      end
      end_edge = start;
    end
    u_radio.end_stream_at(end_edge - u_radio.start_edge);

    // new session after 8 edges with valid low
    ended_ps = u_radio.edge_pin_ps(LANE_I, end_edge);
    if (u_radio.edge_pin_ps(LANE_Q, end_edge) > ended_ps) ended_ps = u_radio.edge_pin_ps(LANE_Q, end_edge);
    wait_until_ps(ended_ps + 1000);
    newest = (u_radio.edge_count[LANE_I] > u_radio.edge_count[LANE_Q]) ? u_radio.edge_count[LANE_I]
             : u_radio.edge_count[LANE_Q];
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_PATTERN, 0, length, PAIRING_LEVEL);
    u_radio.start_stream(int'(end_edge + 8 - newest - 2));
    start = u_radio.start_edge;
  endtask

  // One lane fault for the reset, and the lanes paired as the bench model at the common start after it
  task automatic lane_pulse_outcome(string label, string event_name, longint event_ps, logic [31:0] faults_before);
    logic [31:0] faults;
    bit paired;
    expect_lane_fault(label, event_name, event_ps, faults_before, 1'b0);
    check_steady({label, ": common start"}, PAIRING_LEVEL, -1, PAIRING_WINDOW, 1'b1, paired);
    if (!paired) fail($sformatf("%s: lanes not paired after the common start", label));
    reg_read(REG_FAULTS, faults);
    if (faults[15:0] - faults_before[15:0] != 16'd1) begin
      fail($sformatf("%s: %0d lane faults from the reset and the common start, expected 1", label,
                     faults[15:0] - faults_before[15:0]));
    end
  endtask

  // stopped lanes, the fault count, then the pattern from a common start
  task automatic lane_pulse_setup(output logic [31:0] faults);
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    wait_ns(300);
    reg_read(REG_FAULTS, faults);
    start_pattern(PAIRING_LEVEL, 16);
  endtask

  // Q reset pin low for 5.1 ns from 5.1 ns after the core edge that follows the Q edge of a session sample.
  // No core edge sees the pin low.
  task automatic short_reset_trial(longint sample, int gap);
    string label;
    logic [31:0] faults;
    longint edge_ps;
    longint fall_ps;

    lane_pulse_setup(faults);
    edge_ps = sample_edge_ps(LANE_Q, sample);
    fall_ps = edge_ps + core_lead_ps(edge_ps) + 5100;
    label = $sformatf("pairing: Q reset of 5.1 ns at sample %0d", sample);
    lane_pulse_restart(LANE_Q, fall_ps, fall_ps + 5100, gap);
    progress($sformatf("%s, %0d ps after its Q edge, common start %0d samples after the rise", label, fall_ps - edge_ps,
                       gap));
    lane_pulse_outcome(label, "the pulse", fall_ps, faults);
  endtask

  // I reset pin low 3 ns after the Q edge of the common start's sample, or of the sample after it, which is
  // then also valid. Q leads I by 7.5 ns, so the Q lane writes the start word and the I lane does not.
  task automatic start_word_trial(int after, int hold_cycles, int gap);
    string label;
    logic [31:0] faults;
    longint start;
    longint fall_ps;

    label = $sformatf("pairing: I reset of %0d lane cycles %s", hold_cycles,
                      pick(after == 0, "at a common start", "a sample after a common start"));
    lane_pulse_setup(faults);
    wait_until_ps(sample_edge_ps(LANE_I, 24));
    pause_then_start(after + 1, -1, start);
    fall_ps = u_radio.edge_pin_ps(LANE_Q, start + after) + 3000;
    lane_pulse_restart(LANE_I, fall_ps, fall_ps + hold_cycles * u_radio.lane_period_ps, gap);
    progress($sformatf("%s, common start %0d samples after the rise", label, gap));
    lane_pulse_outcome(label, "the lane reset", fall_ps, faults);
  endtask

  // I reset pin low for 5.1 ns from 5.1 ns after a core edge, with the Q edge of a common start place_ps
  // after that core edge
  task automatic short_start_trial(longint place_ps, int gap);
    string label;
    logic [31:0] faults;
    longint start;
    longint edge_ps;
    longint fall_ps;

    lane_pulse_setup(faults);
    wait_until_ps(sample_edge_ps(LANE_I, 24));
    pause_then_start(1, place_ps, start);
    edge_ps = u_radio.edge_pin_ps(LANE_Q, start);
    fall_ps = edge_ps - (edge_ps - core_first_ps) % core_period_ps + 5100;
    label = $sformatf("pairing: I reset of 5.1 ns %0d ps after the Q edge of a common start", fall_ps - edge_ps);
    lane_pulse_restart(LANE_I, fall_ps, fall_ps + 5100, gap);
    progress($sformatf("%s, common start %0d samples after the rise", label, gap));
    lane_pulse_outcome(label, "the pulse", fall_ps, faults);
  endtask

  // Lane resets that no core edge sees low, and resets at a common start, which leave the other lane's start
  // word. Each must count one lane fault, and the lanes must pair at the next common start.
  task automatic short_lane_resets();
    // Q pulses early in a session and in mid-session
    for (longint sample = 4; sample <= 14; sample++) short_reset_trial(sample, 6 + int'(sample % 4));
    for (longint sample = 40; sample < 48; sample++) short_reset_trial(sample, 6 + int'(sample % 4));

    // I resets with the Q edges 7.5 ns ahead of I
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    u_radio.set_phase(LANE_I, LANE_SKEW_PS);
    u_radio.set_phase(LANE_Q, 0);
    wait_ns(200);
    start_word_trial(0, 2, 6);
    start_word_trial(0, 8, 9);
    start_word_trial(1, 3, 7);
    start_word_trial(1, 5, 8);
    short_start_trial(2000, 6);
    short_start_trial(4000, 9);
  endtask

  task automatic test_pairing();
    case_t info;
    bit paired;
    u_radio.clear_samples();
    load_case(case_names[0], 1'b0, info);
    fresh_core("pairing", 1'b1);
    program_case(info);
    reg_write(REG_ACCUM, PAIRING_WINDOW);
    wait_ns(1000);

    // Q clock phase swept over the converter's bound, either lane first
    for (longint skew_ps = -LANE_SKEW_PS; skew_ps <= LANE_SKEW_PS; skew_ps += LANE_SKEW_PS / 4) begin
      u_radio.stop_stream();
      u_radio.wait_stream_done();
      u_radio.set_phase(LANE_I, (skew_ps < 0) ? -skew_ps : 0);
      u_radio.set_phase(LANE_Q, (skew_ps < 0) ? 0 : skew_ps);
      wait_ns(200);
      start_pattern(PAIRING_LEVEL, 16);
      check_steady($sformatf("pairing: Q clock %0d ps after I", skew_ps), PAIRING_LEVEL, -1, PAIRING_WINDOW, 1'b1,
                   paired);
      if (!paired) fail("pairing: lanes not paired after a common start");
    end

    // resets released at several phases of the I clock
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    u_radio.set_phase(LANE_I, 0);
    u_radio.set_phase(LANE_Q, LANE_SKEW_PS);
    start_pattern(PAIRING_LEVEL, 16);
    wait_symbols(20);
    for (int eighth = 0; eighth < 8; eighth += 2) begin
      pairing_event($sformatf("pairing: core reset released at %0d/8", eighth), -1, eighth);
      pairing_event($sformatf("pairing: I lane reset released at %0d/8", eighth + 1), LANE_I, eighth + 1);
      pairing_event($sformatf("pairing: Q lane reset released at %0d/8", eighth), LANE_Q, eighth);
    end

    // one lane clock stopped for 48 samples, an extra edge on the other
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    discard_mark();
    start_pattern(PAIRING_LEVEL, 16);
    wait_symbols(4);
    u_radio.stop_clock(LANE_Q, 48);
    progress("pairing: Q clock stopped for 48 samples");
    check_steady("pairing: Q clock stopped", PAIRING_LEVEL, -1, PAIRING_WINDOW, 1'b0, paired);
    if (paired) fail("pairing: lanes still paired after a 48-sample stop of the Q clock");
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    discard_check("pairing: Q clock stopped");
    restart_pattern_and_check("pairing: Q clock stopped", PAIRING_LEVEL, -1, PAIRING_WINDOW);
    extra_edge_check();
    short_lane_resets();
  endtask

  // end the stream and wait for the lanes' last words, in steps of a lane period rather than the coarse poll
  task automatic end_stream();
    u_radio.stop_stream();
    while (!u_radio.stream_done()) wait_until_ps(now_ps() + u_radio.lane_period_ps);
  endtask

  // pin time of the current session's sample on one lane
  function automatic longint sample_edge_ps(int lane, longint sample);
    return u_radio.edge_pin_ps(lane, u_radio.start_edge + sample);
  endfunction

  // time from a pin edge to the next rising core edge, while core_clk runs without jitter
  function automatic longint core_lead_ps(longint time_ps);
    return core_period_ps - (time_ps - core_first_ps) % core_period_ps;
  endfunction

  // Both lanes stream noise at one rate, skew and jitter, with no lane fault, and a slip then ends the session.
  // No frame is open, so no record may come.
  task automatic drift_then_slip(string name, longint num, longint den, longint skew_ps, bit jitter, longint samples,
                                 int lane, bit extra);
    string label;
    logic [31:0] status;
    logic [31:0] faults;
    logic [31:0] faults_after;
    label = $sformatf("slip: %s, Q %0.1f ns %s I%s", name, real'((skew_ps < 0) ? -skew_ps : skew_ps) / 1000.0,
                      pick(skew_ps < 0, "before", "after"), pick(jitter, ", jitter", ""));
    end_stream();
    u_radio.set_lane_rate(num, den);
    u_radio.set_phase(LANE_I, (skew_ps < 0) ? -skew_ps : 0);
    u_radio.set_phase(LANE_Q, (skew_ps < 0) ? 0 : skew_ps);
    u_radio.lane_jitter_ps = jitter ? LANE_JITTER_PS : 0;
    core_jitter_ps = jitter ? CORE_JITTER_PS : 0;
    wait_ns(300);
    u_mac.received.delete();
    reg_read(REG_FAULTS, faults);
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_NOISE, 0, 64'h7FFF_FFFF, DRIFT_NOISE);
    u_radio.start_stream(16);

    // A false report leaves the lanes unpaired until the next common start, so one look at the end will do.
    wait_until_ps(sample_edge_ps(LANE_I, samples));
    reg_read(REG_STATUS, status);
    reg_read(REG_FAULTS, faults_after);
    if (!status[0] || faults_after[15:0] != faults[15:0]) begin
      fail($sformatf("%s: %0d lane faults and the lanes %s after %0d samples without a slip", label,
                     faults_after[15:0] - faults[15:0], pick(status[0], "paired", "unpaired"), samples));
    end else begin
      progress($sformatf("%s: %0d samples paired with no lane fault", label, samples));
    end

    inject_slip(lane, extra);
    progress($sformatf("%s: %s edge on %s", label, pick(extra, "extra", "missing"), pick(lane == LANE_I, "I", "Q")));
    expect_slip_report(label, lane, faults_after);
    end_stream();
    u_radio.lane_jitter_ps = 0;
    core_jitter_ps = 0;
    expect_quiet(label, 1, 1'b0);
  endtask

  // A slip in mid-frame closes the frame with LANE_FAULT and its bytes so far. Each frame begins at a
  // common start after the previous slip, so its first bytes show that the lanes paired again.
  task automatic slip_in_frame(case_t info, int lane, bit extra);
    string label;
    logic [7:0] bytes [$];
    logic [31:0] status;
    logic [31:0] faults;
    longint first_cycle;
    longint slip_ps;
    longint record_ps;
    int taken;
    bit ok;
    expect_byte_t expected_prefix [$];

    label = $sformatf("slip: %s edge on %s in mid-frame", pick(extra, "extra", "missing"), pick(lane == LANE_I, "I", "Q"));
    end_stream();
    expect_quiet(label, 1, 1'b0);
    clear_expected();
    append_expected_mac(info, 1'b0, 1'b1);
    expected_prefix = expected_mac;
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_CASE, info.base, info.samples, 0);
    u_radio.start_stream(info.lead_in);

    while (u_mac.received.size() < SLIP_FRAME_BYTES && !u_radio.stream_done()) wait_ns(500);
    if (u_mac.received.size() < SLIP_FRAME_BYTES) begin
      fail($sformatf("%s: case %s gave fewer than %0d MAC bytes", label, info.name, SLIP_FRAME_BYTES));
      return;
    end
    reg_read(REG_FAULTS, faults);
    taken = u_mac.received.size();
    inject_slip(lane, extra);
    slip_ps = u_radio.slip_ps[lane];
    progress($sformatf("%s: slip with %0d bytes taken", label, taken));
    expect_slip_report(label, lane, faults);

    // the frame closes with LANE_FAULT, within the detection time and the record's pipeline
    wait_ns(1000);
    collect_frame(50, bytes, status, first_cycle, ok);
    if (!ok) begin
      fail($sformatf("%s: no record for the frame cut by the slip", label));
      return;
    end
    record_ps = core_first_ps + frame_last_cycle * core_period_ps;
    if (status_code(status) != CODE_LANE_FAULT || status_count(status) != bytes.size()) begin
      fail($sformatf("%s: cut frame gave %0d bytes and %s, expected LANE_FAULT with its byte count", label,
                     bytes.size(), status_text(status)));
    end else if (record_ps - slip_ps > (SLIP_CYCLES + RECORD_CYCLES) * core_period_ps) begin
      fail($sformatf("%s: record ends %0d core cycles after the slip, bound %0d", label,
                     (record_ps - slip_ps) / core_period_ps, SLIP_CYCLES + RECORD_CYCLES));
    end
    foreach (bytes[index]) begin
      if (index >= expected_prefix.size() || bytes[index] != expected_prefix[index].data) begin
        fail($sformatf("%s: cut frame byte %0d is %02x, not the frame's", label, index, bytes[index]));
        break;
      end
    end
    progress($sformatf("%s: %0d bytes as the model, %s, record ends %0.1f core cycles after the slip", label,
                       bytes.size(), status_text(status), real'(record_ps - slip_ps) / real'(core_period_ps)));

    // nothing more from this session
    end_stream();
    expect_quiet(label, 2, 1'b0);
  endtask

  // Session length from at_least on whose I edge after a slip on the third-last sample comes closest to
  // PAUSE_SLIP_LEAD_PS before a core edge. Any 11 samples at 20:11 visit phases 1.136 ns apart.
  function automatic longint pause_slip_length(longint at_least);
    longint best;
    longint best_error;
    longint error;
    best = at_least;
    best_error = core_period_ps;
    for (longint length = at_least; length < at_least + 11; length++) begin
      error = core_lead_ps(sample_edge_ps(LANE_I, length - PAUSE_SLIP_BEFORE + 1)) - PAUSE_SLIP_LEAD_PS;
      if (error < 0) error = -error;
      if (error < best_error) begin
        best = length;
        best_error = error;
      end
    end
    return best;
  endfunction

  // Missing edge: the edge of the sample is left out. Extra edge: one more edge after the sample's, which
  // takes the next sample a second time.
  task automatic slip_at_sample(int lane, bit extra, longint sample);
    int count;
    count = u_radio.slip_count[lane];
    if (extra) begin
      wait_until_ps(sample_edge_ps(lane, sample) + 1000);
      u_radio.extra_edge(lane);
    end else begin
      wait_until_ps(sample_edge_ps(lane, sample - 1) + 1000);
      u_radio.stop_clock(lane, 1);
    end
    wait (u_radio.slip_count[lane] != count);
  endtask

  // End the session with a slip on its third-last sample, start the case after a common pause of
  // PAUSE_SAMPLES, and expect lane_faults to hold until that start and to rise by one after it.
  task automatic pause_slip(string label, case_t info, int lane, bit extra, longint at_least);
    logic [31:0] faults;
    logic [31:0] status;
    longint length;
    longint slip_ps;
    longint start_ps;
    longint quiet_ps;
    longint address_ps;

    length = pause_slip_length(at_least);
    u_radio.end_stream_at(length);
    wait_until_ps(sample_edge_ps(LANE_I, length - PAUSE_SLIP_BEFORE - 8));
    reg_read(REG_FAULTS, faults);
    slip_at_sample(lane, extra, length - PAUSE_SLIP_BEFORE);
    slip_ps = u_radio.slip_ps[lane];
    progress($sformatf("%s: %s edge on %s at sample %0d of %0d, the I edge after it %0d ps before a core edge",
                       label, pick(extra, "extra", "missing"), pick(lane == LANE_I, "I", "Q"),
                       length - PAUSE_SLIP_BEFORE, length,
                       core_lead_ps(sample_edge_ps(LANE_I, length - PAUSE_SLIP_BEFORE + 1))));

    // Both lanes have written their last words once both have taken the edge after the last sample.
    wait_until_ps(((sample_edge_ps(LANE_I, length) > sample_edge_ps(LANE_Q, length)) ? sample_edge_ps(LANE_I, length)
                   : sample_edge_ps(LANE_Q, length)) + 1000);
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_CASE, info.base, info.samples, 0);
    u_radio.start_stream(PAUSE_SAMPLES - 2);
    start_ps = sample_edge_ps(LANE_I, 0);

    // The last read before the start must come after the detection time and the snapshot's delay.
    quiet_ps = slip_ps + SLIP_CYCLES * core_period_ps + SNAPSHOT_HCLK * hclk_period_ps;
    wait_until_ps(start_ps - 4 * hclk_period_ps);
    reg_read(REG_FAULTS, status);
    address_ps = now_ps() - hclk_period_ps / 2;
    if (address_ps < quiet_ps || address_ps > start_ps) begin
      fail($sformatf("%s: last read before the common start %0d ns after the slip, outside %0d to %0d ns", label,
                     (address_ps - slip_ps) / 1000, (quiet_ps - slip_ps) / 1000, (start_ps - slip_ps) / 1000));
    end else if (status[15:0] != faults[15:0]) begin
      fail($sformatf("%s: lane_faults rose by %0d before the next common start", label, status[15:0] - faults[15:0]));
    end else begin
      progress($sformatf("%s: lane_faults unchanged %0d ns after the slip, %0d ns before the next common start",
                         label, (address_ps - slip_ps) / 1000, (start_ps - address_ps) / 1000));
    end
    expect_lane_fault(label, "the common start", start_ps, faults, 1'b0);

    // the new session pairs a few cycles after the mismatch
    wait_ns(500);
    reg_read(REG_STATUS, status);
    if (!status[0]) fail($sformatf("%s: lanes unpaired 0.5 us after the report at the common start", label));
  endtask

  // frame bytes of the current session, waited for in short steps
  task automatic wait_mac_bytes(int count);
    while (u_mac.received.size() < count && !u_radio.stream_done()) wait_ns(1000);
  endtask

  // A slip on the third-last sample before a common pause, in sessions of 20:11 with Q 7.5 ns after I. It
  // is placed where every pop after it sees the same level on both lanes, and the next common start reports
  // it. The sessions after both pauses deliver their frames whole.
  task automatic pause_slips(case_t info);
    int frame_bytes;
    end_stream();
    u_radio.set_lane_rate(64'd250_000, 64'd11);
    u_radio.set_phase(LANE_I, 0);
    u_radio.set_phase(LANE_Q, LANE_SKEW_PS);
    wait_ns(300);
    clear_expected();
    append_expected_mac(info, 1'b1, 1'b1);
    frame_bytes = expected_mac.size();
    append_expected_mac(info, 1'b1, 1'b1);

    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_NOISE, 0, 64'h7FFF_FFFF, DRIFT_NOISE);
    u_radio.start_stream(16);
    pause_slip("slip: missing edge on I before a pause", info, LANE_I, 1'b0, 200);

    // the case's frame, then an extra edge soon after its record
    wait_mac_bytes(frame_bytes);
    pause_slip("slip: extra edge on Q before a pause", info, LANE_Q, 1'b1, u_radio.samples_driven() + 12);

    wait_mac_bytes(2 * frame_bytes);
    end_stream();
    check_mac_stream("slip: frames after the pauses", 20);
    expect_quiet("slip: frames after the pauses", 5, 1'b0);
  endtask

  // The drift streams sweep the lanes' phase against core_clk with the lane skew at +7.5 and -7.5 ns, the
  // edges of the converter's bound, and each ends in a slip between frames. Two frames then take a slip each
  // in mid-frame, and two sessions end with a slip just before a common pause.
  task automatic test_slip();
    case_t info;
    u_radio.clear_samples();
    load_case(case_names[0], 1'b1, info);
    fresh_core("slip", 1'b1);
    program_case(info);
    wait_ns(1000);

    // At 50 ppm the lanes move 1.136 ps a sample against core_clk, so 2,200 samples move them 2.5 ns, more
    // than the 2.27 ns between the 11 phases of 20:11 over two core cycles of alternate lengths.
    drift_then_slip("lanes at +50 ppm", 64'd250_000 * 20_000, 64'd11 * 20_001, LANE_SKEW_PS, 1'b1, 2_200, LANE_I, 1'b1);
    drift_then_slip("lanes at -50 ppm", 64'd250_000 * 20_000, 64'd11 * 19_999, -LANE_SKEW_PS, 1'b1, 2_200, LANE_Q,
                    1'b0);
    drift_then_slip("lanes at 20:11", 64'd250_000, 64'd11, -LANE_SKEW_PS, 1'b0, 220, LANE_Q, 1'b1);
    drift_then_slip("lanes at 20:11", 64'd250_000, 64'd11, LANE_SKEW_PS, 1'b0, 220, LANE_I, 1'b0);

    slip_in_frame(info, LANE_Q, 1'b1);
    slip_in_frame(info, LANE_I, 1'b0);
    pause_slips(info);
  endtask

  // header errors and AHB error responses
  task automatic test_crc();
    fresh_core("crc", 1'b1);

    // register read back
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "crc: ID");
    expect_reg(REG_DETECT, DETECT_DEFAULT, 32'h0003_FF0F, "crc: DETECT");
    expect_reg(REG_ACCUM, ACCUM_DEFAULT, 32'h0000_001F, "crc: ACCUM");
    expect_reg(REG_AGC_TARGET, AGC_TARGET_DEFAULT, 32'h0000_03FF, "crc: AGC_TARGET");
    expect_reg(REG_AGC_LIMITS, AGC_LIMITS_DEFAULT, 32'h00FF_7F7F, "crc: AGC_LIMITS");
    reg_write(REG_DETECT, 32'h0002_600A);
    expect_reg(REG_DETECT, 32'h0002_600A, 32'h0003_FF0F, "crc: DETECT read back");
    reg_write(REG_ACCUM, 32'd0);
    expect_reg(REG_ACCUM, 32'd0, 32'h0000_001F, "crc: ACCUM 0 reads back as written");
    reg_write(REG_ACCUM, 32'd31);
    expect_reg(REG_ACCUM, 32'd31, 32'h0000_001F, "crc: ACCUM 31 reads back as written");

    // bits not listed read 0 and ignore writes
    reg_write(REG_DETECT, 32'hFFFF_FFFF);
    expect_reg(REG_DETECT, 32'h0003_FF0F, 32'hFFFF_FFFF, "crc: DETECT written with ones");
    reg_write(REG_ACCUM, 32'hFFFF_FFFF);
    expect_reg(REG_ACCUM, 32'h0000_001F, 32'hFFFF_FFFF, "crc: ACCUM written with ones");
    reg_write(REG_AGC_TARGET, 32'hFFFF_FFFF);
    expect_reg(REG_AGC_TARGET, 32'h0000_03FF, 32'hFFFF_FFFF, "crc: AGC_TARGET written with ones");
    reg_write(REG_AGC_LIMITS, 32'hFFFF_FFFF);
    expect_reg(REG_AGC_LIMITS, 32'h00FF_7F7F, 32'hFFFF_FFFF, "crc: AGC_LIMITS written with ones");

    // a write and then a read of one register in consecutive transfers
    expect_write_then_read(REG_DETECT, 32'h0003_FF0F, "crc: DETECT");
    expect_write_then_read(REG_ACCUM, 32'h0000_001F, "crc: ACCUM");
    expect_write_then_read(REG_AGC_TARGET, 32'h0000_03FF, "crc: AGC_TARGET");
    expect_write_then_read(REG_AGC_LIMITS, 32'h00FF_7F7F, "crc: AGC_LIMITS");
    write_defaults();

    // sizes other than a word
    expect_error(1'b0, REG_ID, 3'b000);
    expect_error(1'b0, REG_ID, 3'b001);
    expect_error(1'b0, REG_ID, 3'b011);
    expect_error(1'b1, REG_DETECT, 3'b000);
    expect_error(1'b1, REG_DETECT, 3'b001);

    // misaligned addresses
    expect_error(1'b0, 12'h005, 3'b010);
    expect_error(1'b1, 12'h00A, 3'b010);

    // writes to read-only registers
    expect_error(1'b1, REG_ID, 3'b010);
    expect_error(1'b1, REG_STATUS, 3'b010);
    expect_error(1'b1, REG_SAMPLES, 3'b010);
    expect_error(1'b1, REG_ERRORS, 3'b010);

    // unmapped addresses
    expect_error(1'b0, 12'h014, 3'b010);
    expect_error(1'b0, 12'hFFC, 3'b010);
    expect_error(1'b1, 12'h068, 3'b010);
    expect_reg(REG_DETECT, DETECT_DEFAULT, 32'h0003_FF0F, "crc: DETECT after refused writes");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "crc: ID after refused writes");
    progress($sformatf("crc: %0d AHB transfers, error responses as specified", u_ahb.transfers));

    test_cases();
  endtask

  // window change at constant gain, strong decisions off until after it
  task automatic window_change();
    logic [31:0] packets;
    logic [31:0] packets_before;
    logic [31:0] shape;
    int detections;

    fresh_core("review", 1'b1);
    write_defaults();
    reg_write(REG_AGC_LIMITS, 32'h0012_7F7F);
    reg_write(REG_DETECT, 32'h0001_FF06);
    wait_ns(1000);
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_ALTERNATE, 0, 30 * SYMBOL, PAIRING_LEVEL);
    u_radio.add_segment(u_radio.SOURCE_NOISE, 0, 60 * SYMBOL, 3);
    u_radio.start_stream(16);
    wait_symbols(32);
    reg_read(REG_PACKETS, packets_before);
    reg_write(REG_ACCUM, 32'd4);
    wait_symbols(3);
    reg_read(REG_SHAPE, shape);
    if (int'(shape[28:24]) > 3) fail($sformatf("review: fill %0d three symbols after a window change", shape[28:24]));
    wait_symbols(6);
    reg_write(REG_DETECT, DETECT_DEFAULT);
    u_radio.wait_stream_done();
    wait_ns(5000);
    reg_read(REG_PACKETS, packets);
    detections = int'(packets[31:16]) - int'(packets_before[31:16]);
    if (packets_before[31:16] != 16'h0) begin
      fail($sformatf("review: %0d detections on the alternating pattern", packets_before[31:16]));
    end
    if (detections != 0) fail($sformatf("review: %0d detections on noise after the window change", detections));
    progress($sformatf("review: window change restarts the accumulation (fill %0d), %0d detections after it",
                       shape[28:24], detections));
    if (u_radio.strobe_history.size() > 0 && u_radio.strobe_history[$].time_ps > last_release_ps + 2_000_000) begin
      fail("review: gain stepped although gain_min equals gain_max");
    end
    expect_quiet("review", 1, 1'b0);
  endtask

  // Two limit writes in consecutive transfers, swept over one symbol in 40 ns steps. The first bundle
  // leaves on the idle handshake and stays in force for a whole round trip, so a few trials must find it
  // at an AGC decision, and those step the gain to its limit and back.
  task automatic limits_pair_sweep();
    localparam int TRIALS = 25;
    localparam int FIRST_LIMIT = 100;
    longint origin;
    longint spacing;
    bit error;
    int shown;
    int other;

    fresh_core("review: limit pairs", 1'b1);
    write_defaults();
    reg_write(REG_AGC_LIMITS, 32'h0010_7F7F);
    reg_write(REG_DETECT, 32'h0001_FF06);
    reg_write(REG_AGC_TARGET, 32'd400);
    wait_ns(1000);
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_ALTERNATE, 0, 64'h7FFF_FFFF, PAIRING_LEVEL);
    u_radio.start_stream(16);
    wait_symbols(6);
    u_radio.strobes.delete();

    // each trial starts 40 ns later in its symbol than the one before
    shown = 0;
    other = 0;
    spacing = 3 * SYMBOL * u_radio.lane_period_ps + 40000;
    origin = now_ps();
    for (int trial = 0; trial < TRIALS; trial++) begin
      wait_until_ps(origin + trial * spacing);
      u_ahb.write_pair(REG_AGC_LIMITS, {16'h0010, 8'(FIRST_LIMIT), 8'(FIRST_LIMIT)}, 32'h0010_7F7F, error);
      if (error) fail("review: ERROR response to a limit write");
      wait_until_ps(origin + (trial + 1) * spacing - 100000);
      if (u_radio.strobes.size() == 2 && u_radio.strobes[0].code == FIRST_LIMIT
          && u_radio.strobes[1].code == 127) begin
        shown++;
      end else if (u_radio.strobes.size() > 0) begin
        other++;
      end
      u_radio.strobes.delete();
    end
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    if (other > 0) fail($sformatf("review: %0d limit pairs gave strobes other than %0d and back to 127", other,
                                  FIRST_LIMIT));
    if (shown < 2) begin
      fail($sformatf("review: the first of two limit writes reached an AGC decision in %0d of %0d trials", shown,
                     TRIALS));
    end else begin
      progress($sformatf("review: the first of two limit writes reached an AGC decision in %0d of %0d trials",
                         shown, TRIALS));
    end
    expect_reg(REG_AGC_LIMITS, 32'h0010_7F7F, 32'h00FF_7F7F, "review: AGC_LIMITS after the pairs");
  endtask

  // steady sums of the alternating pattern over an even window, at one gain
  function automatic void alternate_sums(int amplitude, int linear, int window, output longint sums [SYMBOL]);
    int adc [4 * SYMBOL];
    longint filtered;
    for (int index = 0; index < 4 * SYMBOL; index++) adc[index] = vga_output(pattern_x16(index, amplitude, 1'b1), linear);
    for (int pos = 0; pos < SYMBOL; pos++) begin
      sums[pos] = 0;
      for (int symbol = 2; symbol < 4; symbol++) begin
        filtered = 0;
        for (int k = 0; k < 11; k++) filtered += BARKER[k] * adc[symbol * SYMBOL + pos - 4 * (10 - k)];
        sums[pos] += longint'(window / 2) * ((2 * filtered * filtered) >> 6);
      end
    end
  endfunction

  // first position over the threshold, counted from half a symbol after the peak of the same sums
  function automatic int steady_boundary(longint sums [SYMBOL], int shift, output int peak_pos);
    longint threshold;
    int start;
    int best;
    int best_distance;
    peak_pos = 0;
    for (int pos = 1; pos < SYMBOL; pos++) if (sums[pos] > sums[peak_pos]) peak_pos = pos;
    start = (peak_pos + SYMBOL / 2) % SYMBOL;
    threshold = sums[peak_pos] >> shift;
    best = peak_pos;
    best_distance = SYMBOL;
    for (int pos = 0; pos < SYMBOL; pos++) begin
      if (sums[pos] > threshold && (pos - start + SYMBOL) % SYMBOL < best_distance) begin
        best = pos;
        best_distance = (pos - start + SYMBOL) % SYMBOL;
      end
    end
    return best;
  endfunction

  // Four DETECT loads that change only bnd_shift, each at another point of a symbol. Every symbol's
  // boundary must come from one shift, old or new, so a load during a statistics pass must not show.
  task automatic boundary_shift_loads();
    localparam int WINDOW = 4;
    localparam int TRIALS = 4;
    longint sums [SYMBOL];
    int boundary_of [4];
    int peak_pos;
    int old_shift;
    int new_shift;
    int reads;
    int wrong;
    longint until_ps;
    logic [31:0] shape;

    fresh_core("review: boundary shift", 1'b1);
    write_defaults();
    reg_write(REG_AGC_LIMITS, 32'h0012_7F7F);
    reg_write(REG_ACCUM, WINDOW);
    reg_write(REG_DETECT, 32'h0003_FF06);
    alternate_sums(PAIRING_LEVEL, u_radio.linear[127], WINDOW, sums);
    for (int shift = 0; shift < 4; shift++) boundary_of[shift] = steady_boundary(sums, shift, peak_pos);
    progress($sformatf("review: boundary shift: peak at %0d, boundary %0d with shift 3 and %0d with shift 0",
                       peak_pos, boundary_of[3], boundary_of[0]));
    wait_ns(1000);
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_ALTERNATE, 0, (12 + 4 * TRIALS) * SYMBOL, PAIRING_LEVEL);
    u_radio.start_stream(16);

    // each load 11 samples later in its symbol than the one before
    old_shift = 3;
    wrong = 0;
    reads = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      new_shift = 3 - old_shift;
      wait_driven(longint'(8 + 4 * trial) * SYMBOL + 11 * trial);
      reg_write(REG_DETECT, 32'h0000_FF06 | (32'(new_shift) << 16));
      until_ps = now_ps() + 3 * SYMBOL * u_radio.lane_period_ps;
      while (now_ps() < until_ps) begin
        reg_read(REG_SHAPE, shape);
        reads++;
        if (int'(shape[28:24]) <= WINDOW || int'(shape[13:8]) != peak_pos
            || (int'(shape[21:16]) != boundary_of[old_shift] && int'(shape[21:16]) != boundary_of[new_shift])) begin
          if (wrong < 3) begin
            fail($sformatf("review: boundary shift %0d to %0d: SHAPE fill %0d, peak at %0d, boundary %0d, expected a full window, peak at %0d, boundary %0d or %0d",
                           old_shift, new_shift, shape[28:24], shape[13:8], shape[21:16], peak_pos,
                           boundary_of[old_shift], boundary_of[new_shift]));
          end
          wrong++;
        end
      end
      if (int'(shape[21:16]) != boundary_of[new_shift]) begin
        fail($sformatf("review: boundary %0d three symbols after bnd_shift %0d, expected %0d", shape[21:16],
                       new_shift, boundary_of[new_shift]));
      end
      old_shift = new_shift;
    end
    u_radio.wait_stream_done();
    progress($sformatf("review: boundary shift: %0d SHAPE reads around %0d loads, %0d from neither shift", reads,
                       TRIALS, wrong));
  endtask

  // An ACCUM pair that changes the window from 6 to 2 and back, once in each of eleven sessions. Each session
  // starts on another lane edge of the 22 that make up the lanes' phase pattern against core_clk and hclk,
  // and the pair is written 38 or 39 samples into a symbol, so that in some sessions the second bundle
  // reaches the core in the cycle of the next position 0. A restart must take the window that was
  // compared there, so a fill of 1 is followed by a second one, the restart with 6, or nothing restarts.
  task automatic window_pair_at_start();
    localparam int TRIALS = 11;
    logic [31:0] shape;
    logic [31:0] seen [$];
    longint newest;
    bit error;
    bit growing;
    int restarted;
    int single;

    fresh_core("review: window pairs", 1'b1);
    write_defaults();
    reg_write(REG_AGC_LIMITS, 32'h0012_7F7F);
    reg_write(REG_DETECT, 32'h0001_FF06);
    reg_write(REG_ACCUM, 32'd6);
    restarted = 0;
    single = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      u_radio.stop_stream();
      u_radio.wait_stream_done();
      wait_ns(300);
      u_radio.clear_stream();
      u_radio.add_segment(u_radio.SOURCE_ALTERNATE, 0, 6 * SYMBOL, PAIRING_LEVEL);
      newest = (u_radio.edge_count[0] > u_radio.edge_count[1]) ? u_radio.edge_count[0] : u_radio.edge_count[1];
      u_radio.start_stream(16 + int'((2 * trial + 44 - (newest + 18) % 22) % 22));
      wait_driven(2 * SYMBOL + 38 + trial % 2);
      u_ahb.write_pair(REG_ACCUM, 32'd2, 32'd6, error);
      if (error) fail("review: ERROR response to a window write");

      // each symbol's SHAPE once, in order, from the first that the session accumulated
      seen.delete();
      while (!u_radio.stream_done()) begin
        reg_read(REG_SHAPE, shape);
        if (seen.size() == 0 || shape != seen[$]) seen.push_back(shape);
      end
      wait_ns(1500);
      reg_read(REG_SHAPE, shape);
      if (shape != seen[$]) seen.push_back(shape);
      growing = 0;
      for (int index = 0; index < seen.size(); index++) begin
        if (growing && seen[index][28:24] == 5'd1) begin
          restarted++;
          growing = 0;
          if (index + 1 >= seen.size() || seen[index + 1][28:24] != 5'd1) begin
            single++;
            fail($sformatf("review: window pair in session %0d: one restart, then fill %0d, expected a restart with window 2 and another with 6",
                           trial, (index + 1 < seen.size()) ? int'(seen[index + 1][28:24]) : -1));
          end
        end else if (seen[index][28:24] >= 5'd2) begin
          growing = 1;
        end
      end
    end
    progress($sformatf("review: window pairs: %0d of %0d sessions restarted, %0d with one restart only", restarted,
                       TRIALS, single));
  endtask

  // The frame of the abandon case from session symbol 320, with a window load during the symbol that ends
  // it and another during the next. The first restarts the accumulation before the restart that the
  // packet end asks for, and the return to search and the gain step must still wait for the latter.
  task automatic window_before_resume();
    localparam int FIRST_SYMBOL = 320;
    localparam int LAST_SYMBOL = 512;
    case_t info;
    int resume_symbol;
    string label;

    label = "review: window before the resume";
    fresh_core(label, 1'b1);
    write_defaults();
    u_radio.clear_samples();
    load_case("abandon", 1'b1, info);
    clear_expected();
    append_expected_mac(info, 1'b0, 1'b1);
    append_expected_gain(info, 1'b1);
    while (expected_gain.size() > 0 && expected_gain[0].symbol < FIRST_SYMBOL) void'(expected_gain.pop_front());
    foreach (expected_gain[index]) expected_gain[index].symbol -= FIRST_SYMBOL;
    resume_symbol = expected_gain[$].symbol;
    wait_ns(1000);
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_CASE, info.base + FIRST_SYMBOL * SYMBOL, (LAST_SYMBOL - FIRST_SYMBOL) * SYMBOL,
                        0);
    u_radio.start_stream(info.lead_in);

    // the sink and the gain monitor queue what comes meanwhile
    wait_driven(longint'(resume_symbol - 2) * SYMBOL + 10);
    reg_write(REG_ACCUM, 32'd8);
    wait_driven(longint'(resume_symbol - 1) * SYMBOL + 10);
    reg_write(REG_ACCUM, 32'd16);
    progress($sformatf("%s: ACCUM 8 and 16 in symbols %0d and %0d, the gain released at %0d", label,
                       resume_symbol - 2, resume_symbol - 1, resume_symbol));
    check_mac_stream(label, 400);
    check_gain_stream(label, 20);
    expect_quiet(label, 20, 1'b1);
  endtask

  // AGC bundle taken whole. Noise holds the gain at the upper limit of 100 to 117, with every step clamped
  // back to 117. A bundle with limits 94 to 102 and a 15 dB deadband, in force for two symbols, lets no step
  // through either, so no strobe may come. A bundle reaches the core only at the core edges that follow an
  // hclk edge, five of every eight in the 100 ns that the two clocks share. Each stream therefore sweeps its
  // writes over a symbol in hclk steps, and the second stream's symbols end one core cycle later in that
  // period, so that together they place a new bundle at every core cycle of a symbol.
  task automatic agc_bundle_stream(longint place_ps, output int strobes);
    localparam int TRIALS = 50;
    localparam int NOISE_LEVEL = 16;
    localparam logic [31:0] HOLD_LIMITS = 32'h0000_7564;
    localparam logic [31:0] NARROW_LIMITS = 32'h00F0_665E;
    longint phase_ps [2];
    longint first_edge;
    longint shift_ps;
    longint offset_ps;
    int lead_in;
    longint origin;
    longint spacing;
    int settled;

    // pick the first sample among 22 lane edges, which cover the 100 ns period, and shift the lanes by less
    // than the edges' spacing so that its I edge lands at the given place
    reg_write(REG_AGC_LIMITS, HOLD_LIMITS);
    phase_ps = u_radio.lane_phase_ps;
    first_edge = u_radio.edge_count[LANE_I];
    if (u_radio.edge_count[LANE_Q] > first_edge) first_edge = u_radio.edge_count[LANE_Q];
    first_edge += 18;
    shift_ps = 100000;
    lead_in = 16;
    for (int candidate = 0; candidate < 22; candidate++) begin
      offset_ps = (place_ps + core_first_ps - u_radio.edge_pin_ps(LANE_I, first_edge + candidate)) % 100000;
      if (offset_ps < 0) offset_ps += 100000;
      if (offset_ps < shift_ps) begin
        shift_ps = offset_ps;
        lead_in = 16 + candidate;
      end
    end
    u_radio.set_phase(LANE_I, phase_ps[LANE_I] + shift_ps);
    u_radio.set_phase(LANE_Q, phase_ps[LANE_Q] + shift_ps);

    // start noise and let the gain reach the upper limit
    // Without a hold-off the gain can swing once after the first step, so the wait allows for it.
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_NOISE, 0, 64'h7FFF_FFFF, NOISE_LEVEL);
    u_radio.start_stream(lead_in);
    wait_symbols(12);
    settled = u_radio.code_at_cycle(64'h7FFF_FFFF_FFFF, 127);
    if (settled != 117) fail($sformatf("review: gain %0d on noise before the bundle writes, expected 117", settled));
    u_radio.strobes.delete();

    // write the narrow bundle one hclk period later in its symbol each trial, and restore it two symbols later
    spacing = 3 * SYMBOL * u_radio.lane_period_ps + hclk_period_ps;
    origin = now_ps();
    for (int trial = 0; trial < TRIALS; trial++) begin
      wait_until_ps(origin + trial * spacing);
      reg_write(REG_AGC_LIMITS, NARROW_LIMITS);
      wait_until_ps(origin + trial * spacing + 2 * SYMBOL * u_radio.lane_period_ps);
      reg_write(REG_AGC_LIMITS, HOLD_LIMITS);
    end
    wait_symbols(3);
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    u_radio.set_phase(LANE_I, phase_ps[LANE_I]);
    u_radio.set_phase(LANE_Q, phase_ps[LANE_Q]);
    strobes = u_radio.strobes.size();
    if (strobes > 0) begin
      fail($sformatf("review: %0d gain strobes during %0d AGC bundle writes, I edge at %0d ps, first code %0d", strobes,
                     TRIALS, place_ps, u_radio.strobes[0].code));
    end
    u_radio.strobes.delete();
  endtask

  // A target above any measure steps the gain up only, so at the upper limit no strobe may come.
  // AGC_TARGET 512 sets bit 9 of the target, which the other checks never use.
  task automatic agc_high_target();
    localparam int NOISE_LEVEL = 16;
    localparam logic [31:0] HOLD_LIMITS = 32'h0000_7564;
    int settled;

    reg_write(REG_AGC_LIMITS, HOLD_LIMITS);
    u_radio.clear_stream();
    u_radio.add_segment(u_radio.SOURCE_NOISE, 0, 64'h7FFF_FFFF, NOISE_LEVEL);
    u_radio.start_stream(16);
    wait_symbols(12);
    settled = u_radio.code_at_cycle(64'h7FFF_FFFF_FFFF, 127);
    if (settled != 117) fail($sformatf("review: gain %0d on noise before the high target, expected 117", settled));
    u_radio.strobes.delete();

    // hold the high target for four symbols
    reg_write(REG_AGC_TARGET, 32'd512);
    wait_symbols(4);
    reg_write(REG_AGC_TARGET, 32'd80);
    u_radio.stop_stream();
    u_radio.wait_stream_done();
    if (u_radio.strobes.size() > 0) begin
      fail($sformatf("review: %0d gain strobes with AGC_TARGET 512 at the upper limit, first code %0d",
                     u_radio.strobes.size(), u_radio.strobes[0].code));
    end
    u_radio.strobes.delete();
  endtask

  // The first stream's I edges come 1 ns after a core edge, clear of the lane drift over a stream.
  task automatic agc_bundle_sweep();
    localparam longint FIRST_PLACE_PS = 1000;
    int early;
    int late;
    logic [31:0] packets;

    // keep the sequencer in search, so that the AGC runs free
    fresh_core("review: AGC bundles", 1'b1);
    write_defaults();
    reg_write(REG_DETECT, 32'h0001_FF06);
    reg_write(REG_AGC_TARGET, 32'd80);

    agc_bundle_stream(FIRST_PLACE_PS, early);
    agc_bundle_stream(FIRST_PLACE_PS + core_period_ps, late);
    agc_high_target();
    wait_ns(1000);
    reg_read(REG_PACKETS, packets);
    if (packets[31:16] != 16'h0) fail($sformatf("review: %0d detections on noise during the AGC bundle writes",
                                                packets[31:16]));
    progress($sformatf("review: %0d and %0d gain strobes in two streams of AGC bundle writes at the upper limit",
                       early, late));
  endtask

  task automatic test_review();
    test_cases();
    window_change();
    limits_pair_sweep();
    boundary_shift_loads();
    window_pair_at_start();
    window_before_resume();
    agc_bundle_sweep();
  endtask

  // --------------------------------------------------------------------------
  // main

  function automatic void split_cases(string text);
    int start;
    case_names.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (index > start) case_names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  int test_id = -1;

  function automatic int test_number(string test);
    case (test)
      "workload": return 0;
      "gain": return 1;
      "ppm": return 2;
      "reset_core": return 3;
      "reset_lane": return 4;
      "reset_hclk": return 5;
      "pairing": return 6;
      "noise": return 7;
      "stalls": return 8;
      "crc": return 9;
      "review": return 10;
      "slip": return 11;
      default: return -1;
    endcase
  endfunction

  // figures and verdict
  task automatic end_run();
    if (u_radio.loop_latency_count > 0) begin
      progress($sformatf("%0d gain steps measured, longest loop %0d cycles", u_radio.loop_latency_count,
                         u_radio.loop_latency_max));
      $display("FIGURE gain_loop_cycles %0d", u_radio.loop_latency_max);
    end
    if (failures == 0) begin
      progress($sformatf("test %s done", test_name));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", failures);
    end
    $finish;
  endtask

  initial begin
    wait (test_id == 0);
    test_workload();
    end_run();
  end

  initial begin
    wait (test_id == 1 || test_id == 2 || test_id == 7 || test_id == 8);
    test_cases();
    end_run();
  end

  initial begin
    wait (test_id == 3);
    test_reset_core();
    end_run();
  end

  initial begin
    wait (test_id == 4);
    test_reset_lane();
    end_run();
  end

  initial begin
    wait (test_id == 5);
    test_reset_hclk();
    end_run();
  end

  initial begin
    wait (test_id == 6);
    test_pairing();
    end_run();
  end

  initial begin
    wait (test_id == 9);
    test_crc();
    end_run();
  end

  initial begin
    wait (test_id == 10);
    test_review();
    end_run();
  end

  initial begin
    wait (test_id == 11);
    test_slip();
    end_run();
  end

  // cases of each run, unless +cases= names others
  function automatic string default_cases(string test);
    case (test)
      "workload": return "workload";
      "gain": return "agc:f4";
      "ppm": return "ppm_plus:f1,ppm_minus:f1";
      "reset_core": return "reset,settings_default:f1";
      "reset_lane": return "settings_default,pairing,weak";
      "reset_hclk": return "settings:f1,settings_default:f1";
      "pairing": return "pairing";
      "noise": return "noise:s13200";
      "stalls": return "overflow";
      "crc": return "crc,diagonal,cck_noise";
      "review": return "abandon,window,abandon_edge";
      "slip": return "weak";
      default: return "";
    endcase
  endfunction

  initial begin
    string case_text;
    void'($value$plusargs("max_failures=%d", failure_limit));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_text)) case_text = default_cases(test_name);
    split_cases(case_text);
    u_radio.load_gain_table({CASE_DIR, "vga_gain.hex"});

    // power-up reset of every domain
    wait_ns(300);
    adc_i_rst_n = 1'b1;
    adc_q_rst_n = 1'b1;
    @(posedge hclk);
    #1000;
    hresetn = 1'b1;
    wait_ns(100);
    core_rst_n = 1'b1;
    last_release_ps = now_ps();
    wait_ns(400);
    u_radio.monitor_on = 1;
    u_mac.monitor_on = 1;
    progress($sformatf("test %s: cases %s, core clock %0d ps", test_name, case_text, core_period_ps));

    test_id = test_number(test_name);
    if (test_id < 0) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
  end

endmodule
