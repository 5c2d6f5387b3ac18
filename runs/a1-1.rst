Run a1-1: stepping A1 in spare cells
====================================

Stepping A1 was made in metal on the final A0 database of the base revision
six times before it met timing and the slew limit with no untouched wire
moved. Each try ran ``make -f eco/a1/metal.mk REVISION=base`` on the same A0
build (the one that reproduced signoff-6's partition figures) and took under
a minute. Slack is the router's own at SS on its extracted parasitics, which
reads the A0 top at +131.7 ps setup and +8.3 ps hold, against sign-off's
+148.5 ps and +7.2 ps.

Spare choice
------------

The first try took, for each gate, the free spare nearest to the centroid of
every cell that its nets touch. A net of the spare flop reaches the next flop
of its scan chain, and a gate between two new gates has no A0 cell of its
own, so two read data gates went to the west group, 140 um away. The
tracker's status to ``read_data[1]`` then missed by 64.5 ps. Leaving scan
inputs and spares out of the centroid, and placing a gate between new gates
by the A0 cells of the gates that read it, put those gates in the centre
group instead, but the read data paths still lost up to 308 ps, since the
centre group stands 110 um below the register file.

The corner group is the nearest, but holds only four NOR2 cells, too few for
the whole function. The read data gates have the least slack at the start
(347 to 393 ps, from the tracker's status), so they now take their spares
first, then the gates into ``raster_ready``, and the next state of
``ERROR_STOP``, which has 551 ps, goes to the centre group with the flop.

Held wires
----------

With the spares settled, sign-off's frozen check counted 35 nets rerouted
against 34 whose connections changed. The router had moved a wire of
``_03224_``, a neighbour of a touched pin, to make way. The change now routes
the touched nets in a session of their own from DEF, in which every other
routed net is special wiring (``eco/a1/hold_wires.py``), and splices their
routes back. The next count was exactly the touched nets.

The held wires made the touched nets detour. The CTRL write enable, an
``AND3x1``, then drove 25 fF to the centre group at 394 ps of slew, and the
register's enable path, which also feeds A0's ``COUNT_EN``, fell to +48.4 ps.
Spare buffers by the drivers of the write enable and the write data, with an
inverter beside the next state, brought it back to +375 ps. Sign-off's
electrical check then failed on the corner gates that read ``ERROR_STOP``: the
flop's QN drove 130 um of wire at 0.558 ns of slew, against 0.32 ns. A spare
buffer by the flop now drives that wire.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - try
     - setup (ps)
     - hold (ps)
     - what stopped it
   * - nearest spare to every cell of its nets
     - -64.5
     - 8.3
     - read data gates in the west group
   * - scan inputs and spares left out of the place
     - -65.6
     - 8.3
     - read data gates in the centre group (read data paths down by up
       to 308 ps; the report of the worst path was not kept)
   * - read data gates first
     - +131.4
     - 8.3
     - one untouched net rerouted
   * - untouched nets held as special wiring
     - +48.4
     - 8.3
     - slew of the CTRL write enable on its long wire
   * - spare buffers on the write enable and data
     - +130.8
     - 8.3
     - slew at the corner gates, 0.558 ns (sign-off)
   * - spare buffer on ``ERROR_STOP``
     - +130.5
     - 8.3
     -

The last try uses 18 gates and one flop: 7 in the corner group for the read
data, 3 for the stop, 2 buffers there for the write, and the flop, its four
NOR2, an inverter and a buffer in the centre group. In the router's timing
the read data paths keep +205.7 to +345.5 ps and the stop's path into
``raster_ready`` +535.1 ps. The same script on the ECO revision's database
took the same spares and gave +104.0 ps, against +103.4 ps before.

Whole sign-off runs of both A1 configurations on this build, at commit
55f9312 with ``--record``, gave ``SIGNOFF PASS cuyo_rou_a1: 31 passed`` and
``SIGNOFF PASS cuyo_rou_eco_a1: 31 passed``, with the mutant check at 29 of
30 and 19 of 20 (two of the drawn mutants lay in the new logic, and both
were caught). They wrote A1's rows of ``runs/signoff.csv``. Run signoff-7 is
the clean run of record.
