Run signoff-9: release 1.3, second clean run
============================================

One ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit 596efbf,
with ``build`` linked to an empty folder, built every level, the ECO
revision, stepping A1 of both revisions and the speed grade, and signed off
nine configurations one whole run at a time at 8 threads, each with
``--record``. 54 of 55 items passed, in 126 minutes. Eight configurations
gave SIGNOFF PASS; ``cuyo_rou_1ghz`` failed its mutant check. Every own
check passed, the new corner-order check of the timing views included
(``check-views``, ``check-views-1ghz``).

The verdict lines::

   SIGNOFF PASS epoch_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuyo_rou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cuyo_rou_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cuyo_rou_a1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS cuyo_rou_eco_a1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS epoch_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cuyo_rou_1ghz (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, faults, record

Each count is one lower than in run signoff-8 because a run with
``--record`` writes its figures instead of comparing them, so its record
check is not applicable. The nine runs rewrote ``runs/signoff.csv`` with
content equal to the committed file (``git status`` of the clone was clean
after the run), so every recorded figure of release 1.2 and of the grade
came back equal to signoff-8's, and release 1.2's to signoff-7's. Each
configuration's ``report.json`` figures were compared with signoff-8's one
by one for the six configurations of release 1.2: all equal but the bench's
wall time.

The failed check
----------------

::

   ERROR mutants      0 of 1 items passed, 351 s
           error run: with no mutant on, run test=workload of cuyo_rou_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 20 errors, first: stamp 1 given slot 0, which stamp 0 still holds

Every one of the twelve bench runs failed on the netlist that the check
reads from the RTL with no mutant on. What was read and tried, after the
run:

* The RTL files (``build/a1/src``) kept their dates from the start of the
  run, so nothing rewrote them while they were read.
* The check's Yosys script, run nine times by hand on the same files (six on
  several threads, three with ``YOSYS_MAX_THREADS=1``), gave the same
  ``rtl.json`` every time, and that one differs from the run's.
* The logs part at the first ``opt_clean`` after ``flatten``: the run's
  removed 2,488 cells and 25,464 wires, the hand runs 2,354 and 25,398. The
  run's netlist lacks every ``$mux`` and ``$or`` of ``tracker_free_pick.sv``
  and half the ``$reduce_or`` of ``tracker_first_set.sv``, so the tracker
  hands out a held slot.
* The bench built by the check, with only ``mutated.v`` replaced by run
  signoff-8's, passes the workload (3 us, no error), and the check's own
  binary fails it at 214 ns.

So Yosys's ``opt_clean`` removed live logic in that one run. In run
signoff-8 the same step of ``cuyo_rou_eco_a1`` stalled in ``opt_clean``
for 15 minutes. Both point at the multithreaded pass under load; the hand
runs did not reproduce either. Commit e81c697 exports
``YOSYS_MAX_THREADS=1`` in ``scripts/signoff.sh`` and ``scripts/ci.sh``,
which changes no check, limit or design, only the tool's thread count. A
clean run on that commit was started and stopped after its first builds,
for lack of session time, so it is not yet shown to cure the fault.

Figures
-------

The grade's figures of this run are signoff-8's: bank +37.2 / +12.5 ps,
22.12 mW, cell area 2,917.4 um2; tracker +29.7 / +8.4 ps, 27.66 mW,
3,988.1 um2; top +137.4 / +9.1 ps, 118.73 mW, 888.9 um2 (the top's from
its failed run, whose other 29 checks passed). Flat timing of the five tops
(hold +10.9 / +7.2 ps in release 1.2, +12.2 / +9.1 ps in the grade), flat
insertion delay (296.1 and 295.0 ps) and leakage at SS (3.328 and 3.584
mW) were read from this run's logs and equal signoff-8's; the IR split and
the hand-off model check passed, and their figures were not compared. And the corner-order check gave FF over TT
at most 0.859 and TT over SS at most 0.798 on every view.
