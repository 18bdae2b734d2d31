{
  "top": "pastelle_sa",
  "files": [
    "build/lp/rtl/pastelle_pkg.sv",
    "build/lp/rtl/pastelle_sync.sv",
    "build/lp/rtl/pastelle_reset_sync.sv",
    "build/lp/rtl/pastelle_clock_gate.sv",
    "build/lp/rtl/pastelle_sram_256x128.sv",
    "build/lp/rtl/pastelle_sram_64x256.sv",
    "build/lp/rtl/pastelle_sram_128x64_1r1w.sv",
    "build/lp/rtl/pastelle_bcast.sv",
    "build/lp/rtl/pastelle_centroids.sv",
    "build/lp/rtl/pastelle_coord_mem.sv",
    "build/lp/rtl/pastelle_feature_mem.sv",
    "build/lp/rtl/pastelle_index_mem.sv",
    "build/lp/rtl/pastelle_ball_query.sv",
    "build/lp/rtl/pastelle_fill.sv",
    "build/lp/rtl/pastelle_gather.sv",
    "build/lp/rtl/pastelle_requant.sv",
    "build/lp/rtl/pastelle_mac_array.sv",
    "build/lp/rtl/pastelle_pool.sv",
    "build/lp/rtl/pastelle_parameters.sv",
    "build/lp/rtl/pastelle_mlp.sv",
    "build/lp/rtl/pastelle_result.sv",
    "build/lp/rtl/pastelle_ring.sv",
    "build/lp/rtl/pastelle_cdc.sv",
    "build/lp/rtl/pastelle_sa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "pastelle_sa_tb",
    "files": [
      "tb/pastelle_model.sv",
      "tb/pastelle_sa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pipeline",
      "+test=overflow",
      "+test=tiles",
      "+test=hazards",
      "+test=backpressure",
      "+test=extremes",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_commit",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pastelle_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "compact/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "centroid_cycles_at_32_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
