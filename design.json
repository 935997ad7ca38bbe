{
  "top": "harebell_sbp",
  "files": [
    "rtl/harebell_pkg.sv",
    "rtl/alloc_channel_table.sv",
    "rtl/alloc_guard_table.sv",
    "rtl/alloc_window_match.sv",
    "rtl/apb_register_file.sv",
    "rtl/apb_registers.sv",
    "rtl/apb_slave.sv",
    "rtl/channel_allocator.sv",
    "rtl/clock_combine.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/demod_message.sv",
    "rtl/demod_mixer.sv",
    "rtl/demod_round_shift.sv",
    "rtl/demod_schedule.sv",
    "rtl/demod_sine_table.sv",
    "rtl/demod_tracker.sv",
    "rtl/demodulator.sv",
    "rtl/fft_address_generator.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_candidate_fifo.sv",
    "rtl/fft_detector.sv",
    "rtl/fft_power_search.sv",
    "rtl/record_builder.sv",
    "rtl/record_store.sv",
    "rtl/reset_control.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sample_front_end.sv",
    "rtl/serial_divider.sv",
    "rtl/sram_single_port.sv",
    "rtl/store_fifo.sv",
    "rtl/store_reader.sv",
    "rtl/store_sender.sv",
    "rtl/synchronizer.sv",
    "rtl/time_base.sv",
    "rtl/harebell_sbp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pri",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_red",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "dl_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "dl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harebell_sbp_tb",
    "files": [
      "tb/harebell_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/beacon_source.sv",
      "tb/downlink_receiver.sv",
      "tb/harebell_sbp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/demod_trace.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=detect",
      "+test=registers",
      "+test=pps",
      "+test=lock",
      "+test=trace",
      "+test=reseed",
      "+test=red_timing",
      "+test=window",
      "+test=band_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/harebell_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pri.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}