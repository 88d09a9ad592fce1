{
  "top": "tns_top",
  "files": [
    "rtl/common/tns_clock_gate.v",
    "rtl/common/tns_reset_sync.v",
    "rtl/common/tns_sync.v",
    "rtl/part/tns_part.v",
    "rtl/part/tns_part_append.v",
    "rtl/part/tns_part_bist.v",
    "rtl/part/tns_part_counts.v",
    "rtl/part/tns_part_exchange_group.v",
    "rtl/part/tns_part_flush_walk.v",
    "rtl/part/tns_part_merge.v",
    "rtl/part/tns_part_pending.v",
    "rtl/part/tns_part_record_compare.v",
    "rtl/part/tns_part_request_buffer.v",
    "rtl/part/tns_part_result.v",
    "rtl/part/tns_part_scoreboard.v",
    "rtl/part/tns_part_sort_stage.v",
    "rtl/part/tns_sram_256x128.v",
    "rtl/part/tns_sram_256x64.v",
    "rtl/top/tns_bist_start.v",
    "rtl/top/tns_bist_status.v",
    "rtl/top/tns_chain_merge.v",
    "rtl/top/tns_dispatch.v",
    "rtl/top/tns_egress.v",
    "rtl/top/tns_group_hash.v",
    "rtl/top/tns_ingress.v",
    "rtl/top/tns_node.v",
    "rtl/top/tns_req_queue.v",
    "rtl/top/tns_reset_pipe.v",
    "rtl/top/tns_result_buffer.v",
    "rtl/top/tns_spine_mid.v",
    "rtl/top/tns_tap.v",
    "rtl/top/tns_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tns_top_tb",
    "files": [
      "tb/tns_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=in_order",
      "+test=flush_pairs",
      "+test=settings",
      "+test=out_stall",
      "+test=bist",
      "+test=bist_traffic",
      "+test=resets",
      "+test=reset_bist",
      "+test=tap",
      "+test=settings +seed=2",
      "+test=flush_pairs +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tns_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "tns_part"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
