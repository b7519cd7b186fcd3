{
  "top": "kvc_top",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/kvc_clock_gate.sv",
    "rtl/kvc_reset_sync.sv",
    "rtl/kvc_bank_arbiter.sv",
    "rtl/kvc_bank_fill_buffer.sv",
    "rtl/kvc_bank_parity_gen.sv",
    "rtl/kvc_bank_parity_check.sv",
    "rtl/kvc_bank_req_buffer.sv",
    "rtl/kvc_bank_skid.sv",
    "rtl/kvc_sram_256x256.sv",
    "rtl/kvc_bank.sv",
    "rtl/kvc_accept_remap.sv",
    "rtl/kvc_att_req_slice.sv",
    "rtl/kvc_att_rsp_slice.sv",
    "rtl/kvc_config.sv",
    "rtl/kvc_crossbar.sv",
    "rtl/kvc_desc_queue.sv",
    "rtl/kvc_dest_map.sv",
    "rtl/kvc_fill_input.sv",
    "rtl/kvc_free_map.sv",
    "rtl/kvc_hazard.sv",
    "rtl/kvc_move_gen.sv",
    "rtl/kvc_move_inflight.sv",
    "rtl/kvc_move_match.sv",
    "rtl/kvc_move_sched.sv",
    "rtl/kvc_move_table.sv",
    "rtl/kvc_pkt_decoder.sv",
    "rtl/kvc_regfile_128x64.sv",
    "rtl/kvc_report.sv",
    "rtl/kvc_reset_pipe.sv",
    "rtl/kvc_slot_map.sv",
    "rtl/kvc_sram_256x32.sv",
    "rtl/kvc_top.sv"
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
      "tb/kvc_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5"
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
