{
  "top": "qce_slice",
  "files": [
    "rtl/qce_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "defines": [
    "QCE_SPEED_GRADE=900"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qce_tb",
    "files": [
      "rtl/top/*.sv",
      "views/qce_pll_test_pkg.sv",
      "views/qce_pll.sv",
      "tb/qce_ref_model.sv",
      "tb/qce_bench_ifs.sv",
      "tb/qce_bench.sv",
      "tb/qce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "QCE_SPEED_GRADE=900"
    ],
    "data": [],
    "instance": "dut.u_slice_0",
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
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qce_slice/config.mk",
    "sdc": [
      "constraints/qce_slice.func.sdc",
      "constraints/qce_slice.shift.sdc"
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
