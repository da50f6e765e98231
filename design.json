{
  "top": "dcmp_top",
  "files": [
    "rtl/dcmp_pkg.sv",
    "rtl/dcmp_sram_2p_512x32.sv",
    "rtl/dcmp_sram_2p_256x32.sv",
    "rtl/dcmp_sram_1p_512x64.sv",
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_sync.sv",
    "rtl/dcmp_reset_sync.sv",
    "rtl/dcmp_engine_queue.sv",
    "rtl/dcmp_engine_fifo.sv",
    "rtl/dcmp_engine_parser.sv",
    "rtl/dcmp_engine_copy.sv",
    "rtl/dcmp_engine_window.sv",
    "rtl/dcmp_engine_fetch.sv",
    "rtl/dcmp_engine_output.sv",
    "rtl/dcmp_engine.sv",
    "rtl/dcmp_fifo.sv",
    "rtl/dcmp_dispatch.sv",
    "rtl/dcmp_history_arbiter.sv",
    "rtl/dcmp_history_xbar.sv",
    "rtl/dcmp_reorder.sv",
    "rtl/dcmp_drain.sv",
    "rtl/dcmp_egress_fifo.sv",
    "rtl/dcmp_egress.sv",
    "rtl/dcmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_egress",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_egress_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=history +seed=2",
      "+test=errors +seed=3",
      "+test=control +seed=4",
      "+test=edges +seed=5",
      "+test=sameflow +seed=6",
      "+test=backpressure +seed=7",
      "+test=core_reset +seed=8",
      "+test=egress_reset +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=both_reset +seed=11",
      "+test=stress +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dcmp_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dcmp_top/config.mk",
    "sdc": [
      "flow/dcmp_top/dcmp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
