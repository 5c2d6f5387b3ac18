Run signoff-7: both steppings of both revisions
===============================================

One ``make signoff`` on a clean clone of commit 5095957, with ``build``
linked to an empty folder, built every level, the ECO revision and stepping
A1 of both revisions, and signed off six configurations one whole run at a
time at 8 threads. 0 of 37 items failed, in 89 minutes against 120 for
signoff-6, which had 22 items. The checks that need only the builds, and A0's
checks on sign-off's outputs, ran beside the sign-off runs at low priority,
and the partitions' runs took 7 and 9 minutes instead of 13 and 16.

The verdict lines::

   SIGNOFF PASS epoch_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slot_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuyo_rou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cuyo_rou_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cuyo_rou_a1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS cuyo_rou_eco_a1: 32 passed; not applicable: antenna, faults

A0
--

A0's build is a rebuild of released files, and every figure came back equal
to signoff-6's: bank +68.0 / +8.1 ps and 19.94 mW, tracker +37.7 / +10.4 ps
and 25.45 mW, top +148.5 / +7.2 ps and 107.45 mW, ECO +122.0 / +7.2 ps and
107.49 mW, flat timing +51.2 ps setup and +10.9 / +7.2 ps hold, flat
insertion delay 296.1 ps, IR split 0.815% and 0.629%. The record check
passed at every level against ``runs/signoff.csv``.

``make equiv-eco``, run by ``make signoff`` for the first time, proved the
ECO netlist equal to the base netlist::

   No difference was found.
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register,
   assuming boxes, compared at their pins alone: 5

A1
--

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - A0 base / A1 base
     - A0 ECO / A1 ECO
     - note
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - frozen, against the A0 final DEF
   * - nets rerouted
     - 39
     - 39
     - exactly the nets whose connections changed
   * - spares used
     - 19
     - 19
     - ``eco/a1/spares_*.rst``, equal to the built maps
   * - setup at SS (ps)
     - +148.5 / +148.9
     - +122.0 / +121.4
     -
   * - hold at FF (ps)
     - +7.2 / +7.2
     - +7.2 / +7.2
     - the same removal check in mode shift
   * - power on the workload (mW)
     - 107.45 / 107.45
     - 107.49 / 107.49
     -
   * - flat setup, hold func, hold shift (ps)
     - +51.2, +10.9, +7.2 in both
     - +51.2, +10.9, +7.2 in both
     - the tracker's own path, untouched
   * - mutants caught
     - 29 of 30, 19 of 20 (A1)
     - 29 of 30, 19 of 20 (A1)
     - both mutants drawn in the new logic caught

The worst setup path of both steppings is the same: in the base revision
``u_bank2`` into ``u_hub.raster_ready`` through the credit sum, +148.5 ps in
A0 and +148.9 ps in A1, and in the ECO revision ``u_slot_tracker`` to
``release_slot[3]``, +122.0 and +121.4 ps. The stop joins ``raster_ready``
through the ingress enable's input, not this path. In the router's timing
of the A1 build (``build/a1/*/reports/a1_points_final.txt``) the stop's path
into ``raster_ready`` keeps +535.1 ps (744.0 before, from the ingress
enable), the CTRL write enable +370.8 ps (551.3), the read data bits +205.7
to +345.5 ps (347.3 to 393.1), and the least hold among these points stays
at ERROR_LAST[31]'s +18.9 ps. The one port path that moved by more than 3 ps
is ``scan_out[11]``, 10.4 ps worse in the base revision's A1 at SS, because a
net of it gained 2.1 fF of coupling to A1's new wires. That figure is
sign-off's, from ``setup.rpt`` of mode ``func`` at SS on sign-off's own
extraction (169.4 ps in A0, 159.0 ps in A1). The hand-off model check of the
same databases (the router's timing at SS in mode ``func``, column "routed")
reads 140.6 ps and 131.0 ps, 9.6 ps less.

After the run, ``runs/signoff.csv`` was renewed from its build with ``signoff
run signoff/LEVEL.toml --only size,placement,routing,power,slack,exceptions,constrained
--record`` for each of the six configurations, one after another, with the
partitions' reports in place. Every figure came out as recorded before, so
the file did not change.

Own checks
----------

* Scan shift of both A1 netlists: every chain shifts, 21,536 flops in 16
  chains, as in A0. ``ERROR_STOP`` is ``spare_centre_flop_18`` on chain 14.
* Flat timing of both A1 revisions: setup +51.2 ps at SS, hold +10.9 ps in
  mode ``func`` and +7.2 ps in mode ``shift`` at FF.
* IR split of both A1 revisions: 0.815% on VDD and 0.629% on VSS.
* ECO budgets of the ECO's A1: every raster and ticket port at 50% of
  ``clk`` in every mode and corner, 0 failures.
* Hand-off views of both A1 revisions, read back, with the SS model within
  1.8 ps (ECO 1.9 ps) of the routed top's setup slack and the FF model
  within 1.4 ps (1.5 ps) of its hold slack on every port group but the
  resets.
* Every A0 check of signoff-6 passed again, and the hand-off self-test failed
  on each of its seven broken inputs, as it must.

Not checked: the floorplan and flat insertion delay checks read A0's
layouts only, which A1 shares cell for cell, and the four-state reset check
runs on A0's RTL alone.
