Run signoff-8: release 1.2 and the 1 GHz speed grade
=====================================================

One ``make signoff`` on a clean clone of commit 1271019, with ``build``
linked to an empty folder, built every level, the ECO revision, stepping A1
of both revisions and the speed grade, and signed off nine configurations
one whole run at a time at 8 threads. 52 of 53 items passed, in 130
minutes. The one that failed is the ECO revision's A1: the first step of
its mutant check, the reading of the RTL by Yosys, had not finished after
15 minutes and was stopped by sign-off, so ``cuyo_rou_eco_a1`` ended SIGNOFF
FAIL with 31 items passed and ``mutants`` failed. That step reads the same
RTL as the base revision's A1, whose run read it in 28 s in the same
``make signoff``; run by hand afterwards on the same files it finished in
15 s. So this was a hang of that tool run, not a fault of the design or
its configuration. The whole configuration was then signed off again on
the same clean build (below).

An earlier start of this run, on commit 76f8cb3, was stopped after its
builds: its speed grade top differed from the one that had been signed
off while it was built, because the top's synthesis key did not hold the
partition views' content (run record grade-1, The top's synthesis; fixed
in commit 45cd53b).

The verdict lines::

   SIGNOFF PASS epoch_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slot_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cuyo_rou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cuyo_rou_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cuyo_rou_a1: 32 passed; not applicable: antenna, faults
   SIGNOFF FAIL cuyo_rou_eco_a1 (not signed off): 31 passed; failed: mutants; not applicable: antenna, faults
   SIGNOFF PASS epoch_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slot_tracker_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cuyo_rou_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The failed check's message::

   ERROR mutants      0 of 1 items passed, 938 s
           error run: yosys had not finished after 15 minutes (patience = 3 triples every time-out)

The rerun
---------

``signoff run signoff/cuyo_rou_eco_a1.toml --out build/signoff_rerun/cuyo_rou_eco_a1
-j 8`` in the same clone, on the same build, after ``make signoff`` had
ended, passed every check; its mutant check read the RTL and finished in
694 s, and its record check found every figure equal to runs/signoff.csv::

   SIGNOFF PASS cuyo_rou_eco_a1: 32 passed; not applicable: antenna, faults

Release 1.2
-----------

Every figure of the six configurations came back equal to signoff-7's, to
the last digit that sign-off prints: bank +68.0 / +8.1 ps and 19.94 mW,
tracker +37.7 / +10.4 ps and 25.45 mW, A0 top +148.5 / +7.2 ps and 107.45
mW, ECO +122.0 / +7.2 ps and 107.49 mW, A1 top +148.9 / +7.2 ps and 107.45
mW, ECO A1 +121.4 / +7.2 ps and 107.49 mW. Its own checks passed as in
signoff-7: flat timing of all four tops, flat insertion delay, scan shift,
the IR split, the ECO budgets, ``equiv-eco`` and the hand-off views.

The speed grade
---------------

