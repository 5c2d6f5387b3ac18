top-lshape-1: an L-shaped die
=============================

The top is meant to have a rectilinear die. Before the top's scripts were
written, a probe of three cells was taken to routing in a 60 by 60 um L with a
30 by 30 um notch at the north-east, given to the floorplan as a six-point die
and core.

The floorplan made rows only inside the L, taps and placement stayed inside
it, and the pin placer left the notch's edges free. The DEF kept all six
points of the die, and the open tools read it back and drew the L.

The router treats the notch as an obstruction on every layer. Each pin that
touched an inner edge of the notch was marked twice (a short and an
end-of-line spacing), and no wire could mend the marks. Pins set back 0.1 um
from the inner edges routed clean. The open router's own check on the same
routed DEF marked nothing at the notch.

.. list-table::
   :header-rows: 1

   * - notch pins
     - router marks
   * - two pins touching the inner edges
     - 4
   * - the same pins 0.1 um inside the edges
     - 0

Sign-off reads only the bounding box of the die. Its die and core areas and
widths, the utilization and the checks that cells, macros and wires lie inside
the die all use that box, so the L passes but is not checked as an L. A cell or
wire in the notch would not be caught, and ``die_area_um2`` includes the notch.

Fix: the top's die is an L, and ``pins.tcl`` ends every notch pin
``NOTCH_PIN_SETBACK`` (0.1 um) short of its edge.

Not checked: the hand-off LEF of the L, the GDS merge, and how the chip's
router reaches a pin that is set back from the notch.
