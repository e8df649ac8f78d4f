{
  "top": "mimo_dec",
  "files": [
    "rtl/mdec_sync.sv",
    "rtl/mdec_reset_sync.sv",
    "rtl/mdec_clock_gate.sv",
    "rtl/mdec_sram.sv",
    "rtl/mdec_ingress.sv",
    "rtl/mdec_cube_write.sv",
    "rtl/mdec_cube.sv",
    "rtl/mdec_sequencer.sv",
    "rtl/mdec_rotate.sv",
    "rtl/mdec_fwht.sv",
    "rtl/mdec_scale.sv",
    "rtl/mdec_square_sum.sv",
    "rtl/mdec_search.sv",
    "rtl/mdec_egress.sv",
    "rtl/mdec_ring_node.sv",
    "rtl/mdec_config_cdc.sv",
    "rtl/mimo_dec.sv"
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
      "tb/mimo_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/mimo_dec_model.py",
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
