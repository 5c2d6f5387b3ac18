Run drc-review-1: further DRC windows of every level of release 1.3
===================================================================

The sign-off command's ``drc`` check runs the flow's KLayout deck on a draw
of windows of 10 um: 150 of the top's 750, and 36 of a partition's (96 in a
bank, 132 in the tracker). Its ``--seed`` option draws other windows, for a
review. This review ran the check again on the layouts of run signoff-10
(clean clone of commit f3d530a, its build unchanged after the run), with
other seeds, one configuration and seed to each run, each with its own
``--out``, at 4 threads, three runs side by side::

   signoff run signoff/NAME.toml --only drc --seed N --out build/review/drc_NAME_sN -j 4

Every run passed: 0 violations, and the GDS held every wire, via, pin and
cell of the database. The markers in the rules that stock blocks break too
are counted, not judged, by the check.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - configuration
     - seeds
     - windows per draw
     - violations
     - stock markers
   * - ``cuyo_rou_1ghz``
     - 1, 2, 3
     - 150 of 750
     - 0, 0, 0
     - 54,568; 55,336; 59,114
   * - ``cuyo_rou_a1``
     - 1, 2
     - 150 of 750
     - 0, 0
     - 54,034; 54,931
   * - ``cuyo_rou_eco_a1``
     - 1, 2
     - 150 of 750
     - 0, 0
     - 54,252; 54,552
   * - ``cuyo_rou``
     - 1
     - 150 of 750
     - 0
     - 54,015
   * - ``cuyo_rou_eco``
     - 1
     - 150 of 750
     - 0
     - 54,214
   * - ``epoch_bank``
     - 1, 2
     - 36 of 96
     - 0, 0
     - 21,071; 20,916
   * - ``slot_tracker``
     - 1, 2
     - 36 of 132
     - 0, 0
     - 25,092; 23,196
   * - ``epoch_bank_1ghz``
     - 1, 2
     - 36 of 96
     - 0, 0
     - 21,581; 21,397
   * - ``slot_tracker_1ghz``
     - 1, 2
     - 36 of 132
     - 0, 0
     - 25,316; 23,420

With the draw of signoff-10 itself, the grade's top has been checked on four
draws of 150 windows, A1's two tops on three each, A0's on two each, and
each partition on three draws of 36. Draws can repeat windows, and the
windows that they cover together were not counted, so this review does not
show the whole die clean. A top run took 20 to 22 minutes, a partition run
6 to 7.

A whole-die run of the flow's deck outside the sign-off command, on the
grade's merged top GDS with 8 threads, was stopped after 60 minutes at the
rule on line 186 of its 561, holding 10.9 GB; it would not fit beside a
sign-off run, and its markers would have included the stock rules unjudged.
