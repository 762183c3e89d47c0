// Reset hold

module rxfe_reset_hold (
  input  logic clk,
  input  logic rst_in_n,
  output logic held_n
);

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= 1'b1;
    end
  end

endmodule
