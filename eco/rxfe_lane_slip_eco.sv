// Lane slip ECO logic

module rxfe_lane_slip_eco (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] i_wr_gray_synced,
  input  logic [4:0] i_rd_bin,
  input  logic [4:0] q_wr_gray_synced,
  input  logic [4:0] q_rd_bin,
  input  logic       pair_pop,
  input  logic       paired,
  input  logic       fault,
  input  logic       paired_next,
  output logic       eco_paired_next,
  output logic       eco_fault_next
);

  // Rebuild each lane's level as rxfe_async_fifo does
  // Synthesis of release 1.0 merged the levels into the join's logic, so no net carries them.

  logic [4:0] i_wr_bin;
  logic [4:0] q_wr_bin;
  logic [4:0] i_level;
  logic [4:0] q_level;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      i_wr_bin[bit_index] = ^(i_wr_gray_synced >> bit_index);
      q_wr_bin[bit_index] = ^(q_wr_gray_synced >> bit_index);
    end
  end

  assign i_level = i_wr_bin - i_rd_bin;
  assign q_level = q_wr_bin - q_rd_bin;

  // Slip detector of the changed RTL

  logic slip;

  rxfe_lane_slip u_slip (
    .clk     (clk),
    .rst_n   (rst_n),
    .i_level (i_level),
    .q_level (q_level),
    .pop     (pair_pop),
    .check   (paired && pair_pop),
    .slip    (slip)
  );

  // Change the join's two next states
  // A slip is found only at a pop, so it clears paired_q where release 1.0 would set or keep it.

  assign eco_paired_next = paired_next && !slip;
  assign eco_fault_next = fault || slip;

endmodule
