{
  "top": "ambleside_fec",
  "files": [
    "rtl/ambleside_fec.v",
    "rtl/bist_port.v",
    "rtl/channel_estimator.v",
    "rtl/check_node_lane.v",
    "rtl/clock_gate.v",
    "rtl/config_regs.v",
    "rtl/decode_scheduler.v",
    "rtl/edge_memory.v",
    "rtl/history_memory.v",
    "rtl/llr_generator.v",
    "rtl/output_unit.v",
    "rtl/posterior_memory.v",
    "rtl/reset_sync.v",
    "rtl/rom_base_matrix.v",
    "rtl/shift_network.v",
    "rtl/slot_ingest.v",
    "rtl/sram_1p.v",
    "rtl/timing_tracker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ambleside_fec_tb",
    "files": [
      "tb/ambleside_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=caps,limit_stop",
      "+test=background",
      "+test=reset_slot,limit_reset",
      "+test=reset_packet",
      "+test=malformed_codeword",
      "+test=malformed_packet",
      "+test=bist",
      "+test=extremes,limit_ends",
      "+test=rounds,limit_edges",
      "+test=full_rate_packets,limit_back_to_back",
      "+test=timing_loop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stream.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
