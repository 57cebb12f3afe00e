{
  "top": "me_transform",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_dp_512x32.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/sram_dp_256x16.sv",
    "rtl/async_fifo.sv",
    "rtl/fs_interface.sv",
    "rtl/command_decoder.sv",
    "rtl/mb_sequencer.sv",
    "rtl/window_fill.sv",
    "rtl/coarse_pe.sv",
    "rtl/coarse_array.sv",
    "rtl/refine_chroma.sv",
    "rtl/refine_lanes.sv",
    "rtl/refine_row_fetch.sv",
    "rtl/refine_sad_tree.sv",
    "rtl/refine.sv",
    "rtl/transform_dot.sv",
    "rtl/dct_engine.sv",
    "rtl/transform_fifo.sv",
    "rtl/dct.sv",
    "rtl/transform_scale.sv",
    "rtl/quantizer.sv",
    "rtl/inverse_quantizer.sv",
    "rtl/idct_engine.sv",
    "rtl/idct.sv",
    "rtl/reconstruct.sv",
    "rtl/coefficient_output.sv",
    "rtl/me_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "fs_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fs_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "me_transform_tb",
    "files": [
      "tb/tb_package.sv",
      "tb/tb_coef_sink.sv",
      "tb/tb_command_driver.sv",
      "tb/tb_frame_store.sv",
      "tb/tb_recon_sink.sv",
      "tb/me_transform_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lowdelay +row_cycles=11652",
      "+test=intra +mb_lag=2",
      "+test=matrix +mb_lag=1",
      "+test=qscale +idle_reset=fs +resume_delay=2",
      "+test=edges",
      "+test=backpressure",
      "+test=core_reset +latency=1000",
      "+test=fs_reset +cut_beats=80",
      "+test=idle",
      "+test=stalls",
      "+test=sizes +idle_reset=core +idle_picture=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/me_transform.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
