{
  "top": "slot_tracker",
  "files": [
    "build/b0/src/rtl/rou_pkg.sv",
    "build/b0/src/rtl/rou_clock_gate.sv",
    "build/b0/src/rtl/rou_sram_128x64.sv",
    "build/b0/src/rtl/tracker_first_set.sv",
    "build/b0/src/rtl/tracker_free_pick.sv",
    "build/b0/src/rtl/tracker_release_pick.sv",
    "build/b0/src/rtl/tracker_slot_decoder.sv",
    "build/b0/src/rtl/tracker_slot_predecode.sv",
    "build/b0/src/rtl/tracker_slot_state.sv",
    "build/b0/src/rtl/tracker_slot_store.sv",
    "build/b0/src/rtl/slot_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.142857,
      "target_ns": 1.142857
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cuyo_rou_tb",
    "files": [
      "build/b0/src/rtl/rou_sync.sv",
      "build/b0/src/rtl/rou_reset_sync.sv",
      "build/b0/src/rtl/bank_input_queue.sv",
      "build/b0/src/rtl/bank_tables.sv",
      "build/b0/src/rtl/bank_waiters.sv",
      "build/b0/src/rtl/epoch_bank.sv",
      "build/b0/src/rtl/top_fifo.sv",
      "build/b0/src/rtl/top_hash.sv",
      "build/b0/src/rtl/top_hub.sv",
      "build/b0/src/rtl/top_join.sv",
      "build/b0/src/rtl/top_retire_queue.sv",
      "build/b0/src/rtl/top_reg_bus.sv",
      "build/b0/src/rtl/top_reg_core.sv",
      "build/b0/src/rtl/top_reset.sv",
      "build/b0/src/rtl/cuyo_rou.sv",
      "build/b0/src/tb/cuyo_rou_tb.sv"
    ],
    "inc": [
      "build/b0/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slot_tracker",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=capacity",
      "+test=hold",
      "+test=registers",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=random_start",
      "+test=slots",
      "+test=free_pick +gating",
      "+test=waiters",
      "+test=error_stop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rou_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "models/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slot_tracker/config.mk",
    "sdc": [
      "constraints/slot_tracker.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
