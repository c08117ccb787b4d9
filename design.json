{
  "top": "acq_engine",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sample_fifo.sv",
    "rtl/weight_reg.sv",
    "rtl/code_gen.sv",
    "rtl/add_tree.sv",
    "rtl/peak_tracker.sv",
    "rtl/acq_slice.sv",
    "rtl/cmd_decoder.sv",
    "rtl/sequencer.sv",
    "rtl/result_if.sv",
    "rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": null,
      "target_ns": null
    },
    {
      "port": "fe_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "tb/acq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_sweep",
      "+test=busy",
      "+test=abort",
      "+test=codes",
      "+test=arith",
      "+test=align",
      "+test=peaks",
      "+test=status",
      "+test=restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypotheses",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
