{
  "top": "pastelle_pair",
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
    "build/lp/rtl/pastelle_sa.sv",
    "build/lp/rtl/pastelle_pair.sv"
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
    "port": "west_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "east_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "west_ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "east_ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pastelle_pair_tb",
    "files": [
      "tb/pastelle_model.sv",
      "tb/pastelle_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=load_reset +victim=0",
      "+test=load_reset +victim=1",
      "+test=packet_reset +victim=0",
      "+test=packet_reset +victim=1",
      "+test=workload",
      "+test=relative",
      "+test=parameters",
      "+test=commit",
      "+test=overflow",
      "+test=ring",
      "+test=padding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pastelle_model.sv",
  "macros": [
    "pastelle_sa",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair/settings.tcl",
    "sdc": [
      "constraints/pair_func.sdc",
      "constraints/pair_shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
