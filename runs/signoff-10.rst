Run signoff-10: release 1.3, all nine configurations in one clean run
=====================================================================

One ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit f3d530a,
with ``build`` linked to an empty folder, built every level, the ECO
revision, stepping A1 of both revisions and the speed grade, and signed off
nine configurations one whole run at a time at 8 threads, each with
``--record``. All 55 items passed, in 133 minutes: every configuration gave
SIGNOFF PASS and every own check passed. It is the first clean run with the
sign-off command's Yosys steps on one thread (``YOSYS_MAX_THREADS=1``,
commit e81c697).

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

Each count is one lower than in run signoff-8 because a run with
``--record`` writes its figures instead of comparing them, so its record
check is not applicable.

The run's closing table (``build/signoff/summary.txt``; columns: item, result, minutes, exit)::

   build-slot_tracker pass 1 exit 0
   build-epoch_bank pass 1 exit 0
   build-cuyo_rou pass 0 exit 0
   build-cuyo_rou_eco pass 0 exit 0
   a1-src pass 0 exit 0
   synth-a1 pass 0 exit 0
   build-cuyo_rou_a1 pass 0 exit 0
   build-cuyo_rou_eco_a1 pass 0 exit 0
   build-epoch_bank_1ghz pass 1 exit 0
   build-slot_tracker_1ghz pass 1 exit 0
   build-cuyo_rou_1ghz pass 0 exit 0
   check-floorplan pass 0 exit 0
   scan-epoch_bank pass 0 exit 0
   scan-slot_tracker pass 0 exit 0
   scan-cuyo_rou pass 2 exit 0
   scan-cuyo_rou_eco pass 2 exit 0
   signoff-epoch_bank pass 7 exit 0
   scan-cuyo_rou_a1 pass 3 exit 0
   scan-cuyo_rou_eco_a1 pass 4 exit 0
   xcheck pass 0 exit 0
   equiv-eco pass 0 exit 0
   handoff pass 1 exit 0
   handoff-selftest pass 0 exit 0
   handoff-a1 pass 1 exit 0
   check-views pass 0 exit 0
   check-floorplan-1ghz pass 0 exit 0
   scan-epoch_bank_1ghz pass 1 exit 0
   scan-slot_tracker_1ghz pass 1 exit 0
   signoff-slot_tracker pass 10 exit 0
   scan-cuyo_rou_1ghz pass 4 exit 0
   handoff-1ghz pass 0 exit 0
   check-views-1ghz pass 0 exit 0
   leakage pass 2 exit 0
   signoff-cuyo_rou pass 15 exit 0
   signoff-cuyo_rou_eco pass 15 exit 0
   check-targets pass 0 exit 0
   check-targets-eco pass 0 exit 0
   check-eco-budgets pass 0 exit 0
   check-flat-clock pass 2 exit 0
   flat-timing pass 5 exit 0
   flat-timing-eco pass 7 exit 0
   signoff-cuyo_rou_a1 pass 20 exit 0
   signoff-cuyo_rou_eco_a1 pass 18 exit 0
   check-targets-a1 pass 0 exit 0
   check-targets-eco-a1 pass 0 exit 0
   check-eco-budgets-a1 pass 0 exit 0
   flat-timing-a1 pass 5 exit 0
   signoff-epoch_bank_1ghz pass 10 exit 0
   flat-timing-eco-a1 pass 6 exit 0
   signoff-slot_tracker_1ghz pass 11 exit 0
   signoff-cuyo_rou_1ghz pass 18 exit 0
   check-targets-1ghz pass 0 exit 0
   check-flat-clock-1ghz pass 1 exit 0
   flat-timing-1ghz pass 5 exit 0
   flat-kinds-1ghz pass 0 exit 0
   0 of 55 items failed

Figures
-------

* ``runs/signoff.csv`` as rewritten by the nine runs equals the committed
  file (``git status`` of the clone was clean after the run), so every
  recorded figure of release 1.2 and of the grade came back equal to
  signoff-8's, and release 1.2's to signoff-7's.
* Each configuration's ``report.json`` figures were compared with run
  signoff-9's one by one: all equal but the bench's wall time
  (``rtl_simulation_s``), and but ``cuyo_rou_1ghz``'s mutant figures, which
  signoff-9 did not reach. Here they are 29 of 30 mutants caught and 19 of 20
  control mutants, as in ``cuyo_rou_a1`` and ``cuyo_rou_eco_a1``.
* Setup at SS and hold at FF per configuration (ps): bank +68.0 / +8.1,
  tracker +37.7 / +10.4, A0 top +148.5 / +7.2, A0 ECO +122.0 / +7.2, A1 top
  +148.9 / +7.2, A1 ECO +121.4 / +7.2; grade bank +37.2 / +12.5, grade
  tracker +29.7 / +8.4, grade top +137.4 / +9.1. Power at TT on the
  workload: bank 19.93 mW, tracker 25.45 mW, A1 top 107.45 mW; grade 22.12,
  27.66 and 118.73 mW.
* Own checks, read from this run's logs: flat setup at SS +51.2 ps for all
  four tops of release 1.2 and +59.8 ps for the grade; flat hold at FF
  +10.9 / +7.2 ps (func / shift) in release 1.2 and +12.2 / +9.1 ps in the
  grade; flat insertion delay 296.1 ps (levels' mean arrivals within
  35.1 ps) and 295.0 ps (29.3 ps); leakage at SS 3.328 and 3.584 mW; the
  grade's SLVT shares 1.4%, 7.5% and 3.7% and utilization 50.6% and 55.2%;
  the corner order of every view, FF over TT at most 0.859 and TT over SS at
  most 0.798. The logs of the seven floorplan and target checks are equal,
  byte for byte, to signoff-9's.

The Yosys step
--------------

The mutant check's first step, Yosys reading the RTL, removed 2,354 cells
and 25,398 wires at its first ``opt_clean`` in all three tops of stepping
A1 (``cuyo_rou_a1``, ``cuyo_rou_eco_a1``, ``cuyo_rou_1ghz``), as the nine
hand runs of signoff-9 did; in signoff-9 ``cuyo_rou_1ghz`` had removed 2,488.
Each read took 24 to 27 s with user time equal to wall time, that is on one
thread (15 s on several threads in signoff-9). This one run shows the fault
absent with one thread; it does not prove that one thread cures it, since
the fault was never reproduced by hand.

CI
--

CI (``.ci/run`` on a clean clone of commit f3d530a with an empty HOME, run
ci-11) passed in 344 s.
