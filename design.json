{
  "top": "kokomo_spp",
  "files": [
    "rtl/spp_tables_pkg.sv",
    "rtl/spp_clock_gate.sv",
    "rtl/spp_sync.sv",
    "rtl/spp_lockup.sv",
    "rtl/spp_sram_512x64.sv",
    "rtl/spp_sram_64x64.sv",
    "rtl/spp_tile_in.sv",
    "rtl/spp_recohere.sv",
    "rtl/spp_corner_turn.sv",
    "rtl/spp_fft_round.sv",
    "rtl/spp_fft_twiddle.sv",
    "rtl/spp_fft_stage.sv",
    "rtl/spp_fft.sv",
    "rtl/spp_cross_spectral.sv",
    "rtl/spp_accumulator.sv",
    "rtl/spp_moments_log2.sv",
    "rtl/spp_moments_magnitude.sv",
    "rtl/spp_moments.sv",
    "rtl/spp_result_out.sv",
    "rtl/spp_passthrough.sv",
    "rtl/spp_ring_node.sv",
    "rtl/spp_regs.sv",
    "rtl/kokomo_spp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kokomo_spp_tb",
    "files": [
      "tb/kokomo_spp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=half",
      "+test=idle",
      "+test=accum16",
      "+test=backpressure",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=ring",
      "+test=passthrough",
      "+test=tail"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/kokomo_spp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}