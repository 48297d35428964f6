{
  "top": "frevo_tnr",
  "files": [
    "rtl/tnr_pkg.sv",
    "rtl/tnr_sram_bank.sv",
    "rtl/tnr_sram_vec.sv",
    "rtl/tnr_icg.sv",
    "rtl/tnr_sync.sv",
    "rtl/tnr_rst_sync.sv",
    "rtl/tnr_refwin.sv",
    "rtl/tnr_sad.sv",
    "rtl/tnr_decide.sv",
    "rtl/tnr_pred.sv",
    "rtl/tnr_sched.sv",
    "rtl/tnr_vecbuf.sv",
    "rtl/tnr_inbuf.sv",
    "rtl/tnr_weight.sv",
    "rtl/tnr_blend.sv",
    "rtl/tnr_outbuf.sv",
    "rtl/tnr_ahb.sv",
    "rtl/tnr_cfgsync.sv",
    "rtl/frevo_tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_frevo_tnr",
    "files": [
      "tb/models/icg_model.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/tb_case_pkg.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_decoder.sv",
      "tb/tb_fetcher.sv",
      "tb/tb_sink.sv",
      "tb/tb_frevo_tnr.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +fetch_latency=2",
      "+test=static +gaps=10 +seed=2",
      "+test=pan +seed=3",
      "+test=left +steady_period=16",
      "+test=limits +fetch_latency=0 +gaps=5 +hold_far=300 +seed=4",
      "+test=edges +seed=5",
      "+test=wide +fetch_latency=2",
      "+test=backpressure +seed=6",
      "+test=starvation +seed=7",
      "+test=switch +gaps=10 +seed=8",
      "+test=core_reset +fetch_release=10 +seed=9",
      "+test=fabric_reset +gaps=5 +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
