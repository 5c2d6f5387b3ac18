Bank route: macro pins off their tracks
=======================================

The first detailed route of ``epoch_bank`` stopped before it began::

   [ERROR DRT-0073] No access point for u_tables.g_half\[0\].u_issue.u_macro/rdata_out[0] (fakeregfile_128x64).
   420 pins have none ... 420 pins of blocks lie on no track of their layer

The register file's pins are on M4, 0.144 um apart, and the M4 tracks run
every 0.048 um from 0.012 um. The floorplan stacked the macros from the core
edge at 1.08 um with a pitch of 34.68 um, and neither is a multiple of
0.048 um, so every pin fell between two tracks. The floorplan now moves each
macro by less than a track so that its pins' centres lie on M4 tracks. The
tracker's macros, which hang from the north edge, move down, and the bank's
move up.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - pins on M4 tracks (``route-bank-pin-tracks``)
   * - macro pins without access
     - 420
     - 0
   * - global route overflow
     - 0
     - 0
   * - router violations after the route
     - not routed
     - 0
   * - worst setup slack, SS, extracted
     - not routed
     - 38.9 ps
   * - worst hold slack, FF, extracted
     - not routed
     - 13.0 ps

The move of less than 0.05 um changed the placement enough to take the setup
slack after the clock tree from 70.8 ps to 31.2 ps, with the same paths on
top. The slack comes from the router's own extraction, and sign-off's was not
run on this layout.
