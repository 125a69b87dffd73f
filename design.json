{
  "top": "corvus_rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_reset_sync.sv",
    "rtl/rpe_sram_2p.sv",
    "rtl/rpe_ingress.sv",
    "rtl/rpe_sched.sv",
    "rtl/rpe_xbar.sv",
    "rtl/rpe_bank.sv",
    "rtl/rpe_context.sv",
    "rtl/rpe_egress.sv",
    "rtl/rpe_regs.sv",
    "rtl/rpe_cfg.sv",
    "rtl/corvus_rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.709,
      "target_ns": 9.709
    },
    {
      "port": "clk_cfg",
      "period_ns": 19.418,
      "target_ns": 19.418
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corvus_rpe_tb",
    "files": [
      "model/rpe_ref.sv",
      "tb/corvus_rpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=merge",
      "+test=lag",
      "+test=flush",
      "+test=starts",
      "+test=lastmerge",
      "+test=malformed",
      "+test=abort",
      "+test=resets",
      "+test=registers",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpe_ref.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/corvus_rpe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fold_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
