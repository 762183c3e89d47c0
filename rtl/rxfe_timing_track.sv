// Early-late timing track

module rxfe_timing_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        in_valid,
  input  logic [21:0] early_power,
  input  logic [21:0] late_power,
  output logic        skip_sample,
  output logic        repeat_sample
);

  localparam logic signed [4:0] LIMIT = 5'sd8;

  logic signed [4:0] score_q;
  logic signed [4:0] score_next;
  logic              late_ahead;
  logic              early_ahead;

  assign late_ahead = (late_power > early_power);
  assign early_ahead = (early_power > late_power);

  // Vote once per symbol
  always_comb begin
    if (late_ahead) begin
      score_next = score_q + 5'sd1;
    end else if (early_ahead) begin
      score_next = score_q - 5'sd1;
    end else begin
      score_next = score_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_q <= 5'sd0;
      skip_sample <= 1'b0;
      repeat_sample <= 1'b0;
    end else begin
      skip_sample <= 1'b0;
      repeat_sample <= 1'b0;
      if (start) begin
        score_q <= 5'sd0;
      end else if (in_valid) begin
        if (score_next >= LIMIT) begin
          score_q <= 5'sd0;
          skip_sample <= 1'b1;
        end else if (score_next <= -LIMIT) begin
          score_q <= 5'sd0;
          repeat_sample <= 1'b1;
        end else begin
          score_q <= score_next;
        end
      end
    end
  end

endmodule
