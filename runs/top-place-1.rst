top-place-1: spares off the site grid
=====================================

The first placement of the top ended in the legality check: 27 cells were not
aligned to sites. They were exactly the notch corner's spare group (8 flops,
16 gates and 3 tie cells). That group is packed from a box edge 8 um west of
the notch, and 8 um is not a whole number of 0.054 um sites.

Fix: ``spares.tcl`` now starts and ends every free stretch of a row on that
row's site grid.

.. list-table::
   :header-rows: 1

   * - run
     - cells off the site grid
     - legality check
   * - before
     - 27
     - failed
   * - after
     - 0
     - clean
