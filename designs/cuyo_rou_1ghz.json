{
  "top": "cuyo_rou",
  "files": [
    "build/a1/src/rtl/rou_pkg.sv",
    "build/a1/src/rtl/rou_clock_gate.sv",
    "build/a1/src/rtl/rou_sram_128x64.sv",
    "build/a1/src/rtl/rou_sync.sv",
    "build/a1/src/rtl/rou_reset_sync.sv",
    "build/a1/src/rtl/bank_input_queue.sv",
    "build/a1/src/rtl/bank_tables.sv",
    "build/a1/src/rtl/bank_waiters.sv",
    "build/a1/src/rtl/epoch_bank.sv",
    "build/a1/src/rtl/tracker_first_set.sv",
    "build/a1/src/rtl/tracker_free_pick.sv",
    "build/a1/src/rtl/tracker_release_pick.sv",
    "build/a1/src/rtl/tracker_slot_decoder.sv",
    "build/a1/src/rtl/tracker_slot_predecode.sv",
    "build/a1/src/rtl/tracker_slot_state.sv",
    "build/a1/src/rtl/tracker_slot_store.sv",
    "build/a1/src/rtl/slot_tracker.sv",
    "build/a1/src/rtl/top_fifo.sv",
    "build/a1/src/rtl/top_hash.sv",
    "build/a1/src/rtl/top_hub.sv",
    "build/a1/src/rtl/top_join.sv",
    "build/a1/src/rtl/top_retire_queue.sv",
    "build/a1/src/rtl/top_reg_bus.sv",
    "build/a1/src/rtl/top_reg_core.sv",
    "build/a1/src/rtl/top_reset.sv",
    "build/a1/src/rtl/cuyo_rou.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.285714,
      "target_ns": 2.285714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cuyo_rou_tb",
    "files": [
      "build/a1/src/tb/cuyo_rou_tb.sv"
    ],
    "inc": [
      "build/a1/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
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
      "+test=free_pick",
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
    },
    {
      "name": "epoch_bank",
      "model": [
        "rtl/rou_pkg.sv",
        "rtl/rou_clock_gate.sv",
        "rtl/rou_sram_128x64.sv",
        "rtl/bank_input_queue.sv",
        "rtl/bank_tables.sv",
        "rtl/bank_waiters.sv",
        "rtl/epoch_bank.sv"
      ]
    },
    {
      "name": "slot_tracker",
      "model": [
        "rtl/rou_pkg.sv",
        "rtl/rou_clock_gate.sv",
        "rtl/rou_sram_128x64.sv",
        "rtl/tracker_first_set.sv",
        "rtl/tracker_free_pick.sv",
        "rtl/tracker_release_pick.sv",
        "rtl/tracker_slot_decoder.sv",
        "rtl/tracker_slot_predecode.sv",
        "rtl/tracker_slot_state.sv",
        "rtl/tracker_slot_store.sv",
        "rtl/slot_tracker.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cuyo_rou/config.mk",
    "sdc": [
      "constraints/cuyo_rou_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stamps_in_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
