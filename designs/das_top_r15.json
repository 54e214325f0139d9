{
  "top": "das_top",
  "files": [
    "build/das_top_r15/src/rtl/das_axi_slave.sv",
    "build/das_top_r15/src/rtl/das_butterfly.sv",
    "build/das_top_r15/src/rtl/das_channel.sv",
    "build/das_top_r15/src/rtl/das_channel_config.sv",
    "build/das_top_r15/src/rtl/das_clock_divider.sv",
    "build/das_top_r15/src/rtl/das_clock_gate.sv",
    "build/das_top_r15/src/rtl/das_clock_mux.sv",
    "build/das_top_r15/src/rtl/das_code_server.sv",
    "build/das_top_r15/src/rtl/das_cosine_table.sv",
    "build/das_top_r15/src/rtl/das_event_counters.sv",
    "build/das_top_r15/src/rtl/das_nco.sv",
    "build/das_top_r15/src/rtl/das_registers.sv",
    "build/das_top_r15/src/rtl/das_reset_hold.sv",
    "build/das_top_r15/src/rtl/das_reset_sync.sv",
    "build/das_top_r15/src/rtl/das_revision.sv",
    "build/das_top_r15/src/rtl/das_sample_fifo.sv",
    "build/das_top_r15/src/rtl/das_sample_writer.sv",
    "build/das_top_r15/src/rtl/das_segment_timing.sv",
    "build/das_top_r15/src/rtl/das_sequencer.sv",
    "build/das_top_r15/src/rtl/das_skid_buffer.sv",
    "build/das_top_r15/src/rtl/das_spectral_multiplier.sv",
    "build/das_top_r15/src/rtl/das_sram_code.sv",
    "build/das_top_r15/src/rtl/das_sram_frame.sv",
    "build/das_top_r15/src/rtl/das_sram_raw.sv",
    "build/das_top_r15/src/rtl/das_sync.sv",
    "build/das_top_r15/src/rtl/das_trace_merge.sv",
    "build/das_top_r15/src/rtl/das_twiddle.sv",
    "build/das_top_r15/src/rtl/das_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_smp",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "das_top_tb",
    "files": [
      "build/das_top_r15/src/tb/das_tb_pkg.sv",
      "build/das_top_r15/src/tb/das_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=slow_sink",
      "+test=toggle_ready",
      "+test=saturate",
      "+test=reset_smp",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=registers",
      "+test=reflector",
      "+test=overflow",
      "+test=overflow_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/das_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "das_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/das_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trace_rate_hz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Interconnect Optimization Algorithm in SOC Layout Design"
    ]
  }
}
