Release notes
=============

Each release is one commit of this repository. A release is signed off when
one ``make signoff`` from a clean clone of its code, with ``build`` linked to
an empty folder, gives SIGNOFF PASS for every configuration and passes every
check of the project. The run records in ``runs/`` hold each run's reports.

To rebuild a release, you check out its commit in a fresh clone, link
``build`` to an empty folder on a large disk and run ``make signoff``. The
times below are those of each release's sign-off run on 15 cores, with the
sign-off runs at 8 threads.

Release 1.6
-----------

Release 1.6 is release 1.5 with the read data of a register read kept
through a core reset, in every configuration that carries the top's RTL (run
record top-mends-2). The register bus side acts on a core reset two edges
late, so it can still answer a read whose acknowledge came just before the
reset. The ``clk`` side now loads its read data register only while the core
reset is deasserted, so such a read returns the value that it read, never one
loaded during the reset.

The partitions are unchanged. Every top is laid out again: A0 and the ECO
revision, A1 in metal on each (``eco/a1/release_1_5`` keeps release 1.5's
change, which runs at commit b391d1f), the 1 GHz grade and B0. Its code is
commit 47caa46, and the commits after it change only documents, run records
and the sign-off open items.

It is signed off. Run signoff-13, one ``make signoff SIGNOFF_RECORD=1`` on a
clean clone of commit 47caa46 with an empty build folder, gave SIGNOFF PASS
for all twelve configurations, and every check of the project passed (75 of 75
items, 119 minutes; run record signoff-13). The partitions' figures in
``runs/signoff.csv`` came back equal to signoff-12's.

The verdict lines of run signoff-13::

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

