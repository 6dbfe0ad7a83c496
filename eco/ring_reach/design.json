{
  "top": "vector_rename",
  "files": [
    "build/ring_reach/src/rtl/vector_rename.v",
    "build/ring_reach/src/rtl/dispatch_input.v",
    "build/ring_reach/src/rtl/instruction_queue.v",
    "build/ring_reach/src/rtl/cracker.v",
    "build/ring_reach/src/rtl/crack_decode.v",
    "build/ring_reach/src/rtl/map_table.v",
    "build/ring_reach/src/rtl/free_list.v",
    "build/ring_reach/src/rtl/busy_table.v",
    "build/ring_reach/src/rtl/config_rename.v",
    "build/ring_reach/src/rtl/checkpoint_store.v",
    "build/ring_reach/src/rtl/rename_log.v",
    "build/ring_reach/src/rtl/recovery_control.v",
    "build/ring_reach/src/rtl/rename_stage.v",
    "build/ring_reach/src/rtl/config_ring.v",
    "build/ring_reach/src/rtl/sram_32x46.v",
    "build/ring_reach/src/rtl/sram_64x64.v",
    "build/ring_reach/src/rtl/clock_gate.v",
    "build/ring_reach/src/rtl/synchronizer.v",
    "build/ring_reach/src/rtl/reset_synchronizer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vector_rename_tb",
    "files": [
      "build/ring_reach/src/model/rename_model.sv",
      "build/ring_reach/src/tb/vector_rename_tb.sv"
    ],
    "inc": [
      "build/ring_reach/src/tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=recovery",
      "+test=checkpoint_ids",
      "+test=writeback_window",
      "+test=config",
      "+test=queue_alias",
      "+test=cracking",
      "+test=trim,early_retire",
      "+test=reset_core",
      "+test=reset_ring,ring_hops,ring_replay,ring_reset_hops",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ring_reach/src/model/rename_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
