{
  "top": "cuyo_rou",
  "files": [
    "rtl/rou_pkg.sv",
    "rtl/rou_clock_gate.sv",
    "rtl/rou_sram_128x64.sv",
    "rtl/rou_sync.sv",
    "rtl/rou_reset_sync.sv",
    "rtl/bank_input_queue.sv",
    "rtl/bank_tables.sv",
    "rtl/bank_waiters.sv",
    "rtl/epoch_bank.sv",
    "rtl/tracker_first_set.sv",
    "rtl/tracker_free_pick.sv",
    "rtl/tracker_release_pick.sv",
    "rtl/tracker_slot_decoder.sv",
    "rtl/tracker_slot_predecode.sv",
    "rtl/tracker_slot_state.sv",
    "rtl/tracker_slot_store.sv",
    "rtl/slot_tracker.sv",
    "rtl/top_fifo.sv",
    "rtl/top_hash.sv",
    "rtl/top_hub.sv",
    "rtl/top_join.sv",
    "rtl/top_retire_queue.sv",
    "rtl/top_reg_bus.sv",
    "rtl/top_reg_core.sv",
    "rtl/top_reset.sv",
    "rtl/cuyo_rou.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.142857,
      "target_ns": 1.142857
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
      "tb/cuyo_rou_tb.sv"
    ],
    "inc": [],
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
      "+test=waiters"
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
      "constraints/cuyo_rou.sdc"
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
