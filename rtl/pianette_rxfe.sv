// pianette-rxfe top

module pianette_rxfe #(
  parameter int CCK_COLUMNS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        adc_i_clk,
  input  logic [7:0]  adc_i_data,
  input  logic        adc_i_valid,
  input  logic        adc_i_rst_n,

  input  logic        adc_q_clk,
  input  logic [7:0]  adc_q_data,
  input  logic        adc_q_valid,
  input  logic        adc_q_rst_n,

  output logic [6:0]  gain_code,
  output logic        gain_strobe,

  output logic [7:0]  mac_data,
  output logic        mac_valid,
  output logic        mac_last,
  input  logic        mac_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic lane_i_reset_n;
  logic lane_q_reset_n;
  logic lane_i_wr_rst_n;
  logic lane_q_wr_rst_n;
  logic lane_i_running;
  logic lane_q_running;
  logic lane_i_in_reset;
  logic lane_q_in_reset;

  // lanes and join
  logic        i_rd_en;
  logic        i_empty;
  logic [4:0]  i_level;
  logic [10:0] i_word;
  logic        q_rd_en;
  logic        q_empty;
  logic [4:0]  q_level;
  logic [10:0] q_word;
  logic        s_valid;
  logic        s_first;
  logic [7:0]  s_i;
  logic [7:0]  s_q;
  logic        paired;
  logic        fault_valid;
  logic [1:0]  fault_code;
  logic [1:0]  discard_count;

  // live matched filter and power
  logic        mf_valid;
  logic        mf_first;
  logic [11:0] mf_i;
  logic [11:0] mf_q;
  logic        mf_tag;
  logic        pw_valid;
  logic        pw_first;
  logic [15:0] pw_power;
  logic [11:0] pw_i;
  logic [11:0] pw_q;
  logic        pw_tag;

  // tracker
  logic        tracker_restart;
  logic [5:0]  pos;
  logic        sym_valid;
  logic        sym_first;
  logic        sym_requested;
  logic [15:0] sym_peak;
  logic [5:0]  sym_peak_pos;
  logic [11:0] sym_peak_i;
  logic [11:0] sym_peak_q;
  logic        acc_valid;
  logic [19:0] acc_peak;
  logic [5:0]  acc_peak_pos;
  logic [19:0] avg;
  logic [7:0]  par;
  logic [5:0]  boundary;
  logic [4:0]  fill;
  logic [3:0]  detect_run_len;
  logic [7:0]  detect_par_level;
  logic        pwr_wr_en;
  logic [9:0]  pwr_wr_addr;
  logic [15:0] pwr_wr_data;
  logic        pwr_rd_en;
  logic [9:0]  pwr_rd_addr;
  logic [15:0] pwr_rd_data;

  // detection, gain and frequency
  logic [1:0]  detect_state;
  logic        cfo_latch;
  logic        replay_start;
  logic        replay_stop;
  logic        replay_abort;
  logic [31:0] replay_first_index;
  logic [31:0] replay_bnd_index;
  logic        agc_freeze;
  logic        detect_restart;
  logic [15:0] det_count;
  logic [7:0]  abandon_count;
  logic        agc_restart;
  logic [11:0] cfo_est;
  logic        cfo_valid;
  logic [23:0] nco_inc;

  // replay and demodulator
  logic        replay_ready;
  logic        skip_sample;
  logic        repeat_sample;
  logic        rp_valid;
  logic        rp_first;
  logic [7:0]  rp_i;
  logic [7:0]  rp_q;
  logic [31:0] rp_index;
  logic        replay_overrun;
  logic [31:0] write_index;
  logic        hist_en;
  logic        hist_we;
  logic [8:0]  hist_addr;
  logic [31:0] hist_wdata_i;
  logic [31:0] hist_wdata_q;
  logic [31:0] hist_rdata_i;
  logic [31:0] hist_rdata_q;
  logic [9:0]  nco_cos;
  logic [9:0]  nco_sin;
  logic        rot_valid;
  logic        rot_first;
  logic [7:0]  rot_i;
  logic [7:0]  rot_q;
  logic [31:0] rot_index;
  logic        frame_start;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        frame_end;
  logic [31:0] frame_status;
  logic        pkt_done;
  logic        abandon;
  logic [31:0] end_index;
  logic        demod_active;
  logic [7:0]  header_error_count;
  logic [7:0]  overrun_count;

  // output buffer
  logic [7:0]  drop_count;
  logic [15:0] ok_count;
  logic        ob_en_0;
  logic        ob_en_1;
  logic        ob_we;
  logic [7:0]  ob_addr;
  logic [31:0] ob_wdata;
  logic [31:0] ob_rdata_0;
  logic [31:0] ob_rdata_1;

  // configuration and status
  logic [3:0]  cfg_run_len;
  logic [7:0]  cfg_par_level;
  logic [1:0]  cfg_bnd_shift;
  logic [4:0]  cfg_window;
  logic [9:0]  cfg_target_q;
  logic [6:0]  cfg_gain_min;
  logic [6:0]  cfg_gain_max;
  logic [3:0]  cfg_holdoff;
  logic [3:0]  cfg_deadband;
  logic        cfg_load;
  logic        cfg_window_changed;
  logic [31:0] sample_count;
  logic [15:0] fault_count;
  logic [15:0] discard_total;

  // reset synchronizers
  rxfe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // The write side of a lane FIFO is reset from both its lane's reset and the
  // core reset, so that it restarts with the read side.
  assign lane_i_reset_n = adc_i_rst_n & core_rst_n;
  assign lane_q_reset_n = adc_q_rst_n & core_rst_n;

  rxfe_reset_sync u_lane_i_wr_reset_sync (
    .clk       (adc_i_clk),
    .rst_in_n  (lane_i_reset_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane_i_wr_rst_n)
  );

  rxfe_reset_sync u_lane_q_wr_reset_sync (
    .clk       (adc_q_clk),
    .rst_in_n  (lane_q_reset_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane_q_wr_rst_n)
  );

  // Take each lane reset into the core through a synchronizer
  // A lane reset does not reset the join or the other lane's read pointers, so
  // it reaches them and its own read side only at a core_clk edge. A flop that
  // the pin clears holds the reset until the next core_clk edge after the pin
  // rises, so that the synchronizer sees a reset of any width. The core reset
  // clears the synchronizer at once.
  logic lane_i_reset_held_n;
  logic lane_q_reset_held_n;

  rxfe_reset_hold u_lane_i_reset_hold (
    .clk      (core_clk),
    .rst_in_n (adc_i_rst_n),
    .held_n   (lane_i_reset_held_n)
  );

  rxfe_reset_hold u_lane_q_reset_hold (
    .clk      (core_clk),
    .rst_in_n (adc_q_rst_n),
    .held_n   (lane_q_reset_held_n)
  );

  rxfe_sync #(
    .WIDTH (1)
  ) u_lane_i_reset_state_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_i_reset_held_n),
    .q     (lane_i_running)
  );

  rxfe_sync #(
    .WIDTH (1)
  ) u_lane_q_reset_state_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_q_reset_held_n),
    .q     (lane_q_running)
  );

  assign lane_i_in_reset = !lane_i_running;
  assign lane_q_in_reset = !lane_q_running;

  // lane capture
  rxfe_lane_capture u_lane_i (
    .adc_clk    (adc_i_clk),
    .adc_rst_n  (lane_i_wr_rst_n),
    .adc_data   (adc_i_data),
    .adc_valid  (adc_i_valid),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .core_clear (lane_i_in_reset),
    .rd_en      (i_rd_en),
    .rd_empty   (i_empty),
    .rd_level   (i_level),
    .rd_word    (i_word)
  );

  rxfe_lane_capture u_lane_q (
    .adc_clk    (adc_q_clk),
    .adc_rst_n  (lane_q_wr_rst_n),
    .adc_data   (adc_q_data),
    .adc_valid  (adc_q_valid),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .core_clear (lane_q_in_reset),
    .rd_en      (q_rd_en),
    .rd_empty   (q_empty),
    .rd_level   (q_level),
    .rd_word    (q_word)
  );

  // I/Q pairing
  rxfe_lane_join u_join (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .i_empty       (i_empty),
    .i_level       (i_level),
    .i_word        (i_word),
    .q_empty       (q_empty),
    .q_level       (q_level),
    .q_word        (q_word),
    .i_in_reset    (lane_i_in_reset),
    .q_in_reset    (lane_q_in_reset),
    .i_rd_en       (i_rd_en),
    .q_rd_en       (q_rd_en),
    .s_valid       (s_valid),
    .s_first       (s_first),
    .s_i           (s_i),
    .s_q           (s_q),
    .paired        (paired),
    .fault_valid   (fault_valid),
    .fault_code    (fault_code),
    .discard_count (discard_count)
  );

  rxfe_rx_counters u_counters (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .sample_valid  (s_valid),
    .fault_valid   (fault_valid),
    .discard_count (discard_count),
    .sample_count  (sample_count),
    .fault_count   (fault_count),
    .discard_total (discard_total)
  );

  // live correlator
  rxfe_barker_mf #(
    .IN_W  (8),
    .TAG_W (1)
  ) u_live_mf (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (s_valid),
    .in_first  (s_first),
    .in_i      (s_i),
    .in_q      (s_q),
    .in_tag    (1'b0),
    .out_valid (mf_valid),
    .out_first (mf_first),
    .out_i     (mf_i),
    .out_q     (mf_q),
    .out_tag   (mf_tag)
  );

  rxfe_power #(
    .IN_W  (12),
    .TAG_W (1)
  ) u_live_power (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (mf_valid),
    .in_first  (mf_first),
    .in_i      (mf_i),
    .in_q      (mf_q),
    .in_tag    (mf_tag),
    .out_valid (pw_valid),
    .out_first (pw_first),
    .out_power (pw_power),
    .out_i     (pw_i),
    .out_q     (pw_q),
    .out_tag   (pw_tag)
  );

  // power tracking over symbols
  assign tracker_restart = agc_restart | detect_restart;

  rxfe_power_tracker u_tracker (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (pw_valid),
    .in_first     (pw_first),
    .in_power     (pw_power),
    .in_i         (pw_i),
    .in_q         (pw_q),
    .cfg_window   (cfg_window),
    .cfg_bnd_shift(cfg_bnd_shift),
    .cfg_run_len  (cfg_run_len),
    .cfg_par_level(cfg_par_level),
    .restart_req  (tracker_restart),
    .pos          (pos),
    .sym_valid    (sym_valid),
    .sym_first    (sym_first),
    .sym_requested(sym_requested),
    .sym_peak     (sym_peak),
    .sym_peak_pos (sym_peak_pos),
    .sym_peak_i   (sym_peak_i),
    .sym_peak_q   (sym_peak_q),
    .acc_valid    (acc_valid),
    .acc_peak     (acc_peak),
    .acc_peak_pos (acc_peak_pos),
    .avg          (avg),
    .par          (par),
    .boundary     (boundary),
    .fill         (fill),
    .run_len      (detect_run_len),
    .par_level    (detect_par_level),
    .pwr_wr_en    (pwr_wr_en),
    .pwr_wr_addr  (pwr_wr_addr),
    .pwr_wr_data  (pwr_wr_data),
    .pwr_rd_en    (pwr_rd_en),
    .pwr_rd_addr  (pwr_rd_addr),
    .pwr_rd_data  (pwr_rd_data)
  );

  rxfe_sram_1024x8 u_pwr_hi (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (pwr_wr_en),
    .wr_addr (pwr_wr_addr),
    .wr_data (pwr_wr_data[15:8]),
    .rd_en   (pwr_rd_en),
    .rd_addr (pwr_rd_addr),
    .rd_data (pwr_rd_data[15:8])
  );

  rxfe_sram_1024x8 u_pwr_lo (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (pwr_wr_en),
    .wr_addr (pwr_wr_addr),
    .wr_data (pwr_wr_data[7:0]),
    .rd_en   (pwr_rd_en),
    .rd_addr (pwr_rd_addr),
    .rd_data (pwr_rd_data[7:0])
  );

  // packet detection and sequencing
  rxfe_packet_detect u_detect (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .sym_valid          (sym_valid),
    .sym_first          (sym_first),
    .sym_requested      (sym_requested),
    .sym_peak_pos       (sym_peak_pos),
    .acc_valid          (acc_valid),
    .par                (par),
    .boundary           (boundary),
    .fill               (fill),
    .run_len            (detect_run_len),
    .par_level          (detect_par_level),
    .session_first      (s_first),
    .lane_fault         (fault_valid),
    .cfo_ready          (cfo_valid),
    .pkt_done           (pkt_done),
    .abandon            (abandon),
    .end_index          (end_index),
    .state              (detect_state),
    .cfo_latch          (cfo_latch),
    .replay_start       (replay_start),
    .replay_stop        (replay_stop),
    .replay_abort       (replay_abort),
    .replay_first_index (replay_first_index),
    .replay_bnd_index   (replay_bnd_index),
    .agc_freeze         (agc_freeze),
    .restart_req        (detect_restart),
    .det_count          (det_count),
    .abandon_count      (abandon_count)
  );

  // gain control
  rxfe_agc u_agc (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .sym_valid    (sym_valid),
    .sym_peak     (sym_peak),
    .freeze       (agc_freeze),
    .cfg_target_q (cfg_target_q),
    .cfg_gain_min (cfg_gain_min),
    .cfg_gain_max (cfg_gain_max),
    .cfg_holdoff  (cfg_holdoff),
    .cfg_deadband (cfg_deadband),
    .gain_code    (gain_code),
    .gain_strobe  (gain_strobe),
    .restart_req  (agc_restart)
  );

  // frequency estimate
  rxfe_freq_est u_freq_est (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .sym_valid  (sym_valid),
    .sym_peak_i (sym_peak_i),
    .sym_peak_q (sym_peak_q),
    .restart    (s_first),
    .latch      (cfo_latch),
    .est        (cfo_est),
    .est_valid  (cfo_valid),
    .nco_inc    (nco_inc)
  );

  // sample history and replay
  rxfe_sample_history u_history (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .s_valid            (s_valid),
    .s_first            (s_first),
    .s_i                (s_i),
    .s_q                (s_q),
    .replay_start       (replay_start),
    .replay_first_index (replay_first_index),
    .replay_stop        (replay_stop),
    .skip_sample        (skip_sample),
    .repeat_sample      (repeat_sample),
    .rp_ready           (replay_ready),
    .rp_valid           (rp_valid),
    .rp_first           (rp_first),
    .rp_i               (rp_i),
    .rp_q               (rp_q),
    .rp_index           (rp_index),
    .replay_overrun     (replay_overrun),
    .write_index        (write_index),
    .hist_en            (hist_en),
    .hist_we            (hist_we),
    .hist_addr          (hist_addr),
    .hist_wdata_i       (hist_wdata_i),
    .hist_wdata_q       (hist_wdata_q),
    .hist_rdata_i       (hist_rdata_i),
    .hist_rdata_q       (hist_rdata_q)
  );

  rxfe_sram_512x32 u_hist_i (
    .clk   (core_clk),
    .scan_en (scan_en),
    .en    (hist_en),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata_i),
    .rdata (hist_rdata_i)
  );

  rxfe_sram_512x32 u_hist_q (
    .clk   (core_clk),
    .scan_en (scan_en),
    .en    (hist_en),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata_q),
    .rdata (hist_rdata_q)
  );

  // frequency correction
  rxfe_nco u_nco (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .start   (replay_start),
    .inc     (nco_inc),
    .advance (rp_valid),
    .cos     (nco_cos),
    .sin     (nco_sin)
  );

  rxfe_rotator u_rotator (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (rp_valid),
    .in_first  (rp_first),
    .in_i      (rp_i),
    .in_q      (rp_q),
    .in_index  (rp_index),
    .cos       (nco_cos),
    .sin       (nco_sin),
    .out_valid (rot_valid),
    .out_first (rot_first),
    .out_i     (rot_i),
    .out_q     (rot_q),
    .out_index (rot_index)
  );

  // demodulator
  rxfe_demod_ctrl #(
    .CCK_COLUMNS (CCK_COLUMNS)
  ) u_demod (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .replay_start       (replay_start),
    .replay_valid       (rp_valid),
    .replay_ready       (replay_ready),
    .skip_sample        (skip_sample),
    .repeat_sample      (repeat_sample),
    .rx_valid           (rot_valid),
    .rx_first           (rot_first),
    .rx_i               (rot_i),
    .rx_q               (rot_q),
    .rx_index           (rot_index),
    .lane_abort         (replay_abort),
    .replay_overrun     (replay_overrun),
    .gain_code          (gain_code),
    .frame_start        (frame_start),
    .byte_valid         (byte_valid),
    .byte_data          (byte_data),
    .frame_end          (frame_end),
    .status             (frame_status),
    .pkt_done           (pkt_done),
    .abandon            (abandon),
    .end_index          (end_index),
    .active             (demod_active),
    .header_error_count (header_error_count),
    .overrun_count      (overrun_count)
  );

  // output buffer and MAC stream
  rxfe_out_buffer u_out_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .frame_end   (frame_end),
    .status      (frame_status),
    .mac_data    (mac_data),
    .mac_valid   (mac_valid),
    .mac_last    (mac_last),
    .mac_ready   (mac_ready),
    .drop_count  (drop_count),
    .ok_count    (ok_count),
    .ob_en_0     (ob_en_0),
    .ob_en_1     (ob_en_1),
    .ob_we       (ob_we),
    .ob_addr     (ob_addr),
    .ob_wdata    (ob_wdata),
    .ob_rdata_0  (ob_rdata_0),
    .ob_rdata_1  (ob_rdata_1)
  );

  rxfe_sram_256x32 u_obuf_0 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .en    (ob_en_0),
    .we    (ob_we),
    .addr  (ob_addr),
    .wdata (ob_wdata),
    .rdata (ob_rdata_0)
  );

  rxfe_sram_256x32 u_obuf_1 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .en    (ob_en_1),
    .we    (ob_we),
    .addr  (ob_addr),
    .wdata (ob_wdata),
    .rdata (ob_rdata_1)
  );

  // AHB-Lite registers
  rxfe_ahb_regs u_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .scan_en              (scan_en),
    .cfg_run_len          (cfg_run_len),
    .cfg_par_level        (cfg_par_level),
    .cfg_bnd_shift        (cfg_bnd_shift),
    .cfg_window           (cfg_window),
    .cfg_target_q         (cfg_target_q),
    .cfg_gain_min         (cfg_gain_min),
    .cfg_gain_max         (cfg_gain_max),
    .cfg_holdoff          (cfg_holdoff),
    .cfg_deadband         (cfg_deadband),
    .cfg_load             (cfg_load),
    .cfg_window_changed   (cfg_window_changed),
    .status_paired        (paired),
    .status_searching     (detect_state == 2'd0),
    .status_active        (detect_state != 2'd0),
    .status_frozen        (agc_freeze),
    .status_gain          (gain_code),
    .status_acc_peak      (acc_peak),
    .status_avg           (avg),
    .status_par           (par),
    .status_acc_peak_pos  (acc_peak_pos),
    .status_boundary      (boundary),
    .status_fill          (fill),
    .status_cfo           (cfo_est),
    .status_samples       (sample_count),
    .status_lane_faults   (fault_count),
    .status_discards      (discard_total),
    .status_frames_ok     (ok_count),
    .status_detections    (det_count),
    .status_header_errors (header_error_count),
    .status_abandons      (abandon_count),
    .status_overruns      (overrun_count),
    .status_drops         (drop_count)
  );

  // Chains are stitched by the flow, so the outputs stay low in the RTL.
  assign scan_out = '0;

endmodule
