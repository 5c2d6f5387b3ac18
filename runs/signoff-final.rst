Whole sign-off of every level
=============================

``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL -j 10`` was run
on a clean checkout of commit a8f28b6, one level at a time, on the layouts
that the flow of commit 288679e built. The bank's RTL changed after those
layouts (byte masks by a shift), but it synthesizes to the same netlist, and
the ``equiv`` and ``rtl`` checks confirm it.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - power
     - time
   * - ``epoch_bank``
     - SIGNOFF PASS, 28 passed
     - +68.0 ps
     - +8.1 ps
     - 19.9 mW
     - 11 min
   * - ``slot_tracker``
     - SIGNOFF OPEN, 27 passed, mutants open
     - +28.7 ps
     - +9.3 ps
     - 25.6 mW
     - 29 min
   * - ``cuyo_rou``
     - SIGNOFF FAIL, 24 passed
     - +74.7 ps
     - +10.7 ps
     - not measured
     - 19 min

The top's failing and open items::

   FAIL  lvs   fail gds/cells: 2 cells differ between the GDS and the database:
               slot_tracker is not drawn as in its library, epoch_bank is not drawn as in its library
   FAIL  drc   the same, and fail rule/V1.S.3: 13 of 'Min. corner-to-corner spacing between
               two V1 instances' at (127.15, 151.45) in cuyo_rou and 12 more
   OPEN  power error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout
   OPEN  ir    the same
   OPEN  levels  slot_tracker's report says OPEN
   ERROR record  runs/signoff.csv has no row for cuyo_rou

Cause. The top's GDS was merged before the partitions' streams were rewritten
with their pin shapes in metal, so its copies of the partitions are stale. The
fix is to merge again on the current streams, which was not run. The 13 via
markers come from the top's own detailed route, and the ECO revision inherits
them; they need a scripted repair of the routed top, which was not written.
The power and IR error is a tool item (see ``signoff/pending``). The tracker
fails only its own mutant draw, 15 of 30 caught.

The ECO revision's whole run and the project's own checks that read these
runs (flat timing, flat insertion delay, IR split) were not finished when
this record was written.