The tops, setup at SS and hold at FF, release 1.5 to 1.6 (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top
     - release 1.5
     - release 1.6
   * - A0, base
     - +135.3 / +12.5
     - +150.0 / +11.7
   * - A0, ECO
     - +90.1 / +12.5
     - +124.6 / +11.8
   * - A1, base
     - +71.9 / +12.7
     - +149.6 / +11.8
   * - A1, ECO
     - +67.9 / +12.7
     - +124.7 / +11.9
   * - 1 GHz grade
     - +129.3 / +10.7
     - +139.5 / +9.6
   * - B0
     - +67.4 / +12.4
     - +76.2 / +10.7

Release 1.5
-----------

Release 1.5 is release 1.4 with three faults at the top's ports mended in
every configuration that carries the top's RTL (run record top-mends-1):

* The register bus side takes ``rst_n`` through a two-flop synchronizer, so
  a core reset asserted at one of its decision edges can no longer split its
  handshake registers and hang the port.
* The hash key waits for a stamp in the dispatch register too, so two stamps
  at one location keep their order across a key change.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated with ``s_axi_aresetn``, so
  both are low at every edge at which the bus reset is sampled low.

The partitions are unchanged. Every top is laid out again: A0 and the ECO
revision, A1 in metal on each (eco/a1/release_1_4 keeps release 1.4's change,
which runs at commit 015e30b), the 1 GHz grade and B0. The south edge's pins
keep their released places (``doc/pins``). Its code is commit b391d1f; commit
5aaaaf8 adds a testbench check, and the commits after change only documents
and run records.

It is signed off. Run signoff-12, one ``make signoff SIGNOFF_RECORD=1`` on a
clean clone of commit b391d1f with an empty build folder, gave SIGNOFF PASS
for all twelve configurations, and every check of the project passed (75 of 75
items, 169 minutes; run record signoff-12). The partitions' figures in
``runs/signoff.csv`` came back equal to signoff-11's.

The verdict lines of run signoff-12::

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

The lock check was not applicable in the first four runs, because the clone
had no lock beside it until a link to it was made during the run; ``signoff
run --only lock`` on the same clone then passed for those four. The
mutant check on the top let ``u_reset.u_bus_core_sync.stage1`` stuck at 1
survive (28 of 30 caught), and commit 5aaaaf8 adds the check that catches it
(run record signoff-12). CI run ci-16 on commit 5aaaaf8 passed its 31 steps
in 353 s, and its mutant check caught that mutant (29 of 30 at the top).

To rebuild it, check out commit b391d1f or later in a fresh clone, link
``build`` to an empty folder with about 40 GB free and run ``make
signoff``; it took 169 minutes on 15 cores.

The tops of release 1.4 and release 1.5, at SS for setup and FF for hold
(ps), with power at TT on the testbench's workload:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - top
     - setup, release 1.4 / 1.5
     - hold, release 1.4 / 1.5
     - power, release 1.4 / 1.5
   * - ``cuyo_rou`` (A0)
     - +148.5 / +135.3
     - +7.2 / +12.5
     - 107.45 / 107.45 mW
   * - ``cuyo_rou_eco`` (A0)
     - +122.0 / +90.1
     - +7.2 / +12.5
     - 107.49 / 107.49 mW
   * - ``cuyo_rou_a1``
     - +148.9 / +71.9
     - +7.2 / +12.7
     - 107.45 / 107.45 mW
   * - ``cuyo_rou_eco_a1``
     - +121.4 / +67.9
     - +7.2 / +12.7
     - 107.49 / 107.49 mW
   * - ``cuyo_rou_1ghz``
     - +137.4 / +129.3
     - +9.1 / +10.7
     - 118.73 / 118.72 mW
   * - ``cuyo_rou_b0``
     - +94.5 / +67.4
     - +6.4 / +12.4
     - 84.16 / 84.18 mW
   * - flat, A0 and A1
     - +51.2 / +51.2
     - +10.9 and +7.2 / +10.9 and +10.9 (func and shift)
     - leakage at SS 3.328 / 3.326 mW
   * - flat, grade
     - +59.8 / +59.8
     - +12.2 and +9.1 / +11.6 and +10.7
     - leakage at SS 3.584 / 3.577 mW
   * - flat, B0
     - +67.9 / +67.4
     - +10.3 and +6.4 / +10.3 and +12.0
     - leakage at SS 3.387 / 3.386 mW

A1's setup fell from +148.9 to +71.9 ps because its worst path now runs
through bit 2's two spare gates of the read data (eco/a1/README.rst). The
worst hold of every top is higher than in release 1.4.
Every figure is the sign-off command's, setup at SS and hold at FF in ps,
power at TT on the testbench's workload.

Release 1.4
-----------

Release 1.4 adds stepping B0 to release 1.3: the base revision with A1's
function and register clock gating in both partitions, at 875 MHz (plan,
Stepping B0). Each bank's 128 waiter entries have a clock gate on their 28
payload flops, and the tracker's 512 slots have 128 gates of four slots
each under 64 eight-slot enables. The bank's outline is derived again at
50% and the top's L is rebuilt around the four smaller banks, with the port
list, the pin edges and the pin order of release 1.2. Its code is commit
015e30b; the commits after it change only documents, run records and the
table script ``scripts/compare_levels.py``.

It is signed off. Run signoff-11, one ``make signoff SIGNOFF_RECORD=1`` on a
clean clone of commit 015e30b with an empty build folder, gave SIGNOFF PASS
for all twelve configurations, and every check of the project passed (75 of 75
items, 177 minutes; run record signoff-11). Release 1.2's and release 1.3's figures came back equal to
signoff-10's (``runs/signoff.csv``).

The verdict lines of run signoff-11::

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

What stays open is listed in the README: the ``eco_budgets`` row of
``signoff/pending``, whose 45% overlay of the ECO revision still passes
``sdc`` (tried again on the layouts of signoff-10 before this run; ``make
check-eco-budgets`` and ``check-eco-budgets-a1`` stand in and passed), the
tracker's enable mutant that survives (run record b0-1), B0's RTL not being
proven equal to A1's, the top's hold of +6.4 ps in shift, the grade top's
layout-mode constraints (run record grade-top-read-1), and the items carried
from release 1.3.

To rebuild it, check out commit 015e30b or later in a fresh clone, link
``build`` to an empty folder with about 40 GB free and run ``make
signoff``; it took 177 minutes on 15 cores.

Stepping B0 beside release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is at TT on the testbench's workload, slack in ps from sign-off's
timing with extracted parasitics, per level from run signoff-10 (release
1.2; the top is A1 of the base revision) and run signoff-11 (B0). The tables
are written by ``python3 scripts/compare_levels.py --before SIGNOFF10
--after SIGNOFF11 epoch_bank:epoch_bank_b0 slot_tracker:slot_tracker_b0
cuyo_rou_a1:cuyo_rou_b0`` on the two runs' output folders. A gate counts
when it is not one of the register files' own ICGx1 gates.

``epoch_bank_b0`` against ``epoch_bank``

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2
     - B0
   * - power, total (mW)
     - 19.93
     - 15.21
   * - macros: register files, or at a top its partitions (mW)
     - 12.70
     - 12.70
   * - registers (mW)
     - 4.39
     - 0.95
   * - clock network (mW)
     - 1.93
     - 0.66
   * - combinational (mW)
     - 0.92
     - 0.90
   * - leakage (mW)
     - 0.52
     - 0.52
   * - cell area (um2)
     - 2,927.5
     - 2,501.1
   * - utilization (%)
     - 50.756
     - 51.396
   * - die area (um2)
     - 8,455.0
     - 7,496.7
   * - static drop, worst rail (%)
     - 0.158
     - 0.158
   * - clock-pin slew at TT (ps)
     - 23.4
     - 25.1
   * - setup slack, func at SS (ps)
     - +68.0
     - +63.9
   * - hold slack, func at SS (ps)
     - +35.6
     - +39.1
   * - setup slack, func at TT (ps)
     - +145.5
     - +140.0
   * - hold slack, func at TT (ps)
     - +16.9
     - +22.2
   * - setup slack, func at FF (ps)
     - +184.0
     - +177.5
   * - hold slack, func at FF (ps)
     - +8.1
     - +10.3
   * - setup slack, shift at SS (ps)
     - +2725.1
     - +2721.0
   * - hold slack, shift at SS (ps)
     - +35.6
     - +39.1
   * - setup slack, shift at TT (ps)
     - +2802.7
     - +2797.1
   * - hold slack, shift at TT (ps)
     - +16.9
     - +22.2
   * - setup slack, shift at FF (ps)
     - +2841.2
     - +2834.6
   * - hold slack, shift at FF (ps)
     - +8.1
     - +10.3
   * - clock gates beside the register files
     - 0
     - 128
   * - flops behind them
     - 0
     - 3,584

``slot_tracker_b0`` against ``slot_tracker``

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2
     - B0
   * - power, total (mW)
     - 25.45
     - 21.03
   * - macros: register files, or at a top its partitions (mW)
     - 18.56
     - 18.56
   * - registers (mW)
     - 4.28
     - 0.85
   * - clock network (mW)
     - 1.84
     - 0.83
   * - combinational (mW)
     - 0.77
     - 0.79
   * - leakage (mW)
     - 1.04
     - 1.04
   * - cell area (um2)
     - 3,954.8
     - 4,157.9
   * - utilization (%)
     - 54.952
     - 56.736
   * - die area (um2)
     - 11,851.7
     - 11,851.7
   * - static drop, worst rail (%)
     - 0.213
     - 0.221
   * - clock-pin slew at TT (ps)
     - 29.9
     - 27.1
   * - setup slack, func at SS (ps)
     - +37.7
     - +27.1
   * - hold slack, func at SS (ps)
     - +31.5
     - +34.4
   * - setup slack, func at TT (ps)
     - +116.3
     - +106.8
   * - hold slack, func at TT (ps)
     - +20.0
     - +20.1
   * - setup slack, func at FF (ps)
     - +155.5
     - +146.1
   * - hold slack, func at FF (ps)
     - +10.4
     - +10.3
   * - setup slack, shift at SS (ps)
     - +2694.8
     - +2684.3
   * - hold slack, shift at SS (ps)
     - +31.5
     - +34.4
   * - setup slack, shift at TT (ps)
     - +2773.4
     - +2763.9
   * - hold slack, shift at TT (ps)
     - +20.0
     - +20.1
   * - setup slack, shift at FF (ps)
     - +2812.7
     - +2803.3
   * - hold slack, shift at FF (ps)
     - +10.4
     - +10.3
   * - clock gates beside the register files
     - 0
     - 128
   * - flops behind them
     - 0
     - 3,584

``cuyo_rou_b0`` against ``cuyo_rou_a1``

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2
     - B0
   * - power, total (mW)
     - 107.45
     - 84.16
   * - macros: register files, or at a top its partitions (mW)
     - 105.19
     - 81.86
   * - registers (mW)
     - 1.22
     - 1.21
   * - clock network (mW)
     - 0.64
     - 0.61
   * - combinational (mW)
     - 0.41
     - 0.48
   * - leakage (mW)
     - 0.00
     - 0.00
   * - cell area (um2)
     - 877.8
     - 893.3
   * - utilization (%)
     - 65.234
     - 65.060
   * - die area (um2)
     - 72,649.9
     - 66,923.4
   * - static drop, worst rail (%)
     - 0.611
     - 0.505
   * - clock-pin slew at TT (ps)
     - 25.5
     - 25.4
   * - setup slack, func at SS (ps)
     - +148.9
     - +94.5
   * - hold slack, func at SS (ps)
     - +44.1
     - +40.4
   * - setup slack, func at TT (ps)
     - +313.4
     - +286.5
   * - hold slack, func at TT (ps)
     - +26.4
     - +19.8
   * - setup slack, func at FF (ps)
     - +393.8
     - +383.9
   * - hold slack, func at FF (ps)
     - +13.5
     - +8.6
   * - setup slack, shift at SS (ps)
     - +5113.8
     - +5115.0
   * - hold slack, shift at SS (ps)
     - +31.8
     - +28.5
   * - setup slack, shift at TT (ps)
     - +5224.5
     - +5218.3
   * - hold slack, shift at TT (ps)
     - +15.5
     - +13.0
   * - setup slack, shift at FF (ps)
     - +5285.7
     - +5277.2
   * - hold slack, shift at FF (ps)
     - +7.2
     - +6.4
   * - clock gates beside the register files
     - 0
     - 0
   * - flops behind them
     - 0
     - 0

The block as a whole, from the project's own checks in the same runs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - B0
   * - flat setup at SS, hold at FF in func and shift
     - +51.2, +10.9 and +7.2 ps
     - +67.9, +10.3 and +6.4 ps
   * - flat insertion delay at SS (at most 595 ps)
     - 296.1 ps, levels within 35.1 ps
     - 329.2 ps, levels within 44.4 ps
   * - static drop, top and worst partition together
     - 0.815%
     - 0.726%
   * - leakage at SS of the whole block
     - 3.328 mW
     - 3.387 mW
   * - cells in the routed netlists of all levels
     - 112,478
     - 88,016
   * - SLVT share
     - 0% at every level
     - 0% at every level

``runs/cuyo_rou_b0.png`` shows B0's routed top (``make layout-pictures-b0``),
and ``runs/epoch_bank_b0.png`` and ``runs/slot_tracker_b0.png`` its
partitions.

Release 1.3
-----------

Release 1.3 is release 1.2 with the 1 GHz speed grade beside it. It is
commit 64ebdb4, and after commit f3d530a it changes only documents and run
records.

It is signed off. Run signoff-10, one ``make signoff SIGNOFF_RECORD=1`` on a
clean clone of commit f3d530a with an empty build folder, gave SIGNOFF PASS
for all nine configurations, and every check of the project passed (55 of 55
items). Release 1.2's figures came back equal to signoff-8's and signoff-7's,
and the grade's to signoff-8's. The two clean runs before it each failed one
configuration, in the sign-off command's own Yosys step and nowhere else: in
signoff-8 a stall (``cuyo_rou_eco_a1``), in signoff-9 a read that lost live
logic (``cuyo_rou_1ghz``). Signoff-10 is the first with that step on one
thread (``YOSYS_MAX_THREADS=1``, commit e81c697).

The verdict lines of run signoff-10::

   SIGNOFF PASS epoch_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuyo_rou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cuyo_rou_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cuyo_rou_a1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS cuyo_rou_eco_a1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS epoch_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slot_tracker_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuyo_rou_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Each count is one lower than in run signoff-8, which ran without
``--record``, because ``--record`` makes the record check not applicable.

The speed grade beside release 1.2, per level, from run signoff-10 (power at
TT on the testbench's workload at each configuration's clock):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - setup at SS
     - hold at FF
     - SLVT share, utilization
     - power
   * - ``epoch_bank``
     - +68.0 ps, grade +37.2 ps
     - +8.1 ps, grade +12.5 ps
     - 0% and 50.9%, grade 1.4% and 50.6%
     - 19.93 mW, grade 22.12 mW
   * - ``slot_tracker``
     - +37.7 ps, grade +29.7 ps
     - +10.4 ps, grade +8.4 ps
     - 0% and 55.2%, grade 7.5% and 55.2%
     - 25.45 mW, grade 27.66 mW
   * - ``cuyo_rou`` (A1, base)
     - +148.9 ps, grade +137.4 ps
     - +7.2 ps, grade +9.1 ps
     - 0%, grade 3.7%
     - 107.45 mW, grade 118.73 mW
   * - flat, whole block
     - +51.2 ps, grade +59.8 ps
     - +10.9 / +7.2 ps (func / shift), grade +12.2 / +9.1 ps
     -
     - leakage at SS 3.328 mW, grade 3.584 mW

``runs/cuyo_rou_1ghz.png`` shows the speed grade's routed top from the same
build as run signoff-8 (``make layout-pictures-1ghz``), with each of its 239
SLVT cells marked in magenta. ``runs/epoch_bank_1ghz.png`` and
``runs/slot_tracker_1ghz.png`` show the grade's routed partitions.

Release 1.3 closes the following items, with the figures of run signoff-10:

* The specification (``doc/interface.rst``, ``doc/plan.rst``), the review
  table (``doc/design_review.rst``) and two Murphi models that pass.
* RTL of every unit, frozen, and a testbench of eleven runs that passes on
  the RTL and on every level's netlists. The mutant check catches 30 of 30
  in the bank, 27 of 30 in the tracker and 29 of 30 at the top. The
  survivors change nothing at the ports or registers (plan, RTL freeze).
* Stepping A1 with its specification (interface, Error stop), the review of
  its change request (findings A1-1 to A1-4), the reference model's stepping
  option and a twelfth testbench run, ``error_stop``, with a directed case
  for each term of the stop. The run passes on A1's RTL and on both A1
  netlists. A1's mutant check catches 29 of 30 and 19 of 20, including both
  mutants drawn in the new logic.
* A1 in metal on both revisions, with 19 spare cells, 0 cells added,
  removed, resized or moved, and 39 nets rerouted, exactly those whose
  connections changed (``eco/a1/spares_base.rst``, ``eco/a1/spares_eco.rst``).
* At every level, in the ECO, in A1 of both revisions and in the speed
  grade, sign-off passed timing in both modes at every corner, power and
  static IR drop on the testbench's workload, DRC and LVS of the merged GDS,
  and the goals with the die areas. It also passed the partitions' levels,
  the ECO's frozen clock tree, logic, ports and outline, and A1's frozen base
  layers, clock tree, ports, pins and outline against the A0 database of its
  revision, with its netlist proved equal to A1's RTL. The grade's ports,
  pins, pin order and outline are frozen against release 1.2's layout of
  each level.
* The speed grade, which met 1.0 ns at every level at its first build (run
  records grade-read-1 and grade-1, design review G-1 to G-5).
* The project's own checks: flat timing over the whole hierarchy of both
  revisions in both steppings and of the speed grade, with the grade's
  endpoints sorted by kind, flat insertion delay, the IR split, scan shift
  through every chain of every level, of the ECO, of both A1 netlists and of
  the grade, the four-state reset check, the floorplan and target checks,
  the 50% budgets of the ECO and of its A1, the equivalence proof of the ECO
  netlist with the base netlist, and leakage at SS.
* The hand-off views of all five tops, read back, with each SS model within
  1.9 ps of the routed top's setup slack and each FF model within 1.5 ps of
  its hold slack on every port group but the resets, and the views'
  self-test.
* The corner order of every timing view that the top or the chip reads
  (``make check-views`` and ``check-views-1ghz``). Each view is written one
  corner to a session, and every delay arc is faster at TT than at SS and at
  FF than at TT (FF over TT at most 0.859, TT over SS at most 0.798).
* Pin-order tables of both revisions and both partitions (``doc/pins``),
  checked against the routed layouts and the LEFs, and the partition budgets
  (``doc/budgets.rst``).

CI passed on the release's code in run ci-11 (README, Building and
testing). An earlier run, ci-10 on commit 1271019, took 373 s for 26 steps.

