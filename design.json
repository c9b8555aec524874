{
  "top": "patch_evaluator",
  "files": [
    "rtl/pe_reset_sync.sv",
    "rtl/pe_sync.sv",
    "rtl/pe_clock_gate.sv",
    "rtl/pe_sram_256x64.sv",
    "rtl/pe_tag_ram.sv",
    "rtl/pe_fifo_ram.sv",
    "rtl/pe_slot_alloc.sv",
    "rtl/pe_header_decode.sv",
    "rtl/pe_patch_input.sv",
    "rtl/pe_point_store.sv",
    "rtl/pe_fma.sv",
    "rtl/pe_lane_rf.sv",
    "rtl/pe_lane.sv",
    "rtl/pe_const_buffer.sv",
    "rtl/pe_microcode.sv",
    "rtl/pe_setup.sv",
    "rtl/pe_sequencer.sv",
    "rtl/pe_evaluator.sv",
    "rtl/pe_walker.sv",
    "rtl/pe_vertex_cache.sv",
    "rtl/pe_output.sv",
    "rtl/pe_core_regs.sv",
    "rtl/pe_ring_node.sv",
    "rtl/patch_evaluator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
  "defines": null,
  "bench": {
    "top": "pe_tb",
    "files": [
      "tb/pe_ring_agent.sv",
      "tb/pe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed_quad",
      "+test=directed_tri",
      "+test=mixed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=stall_fill",
      "+test=wide",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x21",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/patch_evaluator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bicubic_lane_cycles_per_vertex",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
