{
  "top": "rxdsp_tile",
  "files": [
    "rtl/cells/clock_gate.sv",
    "rtl/tile/rx_input.sv",
    "rtl/tile/rx_mic.sv",
    "rtl/tile/rx_ffe.sv",
    "rtl/tile/rx_dfe.sv",
    "rtl/tile/rx_adapt.sv",
    "rtl/tile/rx_cfg.sv",
    "rtl/tile/rxdsp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "rxdsp_tile_tb",
    "files": [
      "tb/rxdsp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=basic",
      "+case=rates",
      "+case=saturation",
      "+case=access",
      "+case=floors",
      "+case=convergence",
      "+case=latency",
      "+case=registers",
      "+case=latency_ports",
      "+case=datapath",
      "+case=adapt"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxdsp_tile_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxdsp_tile_1250.func.sdc"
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
