{
  "top": "windhover_bha",
  "files": [
    "rtl/whb_sync_bit.sv",
    "rtl/whb_reset_sync.sv",
    "rtl/whb_core_reset.sv",
    "rtl/whb_clock_gate.sv",
    "rtl/whb_sram_512x32.sv",
    "rtl/whb_sram_512x16.sv",
    "rtl/whb_float12.sv",
    "rtl/whb_apb.sv",
    "rtl/whb_revision_bit.sv",
    "rtl/whb_ctrl.sv",
    "rtl/whb_detector.sv",
    "rtl/whb_correlator_segment.sv",
    "rtl/whb_freq_estimator.sv",
    "rtl/whb_correlator.sv",
    "rtl/whb_logger.sv",
    "rtl/whb_search_lanes.sv",
    "rtl/whb_search.sv",
    "rtl/whb_events.sv",
    "rtl/whb_bist.sv",
    "rtl/windhover_bha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "windhover_bha_tb",
    "files": [
      "tb/whb_model_pkg.sv",
      "tb/windhover_bha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steady",
      "+test=acquire",
      "+test=records",
      "+test=search",
      "+test=apb",
      "+test=bist",
      "+test=resets",
      "+test=events",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/whb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
