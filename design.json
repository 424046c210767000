{
  "top": "xbar_sched",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/counter_ram.sv",
    "rtl/carry_save_tree.sv",
    "rtl/masked_sum.sv",
    "rtl/cycle_labeler.sv",
    "rtl/merge_engine.sv",
    "rtl/slot_timer.sv",
    "rtl/req_rx.sv",
    "rtl/voq_counters.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/arrival_matcher.sv",
    "rtl/rga_iteration.sv",
    "rtl/fallback_matcher.sv",
    "rtl/grant_tx.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/slot_config_pipeline.sv",
    "rtl/xbar_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "xbar_sched_tb",
    "files": [
      "model/sched_model_pkg.sv",
      "tb/sched_tb_pkg.sv",
      "tb/ring_driver.sv",
      "tb/xbar_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotspot",
      "+test=drain",
      "+test=perm_change",
      "+test=reset_first",
      "+test=ring_phase",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=strobe",
      "+test=ports",
      "+test=weights"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sched_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "merge_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xbar_sched_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
