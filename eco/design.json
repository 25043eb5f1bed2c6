{
  "top": "uls_rank",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/reset_pipeline.sv",
    "build/eco/src/rtl/sram_queue.sv",
    "build/eco/src/rtl/sram_user.sv",
    "build/eco/src/rtl/log2_unit.sv",
    "build/eco/src/rtl/compare_exchange.sv",
    "build/eco/src/rtl/metric_lane.sv",
    "build/eco/src/rtl/sort_quad.sv",
    "build/eco/src/rtl/bitonic_sort16.sv",
    "build/eco/src/rtl/topk_merge.sv",
    "build/eco/src/rtl/bsr_decoder.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/lcg_drain.sv",
    "build/eco/src/rtl/grant_update.sv",
    "build/eco/src/rtl/bank_seq.sv",
    "build/eco/src/rtl/sweep_ctrl.sv",
    "build/eco/src/rtl/topk_tx.sv",
    "build/eco/src/rtl/tbus_pipe.sv",
    "build/eco/src/rtl/uls_rank.sv"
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
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=cfg_in_flight +cases=build/eco/src/tests/cases",
      "+test=pass_pause +gaps=1 +seed=1 +cases=build/eco/src/tests/cases",
      "+test=backpressure +stall_hold=900 +cases=build/eco/src/tests/cases",
      "+test=malformed +gaps=1 +seed=3 +cases=build/eco/src/tests/cases",
      "+test=saturation +cases=build/eco/src/tests/cases",
      "+test=reset_bsr +seed=5 +cases=build/eco/src/tests/cases",
      "+test=reset_grant +seed=6 +cases=build/eco/src/tests/cases",
      "+test=reset_topk +seed=7 +cases=build/eco/src/tests/cases",
      "+test=random +gaps=1 +stall=30 +seed=11 +cases=build/eco/src/tests/cases",
      "+test=workload +gaps=1 +stall=20 +seed=2 +cases=build/eco/src/tests/cases",
      "+test=dense +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/uls_model.py",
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
