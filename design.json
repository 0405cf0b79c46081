{
  "top": "uqm",
  "files": [
    "rtl/uqm_pkg.sv",
    "rtl/uqm.sv",
    "rtl/uqm_alloc.sv",
    "rtl/uqm_bank.sv",
    "rtl/uqm_clock_gate.sv",
    "rtl/uqm_clock_mux.sv",
    "rtl/uqm_dbru.sv",
    "rtl/uqm_dequeue.sv",
    "rtl/uqm_enqueue.sv",
    "rtl/uqm_flush.sv",
    "rtl/uqm_freelist.sv",
    "rtl/uqm_ingress.sv",
    "rtl/uqm_mbist.sv",
    "rtl/uqm_qstate.sv",
    "rtl/uqm_realign.sv",
    "rtl/uqm_regs.sv",
    "rtl/uqm_scan_ctrl.sv",
    "rtl/uqm_sram_1p512x64.sv",
    "rtl/uqm_sram_2p512x16.sv",
    "rtl/uqm_sram_2p512x32.sv",
    "rtl/uqm_sync.sv",
    "rtl/uqm_walk.sv",
    "rtl/uqm_xgem.sv"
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
      "tb/uqm_faults.sv",
      "tb/uqm_model.sv",
      "tb/uqm_pins.sv",
      "tb/uqm_bench.sv",
      "tb/uqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=resume,free_pair,tail_append,append_ahead",
      "+test=fill,same_tcont_burst,segment_end_burst,start_cut,segment_bursts",
      "+test=short65",
      "+test=link_race,burst_gap",
      "+test=bist,flush_bist",
      "+test=flush,status_flush",
      "+test=fifo_full,returned_commit,unspent_return",
      "+test=oversize,burst_hole",
      "+test=resets",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/uqm_model.sv",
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