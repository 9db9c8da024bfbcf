{
  "top": "baltrum_acq",
  "files": [
    "build/eco2/rtl/acq_sine_table.sv",
    "build/eco2/rtl/acq_clock_gate.sv",
    "build/eco2/rtl/acq_sync.sv",
    "build/eco2/rtl/acq_reset_sync.sv",
    "build/eco2/rtl/acq_sram_2p256x32.sv",
    "build/eco2/rtl/acq_sram_1p512x64.sv",
    "build/eco2/rtl/acq_sram_1p512x32.sv",
    "build/eco2/rtl/acq_frontend.sv",
    "build/eco2/rtl/acq_npss.sv",
    "build/eco2/rtl/acq_bins.sv",
    "build/eco2/rtl/acq_peak.sv",
    "build/eco2/rtl/acq_nsss.sv",
    "build/eco2/rtl/acq_lane.sv",
    "build/eco2/rtl/acq_sorter.sv",
    "build/eco2/rtl/acq_seq.sv",
    "build/eco2/rtl/acq_regs.sv",
    "build/eco2/rtl/acq_bist.sv",
    "build/eco2/rtl/baltrum_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.833,
      "target_ns": 20.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baltrum_acq_tb",
    "files": [
      "build/eco2/tb/baltrum_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=peaks",
      "+test=bist_release+bist_status +sram_stuck_bit=5"
    ],
    "defines": {
      "ID_REVISION": 1
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eco2.mk",
    "sdc": [
      "constraints/func.sdc",
      "eco/eco2.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nsss_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
