{
  "top": "rlp_bank",
  "files": [
    "build/rlp_bank/eco/rtl/rlp_bank.sv",
    "build/rlp_bank/eco/rtl/rlp_bank_arbiter.sv",
    "build/rlp_bank/eco/rtl/rlp_bank_freelist.sv",
    "build/rlp_bank/eco/rtl/rlp_bank_pipe.sv",
    "build/rlp_bank/eco/rtl/rlp_bank_queue.sv",
    "build/rlp_bank/eco/rtl/rlp_bank_reciprocal.sv",
    "build/rlp_bank/eco/rtl/rlp_clock_gate.sv",
    "build/rlp_bank/eco/rtl/rlp_sram_128x64.sv",
    "build/rlp_bank/eco/rtl/rlp_sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rlp_bank_tb",
    "files": [
      "tb/rlp_tb_pkg.sv",
      "tb/rlp_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=refresh",
      "+test=one_macro",
      "+test=free_list",
      "+test=refresh_follow",
      "+test=stale",
      "+test=retry",
      "+test=stream_refresh",
      "+test=fused_order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rlp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rlp_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
