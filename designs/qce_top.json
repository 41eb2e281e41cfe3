{
  "top": "qce_top",
  "files": [
    "rtl/qce_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qce_tb",
    "files": [
      "views/qce_pll_test_pkg.sv",
      "tb/qce_ref_model.sv",
      "tb/qce_bench_ifs.sv",
      "tb/qce_bench.sv",
      "tb/qce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cq_full",
      "+test=disable",
      "+test=pll",
      "+test=merge",
      "+test=fetch_order +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep",
      "+test=model_cases",
      "+test=errors",
      "+test=random +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/qce_ref_model.sv",
  "macros": [
    "qce_slice",
    "qce_pll",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qce_top/config.mk",
    "sdc": [
      "constraints/qce_top.func.sdc",
      "constraints/qce_top.shift.sdc"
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
