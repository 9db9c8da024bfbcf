{
  "top": "baltrum_acq",
  "files": [
    "rtl/acq_sine_table.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sram_2p256x32.sv",
    "rtl/acq_sram_1p512x64.sv",
    "rtl/acq_sram_1p512x32.sv",
    "rtl/acq_frontend.sv",
    "rtl/acq_npss.sv",
    "rtl/acq_bins.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_nsss.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_sorter.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_bist.sv",
    "rtl/baltrum_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "hclk", "period_ns": 20.833, "target_ns": 20.833}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "baltrum_acq_tb",
    "files": ["tb/baltrum_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=npss",
      "+test=acquire",
      "+test=passthrough",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ahb_errors",
      "+test=bist",
      "+test=search_after_reset",
      "+test=peaks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_nsss_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
