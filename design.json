{
  "top": "vector_rename",
  "files": [
    "rtl/vector_rename.v",
    "rtl/dispatch_input.v",
    "rtl/instruction_queue.v",
    "rtl/cracker.v",
    "rtl/crack_decode.v",
    "rtl/map_table.v",
    "rtl/free_list.v",
    "rtl/busy_table.v",
    "rtl/config_rename.v",
    "rtl/checkpoint_store.v",
    "rtl/rename_log.v",
    "rtl/recovery_control.v",
    "rtl/rename_stage.v",
    "rtl/config_ring.v",
    "rtl/sram_32x46.v",
    "rtl/sram_64x64.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v"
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
      "model/rename_model.sv",
      "tb/vector_rename_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=recovery,old_region_mispredict",
      "+test=checkpoint_ids,early_resolution,nested_mispredict",
      "+test=writeback_window",
      "+test=config,avl_64bit",
      "+test=queue_alias",
      "+test=cracking,widen_fractional",
      "+test=trim,early_retire,late_writeback,whole_retire,held_tags",
      "+test=reset_core,mode_over_core_reset",
      "+test=reset_ring,ring_hops,ring_replay,ring_reset_hops",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rename_model.sv",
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
