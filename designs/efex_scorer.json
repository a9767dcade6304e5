{
  "top": "efex_scorer",
  "files": [
    "rtl/lib/efex_clock_gate.v",
    "rtl/lib/efex_window_ram.v",
    "rtl/lib/efex_weight_ram.v",
    "rtl/scorer/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "efex_tb",
    "files": [
      "rtl/lib/efex_sync2.v",
      "rtl/lib/efex_reset_sync.v",
      "rtl/lib/efex_iso_and.v",
      "rtl/lib/efex_bank_ram.v",
      "rtl/top/*.v",
      "tb/efex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_scorer0",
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
    "fakeram_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/efex_scorer.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
