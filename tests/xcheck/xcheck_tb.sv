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
      $display("1 passed, 0 failed");
      $display("XCHECK PASS");
    end else begin
      $display("0 passed, 1 failed");
      $display("XCHECK FAIL");
    end
    $finish;
  end
endmodule
