Tracker clock tree: scan enable budget
======================================

After the first clock tree of ``slot_tracker``, setup failed by 14.5 ps in the
layout mode, where scan enable and test mode are left free::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_store.g_row[2].u_lower.u_write_gate.u_icg (rising clock gating-check end-point clocked by clk)

Every failing end was a scan enable path into a clock gate's SE pin, timed at
the core clock with the ports' 70% outside budget, while the gates' clock pins
arrive early in the tree. Scan enable only switches under the 10 ns shift
clock, and functional mode holds it at 0, so the budget asked for a speed the
signal never needs. In the layout mode, scan enable and test mode now get the
whole core cycle. Sign-off's modes keep the full budget.

.. list-table::
   :header-rows: 1

   * - scan control budget in layout mode
     - worst setup slack
     - total negative slack
     - worst hold slack
   * - 70% outside
     - -14.5 ps
     - -1,506 ps
     - 10.0 ps
   * - whole cycle (``cts-tracker-scan-enable``)
     - 11.9 ps
     - 0
     - 10.1 ps

Slack is at SS for setup and FF for hold, from placement parasitics after the
tree, without routing.
