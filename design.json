{
  "top": "westbury_zdr",
  "files": [
    "rtl/zdr_pkg.sv",
    "rtl/zdr_clock_gate.sv",
    "rtl/zdr_reset_sync.sv",
    "rtl/zdr_sram_256x48.sv",
    "rtl/zdr_bank.sv",
    "rtl/zdr_rotate.sv",
    "rtl/zdr_lane.sv",
    "rtl/zdr_stream_in.sv",
    "rtl/zdr_peak_fit.sv",
    "rtl/zdr_servo.sv",
    "rtl/zdr_regs.sv",
    "rtl/westbury_zdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "aclk", "period_ns": 14.5454, "target_ns": 14.5454}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "westbury_zdr_tb",
    "files": ["tb/zdr_model.sv", "tb/westbury_zdr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=context",
      "+test=full_scale",
      "+test=stream",
      "+test=backpressure",
      "+test=window",
      "+test=servo",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=master_reset",
      "+test=reset_sweep +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/zdr_model.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/westbury_zdr/setup.tcl", "sdc": ["constraints/westbury_zdr_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
