{
  "top": "rxdsp_top",
  "files": [
    "build/release_1_4/src/rtl/cells/clock_gate.sv",
    "build/release_1_4/src/rtl/cells/metal_constant.sv",
    "build/release_1_4/src/rtl/cells/synchronizer.sv",
    "build/release_1_4/src/rtl/tile/rx_input.sv",
    "build/release_1_4/src/rtl/tile/rx_mic.sv",
    "build/release_1_4/src/rtl/tile/rx_ffe.sv",
    "build/release_1_4/src/rtl/tile/rx_dfe.sv",
    "build/release_1_4/src/rtl/tile/rx_adapt.sv",
    "build/release_1_4/src/rtl/tile/rx_cfg.sv",
    "build/release_1_4/src/rtl/tile/rxdsp_tile.sv",
    "build/release_1_4/src/rtl/top/top_pkg.sv",
    "build/release_1_4/src/rtl/top/top_bus_stage.sv",
    "build/release_1_4/src/rtl/top/top_prbs_check.sv",
    "build/release_1_4/src/rtl/top/top_deskew.sv",
    "build/release_1_4/src/rtl/top/top_lane.sv",
    "build/release_1_4/src/rtl/top/top_standby.sv",
    "build/release_1_4/src/rtl/top/top_regs.sv",
    "build/release_1_4/src/rtl/top/top_cdc.sv",
    "build/release_1_4/src/rtl/top/top_ahb.sv",
    "build/release_1_4/src/rtl/top/rxdsp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/release_1_4/src/tb/rxdsp_top_ahb_master.sv",
      "build/release_1_4/src/tb/rxdsp_top_link.sv",
      "build/release_1_4/src/tb/rxdsp_top_tb.sv"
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
      "+test=equalizer",
      "+test=lane_freeze",
      "+test=prbs_hold"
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
      "constraints/rxdsp_top_1250.func.sdc"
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
