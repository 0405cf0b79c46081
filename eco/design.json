{
  "top": "uqm",
  "files": [
    "build/eco/src/rtl/uqm_pkg.sv",
    "build/eco/src/rtl/uqm.sv",
    "build/eco/src/rtl/uqm_alloc.sv",
    "build/eco/src/rtl/uqm_bank.sv",
    "build/eco/src/rtl/uqm_clock_gate.sv",
    "build/eco/src/rtl/uqm_clock_mux.sv",
    "build/eco/src/rtl/uqm_dbru.sv",
    "build/eco/src/rtl/uqm_dequeue.sv",
    "build/eco/src/rtl/uqm_enqueue.sv",
    "build/eco/src/rtl/uqm_flush.sv",
    "build/eco/src/rtl/uqm_freelist.sv",
    "build/eco/src/rtl/uqm_ingress.sv",
    "build/eco/src/rtl/uqm_mbist.sv",
    "build/eco/src/rtl/uqm_qstate.sv",
    "build/eco/src/rtl/uqm_realign.sv",
    "build/eco/src/rtl/uqm_regs.sv",
    "build/eco/src/rtl/uqm_scan_ctrl.sv",
    "build/eco/src/rtl/uqm_sram_1p512x64.sv",
    "build/eco/src/rtl/uqm_sram_2p512x16.sv",
    "build/eco/src/rtl/uqm_sram_2p512x32.sv",
    "build/eco/src/rtl/uqm_sync.sv",
    "build/eco/src/rtl/uqm_walk.sv",
    "build/eco/src/rtl/uqm_xgem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "test_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uqm_tb",
    "files": [
      "build/eco/src/tb/uqm_faults.sv",
      "build/eco/src/tb/uqm_model.sv",
      "build/eco/src/tb/uqm_pins.sv",
      "build/eco/src/tb/uqm_bench.sv",
      "build/eco/src/tb/uqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=resume",
      "+test=fill",
      "+test=short65",
      "+test=link_race",
      "+test=bist",
      "+test=flush",
      "+test=fifo_full",
      "+test=oversize",
      "+test=resets",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/uqm_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings",
    "sdc": [
      "constraints/uqm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dequeue_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
