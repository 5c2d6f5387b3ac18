Run power-read-1: release 1.2's power by register group, for clock gates in stepping B0
=======================================================================================

Stepping B0 must take each level to at most 90% of release 1.2's power at TT
on the workload, which is 17.94 mW in a bank, 22.90 mW in the tracker and
96.70 mW at the top. This read splits release 1.2's power per level and per
register group, measures how often each group loads, and estimates what clock
gates would save after their own cost, to decide which groups get gates.

It reads the sign-off outputs of run signoff-10 (clean sign-off of commit
f3d530a) for ``epoch_bank``, ``slot_tracker`` and the base revision's A1 top
``cuyo_rou_a1``: the power of each instance at TT on the workload
(``power/instances.tsv``), the toggle activity that the power run applied
(``activity/activity.tcl``), the final netlist, the TT parasitics of the clock
nets and ``report.json``. Pin capacitances and internal power tables come from
the libraries that the power run read, with the flop (``SDFHx1``) and the
clock gate (``ICGx1``) from the kit's TT RVT sequential Liberty. Every table
below is the output of one command, which you run on signoff-10's build
folder::

   python3 scripts/power_groups.py build/signoff

The script reports its progress on stderr and stops if a level's parts do not
add up to its report's total. It ran in 6 s on one thread.

The workload is the top testbench's run ``workload`` with seed 1. It takes
3,163 cycles of ``clk`` at 1.1429 ns and brings 2,650 stamps in and retires
them, with at most 150 live, 72 port releases and 11 register accesses. Its
activity covers the whole run of 3,612.657 ns, reset and drain included. The
bank's activity is that of ``u_bank0``, and the top's report counts every bank
with it. Stamps use slots 0 to 255 of the tracker only. The power check's
items and notes in each ``report.json``::

   epoch_bank: 19.93 mW on the run test=workload, mode func, corner TT
   slot_tracker: 25.45 mW on the run test=workload, mode func, corner TT
   cuyo_rou_a1: 107.4 mW on the run test=workload, mode func, corner TT
   activity comes from a run without cell delays, so glitch power is left out
   the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   each epoch_bank counts with the 19.93 mW of its own run
   each slot_tracker counts with the 25.45 mW of its own run

Power per level
---------------

The parts add up to each report's total to within 1 uW. The top's column holds
its own cells, 2.261 mW, and the partitions at their own runs (four banks at
19.935 mW and the tracker at 25.450 mW).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - bank (mW)
     - tracker (mW)
     - top (mW)
   * - register files, Liberty
     - 7.387
     - 7.925
     - 0.000
   * - register files, fixed 1.2 mW each
     - 4.800
     - 9.600
     - 0.000
   * - flops of the register groups
     - 4.386
     - 4.283
     - 1.216
   * - next-state logic of the groups
     - 0.261
     - 0.355
     - 0.216
   * - clock tree
     - 1.928
     - 1.836
     - 0.635
   * - other logic
     - 0.654
     - 0.412
     - 0.192
   * - leakage, register files
     - 0.516
     - 1.031
     - 0.000
   * - leakage, cells
     - 0.003
     - 0.007
     - 0.002
   * - sum of the parts
     - 19.935
     - 25.450
     - 2.261
   * - partitions, at their own runs
     - 
     - 
     - 105.189
   * - report's total
     - 19.935
     - 25.450
     - 107.450

The register files are the largest part, with 12.19 of 19.94 mW in a bank and
17.53 of 25.45 mW in the tracker. Sign-off adds 1.2 mW to each
(``[power.macro_mw]`` of the limits), and their Liberty leakage of 0.129 mW
each is nearly all of the leakage. The tracker's rows 2 and 3 hold slots 256
to 511, which the workload never uses, so their four macros have no dynamic
power but still carry 5.3 mW. A clock gate on the flops does not touch this
part. Flops take 4.39 mW in a bank, 4.28 mW in the tracker and 1.22 mW in the
top's own cells, and the clock tree 1.93, 1.84 and 0.64 mW.

