eco-3: retire and release on the south edge, signed off by parts
=================================================================

This is the ECO as ``make eco-cuyo_rou`` runs it, on the base of top-final-1
(``6_final.def`` of that base hashes to ``a493e083``). The 21 pins went to
x = 152.784 to 153.852 um at the foot of the centre channel, and their port
buffers to the rows beside them. Before repair, on global-route wires, the
moved paths missed setup by 235.9 ps. The repair, held to the 42 nets of the
moved ports, gave:

.. code-block:: text

   [INFO RSZ-0038] Inserted 100 buffers in 35 nets.
   [INFO RSZ-0059] Removed 20 buffers.
   eco: 6262 cells in the base and 6342 after, 80 added, 21 moved, 10 resized, 0 removed
   eco: added and moved 101, 1.61% of the base's cells
   eco: clock tree cells and registers as in the base, every moved port on its own buffer

The router laid the 122 touched nets again with no violation. A second run
gave the same DEF and netlist, byte for byte.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base (top-final-1)
     - ECO
   * - setup slack, mode ``func``, SS (ps)
     - 74.7, raster and ticket at 40%
     - 75.1, at 50%
   * - worst release output, SS (ps)
     - n/a
     - 105.7
   * - hold slack, worst (ps)
     - 10.7
     - 11.1
   * - port skew (ps)
     - 6.1
     - 5.8
   * - placed cells, cell area
     - 6,262, 863.9 um2
     - 6,342, 873.0 um2
   * - frozen: cells added, moved, resized, removed
     - n/a
     - 80, 21, 10, 0
   * - frozen: nets rerouted
     - n/a
     - 122

These checks passed on this layout, in four runs: ``frozen`` (clock tree,
logic, ports and outline unchanged), ``equiv``, ``rtl``, ``size``,
``crossings``, ``structure`` (after the register bus's unread bits and
constant response bits were listed), ``placement``, ``routing``, ``grid``,
``macros``, ``lvs``, every timing check, ``lock``, ``design``, ``bench``,
``gatesim`` and ``goals`` (latencies 8 and 10 cycles). The ECO netlist was also
proved equal to the base netlist, register by register on all 1,134 flops,
with the partitions as boxes.

What failed or went unchecked:

* ``drc``: 13 markers of rule V1.S.3 (corner spacing of two V1 cuts without
  an M2 end-cap), for example at (127.15, 151.45) on nets ``_03143_`` and
  ``_03144_``. Every one of them sits on vias that the base's own route
  placed in the same spots, outside the ECO's nets, so the fix belongs to the
  base's detailed route.
* ``power`` and ``ir`` stop at the locked macro power of
  ``fakeregfile_128x64``, which is not placed at the top. The base run stops
  there too.
* ``levels`` fails until the partitions have whole runs of their own on
  their present GDS.
* ``coverage``, ``mutants``, ``rebuilt``, ``faults`` and ``record`` were not
  run. They judge the RTL and the testbench, which the ECO does not change.
* The 50% entries for ``raster_*`` and ``ticket_*`` in the ECO's
  configuration do not bind ahead of the locked 40% entries. The ``sdc``
  check still passed when only the base's SDC (40%) was read, so the 50%
  budgets rest on ``eco/cuyo_rou_eco.sdc`` and on the slack timed under it.
