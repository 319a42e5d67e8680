{
  "top": "ztu",
  "files": [
    "rtl/ztu_sync.sv",
    "rtl/ztu_clock_gate.sv",
    "rtl/ztu_clock_mux.sv",
    "rtl/ztu_sram_2p_512x32.sv",
    "rtl/ztu_sram_1p_512x64.sv",
    "rtl/ztu_sram_1p_256x48.sv",
    "rtl/ztu_reset_sync.sv",
    "rtl/ztu_clock_gen.sv",
    "rtl/ztu_minmax_tree.sv",
    "rtl/ztu_decimator.sv",
    "rtl/ztu_crossing.sv",
    "rtl/ztu_channel.sv",
    "rtl/ztu_sample_ctrl.sv",
    "rtl/ztu_front_end.sv",
    "rtl/ztu_history.sv",
    "rtl/ztu_zone_eval.sv",
    "rtl/ztu_envelope.sv",
    "rtl/ztu_trigger.sv",
    "rtl/ztu_ts_queue.sv",
    "rtl/ztu_readback.sv",
    "rtl/ztu_regfile.sv",
    "rtl/ztu_seg_stream.sv",
    "rtl/ztu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 5.555,
      "target_ns": 5.555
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
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_seg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ztu_tb",
    "files": [
      "tb/ztu_model.sv",
      "tb/ztu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=mixed",
      "+test=envelope",
      "+test=decimation",
      "+test=resets",
      "+test=backpressure",
      "+test=regport",
      "+test=parity",
      "+test=queue",
      "+test=readback_pass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ztu_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/ztu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