Open in it: the open items of the README, and the one row of
``signoff/pending``, ``eco_budgets``. That row is a tool item for the ECO
revision and its A1, with the own checks passing at 50% (571.4 ps in
mode ``func``). The speed grade has no pending row.

The rebuild took 133 minutes for signoff-10. It builds every level, the ECO
revision, A1 of both revisions, the speed grade and all hand-off views, signs
off the nine configurations one whole run at a time, and ends on a table of
every item.

Release 1.2
-----------

Release 1.2 is stepping A1 of both revisions, with A0 unchanged beside it. It
is commit 9e902c3, and after commit 5095957 it changes only documents, run
records and the layout pictures.

It is signed off. Run signoff-7, one ``make signoff`` on a clean clone of
commit 5095957, gave SIGNOFF PASS for all six configurations, and every check
of the project passed (0 of 37 items failed). Its verdict lines::

   SIGNOFF PASS epoch_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slot_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuyo_rou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cuyo_rou_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cuyo_rou_a1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS cuyo_rou_eco_a1: 32 passed; not applicable: antenna, faults

``runs/cuyo_rou_eco.png`` shows the ECO revision. ``runs/cuyo_rou_a1.png``
and ``runs/cuyo_rou_eco_a1.png`` show A1 of both revisions, with the 19
spares that it uses marked and its 39 routed nets drawn (``make
layout-pictures-a1``).

