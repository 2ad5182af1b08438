{
  "top": "ksf_top",
  "files": [
    "rtl/ksf_apb_regs.v",
    "rtl/ksf_apb_slave.v",
    "rtl/ksf_clock_gate.v",
    "rtl/ksf_collector.v",
    "rtl/ksf_feeder.v",
    "rtl/ksf_feeder_drift.v",
    "rtl/ksf_feeder_entry.v",
    "rtl/ksf_feeder_predict.v",
    "rtl/ksf_feeder_xread.v",
    "rtl/ksf_feeder_ygroup.v",
    "rtl/ksf_feeder_yread.v",
    "rtl/ksf_hit_input.v",
    "rtl/ksf_hit_write_queue.v",
    "rtl/ksf_hit_writer.v",
    "rtl/ksf_kf_norm.v",
    "rtl/ksf_kf_pipe.v",
    "rtl/ksf_kf_scale.v",
    "rtl/ksf_mul16.v",
    "rtl/ksf_recip.v",
    "rtl/ksf_reg_bank.v",
    "rtl/ksf_reg_counter.v",
    "rtl/ksf_reg_file.v",
    "rtl/ksf_reg_port.v",
    "rtl/ksf_reset_sync.v",
    "rtl/ksf_road_buffer.v",
    "rtl/ksf_seed_fifo.v",
    "rtl/ksf_seed_former.v",
    "rtl/ksf_seed_queue.v",
    "rtl/ksf_seed_window.v",
    "rtl/ksf_sram_2p.v",
    "rtl/ksf_sync.v",
    "rtl/ksf_tile.v",
    "rtl/ksf_tile_link.v",
    "rtl/ksf_top.v"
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
      "tb/ksf_tb.sv"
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
      "+test=core_reset,apb_reset,apb_cut,apb_cut+period_ns=30",
      "+test=empty_crossings",
      "+test=hit_groups",
      "+test=illegal",
      "+test=arith_limits",
      "+test=commit,seed_commit",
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