A group's next-state logic is every cell whose loads are all D pins of the
group's flops or more of the group's logic, found by walking back from the D
pins in the netlist. Logic that feeds several groups, the scan chain's buffers
among it, is counted as other logic.

Register groups
---------------

A group's load rate is the toggle rate of its flops' QN outputs over the
clock, that is the share of cycles in which a flop of the group changes,
averaged over the group. The D column is the same for the D pins. The clock
pins column is the flop count times 1.210 fJ per cycle (next section) times
the clock.

.. list-table::
   :header-rows: 1
   :widths: 37 7 10 11 11 12 12

   * - group
     - flops
     - flops (mW)
     - clock pins, estimate (mW)
     - next-state logic (mW)
     - Q changes per cycle
     - D changes per cycle
   * - bank: waiter payload (entry_index, entry_ticket, entry_slot)
     - 3584
     - 3.788
     - 3.798
     - 0.153
     - 0.0016
     - 0.0016
   * - bank: waiter valid bits (entry_valid)
     - 128
     - 0.135
     - 0.136
     - 0.001
     - 0.0003
     - 0.0003
   * - bank: input queue (u_queue)
     - 180
     - 0.194
     - 0.191
     - 0.030
     - 0.0535
     - 0.0535
   * - bank: other bank registers
     - 212
     - 0.269
     - 0.225
     - 0.076
     - 0.1209
     - 0.1209
   * - tracker: slot free bits (free)
     - 512
     - 0.538
     - 0.542
     - 0.063
     - 0.0036
     - 0.0033
   * - tracker: slot held bits (held)
     - 512
     - 0.541
     - 0.542
     - 0.006
     - 0.0001
     - 0.0001
   * - tracker: slot joined bits (joined)
     - 512
     - 0.538
     - 0.542
     - 0.001
     - 0.0032
     - 0.0032
   * - tracker: slot quad bits (quads)
     - 2048
     - 2.165
     - 2.168
     - 0.033
     - 0.0001
     - 0.0001
   * - tracker: free-slot queue (queue_slot, queue_valid, alloc_valid)
     - 41
     - 0.060
     - 0.043
     - 0.030
     - 0.2858
     - 0.2858
   * - tracker: record and lookup registers
     - 210
     - 0.269
     - 0.222
     - 0.217
     - 0.1584
     - 0.1584
   * - tracker: wake registers (wake_valid_q, wake_slot_q, wake_lines_q)
     - 136
     - 0.151
     - 0.144
     - 0.003
     - 0.0101
     - 0.0100
   * - tracker: other tracker registers
     - 21
     - 0.022
     - 0.022
     - 0.002
     - 0.0152
     - 0.0151
   * - top: result queues (u_join.g_result)
     - 372
     - 0.414
     - 0.394
     - 0.058
     - 0.0345
     - 0.0345
   * - top: stamp queue (u_join.u_stamp_queue)
     - 228
     - 0.241
     - 0.241
     - 0.039
     - 0.0435
     - 0.0435
   * - top: slot queue (u_hub.u_slot_queue)
     - 43
     - 0.051
     - 0.046
     - 0.018
     - 0.1267
     - 0.1267
   * - top: register block on clk (u_reg_core)
     - 159
     - 0.168
     - 0.168
     - 0.009
     - 0.0002
     - 0.0002
   * - top: register bus on s_axi_aclk (u_reg_bus)
     - 68
     - 0.036
     - 0.036
     - 0.000
     - 0.0024
     - 0.0024
   * - top: hub registers (u_hub)
     - 105
     - 0.124
     - 0.111
     - 0.038
     - 0.1118
     - 0.1118
   * - top: join registers (u_join)
     - 65
     - 0.077
     - 0.069
     - 0.043
     - 0.0987
     - 0.0987
   * - top: retire queue registers (u_retire_queue)
     - 27
     - 0.034
     - 0.029
     - 0.010
     - 0.1415
     - 0.1415
   * - top: reset synchronizers (u_reset)
     - 11
     - 0.010
     - 0.010
     - 0.000
     - 0.0004
     - 0.0003
   * - top: spare flops
     - 56
     - 0.060
     - 0.059
     - 0.000
     - 0.0000
     - 0.0000

