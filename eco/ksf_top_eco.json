{
  "top": "ksf_top",
  "files": [
    "build/ksf_top_eco/src/rtl/ksf_apb_regs.v",
    "build/ksf_top_eco/src/rtl/ksf_apb_slave.v",
    "build/ksf_top_eco/src/rtl/ksf_clock_gate.v",
    "build/ksf_top_eco/src/rtl/ksf_collector.v",
    "build/ksf_top_eco/src/rtl/ksf_feeder.v",
    "build/ksf_top_eco/src/rtl/ksf_feeder_drift.v",
    "build/ksf_top_eco/src/rtl/ksf_feeder_entry.v",
    "build/ksf_top_eco/src/rtl/ksf_feeder_predict.v",
    "build/ksf_top_eco/src/rtl/ksf_feeder_xread.v",
    "build/ksf_top_eco/src/rtl/ksf_feeder_ygroup.v",
    "build/ksf_top_eco/src/rtl/ksf_feeder_yread.v",
    "build/ksf_top_eco/src/rtl/ksf_hit_input.v",
    "build/ksf_top_eco/src/rtl/ksf_hit_write_queue.v",
    "build/ksf_top_eco/src/rtl/ksf_hit_writer.v",
    "build/ksf_top_eco/src/rtl/ksf_kf_norm.v",
    "build/ksf_top_eco/src/rtl/ksf_kf_pipe.v",
    "build/ksf_top_eco/src/rtl/ksf_kf_scale.v",
    "build/ksf_top_eco/src/rtl/ksf_mul16.v",
    "build/ksf_top_eco/src/rtl/ksf_recip.v",
    "build/ksf_top_eco/src/rtl/ksf_reg_bank.v",
    "build/ksf_top_eco/src/rtl/ksf_reg_counter.v",
    "build/ksf_top_eco/src/rtl/ksf_reg_file.v",
    "build/ksf_top_eco/src/rtl/ksf_reg_port.v",
    "build/ksf_top_eco/src/rtl/ksf_reset_sync.v",
    "build/ksf_top_eco/src/rtl/ksf_road_buffer.v",
    "build/ksf_top_eco/src/rtl/ksf_seed_fifo.v",
    "build/ksf_top_eco/src/rtl/ksf_seed_former.v",
    "build/ksf_top_eco/src/rtl/ksf_seed_queue.v",
    "build/ksf_top_eco/src/rtl/ksf_seed_window.v",
    "build/ksf_top_eco/src/rtl/ksf_sram_2p.v",
    "build/ksf_top_eco/src/rtl/ksf_sync.v",
    "build/ksf_top_eco/src/rtl/ksf_tile.v",
    "build/ksf_top_eco/src/rtl/ksf_tile_link.v",
    "build/ksf_top_eco/src/rtl/ksf_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ksf_tb",
    "files": [
      "build/ksf_top_eco/src/tb/ksf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_muon",
      "+test=stalls",
      "+test=ring_full",
      "+test=core_reset,apb_reset",
      "+test=empty_crossings",
      "+test=hit_groups",
      "+test=illegal",
      "+test=arith_limits",
      "+test=commit",
      "+test=random",
      "+test=tile_off_single,tile_off_rate,tile_off_change,tile_off_all,tile_off_commit,tile_off_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ksf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ksf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ksf_top.func.sdc"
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
