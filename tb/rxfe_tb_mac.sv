// MAC stream sink with stalls
module rxfe_tb_mac
  import rxfe_tb_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [7:0] mac_data,
  input  logic       mac_valid,
  input  logic       mac_last,
  output logic       mac_ready
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int MODE_READY = 0;
  localparam int MODE_STALLS = 1;
  localparam int MODE_HOLD = 2;

  typedef struct {
    logic [7:0] data;
    logic       last;
    longint     cycle;
  } byte_t;

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  longint core_first_ps = 5000;
  longint core_period_ps = 12500;

  bit         monitor_on = 0;
  int         mode = MODE_READY;
  longint     stall_left = 0;
  longint     stall_state = 1;
  longint     stall_cycles = 0;
  bit         offer_pending = 0;
  logic [8:0] offer_held = '0;
  byte_t      received [$];
  longint     received_count = 0;
  longint     frames_received = 0;
  longint     withdrawn_count = 0;

  initial mac_ready = 1'b1;

  task automatic set_core_clock(longint first_ps, longint period_ps);
    core_first_ps = first_ps;
    core_period_ps = period_ps;
  endtask

  // ready for the coming edge
  function automatic logic next_ready();
    longint unsigned draw;
    if (mode == MODE_READY) return 1'b1;
    if (mode == MODE_HOLD) return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      stall_cycles++;
      return 1'b0;
    end
    stall_state++;
    draw = mix64(longint'(stall_state));
    // short stalls often, a long one now and then
    if (draw[9:0] < 10'd24) begin
      stall_left = longint'(draw[21:12]) % 64;
      if (draw[31:24] == 8'd0) stall_left = 1500 + longint'(draw[43:32]);
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (core_rst_n !== 1'b1) begin
        if (mac_valid !== 1'b0) fail("MAC: mac_valid is not low during core reset");
        if (offer_pending) withdrawn_count++;
        offer_pending = 0;
        mac_ready = next_ready();
      end else begin
        if ($isunknown({mac_valid, mac_last})) fail("MAC: unknown mac_valid or mac_last after reset");

        // an offer stays until it is taken
        if (offer_pending && (mac_valid !== 1'b1 || {mac_last, mac_data} !== offer_held)) begin
          fail($sformatf("MAC: offer of %02x (last %0d) changed before mac_ready", offer_held[7:0], offer_held[8]));
        end

        mac_ready = next_ready();
        if (mac_valid === 1'b1 && mac_ready) begin
          received.push_back('{data: mac_data, last: mac_last,
                               cycle: (now_ps() - core_first_ps) / core_period_ps + 1});
          received_count++;
          if (mac_last) frames_received++;
          offer_pending = 0;
        end else if (mac_valid === 1'b1) begin
          offer_pending = 1;
          offer_held = {mac_last, mac_data};
        end else begin
          offer_pending = 0;
        end
      end
    end
  end

endmodule
