{
  "top": "pf_cluster",
  "files": [
    "rtl/lib/pf_pkg.sv",
    "rtl/lib/pf_clock_gate.sv",
    "rtl/lib/pf_sram_256x64.sv",
    "rtl/lib/pf_sram_256x32.sv",
    "rtl/lib/pf_sram_64x21.sv",
    "rtl/lib/pf_rf_64x64.sv",
    "rtl/engine/pf_eng_ctx.sv",
    "rtl/engine/pf_eng_payload.sv",
    "rtl/engine/pf_eng_issue.sv",
    "rtl/engine/pf_eng_walk.sv",
    "rtl/engine/pf_eng_match.sv",
    "rtl/engine/pf_eng_table.sv",
    "rtl/engine/pf_engine.sv",
    "rtl/lib/pf_sync.sv",
    "rtl/top/pf_reset_sync.sv",
    "rtl/top/pf_header.sv",
    "rtl/top/pf_dispatch_table.sv",
    "rtl/top/pf_dispatch.sv",
    "rtl/top/pf_collect.sv",
    "rtl/top/pf_apb.sv",
    "rtl/top/pf_passthru.sv",
    "rtl/top/pf_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pf_cluster_tb",
    "files": [
      "tb/pf_tb_pkg.sv",
      "tb/pf_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model",
      "+test=backpressure",
      "+test=tables",
      "+test=flows",
      "+test=burst",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pf_model.py",
  "macros": [
    "pf_engine",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x21",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/pf_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Multi-Layer Channel Routing"
    ]
  }
}
