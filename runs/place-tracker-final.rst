Tracker through the clock tree
==============================

The tracker meets setup and hold through the clock tree, with 9.1 ps of setup
slack left after it. The ends within 20 ps of that are all the reset input.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 26,087 (3,992 registers)
   * - cell area after synthesis
     - 5,560 um2
   * - core
     - 104.4 x 109.1 um
   * - placed cells
     - 28,381
   * - utilization (cells, taps and macros over the core)
     - 54.4%
   * - worst setup slack at placement (func, SS)
     - 42.7 ps
   * - worst setup slack after the tree (layout mode, SS)
     - 9.1 ps
   * - worst hold slack after the tree (FF)
     - 10.1 ps
   * - SLVT cells
     - 0
   * - global route overflow at placement
     - 0, with 0.6% of the die above 100% before the final route

The tree reaches the flops in 182 to 198 ps with 15.6 ps of skew at SS.

Paths for the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - start register
     - end register
     - slack
     - cause
   * - port ``rst_n``
     - most registers (``u_state``)
     - 9.1 ps after the tree
     - the reset is not registered at the boundary, so its tree to about 4,000 registers must fit the 30% internal budget
   * - ``release_slot``
     - port ``release_slot``
     - 31.0 ps after the tree
     - the release register stands far from its south pins
   * - ``release_slot``
     - ``u_state.held``
     - 23.6 ps at placement in an earlier run
     - the round-robin release pick over 512 slots, 1,075 ps deep in synthesis

Parasitics are from placement. Nothing here is routed or extracted.
