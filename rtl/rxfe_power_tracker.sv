// Power tracker

module rxfe_power_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_power,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  input  logic [4:0]  cfg_window,
  input  logic [1:0]  cfg_bnd_shift,
  input  logic [3:0]  cfg_run_len,
  input  logic [7:0]  cfg_par_level,
  input  logic        restart_req,

  output logic [5:0]  pos,
  output logic        sym_valid,
  output logic        sym_first,
  output logic        sym_requested,
  output logic [15:0] sym_peak,
  output logic [5:0]  sym_peak_pos,
  output logic [11:0] sym_peak_i,
  output logic [11:0] sym_peak_q,

  output logic        acc_valid,
  output logic [19:0] acc_peak,
  output logic [5:0]  acc_peak_pos,
  output logic [19:0] avg,
  output logic [7:0]  par,
  output logic [5:0]  boundary,
  output logic [4:0]  fill,
  output logic [3:0]  run_len,
  output logic [7:0]  par_level,

  output logic        pwr_wr_en,
  output logic [9:0]  pwr_wr_addr,
  output logic [15:0] pwr_wr_data,
  output logic        pwr_rd_en,
  output logic [9:0]  pwr_rd_addr,
  input  logic [15:0] pwr_rd_data
);

  localparam int POSITIONS = 44;
  localparam logic [5:0] LAST_POS = 6'd43;
  localparam logic [5:0] HALF_SYMBOL = 6'd22;
  localparam logic [4:0] FULL_FILL = 5'd16;
  localparam int DIVIDE_STEPS = 9;

  // Gate the sample stage by the input valid

  logic sample_clk;

  // Each gate in front of flops with an asynchronous reset also opens while the unit is in reset, so
  // that those flops see a clock edge and reset in simulation from any start, where a reset held from
  // time zero has no falling edge.
  rxfe_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // Position counter

  logic [5:0] next_pos_q;
  logic       last_pos_q;
  logic [5:0] sample_pos;
  logic       symbol_start;
  logic       symbol_end;

  assign sample_pos = in_first ? 6'd0 : next_pos_q;
  assign symbol_start = (sample_pos == 6'd0);
  assign symbol_end = (sample_pos == LAST_POS);
  assign pos = sample_pos;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pos_q <= 6'd0;
      last_pos_q <= 1'b0;
    end else begin
      next_pos_q <= symbol_end ? 6'd0 : sample_pos + 6'd1;
      last_pos_q <= (sample_pos == LAST_POS - 6'd1);
    end
  end

  // Per-symbol peak, compare and select

  logic [15:0] best_power;
  logic [5:0]  best_pos;
  logic [11:0] best_i;
  logic [11:0] best_q;
  logic        take_sample;
  logic [15:0] best_power_next;
  logic [5:0]  best_pos_next;
  logic [11:0] best_i_next;
  logic [11:0] best_q_next;

  assign take_sample = symbol_start || (in_power > best_power);
  assign best_power_next = take_sample ? in_power : best_power;
  assign best_pos_next = take_sample ? sample_pos : best_pos;
  assign best_i_next = take_sample ? in_i : best_i;
  assign best_q_next = take_sample ? in_q : best_q;

  always_ff @(posedge sample_clk) begin
    best_power <= best_power_next;
    best_pos <= best_pos_next;
    best_i <= best_i_next;
    best_q <= best_q_next;
  end

  // Latch restart requests
  // A restart waits for the next symbol start, so every sum covers whole
  // symbols. A session start restarts at once. A new window restarts too.
  // The window compare is registered to shorten the path, so a window that
  // changes in the cycle of a symbol start takes effect one symbol later.
  // A restart loads the window that the compare saw, never the live one, so
  // that a window changed back in that cycle restarts again at the next start.

  logic [4:0] window_q;
  logic [4:0] window_compared_q;
  logic       window_changed_q;
  logic       restart_pending_q;
  logic       restart_requested;
  logic       restart_wanted;
  logic       restart_now;

  assign restart_requested = restart_pending_q || restart_req;
  assign restart_wanted = restart_requested || window_changed_q;
  assign restart_now = in_valid && (in_first || (symbol_start && restart_wanted));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending_q <= 1'b0;
      window_compared_q <= 5'd16;
      window_changed_q <= 1'b0;
    end else begin
      window_compared_q <= cfg_window;
      window_changed_q <= (cfg_window != window_q);
      if (restart_now) begin
        restart_pending_q <= 1'b0;
      end else if (restart_req) begin
        restart_pending_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 5'd16;
    end else if (restart_now) begin
      window_q <= window_compared_q;
    end
  end

  // History slot, address and fill
  // A restart never falls on a symbol end, so the slot and fill updates at
  // the end of a symbol use the registered values alone.

  logic [9:0] addr_q;
  logic [4:0] slot_q;
  logic [4:0] fill_q;
  logic [9:0] sample_addr;
  logic       last_slot;
  logic [4:0] fill_next;
  logic       use_old;
  logic       fresh;

  assign sample_addr = restart_now ? 10'd0 : addr_q;
  assign last_slot = (slot_q == window_q - 5'd1);
  assign fill_next = (fill_q == FULL_FILL) ? FULL_FILL : fill_q + 5'd1;
  assign use_old = !restart_now && (fill_q >= window_q);
  assign fresh = restart_now || (fill_q == 5'd0);

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 10'd0;
      slot_q <= 5'd0;
      fill_q <= 5'd0;
    end else if (restart_now) begin
      addr_q <= 10'd1;
      slot_q <= 5'd0;
      fill_q <= 5'd0;
    end else if (symbol_end) begin
      addr_q <= last_slot ? 10'd0 : addr_q + 10'd1;
      slot_q <= last_slot ? 5'd0 : slot_q + 5'd1;
      fill_q <= fill_next;
    end else begin
      addr_q <= addr_q + 10'd1;
    end
  end

  // Gate the symbol result by the last position
  // The gate opens while the counter waits at the last position, one or two cycles a symbol, and the
  // registers keep their load condition. The sample's own valid is not known a cycle ahead.

  logic result_clk;

  rxfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (last_pos_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Keep the fill count of the finished symbol
  logic [4:0] symbol_fill_q;

  always_ff @(posedge result_clk) begin
    if (in_valid && symbol_end) begin
      symbol_fill_q <= fill_next;
    end
  end

  // Register the symbol result
  // A symbol restarted by a window change alone is not marked as requested.

  logic first_symbol_q;
  logic requested_symbol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= in_valid && symbol_end;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_symbol_q <= 1'b0;
      requested_symbol_q <= 1'b0;
    end else if (symbol_start) begin
      first_symbol_q <= in_first;
      requested_symbol_q <= restart_now && restart_requested;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_first <= 1'b0;
      sym_requested <= 1'b0;
    end else if (in_valid && symbol_end) begin
      sym_first <= first_symbol_q;
      sym_requested <= requested_symbol_q;
    end
  end

  always_ff @(posedge result_clk) begin
    if (in_valid && symbol_end) begin
      sym_peak <= best_power_next;
      sym_peak_pos <= best_pos_next;
      sym_peak_i <= best_i_next;
      sym_peak_q <= best_q_next;
    end
  end

  // Accumulation pipeline control

  logic       stage0_valid;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage0_valid <= in_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Accumulation pipeline data

  logic [15:0] power0;
  logic [15:0] power1;
  logic [15:0] power2;
  logic [5:0]  pos0;
  logic [5:0]  pos1;
  logic [5:0]  pos2;
  logic [5:0]  pos3;
  logic        use_old0;
  logic        use_old1;
  logic        use_old2;
  logic        fresh0;
  logic        fresh1;
  logic        fresh2;
  logic        fresh3;
  logic [9:0]  addr0;

  always_ff @(posedge sample_clk) begin
    power0 <= in_power;
    pos0 <= sample_pos;
    use_old0 <= use_old;
    fresh0 <= fresh;
    addr0 <= sample_addr;
  end

  // Gate stages 1 to 3, the write port and the read data
  // The enable is registered from the valids as they will be after the edge, so it is high exactly
  // when stage 0, 1 or 2 is valid.

  logic pipeline_clk;
  logic pipeline_clock_on_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_clock_on_q <= 1'b0;
    end else begin
      pipeline_clock_on_q <= in_valid || stage0_valid || stage1_valid;
    end
  end

  rxfe_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_clock_on_q),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Take the detection fields once per symbol
  // They are taken together as position 0 updates its sum, so the boundary
  // search and the decision of one symbol use one bundle. The copy holds
  // until the last position of the symbol has been compared.

  logic [1:0] bnd_shift_q;
  logic [3:0] pass_run_len_q;
  logic [7:0] pass_par_level_q;

  always_ff @(posedge pipeline_clk) begin
    if (stage2_valid && (pos2 == 6'd0)) begin
      bnd_shift_q <= cfg_bnd_shift;
      pass_run_len_q <= cfg_run_len;
      pass_par_level_q <= cfg_par_level;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    power1 <= power0;
    pos1 <= pos0;
    use_old1 <= use_old0;
    fresh1 <= fresh0;
    power2 <= power1;
    pos2 <= pos1;
    use_old2 <= use_old1;
    fresh2 <= fresh1;
    pos3 <= pos2;
    fresh3 <= fresh2;
  end

  // Read the entry one window old
  // Port 1 reads the address one cycle before port 0 writes it, so the
  // read never meets a write of the same address.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_rd_en <= 1'b0;
      pwr_wr_en <= 1'b0;
    end else begin
      pwr_rd_en <= in_valid && use_old;
      pwr_wr_en <= stage0_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    pwr_rd_addr <= sample_addr;
  end

  always_ff @(posedge pipeline_clk) begin
    pwr_wr_addr <= addr0;
    pwr_wr_data <= power0;
  end

  // Register the read data
  logic [15:0] old_power;

  always_ff @(posedge pipeline_clk) begin
    old_power <= pwr_rd_data;
  end

  // Accumulator ring
  // The 44 sums rotate once per sample, so the head always holds the sum for
  // the position being updated and no read multiplexer is needed.

  localparam int RING_HALF = POSITIONS / 2;

  logic        ring_clk_0;
  logic        ring_clk_1;
  logic [19:0] ring_head [RING_HALF];
  logic [19:0] ring_tail [RING_HALF];
  logic [19:0] acc_base;
  logic [19:0] acc_new;
  logic [15:0] old_term;

  // Clock each half of the ring from its own gate
  rxfe_clock_gate #(.DRIVE(2)) u_ring_gate_0 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_clk_0)
  );

  rxfe_clock_gate #(.DRIVE(2)) u_ring_gate_1 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_clk_1)
  );

  assign acc_base = fresh2 ? 20'd0 : ring_head[0];
  assign old_term = use_old2 ? old_power : 16'd0;
  assign acc_new = acc_base + {4'd0, power2} - {4'd0, old_term};

  always_ff @(posedge ring_clk_0) begin
    for (int index = 0; index < RING_HALF - 1; index++) begin
      ring_head[index] <= ring_head[index + 1];
    end
    ring_head[RING_HALF - 1] <= ring_tail[0];
  end

  always_ff @(posedge ring_clk_1) begin
    for (int index = 0; index < RING_HALF - 1; index++) begin
      ring_tail[index] <= ring_tail[index + 1];
    end
    ring_tail[RING_HALF - 1] <= acc_new;
  end

  // Symbol statistics over the updated sums

  logic [19:0] acc3;
  logic        stat_start;
  logic        stat_end;
  logic [19:0] max_q;
  logic [5:0]  max_pos_q;
  logic [25:0] sum_q;
  logic        take_max;
  logic [19:0] max_next;
  logic [5:0]  max_pos_next;

  // Gate the statistics by the stage 3 valid
  logic        statistics_clk;

  rxfe_clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  assign acc3 = ring_tail[RING_HALF - 1];
  assign stat_start = (pos3 == 6'd0);
  assign stat_end = (pos3 == LAST_POS);
  assign take_max = stat_start || (acc3 > max_q);
  assign max_next = take_max ? acc3 : max_q;
  assign max_pos_next = take_max ? pos3 : max_pos_q;

  always_ff @(posedge statistics_clk) begin
    max_q <= max_next;
    max_pos_q <= max_pos_next;
    sum_q <= (stat_start ? 26'd0 : sum_q) + {6'd0, acc3};
  end

  // Find the first position over threshold
  // The search starts half a symbol after the previous accumulated peak.
  // Positions arrive in order, so the first hit at or after the start wins,
  // else the first hit before it. The first symbol after a restart has no
  // previous peak, so no position passes and its own peak is the boundary.

  logic [19:0] prev_acc_peak;
  logic [5:0]  search_start_q;
  logic [19:0] threshold;
  logic [6:0]  start_sum;
  logic        over;
  logic        upper;
  logic        found_upper_q;
  logic        found_lower_q;
  logic [5:0]  upper_pos_q;
  logic [5:0]  lower_pos_q;
  logic        found_upper;
  logic        found_lower;

  assign threshold = prev_acc_peak >> bnd_shift_q;
  assign over = !fresh3 && (acc3 > threshold);
  assign upper = (pos3 >= search_start_q);
  assign found_upper = !stat_start && found_upper_q;
  assign found_lower = !stat_start && found_lower_q;
  assign start_sum = {1'b0, max_pos_next} + {1'b0, HALF_SYMBOL};

  always_ff @(posedge statistics_clk) begin
    found_upper_q <= found_upper || (over && upper);
    found_lower_q <= found_lower || (over && !upper);
    if (over && upper && !found_upper) begin
      upper_pos_q <= pos3;
    end
    if (over && !upper && !found_lower) begin
      lower_pos_q <= pos3;
    end
    if (stat_end) begin
      prev_acc_peak <= max_next;
      search_start_q <= (start_sum >= 7'd44) ? 6'(start_sum - 7'd44) : start_sum[5:0];
    end
  end

  // Hand the run length and PAR level on with the symbol
  // They load at the end of the pass and hold past acc_valid, because the
  // next pass ends at least 44 cycles later.
  always_ff @(posedge statistics_clk) begin
    if (stat_end) begin
      run_len <= pass_run_len_q;
      par_level <= pass_par_level_q;
    end
  end

  // Snapshot the symbol

  logic        snap_valid;
  logic        scale_valid;
  logic        mult_valid;
  logic        divide_busy;
  logic [3:0]  divide_count;
  logic        divide_done;
  logic [19:0] work_peak;
  logic [5:0]  work_peak_pos;
  logic [5:0]  work_boundary;
  logic [25:0] work_sum;
  logic [4:0]  work_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= stage3_valid && stat_end;
    end
  end

  // Gate the snapshot, scaling, division and result by one enable
  // The enable is high exactly while the snapshot, scaling or multiply stage is valid or the divider
  // is busy. The product registers load only then, and the registers with a narrower condition keep it.

  logic ratio_clk;
  logic ratio_clock_on_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_clock_on_q <= 1'b0;
    end else begin
      ratio_clock_on_q <= (stage3_valid && stat_end) || snap_valid || scale_valid || mult_valid || (divide_busy && !divide_done);
    end
  end

  rxfe_clock_gate #(.DRIVE(2)) u_ratio_gate (
    .clk         (clk),
    .enable      (ratio_clock_on_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (snap_valid) begin
      work_peak <= max_q;
      work_peak_pos <= max_pos_q;
      work_sum <= sum_q;
      work_fill <= symbol_fill_q;
      if (found_upper_q) begin
        work_boundary <= upper_pos_q;
      end else if (found_lower_q) begin
        work_boundary <= lower_pos_q;
      end else begin
        work_boundary <= max_pos_q;
      end
    end
  end

  // Scale the sum by 1489 / 65536
  // 1489 = 1024 + 256 + 128 + 64 + 16 + 1, added in two stages.

  logic [36:0] product_high;
  logic [36:0] product_low;
  logic [19:0] scaled_sum;
  logic [19:0] work_avg;

  always_ff @(posedge ratio_clk) begin
    product_high <= ({11'd0, work_sum} << 10) + ({11'd0, work_sum} << 8) + ({11'd0, work_sum} << 7);
    product_low <= ({11'd0, work_sum} << 6) + ({11'd0, work_sum} << 4) + {11'd0, work_sum};
  end

  assign scaled_sum = 20'((product_high + product_low) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      mult_valid <= 1'b0;
    end else begin
      scale_valid <= snap_valid;
      mult_valid <= scale_valid;
    end
  end

  // Divide 16 * peak by the average
  // Long division keeps the partial remainder below the divisor. The first
  // step compares the top 16 numerator bits with the divisor: if they are not
  // smaller, the ratio is 256 or more and saturates to 255, which also covers
  // a zero average. Eight more steps give the quotient bits.

  logic [20:0] remainder_q;
  logic [7:0]  numerator_low_q;
  logic [19:0] divisor_q;
  logic [6:0]  quotient_q;
  logic        saturate_q;
  logic [20:0] shifted;
  logic [21:0] trial;
  logic        trial_ok;

  assign shifted = {remainder_q[19:0], numerator_low_q[7]};
  assign trial = {1'b0, shifted} - {2'b00, divisor_q};
  assign trial_ok = !trial[21];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_count <= 4'd0;
    end else if (mult_valid) begin
      divide_busy <= 1'b1;
      divide_count <= 4'd0;
    end else if (divide_busy) begin
      divide_count <= divide_count + 4'd1;
      if (divide_count == 4'(DIVIDE_STEPS - 1)) begin
        divide_busy <= 1'b0;
      end
    end
  end

  assign divide_done = divide_busy && (divide_count == 4'(DIVIDE_STEPS - 1));

  always_ff @(posedge ratio_clk) begin
    if (mult_valid) begin
      work_avg <= scaled_sum;
      remainder_q <= {5'd0, work_peak[19:4]};
      numerator_low_q <= {work_peak[3:0], 4'd0};
      divisor_q <= scaled_sum;
      quotient_q <= 7'd0;
    end else if (divide_busy && (divide_count == 4'd0)) begin
      saturate_q <= (remainder_q >= {1'b0, divisor_q});
    end else if (divide_busy) begin
      remainder_q <= trial_ok ? trial[20:0] : shifted;
      numerator_low_q <= numerator_low_q << 1;
      quotient_q <= {quotient_q[5:0], trial_ok};
    end
  end

  // Publish the accumulated statistics together

  logic [7:0] quotient_final;

  assign quotient_final = {quotient_q, trial_ok};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= divide_done;
    end
  end

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_peak <= 20'd0;
      acc_peak_pos <= 6'd0;
      avg <= 20'd0;
      par <= 8'd0;
      boundary <= 6'd0;
      fill <= 5'd0;
    end else if (divide_done) begin
      acc_peak <= work_peak;
      acc_peak_pos <= work_peak_pos;
      avg <= work_avg;
      par <= saturate_q ? 8'd255 : quotient_final;
      boundary <= work_boundary;
      fill <= work_fill;
    end
  end

  // Check that every gate closes when its group is idle
  // Each check reads the enable at the gate, so a gate tied open fails it as well as a wrong enable.
`ifndef SYNTHESIS
  sample_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid -> !u_sample_gate.enable);
  result_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (next_pos_q != LAST_POS) -> !u_result_gate.enable);
  pipeline_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(stage0_valid || stage1_valid || stage2_valid) -> !u_pipeline_gate.enable);
  ring_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !stage2_valid -> !(u_ring_gate_0.enable || u_ring_gate_1.enable));
  statistics_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !stage3_valid -> !u_statistics_gate.enable);
  ratio_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(snap_valid || scale_valid || mult_valid || divide_busy) -> !u_ratio_gate.enable);
`endif

endmodule
