Slot tracker sign-off on the routed layout
==========================================

The tracker was routed, filled and streamed like the bank, and
``signoff run signoff/slot_tracker.toml`` was run whole, first plainly and
then with ``--record``. The second run passes every check but one::

   FAIL  mutants      1 of 2 items passed, 1124 s
           fail all: 50 % (at least 85), 15 of 30 caught (0 others proved equivalent)
           note: survivor 3 (all): rtl/tracker_slot_decoder.sv:10: u_state.g_wake[1].u_wake_decoder.hit[499] stuck at 0
   SIGNOFF FAIL slot_tracker (not signed off): 26 passed; failed: mutants

The surviving mutants lie in the slot state, the release pick and the store's
write gates, so the testbench needs cases that observe them. No check of the
layout, the timing or the power fails. The first run had also failed
``structure`` on 45 reserved record inputs that the RTL never reads, which
the configuration now lists with their reason, ``gatesim`` on an assertion of
the top's hub FIFO under a random start state, which passed in the second
run once the RTL armed its assertions only after a reset of four cycles, and
``record``, for want of a row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, after the route
     - sign-off
   * - worst setup slack, func, SS
     - 26.7 ps
     - 28.7 ps
   * - worst hold slack, FF
     - 10.7 ps
     - 9.3 ps
   * - router violations
     - 0
     - 0
   * - drc markers outside the stock rules
     - not checked
     - 0 (23,398 in stock rules)
   * - antenna violations
     - 0
     - no rules in the kit
   * - static IR drop
     - not checked
     - 0.21% (1.49 mV), limit 1.2%
   * - utilization (cells, taps and macros over the core)
     - 55.0%
     - 55.0%
   * - signal wire
     - 218,411 um
     - 218,099 um
   * - power, workload
     - not checked
     - 25.6 mW, 18.6 mW of it in the macros
   * - clock latency and skew, SS
     - not checked
     - 181 ps, 12.6 ps

The worst setup path runs from the ``rst_n`` port, at 70% of the cycle,
through the reset's buffer tree. The drc deck ran on 36 of the die's 132
windows. The register file stands as a black box in drc and lvs, and paths
that touch it are estimates. The stream was then written again without a
date in its header, with the same shapes, and ``--only drc,lvs`` passed on it.
