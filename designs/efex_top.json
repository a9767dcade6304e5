{
  "top": "efex_top",
  "files": [
    "rtl/lib/*.v",
    "rtl/top/*.v",
    "rtl/scorer/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efex_tb",
    "files": [
      "tb/efex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=reset_min",
      "+test=isolation",
      "+test=powerup",
      "+test=ahb",
      "+test=overflow",
      "+test=skew",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efex_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeram7_64x256",
    "efex_scorer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/efex_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_seed_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
