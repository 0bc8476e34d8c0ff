{
  "top": "kurtatsch_pipe",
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
    "rtl/pipe/kurtatsch_pipe.sv"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kurtatsch_pipe_tb",
    "files": [
      "tb/models/kt_fault_pkg.sv",
      "tb/kt_model_pkg.sv",
      "tb/kurtatsch_pipe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_bin +seed=2",
      "+test=counters +seed=3",
      "+test=counter_read +seed=4",
      "+test=bist_traffic +seed=5",
      "+test=resets +seed=6",
      "+test=ring_reset_sweep +seed=7",
      "+test=config +seed=8",
      "+test=ring_reset_bist +seed=9"
    ]
  },
  "spec": null,
  "model": "tb/kt_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kurtatsch_pipe/func.sdc"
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
