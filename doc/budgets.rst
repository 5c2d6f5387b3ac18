Cuyo-ROU partition budgets
==========================

Every port of ``epoch_bank`` and ``slot_tracker`` is registered inside the
partition, and the registers at the far end are in the top, in the other
partition or outside the block. A crossing is therefore one register-to-register path on ``clk``,
and it gets one period of 1,142.9 ps at 875 MHz. The period is shared out
between the partition, the channel wire and the other level, and each
partition holds its own share with the port delays of its SDC.

Shares of the period
--------------------

Each partition gives 70% of the period (800.0 ps) to the outside of every
data port, counted from the mean clock arrival at its registers, so the
insertion delay cancels. The outside splits into 40% for the channel wire and
30% for the registers and logic of the other level.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - share
     - ps
     - percent
   * - inside the partition
     - 342.9
     - 30%
   * - channel wire
     - 457.1
     - 40%
   * - other level
     - 342.9
     - 30%

The partition's own check also takes the 34 ps setup uncertainty out of its
share, which leaves 308.9 ps. Against the estimates in Cuyo-ROU plan, Port
budgets, the sending side needs 163 ps (a scan flop's clock to output and one
buffer) and the receiving side 84 ps, so their margins are 145.9 ps and
224.9 ps. The longest wire, about 270 um across the corner of the L, needs
368 ps, 100 ps of which is skew between partitions, and leaves 89.1 ps of
the wire's share.

The release port is the exception. It runs from the tracker to the block's
own release pins, and the top's SDC gives 45% (514.3 ps) to shader export
outside the block. The top's wire between the tracker and the pins then has
285.7 ps (25%).

The ECO revision changes only the top. It moves the retire and release pins
to the south edge and raises the raster and ticket budgets at the block's
own ports, but the partitions, their SDC and their budgets are unchanged.

Constraints
-----------

Every port group below is constrained in its partition's SDC by
``set_input_delay`` or ``set_output_delay`` with ``-max 800.0`` (0.70 of the
period) and ``-min 0``, on clock ``clk`` at the mean clock arrival of the
partition's registers (the sign-off command's ``at_mean_arrival clk``). The
constraint column names the port list of the SDC that takes the group. At the
top, a path into or out of a partition is timed against the partition's
timing view, so the top is held to what the partition leaves.

