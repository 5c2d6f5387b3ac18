eco-1: an open repair changes too many cells
============================================

The first ECO ran on a copy of the routed base of top-route-1. Once the 21
pins and their port buffers had moved to the south edge, the retire and
release paths missed setup by up to 149.6 ps on global-route wires. The limit
and timing repairs then ran with every net and cell of the top free:

.. code-block:: text

   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0037] Found 21 long wires.
   [INFO RSZ-0038] Inserted 125 buffers in 62 nets.
   [INFO RSZ-0051] Resized 149 instances: 106 up, 0 up match, 21 down, 22 VT

Timing closed (115.6 ps setup, 10.9 ps hold after routing, no router
violation), but 125 cells were added and 34 moved, 2.58% of the base's 6,153
cells against the limit of 2%. The timing repair sizes all cells together
before detailed routing, most of them on paths that already met, and the
limit repair buffered nets beyond the moved ones.

Fix: the repair is held to the moved ports' nets. Every other net and cell is
marked do-not-touch for the repair and released after it.

.. list-table::
   :header-rows: 1

   * - quantity
     - eco-1
     - eco-2
   * - cells added
     - 125
     - 77
   * - cells moved
     - 34
     - 20
   * - cells resized
     - 110
     - 16
   * - added and moved, share of the base's cells
     - 2.58% of 6,153
     - 1.55% of 6,262

eco-2 ran on the base of top-final-1, which had been rebuilt in between, so
its timing is not comparable with this run's. Sign-off was not run on this
layout.
