// Asynchronous FIFO

module rxfe_async_fifo #(
  parameter int WIDTH      = 11,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_clear,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int PTR_W = DEPTH_LOG2 + 1;
  localparam int SLOTS = 1 << PTR_W;

  logic [WIDTH-1:0] storage [SLOTS];
  logic [PTR_W-1:0] rd_gray_q;

  // Write pointer

  logic [PTR_W-1:0] wr_bin_q;
  logic [PTR_W-1:0] wr_gray_q;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_gray_synced;
  logic             wr_accept;

  assign wr_full = (wr_gray_q == {~rd_gray_synced[PTR_W-1:PTR_W-2], rd_gray_synced[PTR_W-3:0]});
  assign wr_accept = wr_en && !wr_full;
  assign wr_bin_next = wr_bin_q + PTR_W'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_accept) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Store on the write clock
  // The storage has no reset, and the read side reads it. It has a slot for
  // every pointer value, twice the capacity, so the slot at the write pointer
  // is never an unread one, even when the FIFO is full. It is written on every
  // wr_en, full or not, whose terms a reset can only lower, at a slot index
  // that the reset clears only at a clock edge. A reset asserted between edges
  // therefore never changes an unread word.
  logic [PTR_W-1:0] wr_slot_q;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_slot_q <= '0;
    end else if (wr_accept) begin
      wr_slot_q <= wr_bin_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_slot_q] <= wr_data;
    end
  end

  rxfe_sync #(
    .WIDTH (PTR_W)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_synced)
  );

  // Read pointer

  logic [PTR_W-1:0] rd_bin_q;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] wr_gray_synced;
  logic [PTR_W-1:0] wr_bin_synced;
  logic             rd_accept;

  rxfe_sync #(
    .WIDTH (PTR_W)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_synced)
  );

  // Convert the synchronized pointer to binary
  always_comb begin
    for (int bit_index = 0; bit_index < PTR_W; bit_index++) begin
      wr_bin_synced[bit_index] = ^(wr_gray_synced >> bit_index);
    end
  end

  assign rd_empty = (wr_gray_synced == rd_gray_q);
  assign rd_level = wr_bin_synced - rd_bin_q;
  assign rd_accept = rd_en && !rd_empty;
  assign rd_bin_next = rd_bin_q + PTR_W'(1);

  // Clear the read pointers while the lane is seen in reset
  // The write pointer drops to 0 at once on a lane reset, and its synchronizer
  // shows the drop no earlier than rd_clear rises, as long as the reset pin
  // reaches the first stage of the clear's synchronizer before the pointer
  // reaches its own.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_accept) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Read the head word
  // The entry is stable here because the synchronized write pointer already
  // covers it, so the read side may take it straight from the write-side flops.
  assign rd_data = storage[rd_bin_q];

endmodule
