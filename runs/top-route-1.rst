top-route-1: first clock tree and route of the top
==================================================

The top got its clock tree, global and detailed route from the new stages
``cts``, ``groute`` and ``route`` (``make route-cuyo_rou``), on the
partitions' clock tree views. The tree builder fed the partitions' clock pins
earlier than the top's registers by about their own insertion delay, which it
read from their timing views:

.. list-table::
   :header-rows: 1

   * - clock pin (after the tree, SS)
     - arrival (ps)
   * - ``u_bank0`` to ``u_bank3``
     - 113 to 137
   * - ``u_slot_tracker``
     - 91 to 105
   * - top registers
     - up to 276

Global routing ended without overflow (the tightest spot 81% full, at the
mouth of the centre channel), with 105 ps of setup and 13 ps of hold in hand.
Detailed routing then left four violations:

.. code-block:: text

    violation type: Lef58EolKeepOut
        srcs: net:ticket_slot[7] net:VDD
        bbox = (143.3400, 133.1340) - (143.3400, 133.1800) on Layer M5
    violation type: Metal Spacing
        srcs: net:ticket_slot[8] net:VDD
        bbox = (143.4240, 133.1340) - (143.4480, 133.1800) on Layer M5

A VDD strap on M5 (x = 143.34 to 143.46 um) reaches up to y = 133.134 um,
into the margin under the notch's south edge, and the pins of that edge were
put on every second track without regard to it.

Fix: ``notch_pins`` in ``flow/cuyo_rou/pins.tcl`` passes over every track that
would bring a pin within one pitch and the spacing of a strap on its own
layer. After the fix the route closed with no violation.

.. list-table::
   :header-rows: 1

   * - quantity
     - before
     - after
   * - router violations
     - 4
     - 0
   * - setup after the route, layout mode (ps)
     - 137.7
     - 151.6
   * - hold after the route (ps)
     - 12.2
     - 9.3

Not checked here: the sign-off modes, flat timing and the merged layout.
