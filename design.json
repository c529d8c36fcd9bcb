{
  "top": "labasa_qx",
  "files": [
    "build/labasa_qx/aborted_beat/src/rtl/sram_1p_512x64.v",
    "build/labasa_qx/aborted_beat/src/rtl/sram_2p_512x16.v",
    "build/labasa_qx/aborted_beat/src/rtl/sram_2p_512x32.v",
    "build/labasa_qx/aborted_beat/src/rtl/clock_gate.v",
    "build/labasa_qx/aborted_beat/src/rtl/reset_sync.v",
    "build/labasa_qx/aborted_beat/src/rtl/pixel_in.v",
    "build/labasa_qx/aborted_beat/src/rtl/tile_minmax.v",
    "build/labasa_qx/aborted_beat/src/rtl/threshold.v",
    "build/labasa_qx/aborted_beat/src/rtl/front_end.v",
    "build/labasa_qx/aborted_beat/src/rtl/labeler_skid.v",
    "build/labasa_qx/aborted_beat/src/rtl/labeler.v",
    "build/labasa_qx/aborted_beat/src/rtl/find_engine.v",
    "build/labasa_qx/aborted_beat/src/rtl/boundary_pair_queue.v",
    "build/labasa_qx/aborted_beat/src/rtl/boundary.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_angle.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_divider.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_gather.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_geom_div.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_geom_mul.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_geom_smul.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_geom_sqrt.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_merge.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_merge_stream.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_presort.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_sortnet.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit_geom.v",
    "build/labasa_qx/aborted_beat/src/rtl/fit.v",
    "build/labasa_qx/aborted_beat/src/rtl/quad_out.v",
    "build/labasa_qx/aborted_beat/src/rtl/frame_ctrl.v",
    "build/labasa_qx/aborted_beat/src/rtl/csr.v",
    "build/labasa_qx/aborted_beat/src/rtl/labasa_qx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "labasa_qx_tb",
    "files": [
      "build/labasa_qx/aborted_beat/src/tb/labasa_qx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=big640",
      "+test=fitlimit",
      "+test=merges",
      "+test=appends",
      "+test=overflow",
      "+test=random +seed=3",
      "+test=backpressure",
      "+test=malformed",
      "+test=resets",
      "+test=quadreset",
      "+test=axil"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/qx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/labasa_qx/config.mk",
    "sdc": [
      "flow/labasa_qx/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
