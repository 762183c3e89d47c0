// CCK correlator bank

module rxfe_cck_bank #(
  parameter int CCK_COLUMNS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        rate_11,
  input  logic [63:0] on_i,
  input  logic [63:0] on_q,
  input  logic [63:0] early_i,
  input  logic [63:0] early_q,
  input  logic [63:0] late_i,
  input  logic [63:0] late_q,
  output logic        out_valid,
  output logic [5:0]  out_code,
  output logic [11:0] out_re,
  output logic [11:0] out_im,
  output logic [21:0] early_power,
  output logic [21:0] late_power
);

  localparam int PASSES = 64 / CCK_COLUMNS;
  localparam int COLUMN_BITS = (CCK_COLUMNS == 8) ? 3 : (CCK_COLUMNS == 16) ? 4 : 5;
  localparam int P2_LANES = (CCK_COLUMNS > 16) ? CCK_COLUMNS / 16 : 1;
  localparam int P3_LANES = CCK_COLUMNS / 4;
  localparam int QUADS = CCK_COLUMNS / 4;
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);

  // Pass kinds
  // After the scoring passes, three more passes run the winner's own pass
  // on the on-time, early and late chips to give its correlation and powers.
  localparam logic [1:0] KIND_SCORE = 2'd0;
  localparam logic [1:0] KIND_ON = 2'd1;
  localparam logic [1:0] KIND_EARLY = 2'd2;
  localparam logic [1:0] KIND_LATE = 2'd3;

  // A candidate is {valid, code, metric}. Codewords outside the 5.5 Mb/s
  // set carry valid = 0.
  localparam int CAND_W = 29;

  function automatic logic [23:0] rotate_back(
    input logic signed [11:0] re,
    input logic signed [11:0] im,
    input logic [1:0]         quadrant
  );
    logic signed [11:0] rotated_re;
    logic signed [11:0] rotated_im;
    case (quadrant)
      2'd0: begin
        rotated_re = re;
        rotated_im = im;
      end
      2'd1: begin
        rotated_re = im;
        rotated_im = -re;
      end
      2'd2: begin
        rotated_re = -re;
        rotated_im = -im;
      end
      default: begin
        rotated_re = -im;
        rotated_im = re;
      end
    endcase
    return {rotated_re, rotated_im};
  endfunction

  function automatic logic [10:0] magnitude(input logic [11:0] value);
    logic [10:0] negated;
    negated = 11'(-value);
    return value[11] ? negated : value[10:0];
  endfunction

  // Square by partial products, each cross product taken once
  function automatic logic [21:0] square_row(input logic [10:0] value, input int i);
    logic [21:0] row;
    row = 22'(value[i]) << (2 * i);
    for (int j = i + 1; j < 11; j++) begin
      row = row | (22'(value[i] & value[j]) << (i + j + 1));
    end
    return row;
  endfunction

  function automatic logic [20:0] square(input logic [10:0] value);
    logic [21:0] total;
    total = 22'd0;
    for (int i = 0; i < 11; i++) begin
      total = total + square_row(value, i);
    end
    return total[20:0];
  endfunction

  // Candidates are ranked by valid, then metric, then lowest code. The
  // higher-code candidate wins only when it is strictly ahead.
  function automatic logic beats(
    input logic [CAND_W-1:0] high,
    input logic [CAND_W-1:0] low
  );
    return high[CAND_W-1] && (!low[CAND_W-1] || (high[21:0] > low[21:0]));
  endfunction

  // Compare all pairs at once to keep one comparator level per stage
  function automatic logic [CAND_W-1:0] best_of_three(
    input logic [CAND_W-1:0] first,
    input logic [CAND_W-1:0] second,
    input logic [CAND_W-1:0] third
  );
    logic second_over_first;
    logic third_over_first;
    logic third_over_second;
    second_over_first = beats(second, first);
    third_over_first = beats(third, first);
    third_over_second = beats(third, second);
    if (third_over_first && third_over_second) begin
      return third;
    end else if (second_over_first) begin
      return second;
    end else begin
      return first;
    end
  endfunction

  function automatic logic [CAND_W-1:0] best_of_four(
    input logic [CAND_W-1:0] first,
    input logic [CAND_W-1:0] second,
    input logic [CAND_W-1:0] third,
    input logic [CAND_W-1:0] fourth
  );
    logic second_over_first;
    logic third_over_first;
    logic fourth_over_first;
    logic third_over_second;
    logic fourth_over_second;
    logic fourth_over_third;
    second_over_first = beats(second, first);
    third_over_first = beats(third, first);
    fourth_over_first = beats(fourth, first);
    third_over_second = beats(third, second);
    fourth_over_second = beats(fourth, second);
    fourth_over_third = beats(fourth, third);
    if (fourth_over_first && fourth_over_second && fourth_over_third) begin
      return fourth;
    end else if (third_over_first && third_over_second) begin
      return third;
    end else if (second_over_first) begin
      return second;
    end else begin
      return first;
    end
  endfunction

  // Capture the chips

  logic        chip_clk;
  logic [63:0] on_i_q;
  logic [63:0] on_q_q;
  logic [63:0] early_i_q;
  logic [63:0] early_q_q;
  logic [63:0] late_i_q;
  logic [63:0] late_q_q;
  logic        rate_11_q;

  rxfe_clock_gate #(
    .DRIVE (2)
  ) u_chip_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    on_i_q <= on_i;
    on_q_q <= on_q;
    early_i_q <= early_i;
    early_q_q <= early_q;
    late_i_q <= late_i;
    late_q_q <= late_q;
    rate_11_q <= rate_11;
  end

  // Check that the chips hold between starts
