{
  "top": "kvc_bank",
  "files": [
    "build/r13/src/rtl/kvc_pkg.sv",
    "build/r13/src/rtl/kvc_clock_gate.sv",
    "build/r13/src/rtl/kvc_bank_arbiter.sv",
    "build/r13/src/rtl/kvc_bank_fill_buffer.sv",
    "build/r13/src/rtl/kvc_bank_parity_gen.sv",
    "build/r13/src/rtl/kvc_bank_parity_check.sv",
    "build/r13/src/rtl/kvc_bank_req_buffer.sv",
    "build/r13/src/rtl/kvc_bank_skid.sv",
    "build/r13/src/rtl/kvc_sram_256x256.sv",
    "build/r13/src/rtl/kvc_bank.sv"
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
    "sync": true
  },
  "bench": {
    "top": "kvc_bank_tb",
    "files": [
      "build/r13/src/tb/kvc_bank_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+seed=1",
      "+seed=2",
      "+seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kvc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvc_bank/config.mk",
    "sdc": [
      "constraints/kvc_bank.func.sdc"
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
