// Receive event counters

module rxfe_rx_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        fault_valid,
  input  logic [1:0]  discard_count,
  output logic [31:0] sample_count,
  output logic [15:0] fault_count,
  output logic [15:0] discard_total
);

  logic [16:0] discard_sum;

  // count paired samples, wrapping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // count lane faults, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_count <= '0;
    end else if (fault_valid && fault_count != 16'hffff) begin
      fault_count <= fault_count + 16'd1;
    end
  end

  // count discarded words, saturating
  assign discard_sum = {1'b0, discard_total} + {15'd0, discard_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_total <= '0;
    end else if (discard_sum[16]) begin
      discard_total <= 16'hffff;
    end else begin
      discard_total <= discard_sum[15:0];
    end
  end

endmodule
