{
  "top": "arnica_doa",
  "files": [
    "rtl/doa_pkg.sv",
    "rtl/doa_clock_gate.sv",
    "rtl/doa_sync.sv",
    "rtl/doa_reset_sync.sv",
    "rtl/doa_sram_snap.sv",
    "rtl/doa_sram_sum.sv",
    "rtl/doa_sram_track.sv",
    "rtl/doa_sram_table.sv",
    "rtl/doa_recip.sv",
    "rtl/doa_cordic_vec.sv",
    "rtl/doa_cordic_rot.sv",
    "rtl/doa_part.sv",
    "rtl/doa_scale_fb.sv",
    "rtl/doa_scale_r5.sv",
    "rtl/doa_blend.sv",
    "rtl/doa_cmul.sv",
    "rtl/doa_window.sv",
    "rtl/doa_covariance.sv",
    "rtl/doa_solve_engine.sv",
    "rtl/doa_solve.sv",
    "rtl/doa_root_engine.sv",
    "rtl/doa_root.sv",
    "rtl/doa_angle.sv",
    "rtl/doa_track.sv",
    "rtl/doa_result.sv",
    "rtl/doa_apb.sv",
    "rtl/doa_regs.sv",
    "rtl/arnica_doa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arnica_doa_tb",
    "files": [
      "tb/arnica_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_meets_apb",
      "+test=registers",
      "+test=traffic",
      "+test=config",
      "+test=scenes",
      "+test=scan_mode",
      "+test=close_roots",
      "+test=first_repeat"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/doa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/arnica_doa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_snapshot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
