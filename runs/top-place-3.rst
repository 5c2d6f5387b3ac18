top-place-3: the top placed on the partitions' abstracts
========================================================

The top was floorplanned and placed on abstracts of the partitions written
from their own placed databases (``epoch_bank`` 65.880 by 110.700 um,
``slot_tracker`` 107.568 by 112.320 um), before their clock trees. Timing rests
on those views, so every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die, bounding box
     - 277.776 by 237.330 um
   * - notch
     - 135.918 by 112.590 um, 23.2% of the box
   * - die (the L)
     - 50,621.6 um2
   * - core, partitions, left to the top
     - 49,513.6, 41,253.7 and 8,259.9 um2
   * - centre channel, horizontal channel
     - 11.976 um, 11.916 um
   * - west strip, hub
     - 8.088 um, 24.042 um
   * - top cells (spares included, taps not)
     - 5,291, of which 1,136 flops and 189 spares
   * - top cell area, taps
     - 788.6 um2, 2,808 taps and end caps
   * - setup, layout mode, slow corner
     - worst 101.1 ps, total 0.0 ps
   * - setup, mode ``shift`` alone
     - worst 5,073.6 ps
   * - hold, ideal clocks, slow corner
     - worst 20.1 ps
   * - global route
     - no overflow; tightest spot 86% of capacity, at (94.6, 110.6) um

The worst path of the layout mode runs from a bank's ``scan_out`` to the
top's ``scan_out`` pin at the foot of the centre channel. The worst slack of
each interface in mode ``func``:

.. list-table::
   :header-rows: 1

   * - interface
     - worst slack (ps)
   * - raster in, ``raster_ready`` out
     - 579.3, 389.7
   * - ticket out
     - 409.6
   * - retire in, ``retire_credit`` out
     - 506.5, 411.1
   * - release out (from the tracker's pins)
     - 294.4
   * - register bus out
     - 1,098.0
   * - tracker records to the banks
     - 600.4 (to bank 3)
   * - bank wakes to the tracker
     - 648.5 (from bank 3)
   * - hub quads to the banks
     - 593.2 (to bank 3)
   * - bank results to the join
     - 443.7 (from bank 3)
   * - join records to the tracker
     - 665.8
   * - tracker free slots to the hub
     - 449.3

The picture shows the hub's logic against the tracker's east edge in the lower
half of the hub, spilling into both channels at the corner. The register bus
logic sits at the foot of the centre channel above its pins and the centre
spares, and the retire queue at the foot of the west strip beside its pins and
the west spares. The upper hub and most of both channels are free.

The top's chains are 12 to 14 (352 flops each, spare flops included) on
``clk`` and 15 (70 flops) on ``s_axi_aclk``. The placement check passed in all
three modes, and the early sign-off run on this DEF passed ``lock``,
``placement``, ``sdc``, ``constrained`` and ``exceptions``.

Not checked: the clock tree, hold at the fast corner, routing and its DRC, the
power grid's IR drop, and timing on the partitions' own final views.
