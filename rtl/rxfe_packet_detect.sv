// Packet detect and sequencing

module rxfe_packet_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sym_valid,
  input  logic        sym_first,
  input  logic        sym_requested,
  input  logic [5:0]  sym_peak_pos,
  input  logic        acc_valid,
  input  logic [7:0]  par,
  input  logic [5:0]  boundary,
  input  logic [4:0]  fill,
  input  logic [3:0]  run_len,
  input  logic [7:0]  par_level,

  input  logic        session_first,
  input  logic        lane_fault,
  input  logic        cfo_ready,
  input  logic        pkt_done,
  input  logic        abandon,
  input  logic [31:0] end_index,

  output logic [1:0]  state,
  output logic        cfo_latch,
  output logic        replay_start,
  output logic        replay_stop,
  output logic        replay_abort,
  output logic [31:0] replay_first_index,
  output logic [31:0] replay_bnd_index,
  output logic        agc_freeze,
  output logic        restart_req,
  output logic [15:0] det_count,
  output logic [7:0]  abandon_count
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] ESTIMATE = 2'd1;
  localparam logic [1:0] REPLAY = 2'd2;
  localparam logic [31:0] SYMBOL = 32'd44;
  localparam logic [31:0] REPLAY_BACK = 32'd1408;
  localparam logic [31:0] FILTER_SPAN = 32'd43;
  localparam logic [2:0] ESTIMATE_SYMBOLS = 3'd4;
  localparam logic [4:0] STRONG_MIN_FILL = 5'd4;

  // Gate the per-symbol state by the symbol valid

  logic symbol_clk;

  // Each gate in front of flops with an asynchronous reset also opens while the unit is in reset, so
  // that those flops see a clock edge and reset in simulation from any start, where a reset held from
  // time zero has no falling edge.
  rxfe_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (sym_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  // Session index of each symbol

  logic [31:0] symbol_base_q;
  logic [31:0] next_base_q;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_base_q <= 32'd0;
      next_base_q <= 32'd0;
    end else if (sym_first) begin
      symbol_base_q <= 32'd0;
      next_base_q <= SYMBOL;
    end else begin
      symbol_base_q <= next_base_q;
      next_base_q <= next_base_q + SYMBOL;
    end
  end

  // Steady peak position, within one sample on the ring
  // The first symbol of a session, and the first after a packet, have no
  // previous position to compare with.

  logic [5:0] prev_pos_q;
  logic       prev_known_q;
  logic [5:0] pos_distance;
  logic       steady_q;
  logic       resume_wait_q;
  logic       resume_sent_q;
  logic       resume;

  assign pos_distance = (sym_peak_pos >= prev_pos_q) ? sym_peak_pos - prev_pos_q : prev_pos_q - sym_peak_pos;
  assign resume = sym_valid && sym_requested && resume_wait_q && resume_sent_q;

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_pos_q <= 6'd0;
      prev_known_q <= 1'b0;
      steady_q <= 1'b0;
    end else begin
      prev_pos_q <= sym_peak_pos;
      prev_known_q <= 1'b1;
      steady_q <= prev_known_q && !sym_first && !resume && ((pos_distance <= 6'd1) || (pos_distance == 6'd43));
    end
  end

  // Run of steady or strong symbols
  // The ratio counts only once four symbols have been accumulated. The run
  // length and PAR level come with the statistics, from the bundle that the
  // tracker took for the symbol's boundary.

  logic       strong_ratio;
  logic [3:0] run_q;
  logic [3:0] run_next;
  logic       detect;

  assign strong_ratio = (par > par_level) && (fill >= STRONG_MIN_FILL);

  always_comb begin
    if (!(steady_q || strong_ratio)) begin
      run_next = 4'd0;
    end else if (run_q == 4'd15) begin
      run_next = 4'd15;
    end else begin
      run_next = run_q + 4'd1;
    end
  end

  assign detect = acc_valid && (state == SEARCH) && (run_next >= run_len);

  // Replay start index
  // Replay begins 32 symbols before the detected boundary. In a younger
  // session it begins at the first boundary of the same phase that leaves
  // the 43 samples the filter needs before it. The indices are formed from
  // registered values while the estimate runs.

  logic [31:0] boundary_index_q;
  logic [5:0]  boundary_q;
  logic        late_q;
  logic [31:0] early_boundary;

  assign early_boundary = (boundary_q == 6'd43) ? FILTER_SPAN : {26'd0, boundary_q} + SYMBOL;

  // A detection comes only with the accumulated statistics, so their valid opens the gate
  logic boundary_clk;

  rxfe_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    if (detect) begin
      boundary_index_q <= symbol_base_q + {26'd0, boundary};
      boundary_q <= boundary;
    end
  end

  always_ff @(posedge clk) begin
    late_q <= (boundary_index_q >= REPLAY_BACK + FILTER_SPAN);
  end

  // Clock the replay indices in the estimate state only
  // The enable is a copy of the state decode, set and cleared with the state register.
  logic index_clk;
  logic index_clock_on_q;

  rxfe_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_clock_on_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_bnd_index <= 32'd0;
      replay_first_index <= 32'd0;
    end else begin
      replay_bnd_index <= late_q ? boundary_index_q - REPLAY_BACK : early_boundary;
      replay_first_index <= late_q ? boundary_index_q - (REPLAY_BACK + FILTER_SPAN) : early_boundary - FILTER_SPAN;
    end
  end

  // Time the restart after a packet
  // A packet whose last decision used session sample h restarts the
  // accumulation at symbol h / 44 + 2, or at the next symbol start if the
  // live path has reached that symbol already. The request goes out once
  // symbol h / 44 has ended, and three cycles after a symbol end as for a
  // gain step, so that the tracker is inside the following symbol and
  // applies it at the start of the one after. The wait ends with the first
  // symbol that the request restarted, so a restart by a window change
  // before it does not end the wait.

  logic [31:0] end_index_q;
  logic [1:0]  symbol_age_q;
  logic        resume_due;

  assign resume_due = resume_wait_q && !resume_sent_q && (symbol_age_q == 2'd2) && (end_index_q < next_base_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_age_q <= 2'd0;
    end else if (sym_valid) begin
      symbol_age_q <= 2'd0;
    end else if (symbol_age_q != 2'd2) begin
      symbol_age_q <= symbol_age_q + 2'd1;
    end
  end

  // Sequence the packet
  // After a packet ends, the state and the gain freeze hold until the
  // accumulation restart reaches the live path, so that no symbol measured
  // during the packet starts a new detection or a gain step.

  logic       broken;
  logic       finish;
  logic [2:0] estimate_count_q;
  logic       latched_q;

  assign broken = (state != SEARCH) && (lane_fault || session_first);
  assign finish = (state == REPLAY) && !resume_wait_q && (pkt_done || abandon);

  // Clock the end index in the replay state only
  // The enable is a copy of the state decode, like the index gate's.
  logic end_index_clk;
  logic end_index_clock_on_q;

  rxfe_clock_gate u_end_index_gate (
    .clk         (clk),
    .enable      (end_index_clock_on_q),
    .test_enable (scan_en),
    .gated_clk   (end_index_clk)
  );

  always_ff @(posedge end_index_clk) begin
    if (finish) begin
      end_index_q <= end_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      index_clock_on_q <= 1'b0;
      end_index_clock_on_q <= 1'b0;
      run_q <= 4'd0;
      resume_wait_q <= 1'b0;
      resume_sent_q <= 1'b0;
      estimate_count_q <= 3'd0;
      latched_q <= 1'b0;
      cfo_latch <= 1'b0;
      replay_start <= 1'b0;
      replay_stop <= 1'b0;
      replay_abort <= 1'b0;
      agc_freeze <= 1'b0;
      restart_req <= 1'b0;
      det_count <= 16'd0;
      abandon_count <= 8'd0;
    end else begin
      cfo_latch <= 1'b0;
      replay_start <= 1'b0;
      replay_stop <= (finish || broken) && (state == REPLAY) && !resume_wait_q;
      replay_abort <= broken && (state == REPLAY) && !resume_wait_q;
      restart_req <= resume_due || broken;
      if (broken || resume) begin
        run_q <= 4'd0;
      end else if (acc_valid) begin
        run_q <= detect ? 4'd0 : run_next;
      end
      if (broken || resume) begin
        state <= SEARCH;
        index_clock_on_q <= 1'b0;
        end_index_clock_on_q <= 1'b0;
        agc_freeze <= 1'b0;
        resume_wait_q <= 1'b0;
        resume_sent_q <= 1'b0;
      end else if (resume_due) begin
        resume_sent_q <= 1'b1;
      end else if (finish) begin
        resume_wait_q <= 1'b1;
        if (abandon) begin
          abandon_count <= abandon_count + 8'd1;
        end
      end else if (detect) begin
        state <= ESTIMATE;
        index_clock_on_q <= 1'b1;
        estimate_count_q <= 3'd0;
        latched_q <= 1'b0;
        det_count <= det_count + 16'd1;
      end else if (state == ESTIMATE) begin
        // Count four symbols, latch and freeze, then wait for the increment
        if (sym_valid && (estimate_count_q != ESTIMATE_SYMBOLS)) begin
          estimate_count_q <= estimate_count_q + 3'd1;
          if (estimate_count_q == ESTIMATE_SYMBOLS - 3'd1) begin
            cfo_latch <= 1'b1;
            agc_freeze <= 1'b1;
          end
        end
        if (cfo_latch) begin
          latched_q <= 1'b1;
        end
        if (latched_q && cfo_ready) begin
          state <= REPLAY;
          index_clock_on_q <= 1'b0;
          end_index_clock_on_q <= 1'b1;
          replay_start <= 1'b1;
        end
      end
    end
  end

  // Check that every gate closes outside its condition
`ifndef SYNTHESIS
  symbol_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !sym_valid -> !u_symbol_gate.enable);
  boundary_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !acc_valid -> !u_boundary_gate.enable);
  index_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (state != ESTIMATE) -> !u_index_gate.enable);
  end_index_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (state != REPLAY) -> !u_end_index_gate.enable);
`endif

endmodule