Its builds are byte-equal to those of run record grade-1 (after the top's
second build). Each grade level's figures beside release 1.2's (the base
revision's A1 for the top):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``epoch_bank``: 1.2 / grade
     - ``slot_tracker``: 1.2 / grade
     - top: 1.2 (A1) / grade
   * - setup at SS, mode func (ps)
     - +68.0 / +37.2
     - +37.7 / +29.7
     - +148.9 / +137.4
   * - hold at FF, both modes (ps)
     - +8.1 / +12.5
     - +10.4 / +8.4
     - +7.2 / +9.1 (the removal of ``s_axi_aresetn`` in mode shift)
   * - SLVT and LVT share of cells
     - 0%, 2.0% / 1.4%, 4.3%
     - 0%, 7.5% / 7.5%, 10.3%
     - 0%, 9.1% / 3.7%, 6.8%
   * - cell area (um2), utilization
     - 2,927.5, 50.9% / 2,917.4, 50.6%
     - 3,954.8, 55.2% / 3,988.1, 55.2%
     - 877.8 / 888.9
   * - static IR drop, VDD and VSS
     - 0.158% / 0.161% and 0.174%
     - 0.213% / 0.225% and 0.235%
     - 0.611%, 0.416% / 0.664%, 0.461%
   * - power at TT on the workload
     - 19.94 / 22.12 mW
     - 25.45 / 27.66 mW
     - 107.45 / 118.73 mW (the whole block)

Flat over the whole hierarchy (``make flat-timing-1ghz``, sign-off's
netlists and parasitics, 112,349 cells): setup at SS +59.8 ps in mode func,
hold at FF +12.2 ps in func and +9.1 ps in shift (release 1.2: +51.2, +10.9
and +7.2 ps at 875 MHz). Flat insertion delay at SS 295.0 ps, the levels'
mean arrivals within 29.3 ps (296.1 and 35.1 ps). IR split 0.889% for VDD
and 0.697% for VSS (0.815% and 0.629%). Leakage at SS of the whole block
3.584 mW against 3.328 mW, 3.096 mW of either being the register files'
typical view. Scan shift passed through every chain of the three grade
netlists (the top's 16 chains hold 21,537 flops), and the grade's hand-off
views read back with the SS model within 1.2 ps of the routed top's setup
slack and the FF model within 0.8 ps of its hold slack on every port group
but the resets.

The grade's flat setup paths by kind (``make flat-kinds-1ghz``): none fails.
The least slack is the tracker's release pick (+59.8 ps, ``release_slot[8]``
to ``release_slot[3]``), then inside a bank (+69.4 ps, the waiters' entry
valid into the free pointer) and the tracker's free pick into
``queue_slot[0]`` (+99.6 ps); across the channels the least is the bank's
waiter free into ``raster_ready`` (+140.7 ps).

Setup and hold at every corner and mode
---------------------------------------

Generated by ``scripts/slack_table.py`` from the reports of this run, each
grade level beside its release 1.2 level. The paths are those of the
grade. The overall hold figures above also take the recovery and removal
checks, which these tables leave out.

epoch_bank and epoch_bank_1ghz

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - check
     - epoch_bank (ps)
     - epoch_bank_1ghz (ps)
     - path of epoch_bank_1ghz
   * - setup func/FF
     - +184.0
     - +136.3
     - rst_n to u_waiters.entry_valid[116]$_SDFF_PP0_/D
   * - setup func/SS
     - +68.0
     - +37.2
     - rst_n to arrive_valid$_SDFF_PP0_/D
   * - setup func/TT
     - +145.5
     - +107.1
     - rst_n to arrive_valid$_SDFF_PP0_/D
   * - setup shift/FF
     - +2841.2
     - +2836.3
     - rst_n to u_waiters.entry_valid[116]$_SDFF_PP0_/D
   * - setup shift/SS
     - +2725.1
     - +2737.2
     - rst_n to arrive_valid$_SDFF_PP0_/D
   * - setup shift/TT
     - +2802.7
     - +2807.1
     - rst_n to arrive_valid$_SDFF_PP0_/D
   * - hold func/FF
     - +8.1
     - +12.5
     - u_waiters.entry_index[23][6]$_DFFE_PP_/QN to u_waiters.entry_index[21][5]$_DFFE_PP_/SI
   * - hold func/SS
     - +35.6
     - +29.3
     - rst_n to u_waiters.wake_valid$_SDFF_PP0_/D
   * - hold func/TT
     - +16.9
     - +19.2
     - rst_n to u_waiters.wake_valid$_SDFF_PP0_/D
   * - hold shift/FF
     - +8.1
     - +12.5
     - u_waiters.entry_index[23][6]$_DFFE_PP_/QN to u_waiters.entry_index[21][5]$_DFFE_PP_/SI
   * - hold shift/SS
     - +35.6
     - +29.3
     - rst_n to u_waiters.wake_valid$_SDFF_PP0_/D
   * - hold shift/TT
     - +16.9
     - +19.2
     - rst_n to u_waiters.wake_valid$_SDFF_PP0_/D

slot_tracker and slot_tracker_1ghz

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - check
     - slot_tracker (ps)
     - slot_tracker_1ghz (ps)
     - path of slot_tracker_1ghz
   * - setup func/FF
     - +155.5
     - +122.2
     - rst_n to u_state.free[26]$_SDFF_PP1_/D
   * - setup func/SS
     - +37.7
     - +29.7
     - rst_n to take_q$_SDFF_PP0_/D
   * - setup func/TT
     - +116.3
     - +92.9
     - rst_n to release_slot[0]$_SDFFE_PP1P_/D
   * - setup shift/FF
     - +2812.7
     - +2822.2
     - rst_n to u_state.free[26]$_SDFF_PP1_/D
   * - setup shift/SS
     - +2694.8
     - +2729.7
     - rst_n to take_q$_SDFF_PP0_/D
   * - setup shift/TT
     - +2773.4
     - +2792.9
     - rst_n to release_slot[0]$_SDFFE_PP1P_/D
   * - hold func/FF
     - +10.4
     - +8.4
     - scan_in[3] to u_state.held[493]$_SDFFE_PP0P_/SI
   * - hold func/SS
     - +31.5
     - +25.5
     - record_slot[6] to record_slot_q[6]$_DFFE_PP_/D
   * - hold func/TT
     - +20.0
     - +16.1
     - record_data[82] to record_data_q[82]$_DFFE_PP_/D
   * - hold shift/FF
     - +10.4
     - +8.4
     - scan_in[3] to u_state.held[493]$_SDFFE_PP0P_/SI
   * - hold shift/SS
     - +31.5
     - +25.5
     - record_slot[6] to record_slot_q[6]$_DFFE_PP_/D
   * - hold shift/TT
     - +20.0
     - +16.1
     - record_data[82] to record_data_q[82]$_DFFE_PP_/D

cuyo_rou_a1 and cuyo_rou_1ghz

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - check
     - cuyo_rou_a1 (ps)
     - cuyo_rou_1ghz (ps)
     - path of cuyo_rou_1ghz
   * - setup func/FF
     - +433.6
     - +360.8
     - scan_in[0] to u_bank0/scan_in[0]
   * - setup func/SS
     - +148.9
     - +137.4
     - u_bank2/waiter_free[0] to u_hub.raster_ready$_SDFF_PP0_/D
   * - setup func/TT
     - +350.2
     - +285.1
     - scan_in[7] to u_bank3/scan_in[1]
   * - setup shift/FF
     - +5376.3
     - +5359.8
     - retire_slot[7] to u_retire_queue.retire_slot_q[7]$_DFF_P_/D
   * - setup shift/SS
     - +5282.8
     - +5245.4
     - retire_slot[7] to u_retire_queue.retire_slot_q[7]$_DFF_P_/D
   * - setup shift/TT
     - +5346.2
     - +5322.9
     - retire_slot[7] to u_retire_queue.retire_slot_q[7]$_DFF_P_/D
   * - hold func/FF
     - +13.5
     - +14.1
     - spare_corner_flop_2/QN to spare_corner_flop_3/SI
   * - hold func/SS
     - +44.1
     - +39.3
     - u_hub.offered$_SDFF_PP0_/QN to u_hub.bank_credit[1][3]$_SDFF_PP1_/SI
   * - hold func/TT
     - +26.4
     - +26.1
     - u_hub.offered$_SDFF_PP0_/QN to u_hub.bank_credit[1][3]$_SDFF_PP1_/SI
   * - hold shift/FF
     - +13.5
     - +14.1
     - spare_corner_flop_2/QN to spare_corner_flop_3/SI
   * - hold shift/SS
     - +44.1
     - +39.3
     - u_hub.offered$_SDFF_PP0_/QN to u_hub.bank_credit[1][3]$_SDFF_PP1_/SI
   * - hold shift/TT
     - +26.9
     - +26.1
     - u_hub.offered$_SDFF_PP0_/QN to u_hub.bank_credit[1][3]$_SDFF_PP1_/SI


The record
----------

The record check passed in every configuration of the run that reached it
(``cuyo_rou_eco_a1`` in its rerun), so ``runs/signoff.csv`` was not renewed:
release 1.2's rows are signoff-7's, and the grade's rows are those of the
whole sign-off runs of run record grade-1, which this run matched.
