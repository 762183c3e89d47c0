// Automatic gain control

module rxfe_agc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sym_valid,
  input  logic [15:0] sym_peak,
  input  logic        freeze,
  input  logic [9:0]  cfg_target_q,
  input  logic [6:0]  cfg_gain_min,
  input  logic [6:0]  cfg_gain_max,
  input  logic [3:0]  cfg_holdoff,
  input  logic [3:0]  cfg_deadband,
  output logic [6:0]  gain_code,
  output logic        gain_strobe,
  output logic        restart_req
);

  localparam logic [6:0] RESET_GAIN = 7'd127;

  // Octave and mantissa tables in quarter dB
  // Octave e gives round(40 * log10(2) * e), mantissa m gives round(40 * log10(1 + m / 32)).

  function automatic logic [7:0] octave_q(input logic [3:0] exponent);
    case (exponent)
      4'd0:  octave_q = 8'd0;
      4'd1:  octave_q = 8'd12;
      4'd2:  octave_q = 8'd24;
      4'd3:  octave_q = 8'd36;
      4'd4:  octave_q = 8'd48;
      4'd5:  octave_q = 8'd60;
      4'd6:  octave_q = 8'd72;
      4'd7:  octave_q = 8'd84;
      4'd8:  octave_q = 8'd96;
      4'd9:  octave_q = 8'd108;
      4'd10: octave_q = 8'd120;
      4'd11: octave_q = 8'd132;
      4'd12: octave_q = 8'd144;
      4'd13: octave_q = 8'd157;
      4'd14: octave_q = 8'd169;
      default: octave_q = 8'd181;
    endcase
  endfunction

  function automatic logic [3:0] mantissa_q(input logic [4:0] mantissa);
    case (mantissa)
      5'd0:  mantissa_q = 4'd0;
      5'd1:  mantissa_q = 4'd1;
      5'd2:  mantissa_q = 4'd1;
      5'd3:  mantissa_q = 4'd2;
      5'd4:  mantissa_q = 4'd2;
      5'd5:  mantissa_q = 4'd3;
      5'd6:  mantissa_q = 4'd3;
      5'd7:  mantissa_q = 4'd3;
      5'd8:  mantissa_q = 4'd4;
      5'd9:  mantissa_q = 4'd4;
      5'd10: mantissa_q = 4'd5;
      5'd11: mantissa_q = 4'd5;
      5'd12: mantissa_q = 4'd6;
      5'd13: mantissa_q = 4'd6;
      5'd14: mantissa_q = 4'd6;
      5'd15: mantissa_q = 4'd7;
      5'd16: mantissa_q = 4'd7;
      5'd17: mantissa_q = 4'd7;
      5'd18: mantissa_q = 4'd8;
      5'd19: mantissa_q = 4'd8;
      5'd20: mantissa_q = 4'd8;
      5'd21: mantissa_q = 4'd9;
      5'd22: mantissa_q = 4'd9;
      5'd23: mantissa_q = 4'd9;
      5'd24: mantissa_q = 4'd10;
      5'd25: mantissa_q = 4'd10;
      5'd26: mantissa_q = 4'd10;
      5'd27: mantissa_q = 4'd11;
      5'd28: mantissa_q = 4'd11;
      5'd29: mantissa_q = 4'd11;
      5'd30: mantissa_q = 4'd11;
      default: mantissa_q = 4'd12;
    endcase
  endfunction

  // Find the leading one

  logic [3:0]  exponent;
  logic [4:0]  mantissa;

  always_comb begin
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (sym_peak[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  end

  // Take the five bits below the leading one
  assign mantissa = 5'((sym_peak << (4'd15 - exponent)) >> 10);

  logic       level_valid;
  logic       level_zero;
  logic [3:0] level_exponent;
  logic [4:0] level_mantissa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= sym_valid;
    end
  end

  // Clock each stage only when its valid arrives
  // Every gate takes the valid flop ahead of its stage, so the gain loop keeps its length.

  logic level_clk;

  rxfe_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_zero <= (sym_peak == 16'd0);
    level_exponent <= exponent;
    level_mantissa <= mantissa;
  end

  // Copy the configuration bundle with the measurement
  // Every later stage of the decision reads this copy, so a bundle that
  // arrives while a decision is in flight is first used by the next one.

  logic [9:0] bundle_target_q;
  logic [6:0] bundle_gain_min;
  logic [6:0] bundle_gain_max;
  logic [3:0] bundle_holdoff;
  logic [3:0] bundle_deadband;

  always_ff @(posedge level_clk) begin
    bundle_target_q <= cfg_target_q;
    bundle_gain_min <= cfg_gain_min;
    bundle_gain_max <= cfg_gain_max;
    bundle_holdoff <= cfg_holdoff;
    bundle_deadband <= cfg_deadband;
  end

  // Form the step in dB, rounded
  // The target and the rounding constant are added in the same stage as the
  // table values, so the step is ready one stage after the leading one.

  logic               step_valid;
  logic signed [9:0]  step_db;
  logic        [7:0]  measure;
  logic signed [11:0] step_quarter;

  assign measure = level_zero ? 8'd0 : octave_q(level_exponent) + {4'd0, mantissa_q(level_mantissa)};
  assign step_quarter = signed'({2'b00, bundle_target_q}) + 12'sd2 - signed'({4'b0000, measure});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= level_valid;
    end
  end

  logic step_clk;

  rxfe_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (level_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_db <= 10'(step_quarter >>> 2);
  end

  // Add the step to the gain, test the deadband

  logic signed [4:0]  deadband;
  logic               sum_valid;
  logic signed [10:0] gain_sum;
  logic               step_large;

  assign deadband = signed'({1'b0, bundle_deadband});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= step_valid;
    end
  end

  logic sum_clk;

  rxfe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    gain_sum <= signed'({4'd0, gain_code}) + 11'(step_db);
    step_large <= (step_db > 10'(deadband)) || (step_db < -10'(deadband));
  end

  // Clamp to the limits
  // The three compares run side by side. When the limits cross, the upper
  // limit wins.

  logic signed [10:0] gain_min;
  logic signed [10:0] gain_max;
  logic               below_min;
  logic               above_max;
  logic               limits_cross;
  logic        [6:0]  gain_next;
  logic               init_q;
  logic        [3:0]  holdoff_q;
  logic               step_now;

  assign gain_min = signed'({4'd0, bundle_gain_min});
  assign gain_max = signed'({4'd0, bundle_gain_max});
  assign below_min = (gain_sum < gain_min);
  assign above_max = (gain_sum > gain_max);
  assign limits_cross = (bundle_gain_min > bundle_gain_max);

  assign gain_next = (above_max || (below_min && limits_cross)) ? bundle_gain_max : below_min ? bundle_gain_min : gain_sum[6:0];

  assign step_now = sum_valid && (holdoff_q == 4'd0) && !freeze && step_large && (gain_next != gain_code);

  // Announce the reset gain once after reset
  // The VGA may hold any code after a reset of this block alone, so the
  // reset value is sent once and a hold-off starts as after a step.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q <= 1'b1;
      holdoff_q <= 4'd0;
      gain_code <= RESET_GAIN;
      gain_strobe <= 1'b0;
      restart_req <= 1'b0;
    end else begin
      init_q <= 1'b0;
      gain_strobe <= init_q || step_now;
      restart_req <= init_q || step_now;
      if (init_q) begin
        holdoff_q <= cfg_holdoff;
      end else if (step_now) begin
        holdoff_q <= bundle_holdoff;
      end else if (sum_valid && (holdoff_q != 4'd0)) begin
        holdoff_q <= holdoff_q - 4'd1;
      end
      if (step_now) begin
        gain_code <= gain_next;
      end
    end
  end

  // Check that each stage's gate closes without a valid
`ifndef SYNTHESIS
  level_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !sym_valid -> !u_level_gate.enable);
  step_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !level_valid -> !u_step_gate.enable);
  sum_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !step_valid -> !u_sum_gate.enable);
`endif

endmodule
