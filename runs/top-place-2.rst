top-place-2: scan enable in the layout mode
===========================================

Placed on the partitions' newer views, the top missed setup by 204.0 ps
(total -937.4 ps) on five endpoints, each the ``scan_en`` pin of a partition:

.. code-block:: text

    457.1  457.1 v input external delay
           644.4 v u_bank3/scan_en (epoch_bank)
    -668.5 440.4   library setup time
           -204.0  slack (VIOLATED)

The layout mode holds no case analysis, so it timed ``scan_en`` at the core
clock with the scan ports' 40% outside, against a bank view that asks 668 ps
of setup for the bank's own scan enable tree. Scan enable and test mode switch
only under the shift clock. Mode ``func`` holds them at 0, and mode ``shift``
gives them 10 ns.

Fix: in the layout mode ``scan_en`` and ``test_mode`` get the whole cycle
(an input delay of 0). Sign-off's modes keep 40%.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup (ps)
     - total (ps)
     - failing endpoints
   * - top-place-2
     - -204.0
     - -937.4
     - 5
   * - top-place-3
     - 101.1
     - 0.0
     - 0
