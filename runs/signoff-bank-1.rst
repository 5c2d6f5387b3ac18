Epoch bank sign-off on the routed layout
========================================

The bank was taken through global and detailed routing, fill, the layout
stream and the routed views, and ``signoff run signoff/epoch_bank.toml`` was
run whole on the result, first plainly and then with ``--record``. Every
layout and timing check passes: grid, placement, macros, routing, drc, lvs,
ir, parasitics, electrical, corners, slack, clocks, sdc, constrained and
exceptions. The run fails on items of the RTL, the testbench and the
configuration, which the flow does not set::

   FAIL  structure    5 of 6 items passed, 38 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR mutants      0 of 1 items passed, 601 s
           error run: with no mutant on, run test=workload of cuyo_rou_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 20 errors, first: stamp 66 (1905,1281 mask 1001 index 719) quad 0 ready 1, expected 0
   FAIL  gatesim      14 of 16 items passed, 687 s
           fail synth/test=random_start: fails from seed2, seed3: %Error: top_fifo.sv:76: Assertion failed in cuyo_rou_tb.dut.u_hub.u_slot_queue: 'assert' failed.
           fail final/test=random_start: fails from seed2, seed3: %Error: top_fifo.sv:76: Assertion failed in cuyo_rou_tb.dut.u_hub.u_slot_queue: 'assert' failed.
   SIGNOFF FAIL epoch_bank (not signed off): 24 passed; failed: mutants, gatesim, structure

The bank's RTL declares ``test_mode`` and never reads it, so the port needs an
``[[allow]]`` entry with its reason, or a load in the RTL. The gate-level
failure is an assertion in the top's hub FIFO under a random start state, and
it fails alike on the synthesized and the routed netlist, so the layout does
not cause it. The first run, on the RTL before its assertions were armed at
the first reset, also failed every gate-level test with an assertion in
``slot_tracker.sv``, and asked for the pending ``core_reset`` row to be
removed, which has since been done. The ``record`` check failed there because
``runs/signoff.csv`` had no row yet. The second run wrote it.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, after the route
     - sign-off
   * - worst setup slack, func, SS
     - 65.5 ps
     - 68.0 ps
   * - worst hold slack, FF
     - 9.3 ps
     - 8.1 ps
   * - router violations
     - 0
     - 0
   * - drc markers outside the stock rules
     - not checked
     - 0 (19,989 in stock rules)
   * - antenna violations
     - 0
     - no rules in the kit
   * - static IR drop
     - not checked
     - 0.16% (1.11 mV), limit 1.2%
   * - utilization (cells, taps and macros over the core)
     - 50.8%
     - 50.8%
   * - signal wire
     - 106,628 um
     - 106,442 um
   * - power, workload
     - not checked
     - 19.9 mW, 12.7 mW of it in the macros
   * - clock latency and skew, SS
     - not checked
     - 164 ps, 7.5 ps

The drc deck ran on 36 of the die's 96 windows. The register file has no
layout and stands as a black box in drc and lvs, and paths that touch it are
estimates, because its Liberty is typical only. The stream was later
rewritten with every pin shape also drawn in metal and without a date in its
header, and ``--only drc,lvs`` passed on it with the same 19,989 stock
markers. The bank's RTL then changed its byte masks to a shift, which
synthesized to the same netlist, so the layout stands.
