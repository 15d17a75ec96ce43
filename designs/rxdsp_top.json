{
  "top": "rxdsp_top",
  "files": [
    "rtl/cells/clock_gate.sv",
    "rtl/cells/synchronizer.sv",
    "rtl/tile/rx_input.sv",
    "rtl/tile/rx_mic.sv",
    "rtl/tile/rx_ffe.sv",
    "rtl/tile/rx_dfe.sv",
    "rtl/tile/rx_adapt.sv",
    "rtl/tile/rx_cfg.sv",
    "rtl/tile/rxdsp_tile.sv",
    "rtl/top/top_pkg.sv",
    "rtl/top/top_bus_stage.sv",
    "rtl/top/top_prbs_check.sv",
    "rtl/top/top_deskew.sv",
    "rtl/top/top_lane.sv",
    "rtl/top/top_standby.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_cdc.sv",
    "rtl/top/top_ahb.sv",
    "rtl/top/rxdsp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxdsp_top_tb",
    "files": [
      "tb/rxdsp_top_ahb_master.sv",
      "tb/rxdsp_top_link.sv",
      "tb/rxdsp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=prbs",
      "+test=adapt",
      "+test=standby",
      "+test=standby_access",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_reset +fabric_ns=2.49 +fabric_offset_ns=1.3",
      "+test=equalizer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxdsp_top_model.py",
  "macros": [
    "rxdsp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxdsp_top.func.sdc"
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