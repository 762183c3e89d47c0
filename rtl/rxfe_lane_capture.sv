// Lane capture and FIFO

module rxfe_lane_capture (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [7:0]  adc_data,
  input  logic        adc_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  input  logic        rd_en,
  output logic        rd_empty,
  output logic [4:0]  rd_level,
  output logic [10:0] rd_word
);

  // Capture flops, nothing between pin and D

  logic [7:0] data_q;
  logic       valid_q;

  always_ff @(posedge adc_clk) begin
    data_q <= adc_data;
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= adc_valid;
    end
  end

  // Detect the start and tag each sample
  // prev_valid holds high until valid_q carries a real capture, so that a
  // lane released with valid already high waits for valid to fall and rise
  // again before it writes.
  logic       captured_q;
  logic       prev_valid_q;
  logic       running_q;
  logic [1:0] tag_q;
  logic       start;
  logic       attempt;
  logic       wr_full;
  logic       wr_en;
  logic [10:0] wr_word;

  assign start = valid_q && !prev_valid_q;
  assign attempt = valid_q && (running_q || start);
  assign wr_en = attempt && !wr_full;
  assign wr_word = {start, start ? 2'd0 : tag_q, data_q};

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      captured_q <= 1'b0;
      prev_valid_q <= 1'b1;
      running_q <= 1'b0;
      tag_q <= 2'd0;
    end else begin
      captured_q <= 1'b1;
      prev_valid_q <= valid_q || !captured_q;
      if (!valid_q) begin
        running_q <= 1'b0;
      end else if (attempt && wr_full) begin
        running_q <= 1'b0;
      end else if (start) begin
        running_q <= 1'b1;
      end
      if (wr_en) begin
        tag_q <= start ? 2'd1 : tag_q + 2'd1;
      end
    end
  end

  rxfe_async_fifo #(
    .WIDTH      (11),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (adc_rst_n),
    .wr_en    (attempt),
    .wr_data  (wr_word),
    .wr_full  (wr_full),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (core_clear),
    .rd_en    (rd_en),
    .rd_data  (rd_word),
    .rd_empty (rd_empty),
    .rd_level (rd_level)
  );

endmodule
