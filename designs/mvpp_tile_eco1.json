{
  "top": "mvpp_tile",
  "files": [
    "build/eco1/tree/rtl/mvpp_pkg.sv",
    "build/eco1/tree/rtl/mvpp_clock_gate.sv",
    "build/eco1/tree/rtl/mvpp_clock_repeater.sv",
    "build/eco1/tree/rtl/mvpp_tile_lanes.sv",
    "build/eco1/tree/rtl/mvpp_tile_window.sv",
    "build/eco1/tree/rtl/mvpp_tile_evaluator.sv",
    "build/eco1/tree/rtl/mvpp_tile_select.sv",
    "build/eco1/tree/rtl/mvpp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "west_clock[0]", "period_ns": 8.474, "target_ns": 8.474}
  ],
  "reset": {"port": "west_reset_n", "active": "low", "sync": false},
  "bench": {
    "top": "mvpp_tb",
    "files": [
      "build/eco1/tree/rtl/mvpp_sync.sv",
      "build/eco1/tree/rtl/mvpp_sram_512x64.sv",
      "build/eco1/tree/rtl/mvpp_sram_256x48.sv",
      "build/eco1/tree/rtl/mvpp_sram_256x32.sv",
      "build/eco1/tree/rtl/mvpp_regs.sv",
      "build/eco1/tree/rtl/mvpp_loader.sv",
      "build/eco1/tree/rtl/mvpp_feeder.sv",
      "build/eco1/tree/rtl/mvpp_boundary.sv",
      "build/eco1/tree/rtl/mvpp_streamer.sv",
      "build/eco1/tree/rtl/mvpp_sequencer.sv",
      "build/eco1/tree/rtl/mvpp_latency_check.sv",
      "build/eco1/tree/rtl/mvpp.sv",
      "build/eco1/tree/tb/mvpp_tb.sv"
    ],
    "inc": [],
    "data": ["build/eco1/tree/tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload", "+test=extremes", "+test=stripe_edge"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvpp_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "build/eco1/tree/flow/tile/config.mk", "sdc": ["build/eco1/tree/constraints/tile/mvpp_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
