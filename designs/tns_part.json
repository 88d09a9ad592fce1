{
  "top": "tns_part",
  "files": [
    "rtl/common/tns_clock_gate.v",
    "rtl/part/tns_sram_256x64.v",
    "rtl/part/tns_sram_256x128.v",
    "rtl/part/tns_part_record_compare.v",
    "rtl/part/tns_part_exchange_group.v",
    "rtl/part/tns_part_sort_stage.v",
    "rtl/part/tns_part_request_buffer.v",
    "rtl/part/tns_part_append.v",
    "rtl/part/tns_part_counts.v",
    "rtl/part/tns_part_pending.v",
    "rtl/part/tns_part_scoreboard.v",
    "rtl/part/tns_part_flush_walk.v",
    "rtl/part/tns_part_merge.v",
    "rtl/part/tns_part_result.v",
    "rtl/part/tns_part_bist.v",
    "rtl/part/tns_part.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tns_part_tb",
    "files": ["tb/tns_part_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot_group",
      "+test=delayed_merge",
      "+test=latency",
      "+test=layer_case",
      "+test=flush_in_flight",
      "+test=many_groups_stall",
      "+test=settings",
      "+test=bist",
      "+test=resets",
      "+test=reset_first_cycle",
      "+test=slot_sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tns_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "sim/fakeram_256x64.v"},
    {"name": "fakeram_256x128", "model": "sim/fakeram_256x128.v"}
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
