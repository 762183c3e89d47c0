// Four-phase handshake sender

module rxfe_handshake_tx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             update,
  input  logic [WIDTH-1:0] data,
  input  logic             ack,
  output logic             req,
  output logic [WIDTH-1:0] held
);

  logic             ack_seen;
  logic             pending_q;
  logic             idle_q;
  logic             start;
  logic             req_next;
  logic             req_q;
  logic [WIDTH-1:0] held_q;

  // synchronize the acknowledge
  rxfe_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Start only from idle
  // Every term of the start is a flop that the reset clears, or an enable that a synchronizer
  // clears, so a reset asserted between clock edges can only lower it. idle_q is the handshake's
  // idle state one cycle late: no request after this edge, and no acknowledge seen in this cycle.
  assign start = enable & pending_q & idle_q;
  assign req_next = start | (req_q & ~ack_seen);

  // track a pending update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= update | (pending_q & ~start);
    end
  end

  // raise and drop the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      req_q <= req_next;
      idle_q <= ~req_next & ~ack_seen;
    end
  end

  // Clock the held bundle only at a start
  // The bundle has no reset, so that a reset on this side never changes it
  // while the receiver may still be taking it on a request seen late.
  localparam int GATE_DRIVE = (WIDTH > 500) ? 4 : (WIDTH > 200) ? 2 : 1;

  logic held_clk;

  rxfe_clock_gate #(.DRIVE(GATE_DRIVE)) u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= data;
  end

  // Check that the bundle holds between starts, and so while it is requested, and that the late
  // idle state never shows idle while a request or its acknowledge is up
`ifndef SYNTHESIS
  idle_only_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    idle_q -> (!req_q && !ack_seen));
  held_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(start) -> $stable(held_q));
`endif

  assign req = req_q;
  assign held = held_q;

endmodule
