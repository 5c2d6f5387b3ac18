Partition route: vias onto macro pins
=====================================

With the macro pins on their M4 tracks, the bank routed clean, but the
tracker's route did not close::

   [WARNING DRT-9910] 565 violations are left after 5 rounds; this layout does not close.
   Violations left: 226 Metal Spacing on M4, 135 Short on M4, 89 Lef58EolKeepOut on M4, 50 Corner Spacing on M4, ...
     20 at ( 44.93 79.20 ) - ( 45.04 80.52 ): pins or wires hemmed in by obstructions or supply wires

Every marker lay on the west pin edge of the two macros of slot row 1, and
each was a wire of a macro input against the macro's own M4 supply bar or
obstruction. The route of one such net ends in a via from M5 at
x = 44.940 um, an M5 track that crosses the pin 0.002 um from its outer end.
The via's M4 enclosure and the short wire into the pin then needed a patch
that reached within the macro, next to its VDD bar at 44.986 um. The other
three columns of the tracker routed clean, as did the bank, and at each of
them the M5 track lay elsewhere across the pin, or missed it.

A first fix put an M5 track through the centre of every pin. That was worse,
since every pin then drew a via from M5, and the bank went from 0 to 1,646
violations, all at the macros' pin edges. The floorplan now moves each macro
by less than a track so that its pins lie halfway between two M5 tracks, with
their centres still on M4 tracks. No M5 track then crosses a pin, every pin
is entered along M4 from the logic side, and both partitions route clean.

.. list-table::
   :header-rows: 1

   * - macro pins against M5 tracks
     - bank violations
     - tracker violations
     - bank setup, SS
     - tracker setup, SS
   * - as placed on the M4 tracks
     - 0
     - 565
     - 38.9 ps
     - not routed
   * - an M5 track through each pin centre
     - 1,646
     - not run
     - not routed
     - not routed
   * - halfway between M5 tracks (``route-macro-pin-access``)
     - 0
     - 0
     - 65.5 ps
     - 26.7 ps

Hold at FF after the route is 9.3 ps in the bank and 10.7 ps in the tracker.
Slack is from the router's own extraction. The tracker's worst setup path
runs from the ``rst_n`` port, which arrives at 70% of the cycle, through four
buffers of the reset's tree to ``wake_valid_q[3]``. It had 5.3 ps after the
clock tree.
