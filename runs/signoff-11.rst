Run signoff-11: release 1.4, all twelve configurations in one clean run
=======================================================================

One ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit 015e30b,
with ``build`` linked to an empty folder, built every level, the ECO
revision, stepping A1 of both revisions, the speed grade and stepping B0,
and signed off twelve configurations one whole run at a time at 8 threads,
each with ``--record``. All 75 items passed, in 177 minutes: every
configuration gave SIGNOFF PASS and every own check passed.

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

The run's closing table (``build/signoff/summary.txt``; columns: item,
result, minutes, exit)::

   build-slot_tracker pass 1 exit 0
   build-epoch_bank pass 1 exit 0
   build-cuyo_rou pass 1 exit 0
   build-cuyo_rou_eco pass 0 exit 0
   a1-src pass 0 exit 0
   synth-a1 pass 0 exit 0
   build-cuyo_rou_a1 pass 0 exit 0
   build-cuyo_rou_eco_a1 pass 0 exit 0
   build-epoch_bank_1ghz pass 1 exit 0
   build-slot_tracker_1ghz pass 1 exit 0
   build-cuyo_rou_1ghz pass 1 exit 0
   b0-src pass 0 exit 0
   build-epoch_bank_b0 pass 1 exit 0
   build-slot_tracker_b0 pass 1 exit 0
   build-cuyo_rou_b0 pass 1 exit 0
   check-floorplan pass 0 exit 0
   scan-epoch_bank pass 0 exit 0
   scan-slot_tracker pass 1 exit 0
   scan-cuyo_rou pass 3 exit 0
   scan-cuyo_rou_eco pass 3 exit 0
   signoff-epoch_bank pass 9 exit 0
   scan-cuyo_rou_a1 pass 3 exit 0
   scan-cuyo_rou_eco_a1 pass 3 exit 0
   xcheck pass 0 exit 0
   equiv-eco pass 0 exit 0
   handoff pass 1 exit 0
   handoff-selftest pass 0 exit 0
   handoff-a1 pass 1 exit 0
   check-views pass 0 exit 0
   check-floorplan-1ghz pass 0 exit 0
   scan-epoch_bank_1ghz pass 0 exit 0
   scan-slot_tracker_1ghz pass 1 exit 0
   signoff-slot_tracker pass 9 exit 0
   scan-cuyo_rou_1ghz pass 3 exit 0
   handoff-1ghz pass 0 exit 0
   check-views-1ghz pass 0 exit 0
   leakage pass 2 exit 0
   check-floorplan-b0 pass 0 exit 0
   scan-epoch_bank_b0 pass 0 exit 0
   scan-slot_tracker_b0 pass 0 exit 0
   scan-cuyo_rou_b0 pass 1 exit 0
   xcheck-b0 pass 0 exit 0
   handoff-b0 pass 0 exit 0
   check-views-b0 pass 0 exit 0
   leakage-b0 pass 1 exit 0
   check-pin-orders pass 0 exit 0
   signoff-cuyo_rou pass 14 exit 0
   signoff-cuyo_rou_eco pass 17 exit 0
   check-targets pass 0 exit 0
   check-targets-eco pass 0 exit 0
   check-eco-budgets pass 0 exit 0
   check-flat-clock pass 2 exit 0
   flat-timing pass 5 exit 0
   flat-timing-eco pass 6 exit 0
   signoff-cuyo_rou_a1 pass 18 exit 0
   signoff-cuyo_rou_eco_a1 pass 17 exit 0
   check-targets-a1 pass 0 exit 0
   check-targets-eco-a1 pass 0 exit 0
   check-eco-budgets-a1 pass 0 exit 0
   flat-timing-a1 pass 5 exit 0
   signoff-epoch_bank_1ghz pass 10 exit 0
   flat-timing-eco-a1 pass 5 exit 0
   signoff-slot_tracker_1ghz pass 9 exit 0
   signoff-cuyo_rou_1ghz pass 18 exit 0
   check-targets-1ghz pass 0 exit 0
   check-flat-clock-1ghz pass 2 exit 0
   flat-timing-1ghz pass 5 exit 0
   flat-kinds-1ghz pass 0 exit 0
   signoff-epoch_bank_b0 pass 9 exit 0
   signoff-slot_tracker_b0 pass 12 exit 0
   signoff-cuyo_rou_b0 pass 17 exit 0
   check-targets-b0 pass 0 exit 0
   check-flat-clock-b0 pass 1 exit 0
   flat-timing-b0 pass 3 exit 0
   flat-kinds-b0 pass 0 exit 0
   0 of 75 items failed

Figures
-------

* ``runs/signoff.csv`` as rewritten by the twelve runs differs from the
  committed file only by the 52 new rows of the three B0 configurations, so
  every recorded figure of releases 1.2 and 1.3 came back equal to
  signoff-10's.
* B0's three layouts are byte-identical to the build of run record b0-1
  (their final DEFs have the same sums), so that record's figures are this
  run's.
* B0, setup at SS and hold at FF (ps): bank +63.9 / +10.3, tracker +27.1 /
  +10.3, top +94.5 / +6.4 (+8.6 in func). Power at TT on the workload: bank
  15.21 mW (goal 17.94), tracker 21.03 mW (22.90), top 84.16 mW (96.70).
  Mutants caught: bank 30 of 30, tracker 27 of 30, top 30 of 30; control
  mutants 18, 18 and 19 of 20.
* B0's own checks: flat setup at SS +67.9 ps, flat hold at FF +10.3 ps in
  func and +6.4 ps in shift, flat insertion delay 329.2 ps (levels' mean
  arrivals within 44.4 ps), leakage at SS 3.387 mW, SLVT 0% at every level,
  static drop in all 0.726%, every scan chain shifted, the four-state reset
  check passed on B0's sources, and the hand-off views read back.
* The pin-order tables of all six levels matched their layouts and
  abstracts (``check-pin-orders``, new in this run).

Survivors
---------

The tracker's three survivors are the two of row 2 of the register files,
which the workload never reaches and which release 1.2 has too, and the
enable survivor of run record b0-1 (bit 9 of the retire predecode stuck at
1), which stays listed in the README.

CI
--

CI (``.ci/run`` on a clean clone with an empty HOME) passed its 31 steps in
576 s on commit da56581 (run ci-14, beside B0's flat timing) and in 483 s on
commit 55041b2 (run ci-15), which adds B0's lock, design and bench runs to
the 27 steps of release 1.3.
