{
  "top": "kf_top",
  "files": [
    "build/eco/src/rtl/kf_top.v",
    "build/eco/src/rtl/kf_feeder.v",
    "build/eco/src/rtl/kf_crossing_counter.v",
    "build/eco/src/rtl/kf_hit_buffer.v",
    "build/eco/src/rtl/kf_hit_count_table.v",
    "build/eco/src/rtl/kf_hold_fifo.v",
    "build/eco/src/rtl/kf_seed_queue.v",
    "build/eco/src/rtl/kf_merge.v",
    "build/eco/src/rtl/kf_quality_filter.v",
    "build/eco/src/rtl/kf_top_ring_node.v",
    "build/eco/src/rtl/kf_quality_register.v",
    "build/eco/src/rtl/kf_ring_bridge.v",
    "build/eco/src/rtl/kf_async_fifo.v",
    "build/eco/src/rtl/kf_reset_sync.v",
    "build/eco/src/rtl/kf_sync.v",
    "build/eco/src/rtl/kf_sram_256x32.v",
    "build/eco/src/rtl/kf_sram_64x28.v",
    "build/eco/src/rtl/kf_tile.v",
    "build/eco/src/rtl/kf_tile_core.v",
    "build/eco/src/rtl/kf_core_lane.v",
    "build/eco/src/rtl/kf_core_hit.v",
    "build/eco/src/rtl/kf_core_predict.v",
    "build/eco/src/rtl/kf_core_recip.v",
    "build/eco/src/rtl/kf_core_multiplier.v",
    "build/eco/src/rtl/kf_tile_ring_node.v",
    "build/eco/src/rtl/kf_tile_tables.v",
    "build/eco/src/rtl/kf_tile_table_entry.v",
    "build/eco/src/rtl/kf_counter.v",
    "build/eco/src/rtl/kf_clock_gate.v"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/kf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +then=check_window +landing=ideal +cases=build/eco/tests/cases/",
      "+case=slots +then=quality_all:check_before_bx +cases=build/eco/tests/cases/",
      "+case=window16 +then=quality_workload +cases=build/eco/tests/cases/",
      "+case=time_weight +then=quality_window +cases=build/eco/tests/cases/",
      "+case=shared_hits +then=quality_cut +then_test=reset_both +cases=build/eco/tests/cases/",
      "+case=bx_start +then=quality_registers +cases=build/eco/tests/cases/",
      "+case=table_writes +then=check_streams +cases=build/eco/tests/cases/",
      "+case=seed_delay_28 +then=quality_cut +then_test=reset_compute +cases=build/eco/tests/cases/",
      "+case=seed_patterns +test=reset_ring +then=quality_cut:check_ninth +then_test=normal:reset_ring +cases=build/eco/tests/cases/",
      "+case=hit_burst +test=reset_compute +then=check_registers +then_test=reset_enable +cases=build/eco/tests/cases/",
      "+case=extra_hits +test=reset_both +then=quality_cut +then_test=reset_ring +cases=build/eco/tests/cases/",
      "+case=slots +test=reset_compute +then=check_streams +then_test=reset_compute +cases=build/eco/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/kf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28",
    "kf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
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
