{
  "top": "cgra_tile",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/cgra_clock_gate.sv",
    "rtl/cgra_switch.sv",
    "rtl/cgra_operand.sv",
    "rtl/cgra_fma.sv",
    "rtl/cgra_context_slot.sv",
    "rtl/cgra_context_store.sv",
    "rtl/cgra_pe.sv",
    "rtl/cgra_noc_slice.sv",
    "rtl/cgra_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "noc_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "cgra_tb",
    "files": [
      "rtl/cgra_cluster.sv",
      "rtl/cgra_egress.sv",
      "rtl/cgra_ingress.sv",
      "rtl/cgra_library.sv",
      "rtl/cgra_mbist.sv",
      "rtl/cgra_sequencer.sv",
      "rtl/cgra_sram_256x64.sv",
      "rtl/cgra_status.sv",
      "rtl/cgra_sync.sv",
      "tb/cgra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_r1_c0",
    "plusargs": [
      "+test=full_load",
      "+test=peak",
      "+test=idle",
      "+test=half_idle",
      "+test=context",
      "+test=resets",
      "+test=backpressure",
      "+test=errors",
      "+test=bist",
      "+test=random",
      "+test=bist +sram_fault",
      "+test=cases +play=reach_fma,reach_resume,reach_send,reach_align,reach_route_a,reach_route_b,reach_route_c,drops,pair_errors,overruns"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/cgra_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cgra_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
