{
  "top": "mimo_dec",
  "files": [
    "build/eco1_src/rtl/mdec_sync.sv",
    "build/eco1_src/rtl/mdec_reset_sync.sv",
    "build/eco1_src/rtl/mdec_clock_gate.sv",
    "build/eco1_src/rtl/mdec_sram.sv",
    "build/eco1_src/rtl/mdec_ingress.sv",
    "build/eco1_src/rtl/mdec_cube_write.sv",
    "build/eco1_src/rtl/mdec_cube.sv",
    "build/eco1_src/rtl/mdec_sequencer.sv",
    "build/eco1_src/rtl/mdec_rotate.sv",
    "build/eco1_src/rtl/mdec_fwht.sv",
    "build/eco1_src/rtl/mdec_scale.sv",
    "build/eco1_src/rtl/mdec_square_sum.sv",
    "build/eco1_src/rtl/mdec_search.sv",
    "build/eco1_src/rtl/mdec_egress.sv",
    "build/eco1_src/rtl/mdec_ring_node.sv",
    "build/eco1_src/rtl/mdec_config_cdc.sv",
    "build/eco1_src/rtl/mimo_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mimo_dec_tb",
    "files": [
      "build/eco1_src/tb/mimo_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1_src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=slow_port",
      "+test=core_reset",
      "+test=tlast",
      "+test=ring_reset",
      "+test=lags",
      "+test=config",
      "+test=scale",
      "+test=search",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1_src/model/mimo_dec_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Where the register goes: retiming by hand"
    ]
  }
}