Nearly all flop power is clock-pin power. A waiter payload flop changes in
0.16% of cycles and a slot bit in 0.01% to 0.36%, yet each pays 1.21 fJ in
every cycle. The top's hub, join and retire-queue registers load on every
stamp, and the top's 56 spare flops never change.

Basis of the estimates
----------------------

All savings below are estimates, made from signoff-10's figures with the
following rules. No gate was built or timed.

* A flop's clock pin costs 1.210 fJ per cycle, the median internal power of
  the flops whose D, QN and SI pins never toggle (3,343 in a bank, 2,222 in
  the tracker, 307 at the top). The Liberty table of the ``SDFHx1`` clock pin
  gives 1.209 fJ at the leaf slew. A gated flop pays it only in open cycles.
* A gate (``ICGx1``) costs 0.34 fJ per closed cycle and 1.38 fJ per open cycle
  at a 15 fF load, plus the switching of its gated net in open cycles and 0.81
  fJ per enable edge, all read from the TT Liberty at the level's clock slew.
  Its load is the gated flops' clock pins (0.477 fF each) and their share of
  the leaf wire in signoff-10's parasitics. Enable edges are taken as two per
  run of open cycles.
* The clock tree's buffers (1.919 mW in a bank) are taken to scale with the
  capacitance that the tree drives, its wire and sink pins (2,892 fF in a
  bank). Each gate takes its flops' pins and wire shares off the tree and puts
  2.19 fF and one wire share on. This assumes that clock tree synthesis builds
  a smaller tree for fewer sinks, and it is the least certain rule, so each
  saving is given at the flops alone and with the tree.
* The bank's and the top's gates take enables that exist already, the selects
  of the hold multiplexers. Each tracker gate needs new enable logic, counted
  as four cells at the tracker's mean of 2.14 fJ per output edge.

The gate rule was tried on the register files' own gates against the power
that sign-off gave them. It is within 6% for the bank's gates and for the
tracker's closed and row-1 gates, and 20% high for the tracker's row-0 gates,
so the gate cost is, if anything, overstated. Gates with equal figures are
listed once.

.. list-table::
   :header-rows: 1

   * - level
     - clock slew (ps)
     - flop clock pin, idle flops (fJ per cycle)
     - flop clock pin, Liberty (fJ per cycle)
     - gate closed (fJ per cycle)
     - gate open, 15 fF (fJ per cycle)
     - gate enable edge (fJ)
     - logic, per edge (fJ)
     - clock tree buffers (mW)
     - tree load, wire + pins (fF)
   * - bank
     - 23.4
     - 1.210 (3343)
     - 1.209
     - 0.339
     - 1.381
     - 0.811
     - 1.51
     - 1.919
     - 718 + 2174
   * - tracker
     - 29.9
     - 1.209 (2222)
     - 1.208
     - 0.342
     - 1.384
     - 0.810
     - 2.14
     - 1.825
     - 841 + 2338
   * - top
     - 25.5
     - 1.210 (307)
     - 1.209
     - 0.340
     - 1.382
     - 0.810
     - 1.37
     - 0.635
     - 310 + 589
