{
  "top": "acq_engine",
  "files": [
    "build/fix2/rtl/sync_2ff.sv",
    "build/fix2/rtl/reset_sync.sv",
    "build/fix2/rtl/clock_gate.sv",
    "build/fix2/rtl/sram_1p_512x32.sv",
    "build/fix2/rtl/sram_2p_512x32.sv",
    "build/fix2/rtl/sample_fifo.sv",
    "build/fix2/rtl/weight_reg.sv",
    "build/fix2/rtl/code_gen.sv",
    "build/fix2/rtl/add_tree.sv",
    "build/fix2/rtl/peak_tracker.sv",
    "build/fix2/rtl/acq_slice.sv",
    "build/fix2/rtl/cmd_decoder.sv",
    "build/fix2/rtl/sequencer.sv",
    "build/fix2/rtl/result_if.sv",
    "build/fix2/rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