`ifndef SYNTHESIS
  chip_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(start) -> $stable({on_i_q, on_q_q, early_i_q, early_q_q, late_i_q, late_q_q, rate_11_q}));
`endif

  // Sequence the passes

  logic              scoring_q;
  logic [2:0]        pass_q;
  logic              following_q;
  logic [1:0]        follow_kind_q;
  logic              winner_known;
  logic [CAND_W-1:0] best_q;
  logic [5:0]        winner;
  logic [2:0]        winner_pass;
  logic [COLUMN_BITS-1:0] winner_column;
  logic              issue_valid;
  logic              issue_first;
  logic              issue_last;
  logic [1:0]        issue_kind;
  logic [2:0]        issue_pass;

  assign winner = best_q[27:22];
  assign winner_pass = 3'(winner >> COLUMN_BITS);
  assign winner_column = COLUMN_BITS'(winner);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scoring_q <= 1'b0;
      pass_q <= 3'd0;
      following_q <= 1'b0;
      follow_kind_q <= KIND_ON;
    end else begin
      if (start) begin
        scoring_q <= 1'b1;
        pass_q <= 3'd0;
      end else if (scoring_q) begin
        scoring_q <= (pass_q != LAST_PASS);
        pass_q <= pass_q + 3'd1;
      end
      if (winner_known) begin
        following_q <= 1'b1;
        follow_kind_q <= KIND_ON;
      end else if (following_q) begin
        following_q <= (follow_kind_q != KIND_LATE);
        follow_kind_q <= follow_kind_q + 2'd1;
      end
    end
  end

  assign issue_valid = scoring_q || following_q;
  assign issue_first = scoring_q && (pass_q == 3'd0);
  assign issue_last = scoring_q && (pass_q == LAST_PASS);
  assign issue_kind = scoring_q ? KIND_SCORE : follow_kind_q;
  assign issue_pass = scoring_q ? pass_q : winner_pass;

  // Carry the pass tags
  // Index s holds the tag of the data that stage s registered. Only the
  // valid bits run on the free clock, so that each one falls after its pass.

  logic       tag_valid_q [1:7];
  logic       tag_first_q [1:7];
  logic       tag_last_q [1:7];
  logic [1:0] tag_kind_q [1:7];
  logic [2:0] tag_pass_q [1:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        tag_valid_q[stage] <= 1'b0;
      end
    end else begin
      tag_valid_q[1] <= issue_valid;
      for (int stage = 2; stage <= 7; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage - 1];
      end
    end
  end

  // Gate the pipeline clock
  // The clock runs while a pass is issued or a tag stage up to TAKEN_STAGE
  // holds one, the last stage whose data a gated register takes. Its flop
  // is loaded with the issue valid and those stage valids as they will be
  // after the edge. Each quad of columns has a gate on this one flop. The
  // first gate also clocks the phi2 stage and the tags, and the last the
  // tree, the best candidate and the outputs.

  localparam int TAKEN_STAGE = (CCK_COLUMNS == 8) ? 6 : 7;

  logic bank_clock_on_q;
  logic bank_clock_next;
  logic held_before_taken;
  logic bank_clk [QUADS];

  always_comb begin
    held_before_taken = 1'b0;
    for (int stage = 1; stage < TAKEN_STAGE; stage++) begin
      held_before_taken = held_before_taken || tag_valid_q[stage];
    end
  end

  assign bank_clock_next = start || winner_known || issue_valid || held_before_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_clock_on_q <= 1'b0;
    end else begin
      bank_clock_on_q <= bank_clock_next;
    end
  end

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_bank_gate
    localparam int DRIVE = (quad == 0 || quad == QUADS - 1) ? 4 : 2;

    rxfe_clock_gate #(
      .DRIVE (DRIVE)
    ) u_bank_gate (
      .clk         (clk),
      .enable      (bank_clock_on_q),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[quad])
    );
  end

  // Check that the pipeline clock stops once the last pass has been taken
  // A clock that ran on would cost only power, which no output shows.
