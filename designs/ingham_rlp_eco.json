{
  "top": "ingham_rlp",
  "files": [
    "build/ingham_rlp/eco/rtl/ingham_rlp.sv",
    "build/ingham_rlp/eco/rtl/rlp_allocator.sv",
    "build/ingham_rlp/eco/rtl/rlp_bank.sv",
    "build/ingham_rlp/eco/rtl/rlp_bank_arbiter.sv",
    "build/ingham_rlp/eco/rtl/rlp_bank_freelist.sv",
    "build/ingham_rlp/eco/rtl/rlp_bank_pipe.sv",
    "build/ingham_rlp/eco/rtl/rlp_bank_queue.sv",
    "build/ingham_rlp/eco/rtl/rlp_bank_reciprocal.sv",
    "build/ingham_rlp/eco/rtl/rlp_clock_buffer.sv",
    "build/ingham_rlp/eco/rtl/rlp_clock_gate.sv",
    "build/ingham_rlp/eco/rtl/rlp_clock_mux.sv",
    "build/ingham_rlp/eco/rtl/rlp_core_registers.sv",
    "build/ingham_rlp/eco/rtl/rlp_event_unit.sv",
    "build/ingham_rlp/eco/rtl/rlp_gray_counter.sv",
    "build/ingham_rlp/eco/rtl/rlp_map.sv",
    "build/ingham_rlp/eco/rtl/rlp_query_unit.sv",
    "build/ingham_rlp/eco/rtl/rlp_reset_control.sv",
    "build/ingham_rlp/eco/rtl/rlp_reset_sync.sv",
    "build/ingham_rlp/eco/rtl/rlp_ring_unit.sv",
    "build/ingham_rlp/eco/rtl/rlp_sram_128x64.sv",
    "build/ingham_rlp/eco/rtl/rlp_sram_2048x39.sv",
    "build/ingham_rlp/eco/rtl/rlp_sram_256x32.sv",
    "build/ingham_rlp/eco/rtl/rlp_sync.sv",
    "build/ingham_rlp/eco/rtl/rlp_test_mux.sv",
    "build/ingham_rlp/eco/rtl/rlp_tick_counter.sv",
    "build/ingham_rlp/eco/rtl/rlp_verdict_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingham_rlp_tb",
    "files": [
      "tb/rlp_tb_pkg.sv",
      "tb/ingham_rlp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=claims",
      "+test=exhaust",
      "+test=back_to_back",
      "+test=one_macro",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rlp_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "rlp_pll",
    "rlp_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ingham_rlp.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst"
    ]
  }
}
