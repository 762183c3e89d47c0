// Reset synchronizer

module rxfe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // assert asynchronously, release on clk
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  // bypass in scan so the reset pin controls every flop directly
  assign rst_out_n = scan_mode ? rst_in_n : sync_stage2_q;

endmodule
