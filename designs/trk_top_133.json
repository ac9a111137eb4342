{
  "top": "trk_top",
  "files": [
    "build/g133/src/rtl/trk_pkg.sv",
    "build/g133/src/rtl/trk_lane_pkg.sv",
    "build/g133/src/rtl/trk_butterfly.sv",
    "build/g133/src/rtl/trk_centroid.sv",
    "build/g133/src/rtl/trk_clock_gate.sv",
    "build/g133/src/rtl/trk_cmul.sv",
    "build/g133/src/rtl/trk_divider.sv",
    "build/g133/src/rtl/trk_fit.sv",
    "build/g133/src/rtl/trk_handshake.sv",
    "build/g133/src/rtl/trk_lane.sv",
    "build/g133/src/rtl/trk_lane_bist.sv",
    "build/g133/src/rtl/trk_lane_exponent.sv",
    "build/g133/src/rtl/trk_lane_fetch.sv",
    "build/g133/src/rtl/trk_lane_pixels.sv",
    "build/g133/src/rtl/trk_lane_sequencer.sv",
    "build/g133/src/rtl/trk_lane_writer.sv",
    "build/g133/src/rtl/trk_lockup.sv",
    "build/g133/src/rtl/trk_mbist.sv",
    "build/g133/src/rtl/trk_peak.sv",
    "build/g133/src/rtl/trk_pixel_port.sv",
    "build/g133/src/rtl/trk_reset_sync.sv",
    "build/g133/src/rtl/trk_ring_node.sv",
    "build/g133/src/rtl/trk_sram_256x48.sv",
    "build/g133/src/rtl/trk_sram_512x64.sv",
    "build/g133/src/rtl/trk_sram_observe.sv",
    "build/g133/src/rtl/trk_sync.sv",
    "build/g133/src/rtl/trk_tap.sv",
    "build/g133/src/rtl/trk_tap_control.sv",
    "build/g133/src/rtl/trk_top.sv",
    "build/g133/src/rtl/trk_twiddle.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/trk_tb_pkg.sv",
      "tb/trk_tb_boundary.sv",
      "tb/trk_tb_pixel.sv",
      "tb/trk_tb_result.sv",
      "tb/trk_tb_ring.sv",
      "tb/trk_tb_tap.sv",
      "tb/trk_tb.sv"
    ],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=tap",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=reset_all",
      "+test=backpressure",
      "+test=framing",
      "+test=corners",
      "+test=blend"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "trk_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/trk_top_133_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
