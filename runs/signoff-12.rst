Run signoff-12: release 1.5, all twelve configurations in one clean run
=======================================================================

One ``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit b391d1f,
with ``build`` linked to an empty folder, built every level, the ECO
revision, stepping A1 of both revisions, the speed grade and stepping B0,
and signed off twelve configurations one whole run at a time at 8 threads,
each with ``--record``. All 75 of 75 items passed, in 169 minutes: every
configuration gave SIGNOFF PASS and every own check passed.

The verdict lines::

   SIGNOFF PASS epoch_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuyo_rou: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cuyo_rou_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS cuyo_rou_a1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS cuyo_rou_eco_a1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS epoch_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuyo_rou_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS epoch_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuyo_rou_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The clone lay in a folder with no lock beside it, so the lock check was not
applicable in the first four runs. A link to the lock was made while the
ECO revision's run went on, and the eight later runs checked it. ``signoff
run --only lock`` on the same clone then passed for the first four (3 of 3
items each, 2 of 2 for the ECO revision). Two earlier tries of this run were
stopped by hand: one before the response valids' path got its bound (the
grade's top missed it), and one at the pin-order check, which failed on the
tops' south edge (run record top-mends-1).

Figures
-------

* ``runs/signoff.csv`` as rewritten by the twelve runs differs from release
  1.4's only in the rows of the six tops, so every partition's figure came
  back equal to run signoff-11's.
* The tops, setup at SS and hold at FF (ps): A0 +135.3 / +12.5, ECO +90.1 /
  +12.5, A1 +71.9 / +12.7, A1 of the ECO +67.9 / +12.7, grade +129.3 /
  +10.7, B0 +67.4 ps / +12.4 ps. Flat timing: +51.2 ps setup and
  +10.9 ps hold in both modes for release 1.5 in both steppings, +59.8 ps
  and +11.6 / +10.7 ps for the grade, +67.4 ps and +10.3 ps in func and +12.0 ps in shift for B0.
* A1's worst path in both revisions runs from the register bus's access word
  through bit 2's two spare gates into ``u_reg_core.read_data[2]``. The
  top's worst hold in every revision is the removal check of
  ``s_axi_aresetn`` at the bus reset synchronizer, in mode shift.
* Power at TT on the workload: A0 and A1 107.45 mW, ECO 107.49 mW, grade
  118.72 mW, B0 84.18 mW. Leakage at SS 3.326 mW (release), 3.577 mW
  (grade), 3.386 mW (B0).
* Mutants at the top: 28 of 30 caught and 19 of 20 in control logic. The two
  survivors of the first draw are a register file write gate's clock pin
  inverted and ``u_reset.u_bus_core_sync.stage1`` stuck at 1; the control
  survivor is ``u_join.join_now`` stuck at 1 in the ticket slot's logic.
  The partitions' counts are release 1.4's.

The mutant at the bus side's reset synchronizer
-----------------------------------------------

With ``u_reset.u_bus_core_sync.stage1`` stuck at 1 the register bus never
sees the core reset, and the runs offered no access late enough in a reset
to show it. Commit 5aaaaf8 adds to ``core_reset`` a write or a read offered
at the fourth ``s_axi_aclk`` edge of each of its four resets, which must be
taken only after the reset. On a copy of the RTL with that stage stuck at 1
the run fails::

   ERROR register access taken at edge 5 of a core reset

and on the RTL the bench passes for A0, A1, the grade and B0 (``signoff run
--only lock,design,bench``). No whole sign-off has run on that commit.

CI
--

CI (``.ci/run`` on a clean clone of commit 5aaaaf8 with an empty HOME,
run ci-16) passed its 31 steps in 353 s, after this run. Its mutant check
on the top, with the added check, caught 29 of 30 and 19 of 20 in control
logic; ``u_reset.u_bus_core_sync.stage1`` stuck at 1 is caught by the run
``core_reset``.
