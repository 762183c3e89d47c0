// Four-state check after reset

`timescale 1ns/1ps

module xcheck_tb;
  logic        core_clk = 1'b0;
  logic        adc_i_clk = 1'b0;
  logic        adc_q_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        adc_i_rst_n = 1'b0;
  logic        adc_q_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [7:0]  adc_i_data = 8'bx;
  logic [7:0]  adc_q_data = 8'bx;
  logic        adc_i_valid = 1'b0;
  logic        adc_q_valid = 1'b0;
  logic        mac_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'bx;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 3'bx;
  logic [31:0] hwdata = 32'bx;
  logic        hready;
  logic [6:0]  gain_code;
  logic        gain_strobe;
  logic [7:0]  mac_data;
  logic        mac_valid;
  logic        mac_last;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;
  logic        streaming = 1'b0;
  logic        checking = 1'b0;
  integer      checks = 0;
  integer      unknown = 0;
  integer      sample = 0;
  integer      passed = 0;
  integer      failed = 0;

  // reset skew checks
  localparam real CORE_PERIOD = 12.5;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SKEW_LEAD = 0.05;
  localparam real SKEW_LATE = 0.1;
  localparam int  SAMPLES_LSB = 96;
  localparam logic [11:0] ADDR_DETECT = 12'h004;
  localparam logic [11:0] ADDR_SAMPLES = 12'h058;
  localparam logic [31:0] DETECT_FIRST = 32'h0002_5A07;
  localparam logic [31:0] DETECT_SECOND = 32'h0000_6408;

  logic [215:0] status_before;
  logic [31:0]  samples_skewed;
  logic [31:0]  samples_read;
  logic [50:0]  config_before;
  logic         status_watch = 1'b0;
  logic         config_watch = 1'b0;
  integer       status_takes = 0;
  integer       config_takes = 0;
  real          request_time;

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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  assign hready = hreadyout;

  // clocks at their functional periods
  always #6.25 core_clk = ~core_clk;
  always #11.3635 adc_i_clk = ~adc_i_clk;
  initial begin
    #4.1;
    forever #11.3635 adc_q_clk = ~adc_q_clk;
  end
  always #10 hclk = ~hclk;

  // drive both lanes with one pseudo-random stream
  always @(negedge adc_i_clk) begin
    adc_i_valid <= streaming;
    adc_i_data <= streaming ? 8'($random) : 8'bx;
    if (streaming) sample <= sample + 1;
  end

  always @(negedge adc_q_clk) begin
    adc_q_valid <= streaming;
    adc_q_data <= streaming ? 8'($random) : 8'bx;
  end

  // every control output must be known after reset
  always @(posedge core_clk) begin
    if (checking) begin
      checks = checks + 1;
      if ((^{gain_code, gain_strobe, mac_valid, mac_last, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("unknown core output at %0.1f ns: gain_code %b gain_strobe %b mac_valid %b mac_last %b scan_out %b",
                   $realtime, gain_code, gain_strobe, mac_valid, mac_last, scan_out);
        end
      end
      if (mac_valid === 1'b1 && (^mac_data) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("unknown mac_data while mac_valid at %0.1f ns", $realtime);
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      checks = checks + 1;
      if ((^{hreadyout, hresp}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("unknown AHB output at %0.1f ns: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
      end
    end
  end

  // Fail a run that hangs
  // Each skew check waits for a request, so a handshake that never starts would keep the run going
  // without a result.
  initial begin
    #100000;
    $display("xcheck: no result after %0.0f ns", $realtime);
    $display("XCHECK FAIL");
    $finish;
  end

  // count the takes that follow a skewed reset
  always @(posedge hclk) begin
    if (status_watch && dut.u_regs.status_take === 1'b1) status_takes = status_takes + 1;
  end

  always @(posedge core_clk) begin
    if (config_watch && dut.u_regs.config_take === 1'b1) config_takes = config_takes + 1;
  end

  // Assert the core reset just before a core_clk edge while a status request is up
  // The sender's pending_q and SAMPLES[31:4] are forced to take the reset 0.1 ns after the other
  // flops, as a reset tree can deliver it. The request must have reached the first hclk
  // synchronizer flop already, so that the hclk side still takes the held bundle in the reset.
  task automatic check_status_reset_skew;
    logic ok;

    // leave a count whose low bits the reset clears first
    streaming = 1'b1;
    #200;
    streaming = 1'b0;
    #1000;

    // find a request followed by an hclk edge within one core_clk cycle
    forever begin
      @(posedge dut.u_regs.status_req);
      request_time = $realtime;
      @(posedge hclk);
      if ($realtime < request_time + CORE_PERIOD - 1.0) break;
    end
    #(request_time + CORE_PERIOD - SKEW_LEAD - $realtime);
    status_before = dut.u_regs.status_held;
    samples_skewed = {dut.sample_count[31:4], 4'h0};
    ok = dut.u_regs.status_req === 1'b1 && dut.u_regs.u_status_rx.ack_q === 1'b0 &&
         dut.u_regs.u_status_tx.pending_q === 1'b1 && dut.sample_count[3:0] !== 4'h0;
    $display("xcheck: core reset %0.2f ns before a core_clk edge at %0.2f ns, pending_q and SAMPLES[31:4] %0.1f ns late, held SAMPLES %0d",
             SKEW_LEAD, $realtime + SKEW_LEAD, SKEW_LATE, status_before[SAMPLES_LSB +: 32]);
    if (!ok) begin
      $display("xcheck: status reset skew not set up: request %b, acknowledge %b, pending %b, SAMPLES %0d",
               dut.u_regs.status_req, dut.u_regs.u_status_rx.ack_q, dut.u_regs.u_status_tx.pending_q, dut.sample_count);
    end

    // skew the reset
    force dut.u_regs.u_status_tx.pending_q = 1'b1;
    force dut.u_counters.sample_count = samples_skewed;
    core_rst_n = 1'b0;
    status_watch = 1'b1;
    #(SKEW_LATE);
    force dut.u_regs.u_status_tx.pending_q = 1'b0;
    force dut.u_counters.sample_count = 32'd0;
    release dut.u_regs.u_status_tx.pending_q;
    release dut.u_counters.sample_count;

    // read SAMPLES once the hclk side sees the core in reset
    repeat (5) @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    haddr = ADDR_SAMPLES;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 3'bx;
    haddr = 12'bx;
    @(posedge hclk);
    samples_read = hrdata;
    status_watch = 1'b0;

    // compare with the last snapshot sent
    if (!ok || status_takes == 0) begin
      $display("xcheck: status reset skew could not run, %0d takes in the core reset", status_takes);
      failed = failed + 1;
    end else if (dut.u_regs.status_held !== status_before || dut.u_regs.snapshot_q !== status_before ||
                 samples_read !== status_before[SAMPLES_LSB +: 32]) begin
      $display("xcheck: status reset skew: held SAMPLES %0d, snapshot SAMPLES %0d, read SAMPLES %0d over AHB in the core reset, last snapshot sent %0d",
               dut.u_regs.status_held[SAMPLES_LSB +: 32], dut.u_regs.snapshot_q[SAMPLES_LSB +: 32], samples_read,
               status_before[SAMPLES_LSB +: 32]);
      failed = failed + 1;
    end else begin
      $display("xcheck: status reset skew: held bundle kept, read SAMPLES %0d over AHB in the core reset", samples_read);
      passed = passed + 1;
    end

    // release the core reset
    #50;
    core_rst_n = 1'b1;
    #500;
  endtask

  // Assert hresetn just before an hclk edge while a configuration request is up
  // A second write keeps pending_q high behind the request. The sender's pending_q and its enable
  // (the hclk copy of the core reset state) are forced to take hresetn 0.1 ns late.
  task automatic check_config_reset_skew;
    logic ok;

    // write DETECT twice back to back
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    haddr = ADDR_DETECT;
    @(negedge hclk);
    hwdata = DETECT_FIRST;
    fork
      begin
        @(posedge dut.u_regs.config_req);
        request_time = $realtime;
      end
    join_none
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 3'bx;
    haddr = 12'bx;
    hwdata = DETECT_SECOND;
    @(negedge hclk);
    hwdata = 32'bx;
    wait fork;

    // assert hresetn before the next hclk edge
    #(request_time + HCLK_PERIOD - SKEW_LEAD - $realtime);
    config_before = dut.u_regs.config_held;
    ok = dut.u_regs.config_req === 1'b1 && dut.u_regs.u_config_rx.ack_q === 1'b0 &&
         dut.u_regs.u_config_tx.pending_q === 1'b1 && dut.u_regs.core_out_of_reset === 1'b1;
    $display("xcheck: hresetn %0.2f ns before an hclk edge at %0.2f ns, pending_q and its enable %0.1f ns late",
             SKEW_LEAD, $realtime + SKEW_LEAD, SKEW_LATE);
    if (!ok) begin
      $display("xcheck: configuration reset skew not set up: request %b, acknowledge %b, pending %b, enable %b",
               dut.u_regs.config_req, dut.u_regs.u_config_rx.ack_q, dut.u_regs.u_config_tx.pending_q,
               dut.u_regs.core_out_of_reset);
    end

    // skew the reset
    force dut.u_regs.u_config_tx.pending_q = 1'b1;
    force dut.u_regs.u_core_state_sync.sync_stage2_q = 1'b1;
    hresetn = 1'b0;
    config_watch = 1'b1;
    #(SKEW_LATE);
    force dut.u_regs.u_config_tx.pending_q = 1'b0;
    force dut.u_regs.u_core_state_sync.sync_stage2_q = 1'b0;
    release dut.u_regs.u_config_tx.pending_q;
    release dut.u_regs.u_core_state_sync.sync_stage2_q;

    // hold hresetn while the core may take the bundle
    repeat (8) @(posedge core_clk);
    config_watch = 1'b0;
    if (!ok || config_takes == 0) begin
      $display("xcheck: configuration reset skew could not run, %0d takes in hresetn", config_takes);
      failed = failed + 1;
    end else if (dut.u_regs.config_held !== config_before) begin
      $display("xcheck: configuration reset skew: held bundle changed from %h to %h in hresetn", config_before,
               dut.u_regs.config_held);
      failed = failed + 1;
    end else begin
      $display("xcheck: configuration reset skew: held bundle kept in hresetn");
      passed = passed + 1;
    end

    // release hresetn
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #500;
  endtask

  initial begin
    $display("xcheck: resets low, data inputs unknown");
    #200;
    adc_i_rst_n = 1'b1;
    adc_q_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #50;
    core_rst_n = 1'b1;

    // allow the reset synchronizers and the reset record three cycles each
    #100;
    checking = 1'b1;
    $display("xcheck: resets released, checking outputs");
    #2000;
    streaming = 1'b1;
    $display("xcheck: lanes streaming");
    #40000;
    streaming = 1'b0;
    #2000;
    $display("xcheck: %0d lane samples, %0d output checks, %0d unknown", sample, checks, unknown);
    if (unknown == 0 && checks > 0) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
    end
    checking = 1'b0;

    // reset skews against the held bundles
    check_status_reset_skew();
    check_config_reset_skew();

    $display("%0d passed, %0d failed", passed, failed);
    if (passed == 3 && failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end
endmodule
