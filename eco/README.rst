Cuyo-ROU ECO
============

The ECO revision of the Cuyo-ROU top is the base revision changed for the
next chip floorplan. The raster-in and ticket-out budgets rise from 40% to 50%
of the ``clk`` period, and the 21 retire and release pins move from the west
edge to the south edge, at the foot of the centre channel beside the register
bus. The change is a script on the base revision's routed database. The base
revision's RTL, constraints and scripts are not changed, so ``make`` still
rebuilds the base from them. The function does not change either, so the ECO
needs no RTL or testbench patch.

Running the ECO
---------------

``make eco-cuyo_rou`` brings the base top up to its final database and then
runs the ECO into ``build/eco/``. ``make equiv-eco`` proves the ECO netlist
equal to the base netlist, register by register, with the partitions
compared at their pins. You sign the revision off with
``signoff run signoff/cuyo_rou_eco.toml``. The ECO runs on 2 threads, and
``ECO_THREADS`` sets another count. ``BASE_DIR`` can point the ECO at a copy
of the base's results. Which tool runs each step is given in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``eco/eco.tcl``
     - the ECO, from the base's routed database to the final DEF, netlist and
       parasitics
   * - ``eco/pins.tcl``
     - the new places of the 21 pins
   * - ``eco/cuyo_rou_eco.sdc``
     - the new raster and ticket budgets, read after
       ``constraints/cuyo_rou.sdc``
   * - ``eco/eco.mk``
     - the ECO's stages and the layout stream, called from ``mk/eco.mk``

What the script does
--------------------

``eco/eco.tcl`` starts from ``build/cuyo_rou/results/5_2_route.odb``, the
routed base before fill, and its extracted parasitics. It takes these steps:

#. It times the base under the new budgets.
#. It holds every clock tree cell, clock net and register against sizing,
   removal and buffering.
#. It places the 21 pins and moves each port's buffer to the row beside its
   new pin.
#. It repairs slew, capacitance, setup and hold on the moved ports' nets
   alone. Every other net and cell is held as the base built it, and the
   port buffers are kept through the timing repair.
#. It legalizes only the new, moved and resized cells, with every other cell
   locked in place.
#. It destroys the wires of every net whose connections or cells changed and
   routes those nets again, globally and in detail.
#. It fills the rows and writes the final database, DEF, netlist and SPEF.
   The layout stream is then merged with the cells' and partitions' streams.
#. It counts the cells added, moved and resized against the base, and stops
   if a clock tree cell or a register differs from the base or a moved port
   has lost its buffer.

Pin order
---------

The pins keep the base revision's order, from west to east:
``release_valid``, ``release_slot[0]`` to ``[8]``, ``retire_credit``,
``retire_valid`` and ``retire_slot[0]`` to ``[8]``. ``eco/pins.tcl`` finds the
centre channel between the second and third banks from the west, and collects
the M5 and M7 tracks there that lie at least two tracks from any other pin on
their layer, as the base's pin placer kept them. It then takes the tightest
run of 21 such tracks, alternating between the layers, nearest the channel's
middle on a tie. On the current base the group spans x = 152.784 to
153.852 um, east of the register bus in a channel from 142.992 to 154.872 um.
The generated table Cuyo-ROU pin order of the ECO revision gives every pin.

Budgets
-------

Budgets count from the mean clock arrival at the port registers, as in the
base. The outside shares below are of the 1142.857 ps ``clk`` period. Slack
is the router's, at SS on the extracted ECO layout of run signoff-6, before
the top's mends of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - interface
     - outside, base
     - outside, ECO
     - setup slack, base (ps)
     - setup slack, ECO (ps)
   * - raster in
     - 457 ps (40%)
     - 571 ps (50%)
     - 346.8 at 50%
     - 346.8
   * - ticket out
     - 457 ps (40%)
     - 571 ps (50%)
     - 233.2 at 50%
     - 232.8
   * - retire in
     - 514 ps (45%)
     - 514 ps (45%)
     - 379.6
     - 157.1
   * - release out
     - 514 ps (45%)
     - 514 ps (45%)
     - 218.8
     - 84.2

The partitions are not changed, and neither are their budgets. Every
partition port keeps 70% of the period outside (Cuyo-ROU partition budgets).

Limits
------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - limit
     - how the ECO keeps it
     - measured
   * - the clock tree is frozen
     - no clock tree cell or clock net can be sized, removed or buffered,
       and each is locked in place
     - no change to 104 clock tree cells (run signoff-6)
   * - no flop moves
     - registers are held and locked like the clock tree
     - no change to 1,139 registers and clock gates
   * - new flops join clock leaves and scan chains
     - no flop is added, and the spare flops stay unused
     - 0 new flops
   * - at most 2% of cells added or moved
     - only the 42 nets of the moved ports are repaired
     - 82 added, 21 moved and 10 resized, 103 cells added or moved, 1.65%
       of the base's 6,257 cells (the ECO's log in run signoff-12)
   * - latency bounds
     - no stage is added
     - stamp to ticket 8 cycles, retire to release 10, in the testbench's
       workload run

The moved port buffers are the only moved cells, and 10 of them were sized up
for their new wires. No base cell was removed.

Results
-------

The figures come from the whole sign-off runs of run signoff-12 (a clean
clone of commit b391d1f, release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - base
     - ECO
   * - setup slack, mode ``func``, SS
     - +135.3 ps (raster and ticket at 40%)
     - +90.1 ps (at 50%)
   * - hold or removal slack, worst mode and corner
     - +12.5 ps
     - +12.5 ps
   * - flat timing over every level, setup at SS and hold at FF
     - +51.2 ps and +10.9 ps
     - +51.2 ps and +10.9 ps
   * - power on the testbench's workload, TT
     - 107.45 mW
     - 107.49 mW
   * - static drop, VDD and VSS
     - 0.611% and 0.416%
     - 0.611% and 0.416%
   * - placed cells
     - 6,257
     - 6,339
   * - DRC and LVS of the merged GDS
     - pass
     - pass

The base's worst setup path runs from ``u_bank0`` to ``scan_out[1]`` under
its budget. The ECO's least setup figure is the moved output
``release_slot[2]`` under its budget. The least hold figure of both is a
removal check of ``s_axi_aresetn`` in mode shift. The frozen check finds no change to the clock
tree, the logic, the ports or the outline. ``make check-eco-budgets`` finds
every raster and ticket port at 50% of ``clk`` in every mode and corner of
the ECO's sign-off run. The equivalence proof of the ECO netlist against the
base netlist (``make equiv-eco``, on the layouts of run signoff-12) is
strict, register by register, with the five partitions compared at their
pins, and finds no difference.

Open items
----------

The ECO revision has SIGNOFF PASS, 29 passed, in run signoff-12. What stays
open is its budgets' check:

Note that the 50% entries for ``raster_*`` and ``ticket_*`` in
``signoff/cuyo_rou_eco.toml`` come after the locked 40% entries, which bind
first, so the ``sdc`` check holds those ports to 40% alone. The 50% budgets
are set by ``eco/cuyo_rou_eco.sdc``, timed under it and checked by
``make check-eco-budgets``.

Stepping A1
-----------

Stepping A1 of both revisions, which adds ``CTRL.ERROR_STOP`` in metal alone
on each revision's final database, lives in ``eco/a1/``. Its notes are
``eco/a1/README.rst``.
