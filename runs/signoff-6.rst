Sixth whole sign-off, from a clean checkout: SIGNOFF PASS at every level
=========================================================================

``make signoff`` was run as one command on a fresh clone of commit 90709bd,
with ``build`` linked to an empty folder. It built every level and the ECO
revision, ran the sign-off command on each level one at a time, then the
project's own checks, the hand-off views and their self-test. It took
120 minutes, against 131 for signoff-3.

Changes since signoff-3
-----------------------

* The tracker's per-slot quad bits are declared packed (commit 6ed990e).
  Sign-off's ``rtl`` check had elaborated them as a memory of 512 words with
  1,024 read and 1,024 write ports (run record signoff-3, Size of the
  tracker's RTL netlist). Synthesis gives the same netlist but for the names
  of the 2,048 quad registers: with them renamed, the old netlist equals the
  new one byte for byte, and the equivalence checker proves the two equal,
  register by register on the renamed pair and with registers free on the
  original pair (``tools/logs/tracker_packed_equiv.txt``). The tracker's
  sign-off took 16 minutes instead of 28.
* The register names feed the placer, so the tracker was laid out anew, and
  with its new views the top and the ECO revision too. The banks are the
  same layout as in signoff-3.
* The top's and the ECO's figures in ``runs/signoff.csv`` were renewed on a
  build of commit 6ed990e before this run (commit 90709bd), with the power
  kept at signoff-3's, so that ``record`` compares this run with its own
  layout. That build gave the same DEF of every level as this run.
* The hand-off model check now also times the FF model for hold, the hand-off
  views are keyed on the content of their inputs, and ``make signoff`` runs
  the hand-off self-test.

A first start of this run, on commit c09f6a2, was stopped by hand after the
bank's sign-off (SIGNOFF PASS) to take the packed tracker in. It decided
nothing and is not recorded further.

Items
-----

.. list-table::
   :header-rows: 1

   * - item
     - verdict
     - minutes
   * - build of both partitions, side by side
     - pass
     - 2
   * - build of the top, build of the ECO revision
     - pass, pass
     - 1, 1
   * - sign-off ``epoch_bank``
     - **SIGNOFF PASS**, 29 passed
     - 13
   * - sign-off ``slot_tracker``
     - **SIGNOFF PASS**, 29 passed
     - 16
   * - sign-off ``cuyo_rou``
     - **SIGNOFF PASS**, 30 passed
     - 29
   * - sign-off ``cuyo_rou_eco``
     - **SIGNOFF PASS**, 31 passed
     - 24
   * - floorplan, targets and IR split (base and ECO), ECO budgets, flat
       insertion delay
     - pass
     - 0, 0, 0, 0, 2
   * - flat timing, base and ECO
     - pass
     - 7, 8
   * - scan shift of the bank, the tracker, the top and the ECO netlist
     - pass
     - 1, 1, 7, 8
   * - four-state reset check, hand-off views, hand-off self-test
     - pass
     - 0, 1, 0

The verdict lines::

   SIGNOFF PASS epoch_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slot_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuyo_rou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cuyo_rou_eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
----------

* Floorplan: 31 items passed, scan chains balanced (353 to 354 flops on the
  top's ``clk`` chains). Targets: 9 and 3 passed (channels 11.88 and
  11.34 um, 0% SLVT at every level). IR split: 0.815% on VDD and 0.629% on
  VSS, in both revisions.
* ECO budgets: every raster and ticket port at 571.4 ps in mode ``func`` and
  5,000 ps in mode ``shift``, at SS, TT and FF, 0 failures.
* Flat insertion delay 296.1 ps (at most 595 ps), skew 48.0 ps, the levels'
  mean arrivals within 35.1 ps.
* Flat timing of both revisions: setup +51.2 ps at SS, hold +10.9 ps in mode
  ``func`` and +7.2 ps in mode ``shift`` at FF, no negative slack.
* Scan shift: every chain of every level and of the ECO netlist shifts,
  21,536 flops at the top in 16 chains of 68 to 2,052 flops.
* Four-state reset check: pass.
* Hand-off views of both revisions, read back; the SS model within 1.9 ps
  of the routed top's setup slack and the FF model within 1.5 ps of its hold
  slack on every port group but the resets (+96.6 ps on ``rst_n``, not held
  to the limit). The self-test failed, as it must, on each of its seven
  broken inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - power
     - IR drop
     - die area
   * - ``epoch_bank``
     - +68.0 ps
     - +8.1 ps
     - 19.9 mW
     - 0.158%
     - 8,455 um2
   * - ``slot_tracker``
     - +37.7 ps
     - +10.4 ps
     - 25.5 mW
     - 0.213%
     - 11,852 um2
   * - ``cuyo_rou``
     - +148.5 ps
     - +7.2 ps
     - 107.4 mW
     - VDD 0.611%, VSS 0.416%
     - 72,650 um2
   * - ``cuyo_rou`` ECO
     - +122.0 ps
     - +7.2 ps
     - 107.5 mW
     - VDD 0.611%, VSS 0.416%
     - 72,650 um2

Setup is sign-off's least setup slack over modes and corners, at SS, and
hold its least hold or removal slack, at FF. Of the top's 107.4 mW, 105.2 mW
is the partitions' (4 x 19.93 mW and 25.45 mW, each from its own run, with
1.2 mW for each of the 24 register files, 28.8 mW in all), 0.63 mW the
top's clock tree and 1.63 mW the rest of the top's own logic, at TT on the
testbench's workload (sign-off's power report of the top, summed by
instance). The IR split is 0.815% on VDD and 0.629% on VSS against 2%.
Flat timing gives +51.2 ps of setup at SS and +10.9 ps of hold at FF in mode
func, +7.2 ps in mode shift, and the flat insertion delay is 296.1 ps (the
levels' mean arrivals spread 35.1 ps). The ECO revision adds 85 cells,
moves 21 and resizes 10: 106 of the base's 6,349 cells (1.67%), and its
frozen check finds no change to the clock tree, the logic, the ports or the
outline.

Worst paths
-----------

``epoch_bank``, setup at SS: the reset input under its 70% budget, as in
signoff-2 and signoff-3::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: broadcast_valid$_SDFF_PP0_
                                 0.8000    0.9783 ^ input external delay
                                           1.1610   data arrival time
                                           1.2290   data required time
                                           0.0680   slack (MET)

``epoch_bank``, hold at FF: a retire input straight into its register::

   Startpoint: retire_ticket[2] (input port clocked by clk)
   Endpoint: broadcast_ticket[2]$_DFF_P_
                                           0.1249   data arrival time
                                           0.1167   data required time
                                           0.0081   slack (MET)

``slot_tracker``, setup at SS: the reset input, now +37.7 ps against
signoff-3's +28.7 ps on the same kind of path::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: wake_valid_q[3]$_SDFF_PP0_
                                 0.8000    0.9861 ^ input external delay
                                           1.1993   data arrival time
                                           1.2369   data required time
                                           0.0376   slack (MET)

``slot_tracker``, hold at FF: a record data input into its register::

   Startpoint: record_data[80] (input port clocked by clk)
   Endpoint: record_data_q[80]$_DFFE_PP_
                                           0.1316   data arrival time
                                           0.1213   data required time
                                           0.0104   slack (MET)

``cuyo_rou``, setup at SS: the same path class as in signoff-3, from a
bank's waiter-free output through the hub's credit sum (six FAx1) into
``raster_ready``, now from ``u_bank2`` instead of ``u_bank3``::

   u_bank2/clk (epoch_bank)                                   0.1237
   u_bank2/waiter_free[0] (epoch_bank)              0.3194    0.4431
   ... six FAx1 of the hub's credit sum ...
   u_hub.raster_ready$_SDFF_PP0_/D                            1.1589
   data required time                                         1.3073
   slack (MET)                                                0.1485

The data arrives 93 ps earlier than in signoff-3 (1.1589 against 1.2516 ns).
The top was placed anew around the tracker's new views, and the hub's credit
logic now sits nearer the banks' outputs. This run does not separate how much
of the gain is placement and how much the tracker's views.

``cuyo_rou``, hold at FF: the least figure is a removal check in mode shift,
where ``test_mode`` passes ``s_axi_aresetn`` straight to the bus reset
synchronizer::

   Startpoint: s_axi_aresetn (input port clocked by s_axi_aclk)
   Endpoint: u_reset.u_bus_sync.stage1$_DFF_PN0_
             (removal check against rising-edge clock s_axi_aclk)
                                 0.0000    0.0434 ^ input external delay
        0.0132    0.0573 ^ input106/Y (BUFx2_ASAP7_75t_R)
        0.0126    0.0699 ^ hold1040/Y (BUFx2_ASAP7_75t_R)
        0.0155    0.0854 ^ load_slew882/Y (BUFx2_ASAP7_75t_R)
                                           0.0889   data arrival time
                                           0.0817   data required time
                                           0.0072   slack (MET)

It was +11.9 ps in signoff-3 (to ``stage2``, with a BUFx4 hold buffer of
17.8 ps where this layout's repair chose a BUFx2 of 12.6 ps). Hold repair
stops once a path meets the flow's margin, so the path keeps 7.2 ps. This is
below signoff-2's +11.6 ps. It is a test-mode path only, and in mode func the
least hold slack is +13.7 ps (``spare_centre_flop_2`` to
``spare_centre_flop_3``, a scan hop between two spare flops).

``cuyo_rou`` ECO: the same hold and removal paths (+13.5 and +7.2 ps). Its
least setup figure is the output ``release_slot[3]``, which the ECO moves to
the south edge, at +122.0 ps under its budget; its register-to-register
setup is the same credit-sum path at +148.9 ps.

Flat timing's worst setup path, +51.2 ps, lies inside the tracker
(``u_state.free[160]`` to ``queue_slot[0][2]``). In signoff-3 it was inside
the tracker too (``release_slot[3]`` to ``u_state.held[264]``, +63.1 ps).
The tracker was laid out anew in this run: its inner paths lost up to 12 ps,
while its least slack, on the reset input, gained 9 ps. The tracker's own
sign-off lists only its least paths, so this record does not compare the
inner path between the tracker's own run and flat timing. The worst
partition port group in flat timing is the bank's waiter-free outputs at
+153.4 ps.

Against signoff-2's margins, setup is the same or better at every level. Hold
is the same or better in the partitions, and lower at the top and in the ECO
(+7.2 against +11.6 ps) on the test-mode removal path read above.

Record
------

``runs/signoff.csv`` was renewed from this run's build with ``--record`` and
``--only size,placement,routing,power,slack,exceptions,constrained``, one
level at a time. Checked again with ``record`` added and without
``--record``, it passed 13 of 13 items for the tracker and 14 of 14 for the
top.

Not checked
-----------

* The top's DRC ran on 150 of its 750 windows, as the command draws them.
* The register file has a typical-only timing view, so every slack that
  rests on it is an estimate.
* The ECO's 50% budgets are judged by ``make check-eco-budgets``, not by
  sign-off's ``sdc`` check (the ``eco_budgets`` tool item).
* ``patience = 6`` stays in the tracker's configuration. With the rtl check
  short it may no longer be needed, but no run tried it without.
