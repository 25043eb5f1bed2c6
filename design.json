{
  "top": "uls_rank",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipeline.sv",
    "rtl/sram_queue.sv",
    "rtl/sram_user.sv",
    "rtl/log2_unit.sv",
    "rtl/compare_exchange.sv",
    "rtl/metric_lane.sv",
    "rtl/sort_quad.sv",
    "rtl/bitonic_sort16.sv",
    "rtl/topk_merge.sv",
    "rtl/bsr_decoder.sv",
    "rtl/cfg_regs.sv",
    "rtl/lcg_drain.sv",
    "rtl/grant_update.sv",
    "rtl/bank_seq.sv",
    "rtl/sweep_ctrl.sv",
    "rtl/topk_tx.sv",
    "rtl/tbus_pipe.sv",
    "rtl/uls_rank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "uls_rank_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/stream_driver.sv",
      "tb/uls_rank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cfg_in_flight",
      "+test=pass_pause +gaps=1 +seed=1",
      "+test=backpressure +stall_hold=900",
      "+test=malformed +gaps=1 +seed=3",
      "+test=saturation",
      "+test=reset_bsr +seed=5",
      "+test=reset_grant +seed=6",
      "+test=reset_topk +seed=7",
      "+test=random +gaps=1 +stall=30 +seed=11",
      "+test=zero_rate +gaps=1 +stall=20 +seed=2",
      "+test=dense"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/uls_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/uls_rank.func.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}