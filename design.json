{
  "top": "mirandela",
  "files": [
    "rtl/mirandela_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/live_fifo.sv",
    "rtl/ring_writer.sv",
    "rtl/coord_gen.sv",
    "rtl/fetch_arbiter.sv",
    "rtl/bank_crossbar.sv",
    "rtl/bilinear_interp.sv",
    "rtl/region_stats.sv",
    "rtl/gain_solver.sv",
    "rtl/pingpong_ctrl.sv",
    "rtl/norm_compare.sv",
    "rtl/tol_parser.sv",
    "rtl/result_packer.sv",
    "rtl/mirandela.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "isp_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "isp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mirandela_tb",
    "files": [
      "tb/gtd_model_pkg.sv",
      "tb/gtd_stim_pkg.sv",
      "tb/mirandela_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=aligned",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_core",
      "+test=reset_isp",
      "+test=errors",
      "+test=geometry",
      "+test=levels",
      "+test=gaps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gtd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rotated_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of high-performance special address generator for DSP"
    ]
  }
}