.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - register file gate
     - open share
     - enable edges per cycle
     - internal, sign-off (uW)
     - internal, model (uW)
   * - bank: ``u_tables.g_half[0].u_issue.u_read_gate.u_icg``
     - 0.426
     - 0.101
     - 0.726
     - 0.747
   * - bank: ``u_tables.g_half[0].u_issue.u_write_gate.u_icg``
     - 0.473
     - 0.101
     - 0.754
     - 0.788
   * - bank: ``u_tables.g_half[0].u_retire.u_write_gate.u_icg``
     - 0.473
     - 0.118
     - 0.759
     - 0.800
   * - bank: ``u_tables.g_half[1].u_issue.u_read_gate.u_icg``
     - 0.310
     - 0.074
     - 0.634
     - 0.624
   * - bank: ``u_tables.g_half[1].u_issue.u_write_gate.u_icg``
     - 0.357
     - 0.074
     - 0.669
     - 0.666
   * - bank: ``u_tables.g_half[1].u_retire.u_write_gate.u_icg``
     - 0.357
     - 0.093
     - 0.676
     - 0.679
   * - tracker: ``u_store.g_row[0].u_lower.u_read_gate.u_icg``
     - 0.692
     - 0.206
     - 0.881
     - 1.058
   * - tracker: ``u_store.g_row[0].u_lower.u_write_gate.u_icg``
     - 0.692
     - 0.193
     - 0.877
     - 1.049
   * - tracker: ``u_store.g_row[1].u_lower.u_read_gate.u_icg``
     - 0.146
     - 0.205
     - 0.546
     - 0.574
   * - tracker: ``u_store.g_row[1].u_lower.u_write_gate.u_icg``
     - 0.146
     - 0.193
     - 0.541
     - 0.565
   * - tracker: ``u_store.g_row[2].u_lower.u_read_gate.u_icg``
     - 0.000
     - 0.000
     - 0.301
     - 0.299

Candidate (a), bank -------------------

One gate per waiter entry holds its 28 payload flops, enabled by
``target[entry] & ~entry_valid[entry]``. The select of that entry's hold
multiplexers was found in the netlist for all 128 entries. Its duty gives an
open share of 0.0078 per entry, and 1.000 summed over the entries, so exactly
one entry is open in each cycle, as the free pointer always targets a free
entry.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - value
   * - gates, flops
     - 128, 3584
   * - entries whose hold select was read
     - 128
   * - open share per gate, mean (sum over gates)
     - 0.00781 (1.000)
   * - flop clock pins saved (mW)
     - 3.768
   * - gates' own power (mW)
     - 0.048
   * - saving at the flops, hold multiplexers kept (mW)
     - 3.720
   * - clock tree saved (mW)
     - 1.268
   * - saving with the tree, hold multiplexers kept (mW)
     - 4.989
   * - hold multiplexers and their inverters removed (mW)
     - 0.153
   * - D pins then following the insert bus (mW)
     - 0.273
   * - saving with the tree, hold multiplexers removed (mW)
     - 4.870

The gates save 3.72 mW at the flops and 4.99 mW with the tree. The hold
multiplexers should stay in the D path. Without them the D pins would follow
the insert bus, which changes in most cycles. At 0.50 fJ per edge (the Liberty
table of the D pin) that costs 0.273 mW, more than the multiplexers' 0.153 mW.

Candidate (b), tracker
----------------------