CI run ci-7, on commit 5095957, passed 23 steps in 320 s.

Open in it: the open items that the README listed at commit 9e902c3, and the
one row of ``signoff/pending``, ``eco_budgets``. That row is a tool item for
the ECO revision and its A1, with the own checks passing at 50% (571.4 ps in
mode ``func``).

The rebuild took 89 minutes for signoff-7. It builds every level, the ECO
revision, A1 of both revisions and all hand-off views, signs off the six
configurations one whole run at a time, and ends on a table of every item.

Release 1.1
-----------

Release 1.1 is stepping A0. It is commit 7b00a4a, and after commit 90709bd
it changes only documents, run records, the layout pictures and the
recorded figures of ``runs/signoff.csv``, renewed from its sign-off run.

It is signed off. Run signoff-6, one ``make signoff`` on a clean clone of
commit 90709bd, gave SIGNOFF PASS for ``epoch_bank``, ``slot_tracker``,
``cuyo_rou`` and its ECO revision, and every check of the project passed (0
of 22 items failed). Its verdict lines::

   SIGNOFF PASS epoch_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slot_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuyo_rou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cuyo_rou_eco: 31 passed; not applicable: antenna, rebuilt, faults

Open in it: the open items that the README listed at commit 7b00a4a, and the
one row of ``signoff/pending``, ``eco_budgets``, a tool item with the own
check passing at 50% (571.4 ps).

