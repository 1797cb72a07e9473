{
  "top": "signal_wait_engine",
  "files": [
    "rtl/swe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/event_counter.sv",
    "rtl/fence_ack_buffer.sv",
    "rtl/fence_free_map.sv",
    "rtl/fence_recheck_map.sv",
    "rtl/fence_release_queue.sv",
    "rtl/fence_tail_store.sv",
    "rtl/fence_unit.sv",
    "rtl/fence_walk_list.sv",
    "rtl/fence_write_buffer.sv",
    "rtl/lane_condition.sv",
    "rtl/lane_crossbar.sv",
    "rtl/lane_overflow_store.sv",
    "rtl/lane_wake_queue.sv",
    "rtl/lane_word_queue.sv",
    "rtl/match_lane.sv",
    "rtl/register_block.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/signal_wait_engine.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/sync_fifo.sv",
    "rtl/synchronizer.sv",
    "rtl/wake_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "signal_wait_engine_tb",
    "files": [
      "tb/signal_wait_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=limits",
      "+test=stalls",
      "+test=registers",
      "+test=directed",
      "+test=model_cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=starvation",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_acks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
