Run signoff-13: release 1.6, all twelve configurations in one clean run
=======================================================================

One ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit 47caa46,
with ``build`` linked to an empty folder, built every level, the ECO
revision, stepping A1 of both revisions, the speed grade and stepping B0,
and signed off twelve configurations one whole run at a time at 8 threads,
each with ``--record``. All 75 of 75 items passed, in 119 minutes: every
configuration gave SIGNOFF PASS and every own check passed. The clone lay
beside the lock, so the lock check ran in every configuration.

The verdict lines::

   SIGNOFF PASS epoch_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuyo_rou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cuyo_rou_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cuyo_rou_a1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS cuyo_rou_eco_a1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS epoch_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuyo_rou_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS epoch_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuyo_rou_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

* ``runs/signoff.csv`` as rewritten by the twelve runs differs from release
  1.5's only in the rows of the six tops, so every partition's figure came
  back equal to run signoff-12's.
* The tops, setup at SS and hold at FF (ps): A0 +150.0 / +11.7, ECO +124.6 /
  +11.8, A1 +149.6 / +11.8, A1 of the ECO +124.7 / +11.9, grade +139.5 /
  +9.6, B0 +76.2 / +10.7. The top's worst hold is now the scan input of
  ``u_reg_core.hold_cycles[15]`` in mode func. Flat timing: +51.2 ps setup
  and +10.9 ps hold in both modes for release 1.6 in both steppings, +59.8
  ps and +9.6 ps for the grade, +68.0 ps and +10.3 ps in func and +10.7 ps
  in shift for B0.
* Cells in the routed netlists of all levels: 112,365 (112,448 in the ECO
  revision), 112,274 in the grade, 88,079 in B0. The ECO added and moved
  104 cells, 1.67% of the base top's.
* Power at TT on the workload: A0 and A1 107.43 mW, ECO 107.47 mW, grade
  118.71 mW, B0 84.19 mW. Leakage at SS 3.326 mW (release), 3.586 mW
  (grade), 3.387 mW (B0).
* Mutants at the top: 29 of 30 caught and 19 of 20 in control logic in A0,
  A1 and the grade, 30 of 30 and 19 of 20 in B0. The survivors are a
  register file write gate's clock pin inverted and ``u_join.join_now``
  stuck at 1 in ``ticket_slot``'s logic, which changes that port only while
  ``ticket_valid`` is low, where the interface gives it no value. Both are
  listed in the README's open items.

The ``eco_budgets`` item stays a tool item: a copy of the ECO's overlay at
45% still passes sign-off's ``sdc`` check on the rebuilt ECO layout (21 of
21 items, ``signoff run --only sdc`` before this run).

CI
--

CI (``.ci/run`` on a clean clone of commit 8dcd70d with an empty HOME, run
ci-17) ran after this run, not beside it, and passed its 31 steps in 408 s.
Its mutant check on the top caught 29 of 30 and 19 of 20 in control logic,
with the same two survivors.
