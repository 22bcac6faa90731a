{
  "top": "mirandela",
  "files": [
    "build/eco2/src/rtl/mirandela_pkg.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sram_2p_256x32.sv",
    "build/eco2/src/rtl/sram_1p_256x64.sv",
    "build/eco2/src/rtl/live_fifo.sv",
    "build/eco2/src/rtl/ring_writer.sv",
    "build/eco2/src/rtl/coord_gen.sv",
    "build/eco2/src/rtl/fetch_arbiter.sv",
    "build/eco2/src/rtl/bank_crossbar.sv",
    "build/eco2/src/rtl/bilinear_interp.sv",
    "build/eco2/src/rtl/region_stats.sv",
    "build/eco2/src/rtl/gain_solver.sv",
    "build/eco2/src/rtl/pingpong_ctrl.sv",
    "build/eco2/src/rtl/norm_compare.sv",
    "build/eco2/src/rtl/tol_parser.sv",
    "build/eco2/src/rtl/result_packer.sv",
    "build/eco2/src/rtl/mirandela.sv"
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
      "build/eco2/src/tb/gtd_model_pkg.sv",
      "build/eco2/src/tb/gtd_stim_pkg.sv",
      "build/eco2/src/tb/mirandela_tb.sv"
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
      "+test=gaps",
      "+test=eco"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/tb/gtd_model_pkg.sv",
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
