top-floorplan-1: abutted banks off the tracks
=============================================

The first floorplan placed the four banks abutted at their outline widths.
The macro placer moved bank 0 from x = 1.080 um to 1.104 um, to bring its
north-edge M5 pins onto the top's tracks, and then refused bank 1 at
66.960 um, where it would have overlapped bank 0.

Fix: ``partitions.tcl`` places each bank from the east edge of the one before
and steps east a track at a time until the placer takes it.
``floorplan.tcl`` gives each partition one M5 pitch (0.048 um) of room for
such a shift, and rounds both channels down to the placement grid, so that
they stay within 12 um after the shift.

.. list-table::
   :header-rows: 1

   * - quantity
     - before
     - after
   * - banks placed
     - 1 of 4
     - 4 of 4, at x = 1.104, 67.008, 144.864 and 210.768 um
   * - centre channel
     - n/a
     - 11.976 um
   * - horizontal channel
     - 12.150 um (as first rounded up)
     - 11.916 um