Each slot's events are read from its own flops. A push and a retire each
change ``free``, a join sets ``joined`` (the next push clears it), a wake
changes one quad bit (the join changes it the other way), and a release clears
``held``. So a slot's pushes per cycle are half its free changes, and its
other events are half the changes of free, joined, held and its quad bits
together. Over all slots this gives 0.919 pushes and 1.835 other events per
cycle (the free bits' changes include those of reset). A group's open share is
the sum over its slots, which is an upper bound, since the activity holds no
cycle-by-cycle data and two events of one cycle are counted twice.

The free-pick candidates were read in two ways. In the pick reading, the
candidate is the one slot that the free pick chooses in each cycle, shared
among the groups by their pushes. In the reading per 32 slots, the candidates
are the lowest free slots of the 16 blocks of 32 slots, which the pick finds
before its final choice. Sixteen gates are then open in every cycle for this
reason alone, eight of them on the first slot of an unused block.

.. list-table::
   :header-rows: 1

   * - gate per, candidates
     - gates
     - open share, slots 0 to 255
     - open share, all slots
     - flop clock pins saved (mW)
     - gates (mW)
     - enable logic (mW)
     - saving at the flops (mW)
     - tree saved (mW)
     - saving with the tree (mW)
   * - 4 slots, pick
     - 128
     - 0.0430
     - 0.0221
     - 3.710
     - 0.066
     - 0.043
     - 3.601
     - 1.120
     - 4.720
   * - 8 slots, pick
     - 64
     - 0.0860
     - 0.0443
     - 3.625
     - 0.068
     - 0.043
     - 3.515
     - 1.206
     - 4.720
   * - 16 slots, pick
     - 32
     - 0.1719
     - 0.0886
     - 3.457
     - 0.101
     - 0.043
     - 3.314
     - 1.249
     - 4.562
   * - 4 slots, per 32 slots
     - 128
     - 0.1530
     - 0.1393
     - 3.265
     - 0.214
     - 0.268
     - 2.783
     - 1.120
     - 3.902
   * - 8 slots, per 32 slots
     - 64
     - 0.3061
     - 0.2787
     - 2.736
     - 0.330
     - 0.268
     - 2.139
     - 1.206
     - 3.344
   * - 16 slots, per 32 slots
     - 32
     - 0.6122
     - 0.5573
     - 1.679
     - 0.584
     - 0.213
     - 0.883
     - 1.249
     - 2.131

Groups of 4 slots are best in both readings. The pick reading puts the free
pick into the gates' enables, and the free pick is the tracker's worst path at
1.0 ns (run record grade-read-1). The per-32 reading takes the candidates
before the final choice and still meets the target at the flops alone, 22.67
mW against 22.90 mW. With 8 or 16 slots per gate it does not (23.31 and 24.57
mW at the flops alone).

Candidate (c), top
------------------

The top's own registers are 1,134 flops (56 of them spares), and its own cells
take 2.261 mW. A queue entry opens on a push to it, and every queue pushes
once per stamp (0.838 per cycle, the duty of ``result_valid``,
``dispatch_valid`` and ``alloc_valid``) into one of 9 or 4 entries. The
counters count only stalls, holds and errors, which the workload never has, so
their share is zero here and will be higher under load. The other written
registers change only on the workload's 11 register accesses, and their share
is the largest change rate of their bits. The pipeline registers load on every
stamp.

.. list-table::
   :header-rows: 1

   * - registers
     - names
     - gates
     - flops
     - open share, mean
     - saving at the flops (mW)
     - tree saved (mW)
     - saving with the tree (mW)
   * - result queues, per entry
     - entries
     - 36
     - 324
     - 0.0931
     - 0.285
     - 0.079
     - 0.364
   * - stamp queue, per entry
     - entries
     - 9
     - 216
     - 0.0931
     - 0.198
     - 0.079
     - 0.277
   * - slot queue, per entry
     - entries
     - 4
     - 36
     - 0.2097
     - 0.025
     - 0.009
     - 0.034
   * - counters of the register block
     - error_count, hold_cycles, stall_cycles
     - 3
     - 80
     - 0.0000
     - 0.084
     - 0.030
     - 0.114
   * - written registers on clk
     - error_kind, error_slot, hash_key, hold_limit, key_written, read_data
     - 6
     - 73
     - 0.0003
     - 0.075
     - 0.024
     - 0.099
   * - written registers on s_axi_aclk
     - access_data, access_word, s_axi_rdata
     - 3
     - 53
     - 0.0030
     - 0.027
     - 0.018
     - 0.046
   * - pipeline registers loaded per stamp
     - dispatch_covered, dispatch_index, dispatch_slot, record_covered, record_index, record_ticket, record_waiting, ticket_slot
     - 8
     - 84
     - 0.8377
     - -0.015
     - 0.024
     - 0.009

Every queue entry, counter and written register pays for its gate, 0.69 mW at
the flops together. The pipeline registers do not (-0.015 mW), and neither
would the hub's credit counters and raster registers, which have no enable and
load in every cycle. The spare flops stay on the tree, ready for metal
changes.

Expected power in B0
--------------------

The table takes candidate (a) with the hold multiplexers kept, the tracker's
gates per 4 slots with a candidate per 32 slots, and the top's gates of every
row that pays. The top is four banks, the tracker and its own cells. Every
figure is an estimate on signoff-10's workload activity at TT.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 (mW)
     - B0, saving at the flops (mW)
     - B0, with the tree (mW)
     - target (mW)
   * - bank
     - 19.935
     - 16.215
     - 14.946
     - 17.941
   * - tracker
     - 25.450
     - 22.667
     - 21.548
     - 22.905
   * - top's own cells
     - 2.261
     - 1.566
     - 1.326
     - 
   * - top
     - 107.450
     - 89.092
     - 82.658
     - 96.705

The top meets its target on the partitions' gates alone, with 4 x 16.215 +
22.667 + 2.261 = 89.79 mW at the flops alone.

Recommendations
---------------

* The bank gets one gate per waiter entry (128 gates) on the 28 payload flops,
  behind the clock-gate wrapper and enabled by ``target & ~entry_valid``. The
  hold multiplexers stay. Both inputs of the enable come from flops, so its
  timing is easy. ``entry_valid`` and the other bank registers stay ungated.
* The tracker gets one gate per 4 slots (128 gates) on their 28 flops. A gate
  is open when its group has a join, a wake, a retire or a release request, or
  holds the lowest free slot of its block of 32. The margin at the flops alone
  is 0.24 mW, so the tracker's figure in B0's first build shows whether the
  smaller tree brings the expected 1.1 mW.
* The top gets one gate per entry of the stamp queue, the result queues and
  the slot queue (49 gates), and one per counter and written register of the
  register block and bus (12 gates). The pipeline registers, the credit
  counters and the spares stay ungated.
* Each gate's SE pin takes ``scan_en``, as in the register files' wrapper, so
  scan shift clocks every flop. B0 rebuilds the clock tree with the gates,
  since the rule that freezes the tree holds only for an ECO.

What was built
--------------

B0 took this read's groups for the bank and the tracker, with three
differences (run record b0-1, plan, Stepping B0):

* The bank's payload loses its hold multiplexers, as the stepping requires,
  and the bank's outline is derived again from the smaller area. The D pins'
  extra switching that this read estimates (0.273 mW against 0.153 mW) is
  inside the measured 15.21 mW.
* The tracker's first draft with a gate and an enable for every four slots
  grew its synthesized area by 4.9%, over its floorplan check. The build has
  two four-slot gates on one eight-slot enable, and its push term opens only
  the first two groups with a free slot and a retiring slot's group, not
  each 32-slot block's lowest free slot. It drew 21.03 mW.
* The top's own registers stay ungated, so the top's RTL stays A1's; the top
  drew 84.16 mW against its 96.70 mW goal on the partitions' gates alone.

Read and not read
-----------------

This read covers signoff-10's instance power, applied activity, final netlist,
TT parasitics of the clock nets and report figures for the bank, the tracker
and the A1 base top, the power run's TT libraries, and the limits'
``[power.macro_mw]``.

Not read or not done:

* No gate was put into the RTL, synthesized, placed, timed or run through
  power, so every saving is an estimate by the rules above.
* Group open shares are upper bounds built from per-pin rates and duties. The
  activity holds no joint data per cycle, so overlaps within a group are not
  removed.
* Only TT and the one workload were read. It has no stall, no slot above 255
  and 11 register accesses. Banks 1 to 3 were not read, since the top counts
  each bank with ``u_bank0``'s activity.
* The ECO revision, the A0 tops and the speed grade were not read.
* Glitch power is left out, as the activity comes from a run without cell
  delays. The register files' power rests on the register file model's Liberty
  and the fixed 1.2 mW, and is an estimate in every level.