{
  "top": "ksf_tile",
  "files": [
    "rtl/ksf_tile.v",
    "rtl/ksf_tile_link.v",
    "rtl/ksf_road_buffer.v",
    "rtl/ksf_kf_pipe.v",
    "rtl/ksf_kf_norm.v",
    "rtl/ksf_kf_scale.v",
    "rtl/ksf_mul16.v",
    "rtl/ksf_recip.v",
    "rtl/ksf_clock_gate.v",
    "rtl/ksf_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ksf_tile_tb",
    "files": [
      "tb/ksf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=tile_stream",
      "+test=tile_backpressure",
      "+test=tile_core_reset",
      "+test=tile_hit_groups",
      "+test=tile_commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ksf_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ksf_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_seed",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