``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` have the
same 70% delays in both partitions but belong to no group, and ``clk`` has
none.

Flat slack
----------

The slack columns come from flat timing over the whole hierarchy, which
reads every level's routed netlist and parasitics from a sign-off run. For
each group and direction it takes the worst setup path of path group ``clk``
through the group's pins at SS in mode ``func``, and the tables give the
worst of the four bank copies. The slack is that of the whole path, so it is
the margin left to both levels and the wire together. Run
``make flat-timing`` and ``make flat-timing-eco`` with ``SIGNOFF_OUT`` set to
the run's output folder, and read ``groups_func_SS.txt`` in each revision's
work folder (``build/flat_timing/cuyo_rou`` and
``build/flat_timing/cuyo_rou_eco`` by default). The file also gives each
copy's slack and the worst path of each group. Flat timing fails when a group
matches no pin or its paths are not timed in path group ``clk``.

The figures below are from the outputs of sign-off run signoff-6, for both
revisions. The register file has only a typical timing view, which
flat timing reads at SS as well, so every slack here is an estimate.

Epoch bank
~~~~~~~~~~

Every row is constrained in ``constraints/epoch_bank.sdc``. The slack is
that of the worst of the four copies, which is ``u_bank3`` in every group
but waiter free (``u_bank2``) and status (``u_bank0``).

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 9 9 9 19 10 10

   * - group
     - direction
     - other level
     - inside, ps (%)
     - wire, ps (%)
     - other, ps (%)
     - constraint
     - slack, base (ps)
     - slack, ECO (ps)
   * - quad (``quad_valid``, ``quad_index``, ``quad_slot``, ``quad_covered``)
     - in
     - top, ``u_hub``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_input_delay`` on ``hub_inputs``
     - +491.9
     - +491.5
   * - quad credit (``quad_credit``)
     - out
     - top, ``u_hub``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_output_delay`` on ``hub_outputs``
     - +264.1
     - +264.5
   * - result (``result_*``)
     - out
     - top, ``u_join``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_output_delay`` on ``hub_outputs``
     - +392.9
     - +393.2
   * - retire (``retire_*``)
     - in
     - ``u_slot_tracker``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_input_delay`` on ``retire_inputs``
     - +419.4
     - +418.0
   * - wake (``wake_*``)
     - out
     - ``u_slot_tracker``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_output_delay`` on ``wake_outputs``
     - +522.5
     - +520.9
   * - waiter free (``waiter_free``)
     - out
     - top, ``u_hub``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_output_delay`` on ``hub_outputs``
     - +153.4
     - +153.7
   * - hold limit (``cfg_hold_limit``)
     - in
     - top, ``u_reg_core``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_input_delay`` on ``hub_inputs``
     - +556.5
     - +555.9
   * - status (``status_*``)
     - out
     - top, ``u_reg_core``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_output_delay`` on ``hub_outputs``
     - +196.1
     - +196.9

Slot tracker
~~~~~~~~~~~~

Every row is constrained in ``constraints/slot_tracker.sdc``. The release
row is also constrained at the block's own pins in
``constraints/cuyo_rou.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 9 9 9 19 10 10

   * - group
     - direction
     - other level
     - inside, ps (%)
     - wire, ps (%)
     - other, ps (%)
     - constraint
     - slack, base (ps)
     - slack, ECO (ps)
   * - alloc (``alloc_take``)
     - in
     - top, ``u_hub``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_input_delay`` on ``hub_inputs``
     - +577.7
     - +577.2
   * - alloc (``alloc_valid``, ``alloc_slot``)
     - out
     - top, ``u_hub``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_output_delay`` on ``hub_outputs``
     - +361.5
     - +361.7
   * - record (``record_*``)
     - in
     - top, ``u_join``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_input_delay`` on ``hub_inputs``
     - +625.6
     - +625.5
   * - lookup (``lookup_*``)
     - in
     - top, ``u_retire_queue``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_input_delay`` on ``lookup_inputs``
     - +648.6
     - +647.2
   * - entry (``entry_*``)
     - out
     - the four banks
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_output_delay`` on ``entry_outputs``
     - +419.4
     - +418.0
   * - wake (``wake_*``)
     - in
     - the four banks
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_input_delay`` on ``wake_inputs``
     - +522.5
     - +520.9
   * - release (``release_*``)
     - out
     - shader export, outside the block
     - 342.9 (30)
     - 285.7 (25)
     - 514.3 (45)
     - ``set_output_delay`` on ``release_outputs``, and 514.3 ps on
       ``release_outputs`` of the top
     - +274.4
     - +152.4
   * - status (``status_*``)
     - out
     - top, ``u_reg_core``
     - 342.9 (30)
     - 457.1 (40)
     - 342.9 (30)
     - ``set_output_delay`` on ``hub_outputs``
     - +262.2
     - +261.9

Groups with little slack
------------------------

The bank's waiter free and status outputs have the least slack, +153.4 ps
in ``u_bank2`` and +196.1 ps in ``u_bank0`` (signoff-6). On both paths the
partition stays well inside its share, but the top's logic after the channel
wire takes more than its 342.9 ps. The split below was read from the base
revision's worst path of each group in run signoff-3, when these paths ran
from ``u_bank3`` at +72.2 ps and +75.9 ps; signoff-6's top was placed anew
and its paths were not split again.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - part of the path (ps)
     - waiter free
     - status
     - share
   * - register to partition pin, in ``u_bank3``
     - 173.0
     - 210.9
     - 342.9
   * - channel wire and the top's logic
     - 784.8
     - 749.7
     - 800.0
   * - end register
     - ``u_hub`` ``raster_ready``, after the credit sum
     - ``u_reg_core`` ``hold_cycles``, after the hold counter's increment
     -

The banks' registers are also clocked later than the top's end registers
(in signoff-3 about 56 ps: 288.3 ps against 232.5 ps of insertion delay; in
signoff-6 the levels' mean arrivals are 255.0 ps at the top and 273.4 to
283.6 ps in the banks), and the path loses that too. No check fails on the top's share, because the top is held only to
what the partition's timing view leaves, not to 30% of the period. If you change the hub's credit logic or the
register core's counters, run flat timing again.

The ECO's slacks differ from the base's only on paths through the top's
changed wiring. The release group loses the most, from +274.4 ps to
+152.4 ps, because its pins move to the south edge and its wire grows. The
design's worst flat path, at +51.2 ps in both revisions (signoff-6), lies
inside the tracker and crosses no partition pin.

Only setup at SS in mode ``func`` is split by group. Hold at FF and mode
``shift`` are timed by flat timing as a whole, not group by group.

Speed grade 1 GHz
-----------------

The speed grade keeps the split of every crossing: 70% of the period outside
each partition port, which at 1.0 ns is 700 ps, shared as 400 ps of channel
wire and 300 ps for the other level, and 300 ps inside the partition (266 ps
after the setup uncertainty). The constraints are the partitions' own SDCs,
sourced by ``constraints/epoch_bank_1ghz.sdc`` and
``constraints/slot_tracker_1ghz.sdc`` with the period at 1,000 ps, so every
budget scales with it. The release port's split at the block's pins becomes
300 ps inside the tracker, 250 ps for the top's wire and 450 ps (45%) for
shader export.

The split was read again from flat paths at 1.0 ns before the grade was
built: on release 1.2's layouts every crossing meets the grade's period
(run record grade-read-1), with the partition well inside its share on
each of the two groups with least slack. The table gives the worst slack of
each group over its copies, flat at SS in mode ``func``, on release 1.2's
layouts at 1.0 ns and on the grade's own (``make flat-timing-1ghz``, file
``groups_func_SS.txt``, from the outputs of run signoff-8).

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 16 16 18

   * - group
     - direction
     - other level
     - release 1.2 at 1.0 ns (ps)
     - 1 GHz grade (ps)
     - worst copy in the grade
   * - bank quad
     - in
     - top, ``u_hub``
     - +348.9
     - +316.5
     - ``u_bank3``
   * - bank quad credit
     - out
     - top, ``u_hub``
     - +121.7
     - +193.1
     - ``u_bank3``
   * - bank result
     - out
     - top, ``u_join``
     - +251.0
     - +208.7
     - ``u_bank2``
   * - bank retire
     - in
     - ``u_slot_tracker``
     - +276.5
     - +343.3
     - ``u_bank3``
   * - bank wake
     - out
     - ``u_slot_tracker``
     - +379.7
     - +405.2
     - ``u_bank3``
   * - bank waiter free
     - out
     - top, ``u_hub``
     - +11.0
     - +140.7
     - ``u_bank2``
   * - bank hold limit
     - in
     - top, ``u_reg_core``
     - +412.2
     - +463.2
     - ``u_bank0``
   * - bank status
     - out
     - top, ``u_reg_core``
     - +53.6
     - +191.4
     - ``u_bank3``
   * - tracker alloc
     - in
     - top, ``u_hub``
     - +434.0
     - +294.3
     -
   * - tracker alloc
     - out
     - top, ``u_hub``
     - +219.0
     - +307.0
     -
   * - tracker record
     - in
     - top, ``u_join``
     - +482.8
     - +448.2
     -
   * - tracker lookup
     - in
     - top, ``u_retire_queue``
     - +505.8
     - +534.7
     -
   * - tracker entry
     - out
     - the four banks
     - +276.5
     - +343.3
     -
   * - tracker wake
     - in
     - the four banks
     - +379.7
     - +405.2
     -
   * - tracker release
     - out
     - shader export, outside the block
     - +195.3
     - +252.0
     -
   * - tracker status
     - out
     - top, ``u_reg_core``
     - +65.7
     - +148.3
     -

The bank's waiter free output, which had least slack on release 1.2's
layouts at 1.0 ns (+11.0 ps into the hub's credit sum), has +140.7 ps in the
grade, whose top was synthesized and repaired for 1.0 ns; that path was not
split into its parts again. No group needs a new split. Hold and mode ``shift`` are timed by flat timing
as a whole, as at 875 MHz.
