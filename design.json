{
  "top": "kurtatsch",
  "files": [
    "rtl/common/kurtatsch_pkg.sv",
    "rtl/common/kt_clock_gate.sv",
    "rtl/common/kt_clock_mux.sv",
    "rtl/common/kt_lockup.sv",
    "rtl/common/kt_sync.sv",
    "rtl/pipe/kt_counter_unit.sv",
    "rtl/pipe/kt_csa_tree.sv",
    "rtl/pipe/kt_decision_unit.sv",
    "rtl/pipe/kt_histogram.sv",
    "rtl/pipe/kt_mbist.sv",
    "rtl/pipe/kt_occupancy.sv",
    "rtl/pipe/kt_pipe_regs.sv",
    "rtl/pipe/kt_prefix_sum.sv",
    "rtl/pipe/kt_rank_unit.sv",
    "rtl/pipe/kt_reg_bridge.sv",
    "rtl/pipe/kt_reset_ctrl.sv",
    "rtl/pipe/kt_ring_stop.sv",
    "rtl/pipe/kt_sram.sv",
    "rtl/pipe/kt_window_ring.sv",
    "rtl/pipe/kurtatsch_pipe.sv",
    "rtl/top/kt_bist_sync.sv",
    "rtl/top/kt_lane_fifo.sv",
    "rtl/top/kt_pair_fifo.sv",
    "rtl/top/kt_pipe_arbiter.sv",
    "rtl/top/kt_repeater.sv",
    "rtl/top/kt_reset_tree.sv",
    "rtl/top/kt_ring_master.sv",
    "rtl/top/kt_tap.sv",
    "rtl/top/kt_test_ctrl.sv",
    "rtl/top/kurtatsch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tap_tck",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kurtatsch_tb",
    "files": [
      "tb/models/kt_fault_pkg.sv",
      "tb/kt_model_pkg.sv",
      "tb/kurtatsch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_routing",
      "+test=ring",
      "+test=tap_bist",
      "+test=tap_random_state",
      "+test=reset_release",
      "+test=resets",
      "+test=timing",
      "+test=queues",
      "+test=bist_snapshot",
      "+test=ring_reset_bist",
      "+test=tap_stopped_trst"
    ]
  },
  "spec": null,
  "model": "tb/kt_model_pkg.sv",
  "macros": [
    "kurtatsch_pipe",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kurtatsch/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
