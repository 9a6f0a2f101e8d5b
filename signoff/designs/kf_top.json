{
  "top": "kf_top",
  "files": [
    "rtl/kf_top.v",
    "rtl/kf_feeder.v",
    "rtl/kf_crossing_counter.v",
    "rtl/kf_hit_buffer.v",
    "rtl/kf_hit_count_table.v",
    "rtl/kf_hold_fifo.v",
    "rtl/kf_seed_queue.v",
    "rtl/kf_merge.v",
    "rtl/kf_quality_filter.v",
    "rtl/kf_top_ring_node.v",
    "rtl/kf_quality_register.v",
    "rtl/kf_ring_bridge.v",
    "rtl/kf_async_fifo.v",
    "rtl/kf_reset_sync.v",
    "rtl/kf_sync.v",
    "rtl/kf_sram_256x32.v",
    "rtl/kf_sram_64x28.v",
    "rtl/kf_tile.v",
    "rtl/kf_tile_core.v",
    "rtl/kf_core_lane.v",
    "rtl/kf_core_hit.v",
    "rtl/kf_core_predict.v",
    "rtl/kf_core_recip.v",
    "rtl/kf_core_multiplier.v",
    "rtl/kf_tile_ring_node.v",
    "rtl/kf_tile_tables.v",
    "rtl/kf_tile_table_entry.v",
    "rtl/kf_counter.v",
    "rtl/kf_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.998,
      "target_ns": 0.998
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kf_top_tb",
    "files": [
      "tb/kf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=slots +then=quality_all",
      "+case=window16 +then=quality_workload",
      "+case=time_weight +then=quality_window",
      "+case=shared_hits +then=quality_cut +then_test=reset_both",
      "+case=bx_start +then=quality_registers",
      "+case=table_writes",
      "+case=seed_delay_28 +then=quality_cut +then_test=reset_compute",
      "+case=seed_patterns +test=reset_ring +then=quality_cut",
      "+case=hit_burst +test=reset_compute",
      "+case=extra_hits +test=reset_both +then=quality_cut +then_test=reset_ring",
      "+case=slots +test=reset_compute"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28",
    "kf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
