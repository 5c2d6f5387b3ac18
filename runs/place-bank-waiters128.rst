Bank at 128 waiters
===================

``WAITERS`` went from 96 to 128, and the floorplan re-sized the bank from the
new netlist, from a 63.7 x 108.5 um core to 68.7 x 117.2 um. The bank meets
setup and hold through the clock tree. This run also has the M2 rails of
``grid-bank-m2-rails`` and the tap area taken from the tap cell.

.. list-table::
   :header-rows: 1

   * - figure
     - 96 waiters
     - 128 waiters (``place-bank-waiters128``)
   * - cells after synthesis
     - 13,602
     - 17,589
   * - registers
     - 3,176
     - 4,104
   * - cell area after synthesis
     - 3,007 um2
     - 3,570 um2
   * - placed cells
     - 14,639
     - 18,788
   * - utilization (cells, taps and macros over the core)
     - 49.2%
     - 50.3%
   * - worst setup slack at placement (func, SS)
     - 48.3 ps
     - 78.7 ps
   * - worst setup slack after the tree (layout mode, SS)
     - 38.0 ps
     - 70.8 ps
   * - worst hold slack after the tree (FF)
     - 10.3 ps
     - 10.5 ps
   * - SLVT cells
     - 0
     - 0
   * - global route overflow at placement
     - 0
     - 0

At 128 waiters the tree reaches the flops in 176 to 184 ps with 7.9 ps of skew
at SS. The register file clocks, behind their gates, arrive about 90 ps before
the flops.

Paths for the RTL
-----------------

These are the longest paths, each still met, which set the bank's margin:

.. list-table::
   :header-rows: 1

   * - start register
     - end register
     - slack
     - cause
   * - ``broadcast_index``
     - ``select_slot``
     - 70.8 ps after the tree
     - the broadcast compare over 128 entries feeds the wake pick in one cycle
   * - ``u_waiters.occupancy``
     - port ``status_occupancy``
     - 77.7 ps after the tree
     - the count is read at the port straight from the waiter array, with no register at the north edge
   * - ``u_waiters.entry_valid``
     - ``u_waiters.free_pointer``
     - 63.2 ps after the tree in the previous run
     - the free-entry search is a chain over all entries, 1,080 ps deep in synthesis at 96 entries
   * - port ``rst_n``
     - many registers
     - 73 ps at placement in the previous run
     - the reset is not registered at the boundary and fans out inside the 30% budget

Parasitics are from placement. Nothing here is routed or extracted.
