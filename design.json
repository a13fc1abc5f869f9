{
  "top": "rcd",
  "files": [
    "rtl/rcd_pkg.sv",
    "rtl/rcd.sv",
    "rtl/rcd_bank_port.sv",
    "rtl/rcd_broadcast.sv",
    "rtl/rcd_cancel.sv",
    "rtl/rcd_clock_gate.sv",
    "rtl/rcd_control.sv",
    "rtl/rcd_cordic.sv",
    "rtl/rcd_ingest.sv",
    "rtl/rcd_lane.sv",
    "rtl/rcd_metric_store.sv",
    "rtl/rcd_peak.sv",
    "rtl/rcd_report.sv",
    "rtl/rcd_reset_sync.sv",
    "rtl/rcd_slots.sv",
    "rtl/rcd_sram_1p_256x32.sv",
    "rtl/rcd_sram_2p_512x32.sv",
    "rtl/rcd_sweep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rcd_tb",
    "files": [
      "tb/rcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=one_user",
      "+test=no_user",
      "+test=config_change",
      "+test=backpressure",
      "+test=short_region",
      "+test=edges",
      "+test=code_edges",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=framing",
      "+test=zero_slope"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rcd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_region_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
