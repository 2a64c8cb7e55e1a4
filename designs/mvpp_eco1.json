{
  "top": "mvpp",
  "files": [
    "build/eco1/tree/rtl/mvpp_pkg.sv",
    "build/eco1/tree/rtl/mvpp_clock_gate.sv",
    "build/eco1/tree/rtl/mvpp_clock_repeater.sv",
    "build/eco1/tree/rtl/mvpp_sync.sv",
    "build/eco1/tree/rtl/mvpp_sram_512x64.sv",
    "build/eco1/tree/rtl/mvpp_sram_256x48.sv",
    "build/eco1/tree/rtl/mvpp_sram_256x32.sv",
    "build/eco1/tree/rtl/mvpp_tile_lanes.sv",
    "build/eco1/tree/rtl/mvpp_tile_window.sv",
    "build/eco1/tree/rtl/mvpp_tile_evaluator.sv",
    "build/eco1/tree/rtl/mvpp_tile_select.sv",
    "build/eco1/tree/rtl/mvpp_tile.sv",
    "build/eco1/tree/rtl/mvpp_regs.sv",
    "build/eco1/tree/rtl/mvpp_loader.sv",
    "build/eco1/tree/rtl/mvpp_feeder.sv",
    "build/eco1/tree/rtl/mvpp_boundary.sv",
    "build/eco1/tree/rtl/mvpp_streamer.sv",
    "build/eco1/tree/rtl/mvpp_sequencer.sv",
    "build/eco1/tree/rtl/mvpp_latency_check.sv",
    "build/eco1/tree/rtl/mvpp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mvpp_tb",
    "files": ["build/eco1/tree/tb/mvpp_tb.sv"],
    "inc": [],
    "data": ["build/eco1/tree/tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=backpressure", "+test=framing", "+test=core_reset",
                 "+test=apb_reset", "+test=config_change", "+test=extremes", "+test=stripe_edge"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvpp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "mvpp_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "build/eco1/tree/flow/top/config.mk", "sdc": ["build/eco1/tree/constraints/top/mvpp_func.sdc"]},
  "goal": {"figure": "bench_field_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
