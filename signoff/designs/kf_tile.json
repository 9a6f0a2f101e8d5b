{
  "top": "kf_tile",
  "files": [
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kf_tile_tb",
    "files": [
      "tb/kf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=tile_workload",
      "+case=tile_writes",
      "+case=tile_window16",
      "+case=tile_limits",
      "+case=tile_reciprocal",
      "+case=tile_saturation",
      "+case=tile_window16 +test=reset",
      "+case=tile_writes +test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kf_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
