{
  "top": "kvc_top",
  "files": [
    "build/r14/src/rtl/kvc_pkg.sv",
    "build/r14/src/rtl/kvc_clock_gate.sv",
    "build/r14/src/rtl/kvc_reset_sync.sv",
    "build/r14/src/rtl/kvc_bank_arbiter.sv",
    "build/r14/src/rtl/kvc_bank_fill_buffer.sv",
    "build/r14/src/rtl/kvc_bank_parity_gen.sv",
    "build/r14/src/rtl/kvc_bank_parity_check.sv",
    "build/r14/src/rtl/kvc_bank_req_buffer.sv",
    "build/r14/src/rtl/kvc_bank_skid.sv",
    "build/r14/src/rtl/kvc_sram_256x256.sv",
    "build/r14/src/rtl/kvc_bank.sv",
    "build/r14/src/rtl/kvc_accept_remap.sv",
    "build/r14/src/rtl/kvc_att_req_slice.sv",
    "build/r14/src/rtl/kvc_att_rsp_slice.sv",
    "build/r14/src/rtl/kvc_config.sv",
    "build/r14/src/rtl/kvc_crossbar.sv",
    "build/r14/src/rtl/kvc_desc_queue.sv",
    "build/r14/src/rtl/kvc_dest_map.sv",
    "build/r14/src/rtl/kvc_fill_input.sv",
    "build/r14/src/rtl/kvc_free_map.sv",
    "build/r14/src/rtl/kvc_hazard.sv",
    "build/r14/src/rtl/kvc_move_gen.sv",
    "build/r14/src/rtl/kvc_move_inflight.sv",
    "build/r14/src/rtl/kvc_move_match.sv",
    "build/r14/src/rtl/kvc_move_sched.sv",
    "build/r14/src/rtl/kvc_move_table.sv",
    "build/r14/src/rtl/kvc_pkt_decoder.sv",
    "build/r14/src/rtl/kvc_regfile_128x64.sv",
    "build/r14/src/rtl/kvc_report.sv",
    "build/r14/src/rtl/kvc_reset_pipe.sv",
    "build/r14/src/rtl/kvc_slot_map.sv",
    "build/r14/src/rtl/kvc_sram_256x32.sv",
    "build/r14/src/rtl/kvc_top.sv"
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
    "top": "kvc_tb",
    "files": [
      "build/r14/src/tb/kvc_tb.sv"
    ],
    "inc": [
      "build/r14/src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=paths",
      "+test=hazards",
      "+test=resets",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=packets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +seeds=3",
      "+test=age_limit",
      "+test=wait_limits",
      "+test=overrun_enable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kvc_model.py",
  "macros": [
    "kvc_bank",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvc_top/config.mk",
    "sdc": [
      "constraints/kvc_top.func.sdc"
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
