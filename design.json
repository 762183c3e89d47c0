{
  "top": "pianette_rxfe",
  "files": [
    "rtl/rxfe_sync.sv",
    "rtl/rxfe_reset_sync.sv",
    "rtl/rxfe_reset_hold.sv",
    "rtl/rxfe_clock_gate.sv",
    "rtl/rxfe_sram_512x32.sv",
    "rtl/rxfe_sram_1024x8.sv",
    "rtl/rxfe_sram_256x32.sv",
    "rtl/rxfe_handshake_tx.sv",
    "rtl/rxfe_handshake_rx.sv",
    "rtl/rxfe_async_fifo.sv",
    "rtl/rxfe_lane_capture.sv",
    "rtl/rxfe_lane_slip.sv",
    "rtl/rxfe_lane_join.sv",
    "rtl/rxfe_barker_mf.sv",
    "rtl/rxfe_power.sv",
    "rtl/rxfe_power_tracker.sv",
    "rtl/rxfe_packet_detect.sv",
    "rtl/rxfe_agc.sv",
    "rtl/rxfe_freq_est.sv",
    "rtl/rxfe_sample_history.sv",
    "rtl/rxfe_sine_rom.sv",
    "rtl/rxfe_nco.sv",
    "rtl/rxfe_rotator.sv",
    "rtl/rxfe_timing_track.sv",
    "rtl/rxfe_dsss_demod.sv",
    "rtl/rxfe_cck_bank.sv",
    "rtl/rxfe_descrambler.sv",
    "rtl/rxfe_demod_ctrl.sv",
    "rtl/rxfe_plcp.sv",
    "rtl/rxfe_out_buffer.sv",
    "rtl/rxfe_rx_counters.sv",
    "rtl/rxfe_ahb_regs.sv",
    "rtl/pianette_rxfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "adc_i_clk",
      "period_ns": 22.727,
      "target_ns": 22.727
    },
    {
      "port": "adc_q_clk",
      "period_ns": 22.727,
      "target_ns": 22.727
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_i_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_q_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_tb_pkg.sv",
      "tb/rxfe_tb_radio.sv",
      "tb/rxfe_tb_ahb.sv",
      "tb/rxfe_tb_mac.sv",
      "tb/rxfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/extra"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=gain",
      "+test=ppm",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_hclk",
      "+test=pairing",
      "+test=noise",
      "+test=stalls",
      "+test=crc",
      "+test=review",
      "+test=slip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