`ifndef SYNTHESIS
  bank_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid || held_before_taken || tag_valid_q[TAKEN_STAGE]) -> !bank_clock_on_q);
`endif

  always_ff @(posedge bank_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        tag_first_q[stage] <= 1'b0;
        tag_last_q[stage] <= 1'b0;
        tag_kind_q[stage] <= KIND_SCORE;
        tag_pass_q[stage] <= 3'd0;
      end
    end else begin
      tag_first_q[1] <= issue_first;
      tag_last_q[1] <= issue_last;
      tag_kind_q[1] <= issue_kind;
      tag_pass_q[1] <= issue_pass;
      for (int stage = 2; stage <= 7; stage++) begin
        tag_first_q[stage] <= tag_first_q[stage - 1];
        tag_last_q[stage] <= tag_last_q[stage - 1];
        tag_kind_q[stage] <= tag_kind_q[stage - 1];
        tag_pass_q[stage] <= tag_pass_q[stage - 1];
      end
    end
  end

  // Rotate by phi2 and pair the chips

  logic signed [11:0] chip_re [8];
  logic signed [11:0] chip_im [8];
  logic signed [9:0]  paired_re [P2_LANES][4];
  logic signed [9:0]  paired_im [P2_LANES][4];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (issue_kind)
        KIND_EARLY: begin
          chip_re[j] = 12'($signed(early_i_q[8*j +: 8]));
          chip_im[j] = 12'($signed(early_q_q[8*j +: 8]));
        end
        KIND_LATE: begin
          chip_re[j] = 12'($signed(late_i_q[8*j +: 8]));
          chip_im[j] = 12'($signed(late_q_q[8*j +: 8]));
        end
        default: begin
          chip_re[j] = 12'($signed(on_i_q[8*j +: 8]));
          chip_im[j] = 12'($signed(on_q_q[8*j +: 8]));
        end
      endcase
    end
  end

  for (genvar lane = 0; lane < P2_LANES; lane++) begin : g_phi2
    logic [1:0]  phi2;
    logic [23:0] chip0;
    logic [23:0] chip2;
    logic [23:0] chip4;
    logic [23:0] chip6;
    logic [11:0] pair_re [4];
    logic [11:0] pair_im [4];
    logic signed [9:0] pair_re_q [4];
    logic signed [9:0] pair_im_q [4];

    assign phi2 = 2'((issue_pass * CCK_COLUMNS + 16 * lane) >> 4);
    assign chip0 = rotate_back(chip_re[0], chip_im[0], phi2);
    assign chip2 = rotate_back(chip_re[2], chip_im[2], phi2);
    assign chip4 = rotate_back(chip_re[4], chip_im[4], phi2);
    assign chip6 = rotate_back(chip_re[6], chip_im[6], phi2);

    // chip 3 and chip 6 carry an extra 180 degrees
    assign pair_re[0] = chip0[23:12] + chip_re[1];
    assign pair_im[0] = chip0[11:0] + chip_im[1];
    assign pair_re[1] = chip2[23:12] - chip_re[3];
    assign pair_im[1] = chip2[11:0] - chip_im[3];
    assign pair_re[2] = chip4[23:12] + chip_re[5];
    assign pair_im[2] = chip4[11:0] + chip_im[5];
    assign pair_re[3] = chip_re[7] - chip6[23:12];
    assign pair_im[3] = chip_im[7] - chip6[11:0];

    always_ff @(posedge bank_clk[4 * lane]) begin
      for (int k = 0; k < 4; k++) begin
        pair_re_q[k] <= pair_re[k][9:0];
        pair_im_q[k] <= pair_im[k][9:0];
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_paired
      assign paired_re[lane][k] = pair_re_q[k];
      assign paired_im[lane][k] = pair_im_q[k];
    end
  end

  // Rotate by phi3 and form the two halves

  logic signed [10:0] half_a_re [P3_LANES];
  logic signed [10:0] half_a_im [P3_LANES];
  logic signed [10:0] half_b_re [P3_LANES];
  logic signed [10:0] half_b_im [P3_LANES];

  for (genvar lane = 0; lane < P3_LANES; lane++) begin : g_phi3
    localparam int P2_LANE = (lane * 4) / 16;
    logic [1:0]  phi3;
    logic [23:0] pair0;
    logic [23:0] pair2;
    logic [10:0] a_re;
    logic [10:0] a_im;
    logic [10:0] b_re;
    logic [10:0] b_im;
    logic signed [10:0] half_a_re_q;
    logic signed [10:0] half_a_im_q;
    logic signed [10:0] half_b_re_q;
    logic signed [10:0] half_b_im_q;

    assign phi3 = 2'((tag_pass_q[1] * CCK_COLUMNS + 4 * lane) >> 2);
    assign pair0 = rotate_back(12'(paired_re[P2_LANE][0]), 12'(paired_im[P2_LANE][0]), phi3);
    assign pair2 = rotate_back(12'(paired_re[P2_LANE][2]), 12'(paired_im[P2_LANE][2]), phi3);
    assign a_re = 11'(pair0[23:12] + 12'(paired_re[P2_LANE][1]));
    assign a_im = 11'(pair0[11:0] + 12'(paired_im[P2_LANE][1]));
    assign b_re = 11'(pair2[23:12] + 12'(paired_re[P2_LANE][3]));
    assign b_im = 11'(pair2[11:0] + 12'(paired_im[P2_LANE][3]));

    always_ff @(posedge bank_clk[lane]) begin
      half_a_re_q <= a_re;
      half_a_im_q <= a_im;
      half_b_re_q <= b_re;
      half_b_im_q <= b_im;
    end

    assign half_a_re[lane] = half_a_re_q;
    assign half_a_im[lane] = half_a_im_q;
    assign half_b_re[lane] = half_b_re_q;
    assign half_b_im[lane] = half_b_im_q;
  end

  // Rotate by phi4, square and add per column

  logic [CAND_W-1:0] leaf [CCK_COLUMNS];
  logic [11:0]       column_re [CCK_COLUMNS];
  logic [11:0]       column_im [CCK_COLUMNS];
  logic [21:0]       column_power [CCK_COLUMNS];

  for (genvar column = 0; column < CCK_COLUMNS; column++) begin : g_column
    localparam logic [1:0] PHI4 = 2'(column % 4);
    logic [23:0] rotated;
    logic [11:0] z_re;
    logic [11:0] z_im;
    logic [10:0] magnitude_re_q;
    logic [10:0] magnitude_im_q;
    logic [20:0] square_re_q;
    logic [20:0] square_im_q;
    logic [21:0] metric_q;
    logic [5:0]  code;
    logic        allowed;

    assign rotated = rotate_back(12'(half_a_re[column / 4]), 12'(half_a_im[column / 4]), PHI4);
    assign z_re = rotated[23:12] + 12'(half_b_re[column / 4]);
    assign z_im = rotated[11:0] + 12'(half_b_im[column / 4]);
    assign column_re[column] = z_re;
    assign column_im[column] = z_im;

    always_ff @(posedge bank_clk[column / 4]) begin
      magnitude_re_q <= magnitude(z_re);
      magnitude_im_q <= magnitude(z_im);
      square_re_q <= square(magnitude_re_q);
      square_im_q <= square(magnitude_im_q);
      metric_q <= 22'(square_re_q) + 22'(square_im_q);
    end

    // 5.5 Mb/s uses phi3 = 0, phi2 in {90, 270}, phi4 in {0, 180}
    assign code = 6'(tag_pass_q[5] * CCK_COLUMNS + column);
    assign allowed = rate_11_q || ((code[3:2] == 2'd0) && code[4] && !code[0]);
    assign leaf[column] = {allowed, code, metric_q};
    assign column_power[column] = metric_q;
  end

  // Pick the best of each four columns

  logic [CAND_W-1:0] quad_best [QUADS];

  // A quad's code bits above the column's lowest two name the quad, so they are constant and are put
  // back after the register rather than held in it. Held in it, synthesis turned such a bit into a
  // constant once the bank's enable moved into its clock gate, and the netlist then differed from the
  // RTL's start state.
  localparam int CODE_LSB = 22;
  localparam int QUAD_BITS = COLUMN_BITS - 2;

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    logic [CAND_W-1:0] quad_next;
    logic [CAND_W-QUAD_BITS-1:0] quad_q;

    assign quad_next = best_of_four(leaf[4*quad], leaf[4*quad+1], leaf[4*quad+2], leaf[4*quad+3]);

    always_ff @(posedge bank_clk[quad]) begin
      quad_q <= {quad_next[CAND_W-1:CODE_LSB+COLUMN_BITS], quad_next[CODE_LSB+1:0]};
    end

    assign quad_best[quad] = {quad_q[CAND_W-QUAD_BITS-1:CODE_LSB+2], QUAD_BITS'(quad), quad_q[CODE_LSB+1:0]};
  end

  // Pick the best of four groups

  logic [CAND_W-1:0] pass_low;
  logic [CAND_W-1:0] pass_high;
  logic              pass_scored;
  logic              pass_first;
  logic              pass_last;

  if (CCK_COLUMNS == 8) begin : g_tree_8
    assign pass_low = quad_best[0];
    assign pass_high = quad_best[1];
    assign pass_scored = tag_valid_q[6] && (tag_kind_q[6] == KIND_SCORE);
    assign pass_first = tag_first_q[6];
    assign pass_last = tag_last_q[6];
  end else begin : g_tree_wide
    localparam int GROUPS = QUADS / 4;
    logic [CAND_W-1:0] group_q [GROUPS];

    always_ff @(posedge bank_clk[QUADS - 1]) begin
      for (int n = 0; n < GROUPS; n++) begin
        group_q[n] <= best_of_four(quad_best[4*n], quad_best[4*n+1], quad_best[4*n+2], quad_best[4*n+3]);
      end
    end

    if (GROUPS == 1) begin : g_one
      assign pass_low = group_q[0];
      assign pass_high = '0;
    end else begin : g_two
      assign pass_low = group_q[0];
      assign pass_high = group_q[1];
    end
    assign pass_scored = tag_valid_q[7] && (tag_kind_q[7] == KIND_SCORE);
    assign pass_first = tag_first_q[7];
    assign pass_last = tag_last_q[7];
  end

  // Keep the best over the passes

  logic [CAND_W-1:0] prior;

  // clear the valid bit so that the first pass starts afresh
  assign prior = pass_first ? '0 : best_q;

  always_ff @(posedge bank_clk[QUADS - 1]) begin
    if (pass_scored) begin
      best_q <= best_of_three(prior, pass_low, pass_high);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_known <= 1'b0;
    end else begin
      winner_known <= pass_scored && pass_last;
    end
  end

  // Take the winner's correlation and its early and late powers

  logic capture_on;
  logic capture_early;
  logic capture_late;

  assign capture_on = tag_valid_q[2] && (tag_kind_q[2] == KIND_ON);
  assign capture_early = tag_valid_q[5] && (tag_kind_q[5] == KIND_EARLY);
  assign capture_late = tag_valid_q[5] && (tag_kind_q[5] == KIND_LATE);

  always_ff @(posedge bank_clk[QUADS - 1]) begin
    if (capture_on) begin
      out_re <= column_re[winner_column];
      out_im <= column_im[winner_column];
      out_code <= winner;
    end
    if (capture_early) begin
      early_power <= column_power[winner_column];
    end
    if (capture_late) begin
      late_power <= column_power[winner_column];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= capture_late;
    end
  end

endmodule