The rebuild took 120 minutes for signoff-6. It builds every level, the ECO
revision and the hand-off views, and ends on a table of every item.

Release 1.0
-----------

Release 1.0 is stepping A0 before the tracker's packed declaration. It is
commit acf3d53, and after commit 9f8cc5f it changes only documents and run
records.

It is not signed off. Run signoff-3, one ``make signoff`` on a clean clone
of commit bcf6d1e, gave these verdicts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - configuration
     - verdict (signoff-3)
   * - ``epoch_bank``
     - SIGNOFF PASS, 29 passed
   * - ``slot_tracker``
     - SIGNOFF PASS, 29 passed
   * - ``cuyo_rou``
     - SIGNOFF FAIL, 29 passed, ``record`` failed
   * - ``cuyo_rou_eco``
     - SIGNOFF FAIL, 30 passed, ``record`` failed

The ``record`` check failed because ``runs/signoff.csv`` still held the
figures of the run before. The figures were recorded again in commit
09bc7ec. Whole runs on the same build at commit 9f8cc5f then passed
(signoff-4 for ``cuyo_rou``, signoff-5 for ``cuyo_rou_eco``), but neither
was from a clean clone, so the release stays not signed off::

   SIGNOFF PASS cuyo_rou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cuyo_rou_eco: 31 passed; not applicable: antenna, rebuilt, faults

Open in it: the open items that the README listed at commit acf3d53, the
``record`` check of both tops in a clean run, and the one row of
``signoff/pending``, ``eco_budgets``, a tool item with the own check passing
at 50% (571.4 ps).

The rebuild took 131 minutes for signoff-3. It builds every level, the ECO
revision and the hand-off views, and ends on a table of every item.
