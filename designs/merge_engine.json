{
  "top": "merge_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/carry_save_tree.sv",
    "rtl/masked_sum.sv",
    "rtl/cycle_labeler.sv",
    "rtl/merge_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_sched_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/counter_ram.sv",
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
      "rtl/xbar_sched.sv",
      "model/fakeregfile_32x46.v",
      "model/sched_model_pkg.sv",
      "tb/sched_tb_pkg.sv",
      "tb/ring_driver.sv",
      "tb/xbar_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_merge",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/merge_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
