top-place-4: the top on the partitions' own views
=================================================

This run took the partitions' own views, written from their clock tree
databases: ``epoch_bank`` is now 71.658 by 120.420 um (it was 65.880 by
110.700 um in top-place-3) and ``slot_tracker`` is unchanged at 107.568 by
112.320 um. The floorplan read both outlines from the LEF and grew the L
without a change to its scripts or settings.

.. list-table::
   :header-rows: 1

   * - quantity
     - top-place-3
     - top-place-4
   * - die, bounding box (um)
     - 277.776 by 237.330
     - 300.888 by 247.050
   * - notch (um), share of the box
     - 135.918 by 112.590, 23.2%
     - 159.030 by 112.590, 24.1%
   * - die, the L (um2)
     - 50,621.6
     - 56,429.2
   * - left to the top (um2)
     - 8,259.9
     - 8,652.0
   * - centre, horizontal channel (um)
     - 11.976, 11.916
     - 11.988, 11.892
   * - top cells, their cell area (the area of the run table)
     - 5,291, 788.6 um2
     - 5,257, 787.6 um2
   * - setup, layout mode (ps)
     - 101.1
     - 76.7
   * - setup, mode ``func`` (ps)
     - n/a
     - 93.5
   * - setup, mode ``shift`` alone (ps)
     - 5,073.6
     - 5,044.0
   * - hold, ideal clocks (ps)
     - 20.1
     - 20.7
   * - global route
     - no overflow, tightest 86%
     - no overflow, tightest 90% at (109.4, 120.8) um

The worst path of the layout mode is ``scan_en`` into bank 0's own scan
enable, which that mode alone times at the core clock. The worst path of mode
``func`` is the waiter credit sum in the hub, from bank 0's ``waiter_free``
through a ripple of seven full adders to ``u_hub.raster_ready``:

.. code-block:: text

    -153.5 -153.5   clock network delay (ideal)
     335.3  181.8 ^ u_bank0/waiter_free[0] (epoch_bank)
     109.8  862.2 v _07243_/SN (FAx1_ASAP7_75t_R)
             974.0 ^ u_hub.raster_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
              93.5   slack (MET)

It crosses about 80 um from bank 0 to the hub and has 93.5 ps in hand before
the top's clock tree. The tightest spot of the global route is the mouth of
the horizontal channel beside the tracker's south-east corner.

The placement check passed in all three modes, and the early sign-off run on
this DEF passed ``lock``, ``placement``, ``sdc``, ``constrained`` and
``exceptions``, again with the ``*`` port entry added to a copy of the
configuration.

Not checked: the clock tree, hold at the fast corner, routing and its DRC, and
the IR drop of the grid.
