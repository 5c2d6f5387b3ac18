Run b0-1: stepping B0's first layouts and the tracker's groups
==============================================================

Stepping B0's three levels were built from ``b0/rtl.patch`` (commits
75a7c5b to ff63d83) with ``make b0-epoch_bank b0-slot_tracker`` and then
``make b0-cuyo_rou``, and each was signed off with ``signoff run`` outside a
whole run. The bank and the tracker each met their power goals on the first
routed layout, so the groups chosen at synthesis stood. Two choices changed
on the way: the tracker's group size, at synthesis, and the top's pin order,
at sign-off. Router figures are the flow's own at SS; sign-off figures are
from ``signoff run`` of each B0 configuration on the same build.

The tracker's groups
--------------------

The first draft gave every four tracker slots a gate and an enable of their
own, and found the groups that the next push can take with two log-depth
first-set picks over the 128 groups. Its synthesis took 5,830.5 um2 against
release 1.2's 5,560.4 um2 (+4.9%), which would put the tracker at about
57.9% in its outline, over the floorplan check's 57.0%, and the die area is
locked as an upper bound. The cell counts showed the cause: 2,399 more OR2
cells, most of them the two prefix networks (128 bits by 7 levels each).

The second draft keeps two gates of four slots each (28 flops, the load of
one waiter entry) but gives them one enable for their eight-slot group, and
counts the free groups below each group in eight runs of eight, which is
about a fifth of the prefix logic. Its synthesis took 5,699.5 um2 (+2.5%),
and it routed at 56.7%, within the check, in release 1.2's outline. The
power read (run record power-read-1) had estimated eight-slot groups at
23.31 mW, from a wider push term (each 32-slot block's lowest free slot).
The enable built here opens only the first two groups with a free slot and
a retiring slot's group, and the tracker drew 21.03 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - tracker
     - release 1.2
     - first draft, groups of 4
     - second draft, 8 by 2 gates
   * - synthesized area
     - 5,560.4 um2
     - 5,830.5 um2
     - 5,699.5 um2
   * - utilization, routed
     - 55.2%
     - not placed (about 57.9%)
     - 56.7%
   * - power at TT, workload
     - 25.45 mW
     - not built
     - 21.03 mW (goal 22.90)

Enable timing
-------------

The enables were timed at placement before the groups were kept (``make
b0-gating-LEVEL GATING_STAGE=...``, which times every gate's ENA pin at SS
in ``func``). The tracker's worst enable path runs from the retire check's
``check_slot`` register through the retire predecode into the OR of a
group's enable. The gate's clock arrives 107 ps before the launching flop's
and the gate wants 74 ps of setup, and the path still has 174.4 ps routed.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - worst enable slack at SS
     - placement
     - clock tree
     - routed
   * - ``slot_tracker``, 128 gates
     - +287.8 ps
     - +217.9 ps
     - +174.4 ps
   * - ``epoch_bank``, 128 gates
     - +619.5 ps
     - not read
     - +479.0 ps

Layouts and sign-off
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - bank, release 1.2
     - bank, B0
     - tracker, release 1.2
     - tracker, B0
   * - router setup at SS: placed, tree, global route, routed
     - +57.9, +55.7, +51.4, +65.5 ps
     - +84.8, +45.2, +61.7, +65.3 ps
     - +36.7, +7.5, +19.8, +32.9 ps
     - +35.4, +1.7, +16.5, +22.1 ps
   * - sign-off setup at SS, hold at FF
     - +68.0, +8.1 ps
     - +63.9, +10.3 ps
     - +37.7, +10.4 ps
     - +27.1, +10.3 ps
   * - clock-pin slew at TT
     - 23.4 ps
     - 25.1 ps
     - 29.9 ps
     - 27.1 ps
   * - die, utilization
     - 70.848 x 119.340 um, 50.8%
     - 66.744 x 112.320 um, 51.4%
     - 11,851.7 um2, 55.0%
     - the same, 56.7%
   * - power at TT, workload
     - 19.93 mW
     - 15.21 mW
     - 25.45 mW
     - 21.03 mW
   * - of which clock tree, flops
     - 1.93, 4.39 mW
     - 0.66, 0.95 mW
     - 1.84, 4.28 mW
     - 0.83, 0.85 mW

Both partitions passed every check but ``record``, which fails until
``--record`` writes their first rows into ``runs/signoff.csv``.

The top's pins
--------------

The first build of B0's top failed sign-off's ``frozen`` check on
``pin_order``: 88 register-bus and scan pins on the south edge stood in
another order than in the base revision's A1. The top's pin script places
that group without ``-order``, so the placer orders it by wire length, which
follows the floorplan; ``-order`` needs the group on one layer, where its
142 pins do not fit in the 11.88 um channel (PPL-0093). The script now deals
the placer's places out again in the order of the layout that
``PIN_ORDER_DEF`` names, A1's base top for B0, and the rebuilt top passed
``frozen``. Release 1.2's tops name no such layout, so their pins are placed
as before.

Mutants and the enables
-----------------------

In the tracker's first full sign-off two new survivors touched the gating:
``pushed[432]`` stuck at 0 for a slot's quad bits, a slot that the workload
never pushes, and bit 9 of the retire predecode stuck at 1 in the group
enables (survivor 28), which opens gates for nothing and changes no output.
The testbench runs of ``b0/tb.patch`` (``all_slots_after_reset`` uses every
slot) caught the first in the next sign-off of the tracker, where 27 of 30
mutants were caught.

Survivor 28 stays. The tracker's enables are wider than the events of a
single slot by design, so a widened enable changes no port. B0's RTL
recounts each group's enable and its free-group term slot by slot in
assertions, and the mutant put by hand into a scratch copy failed every
bench run on the first of them, as did a free-group term widened to every
free group. Sign-off's mutant runs simulate a netlist read of the RTL, which
keeps no assertion, so they do not see these checks. A testbench check on
the gated clocks was tried as well: a pulse counter bound to the gate cell
counted exactly the 1,600 pulses that the plan gives for 200 idle cycles
(one waiter entry in each bank and two groups of the tracker), but sign-off's
design check fails a bench that reaches inside the design
(``bench/inside``), so it was taken out again.

The top
-------

The rebuilt top's sign-off passed every check but ``levels`` and ``record``:
``levels`` reads the partitions' reports, which said FAIL for want of their
``record`` rows. Its mutants caught 30 of 30 (one control survivor in the
join, as in A1), and its DRC draw passed.

Not checked here
----------------

The layouts of this record were built from the local build of release 1.2,
whose layouts equal those of run signoff-10. B0's flat timing, flat
insertion delay and the whole-run verdicts are judged in the clean run.
