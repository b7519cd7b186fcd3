{
  "top": "kvc_move_match",
  "files": [
    "build/r13/src/rtl/kvc_pkg.sv",
    "build/r13/src/rtl/kvc_clock_gate.sv",
    "build/r13/src/rtl/kvc_move_match.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kvc_match_tb",
    "files": [
      "build/r13/src/tb/kvc_match_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+seed=1",
      "+seed=2",
      "+seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
