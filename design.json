{
  "top": "labasa_qx",
  "files": [
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_512x16.v",
    "rtl/sram_2p_512x32.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/pixel_in.v",
    "rtl/tile_minmax.v",
    "rtl/threshold.v",
    "rtl/front_end.v",
    "rtl/labeler_skid.v",
    "rtl/labeler.v",
    "rtl/find_engine.v",
    "rtl/boundary_pair_queue.v",
    "rtl/boundary.v",
    "rtl/fit_angle.v",
    "rtl/fit_divider.v",
    "rtl/fit_gather.v",
    "rtl/fit_geom_div.v",
    "rtl/fit_geom_mul.v",
    "rtl/fit_geom_smul.v",
    "rtl/fit_geom_sqrt.v",
    "rtl/fit_merge.v",
    "rtl/fit_merge_stream.v",
    "rtl/fit_presort.v",
    "rtl/fit_sortnet.v",
    "rtl/fit_geom.v",
    "rtl/fit.v",
    "rtl/quad_out.v",
    "rtl/frame_ctrl.v",
    "rtl/csr.v",
    "rtl/labasa_qx.v"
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
      "tb/labasa_qx_tb.sv"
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
