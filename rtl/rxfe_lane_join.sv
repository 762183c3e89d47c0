// I/Q lane join

module rxfe_lane_join (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        i_empty,
  input  logic [4:0]  i_level,
  input  logic [10:0] i_word,
  input  logic        q_empty,
  input  logic [4:0]  q_level,
  input  logic [10:0] q_word,
  input  logic        i_in_reset,
  input  logic        q_in_reset,
  output logic        i_rd_en,
  output logic        q_rd_en,

  output logic        s_valid,
  output logic        s_first,
  output logic [7:0]  s_i,
  output logic [7:0]  s_q,
  output logic        paired,
  output logic        fault_valid,
  output logic [1:0]  fault_code,
  output logic [1:0]  discard_count
);

  localparam logic [4:0] STALE_LEVEL = 5'd12;
  localparam logic [1:0] FAULT_MISMATCH = 2'd1;
  localparam logic [1:0] FAULT_UNPAIRED = 2'd2;
  localparam logic [1:0] FAULT_LANE_RESET = 2'd3;
  localparam logic [1:0] FAULT_SLIP = 2'd0;

  // Head words

  logic       i_start;
  logic       q_start;
  logic [1:0] i_tag;
  logic [1:0] q_tag;
  logic       both_ready;
  logic       any_reset;
  logic       heads_match;
  logic       i_stalled;
  logic       q_stalled;

  assign i_start = i_word[10];
  assign q_start = q_word[10];
  assign i_tag = i_word[9:8];
  assign q_tag = q_word[9:8];
  assign both_ready = !i_empty && !q_empty;
  assign any_reset = i_in_reset || q_in_reset;
  assign heads_match = (i_tag == q_tag) && (i_start == q_start);
  assign i_stalled = q_empty && !i_empty && (i_level >= STALE_LEVEL);
  assign q_stalled = i_empty && !q_empty && (q_level >= STALE_LEVEL);

  // Remember each lane reset for RESET_TAIL cycles after it is no longer seen
  // A start word that the other lane wrote up to one sample after the reset's
  // pin fell can reach its head that much after a short reset ends. The tail
  // ends before the converter may start the lanes again (four lane cycles of
  // valid low after the pin rises, and two more edges to reach the head).
  localparam int RESET_TAIL = 4;

  logic [RESET_TAIL-1:0] i_reset_tail_q;
  logic [RESET_TAIL-1:0] q_reset_tail_q;
  logic                  i_reset_recent;
  logic                  q_reset_recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_reset_tail_q <= '0;
      q_reset_tail_q <= '0;
    end else begin
      i_reset_tail_q <= {i_reset_tail_q[RESET_TAIL-2:0], i_in_reset};
      q_reset_tail_q <= {q_reset_tail_q[RESET_TAIL-2:0], q_in_reset};
    end
  end

  assign i_reset_recent = i_in_reset || (|i_reset_tail_q);
  assign q_reset_recent = q_in_reset || (|q_reset_tail_q);

  // Pair equal heads, drop words until both lanes start

  logic paired_q;
  logic pair_pop;
  logic i_discard;
  logic q_discard;
  logic i_stale_drop;
  logic q_stale_drop;
  logic fault;
  logic [1:0] fault_kind;

  always_comb begin
    pair_pop = 1'b0;
    i_discard = 1'b0;
    q_discard = 1'b0;
    i_stale_drop = 1'b0;
    q_stale_drop = 1'b0;
    fault = 1'b0;
    fault_kind = FAULT_MISMATCH;
    if (any_reset) begin
      // Report a lane reset only when it ends a session. A start word at the
      // other lane's head was written before the reset or with it, so it is
      // dropped, uncounted as a stale one is.
      fault = paired_q;
      fault_kind = FAULT_LANE_RESET;
      i_stale_drop = !i_empty && i_start && q_in_reset;
      q_stale_drop = !q_empty && q_start && i_in_reset;
    end else if (paired_q) begin
      if (both_ready && heads_match) begin
        pair_pop = 1'b1;
      end else if (both_ready) begin
        fault = 1'b1;
        fault_kind = FAULT_MISMATCH;
      end else if (i_stalled || q_stalled) begin
        fault = 1'b1;
        fault_kind = FAULT_UNPAIRED;
      end
    end else begin
      // A start word is stale once its own FIFO fills while the other lane
      // stays empty, or while the other lane's reset is recent. It is dropped
      // but not counted as a discard, and no pair starts in a reset's tail.
      if (i_reset_recent || q_reset_recent) begin
        i_discard = !i_empty && !i_start;
        q_discard = !q_empty && !q_start;
        i_stale_drop = !i_empty && i_start && q_reset_recent;
        q_stale_drop = !q_empty && q_start && i_reset_recent;
      end else if (both_ready && i_start && q_start) begin
        pair_pop = 1'b1;
      end else begin
        i_discard = !i_empty && !i_start;
        q_discard = !q_empty && !q_start;
        i_stale_drop = i_start && i_stalled;
        q_stale_drop = q_start && q_stalled;
      end
    end
  end

  assign i_rd_en = pair_pop || i_discard || i_stale_drop;
  assign q_rd_en = pair_pop || q_discard || q_stale_drop;

  // Check the fill levels at each pop of a session

  logic slip;
  logic session_fault;
  logic [1:0] session_fault_kind;

  rxfe_lane_slip u_slip (
    .clk     (clk),
    .rst_n   (rst_n),
    .i_level (i_level),
    .q_level (q_level),
    .pop     (pair_pop),
    .check   (paired_q && pair_pop),
    .slip    (slip)
  );

  // A slip is found at a pop, so the pair popped with it still goes out
  assign session_fault = fault || slip;
  assign session_fault_kind = fault ? fault_kind : FAULT_SLIP;

  // Register the pair and the state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_q <= 1'b0;
      s_valid <= 1'b0;
      s_first <= 1'b0;
      fault_valid <= 1'b0;
      fault_code <= 2'd0;
      discard_count <= 2'd0;
    end else begin
      if (session_fault) begin
        paired_q <= 1'b0;
      end else if (pair_pop) begin
        paired_q <= 1'b1;
      end
      s_valid <= pair_pop;
      s_first <= pair_pop && i_start;
      fault_valid <= session_fault;
      if (session_fault) begin
        fault_code <= session_fault_kind;
      end
      discard_count <= {1'b0, i_discard} + {1'b0, q_discard};
    end
  end

  always_ff @(posedge clk) begin
    if (pair_pop) begin
      s_i <= i_word[7:0];
      s_q <= q_word[7:0];
    end
  end

  assign paired = paired_q;

endmodule
