Cuyo-ROU design review
======================

This table is brought up to date with every change of architecture, and each
such change gets the same review. The plan was read, apart from its writing,
against the requirements, once for normal operation, once for limits,
errors and mode changes, and once for the budgets, and only faults that could
be shown with a concrete case were kept. Findings R1 to R9 come from that
review, and C1 to C3 from a second reading of the plan. Every fix is carried
in Cuyo-ROU plan and Cuyo-ROU interface.

A serious finding breaks the function or a target. A minor one puts a bound,
a check or the layout at risk.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - A retire of ticket 7 at index I reaches its bank's retire register at
       the edge at which a stamp's quad at I enters the quad register. The
       retire's table write lands on the edge of the quad's table read,
       which returns the old count 7. The quad compared only broadcasts after
       its read, so it missed the broadcast of 8, waited for 8 and was never
       woken.
     - serious
     - A quad compares every broadcast whose table write lands on or after
       its own read edge, starting in the quad register (Cuyo-ROU plan,
       Ordering rules).
     - bank pipeline Murphi model (passes, and fails with the window one
       cycle late), and the testbench run order, which sweeps a retire from
       8 cycles before to 8 after a stamp at one index
   * - R2
     - Every stamp used the release port, which takes one slot per cycle. At
       one stamp per cycle the port had no idle cycle, so two wakes in one
       cycle left a backlog that never drained and retire to release grew
       past 11 cycles.
     - serious
     - A stamp whose quads are all ready at the join is released by its
       ticket and never uses the release port.
     - testbench sustained-workload run (both throughputs and the worst
       retire-to-release latency), and the run in which four wakes complete
       four slots in one cycle
   * - R3
     - A bank core of 62 by 108 um at 50% left 2,224 um2 for about 20,000
       cells once the macros were placed. The waiter array alone needs 2,784
       scan flops (about 1,015 um2).
     - serious
     - The bank core is sized from its flop count, and the L is redrawn at
       276 by 240 um (Cuyo-ROU plan, Outlines).
     - first synthesis and placement of ``epoch_bank``, with utilization
       measured by the floorplan check in CI and the sign-off placement check
   * - R4
     - Both clocks of every macro ran ungated. At 1.345 pJ per clock
       transition each macro drew about 5.2 mW in Liberty, and with the
       1.2 mW that sign-off adds the 24 macros came to about 154 mW against
       a plan of 28.8 mW, so the grid was sized five times too small.
     - serious
     - Each macro port's clock is gated by its enable through
       ``rou_clock_gate``, and the grid is sized for the Liberty power plus
       1.2 mW at the workload's activity (Cuyo-ROU plan, Power).
     - sign-off power and IR checks at each level, with the macro power in
       the run record
   * - R5
     - A relay register was allowed on the record and wake paths, and the
       ECO kept the same spare cycle. Both together put the release at edge
       12, past the bound of 11.
     - minor
     - The cross-corner paths (about 270 um at most) close in one cycle with
       buffers, so there is no relay, and the spare cycle is kept for the
       ECO (Cuyo-ROU plan, Port budgets).
     - sign-off setup at SS on the partition-to-partition paths, the flat
       timing script, and the testbench's latency checks
   * - R6
     - The wrap hold can't be reached at its limit of 255. The waiter credits
       keep at most ``WAITERS`` plus one (at most 129) outstanding at one
       index, so no test through the ports drove the hold, the replay or the
       skewed join.
     - minor
     - The limit is the register field ``HOLD_LIMIT`` (255 at reset), the
       specification says that the hold is unreachable at 255, and the
       testbench lowers the limit.
     - testbench run hold (limits 1 to 3 with hot-spot traffic), and the
       bank pipeline Murphi model with limits of 1 to 3 (passes)
   * - R7
     - A shader export that is not reset with ``rst_n`` keeps sending
       retires into the reset block and then receives 8 fresh credits, so it
       can hold up to 16 credits for an 8-entry queue.
     - minor
     - ``rst_n`` also resets the sender's credit count, no retire is sent
       while it is low, and the credits come back at a fixed time after it
       rises (Cuyo-ROU interface, Retire and credits).
     - testbench reset runs that check the sender's credits and the retire
       queue after each reset, alone and in mid-traffic
   * - R8
     - The macros stood R0 in a bank's west column and MY in its east
       column, which turned every pin toward the bank's edge.
     - minor
     - MY against the west edge and R0 against the east edge, so the pins
       face the logic (Cuyo-ROU plan, Macros).
     - macro orientation in the floorplan check in CI
   * - R9
     - A quad made ready by a broadcast in its insert cycle went through the
       join and the tracker and was released at edge 11, exactly at the
       bound, so any added stage would break it.
     - minor
     - Such a quad reports ready in its result and its ticket, so its stamp
       is released by its ticket at edge 8.
     - testbench run in which a stamp and the retire that frees it arrive
       together, with the latency checked
   * - C1
     - Nothing cleared the issue and retire tables, so a core reset in
       mid-traffic, or random contents at power-up, left indices whose quads
       wait for a count that never comes.
     - serious
     - Each bank clears its tables after every core reset, and
       ``raster_ready`` stays low until every bank is ready (Cuyo-ROU
       interface, Table clear).
     - testbench core-reset runs, from a random start state and in
       mid-traffic
   * - C2
     - A retire left over from before a core reset is accepted for a new
       stamp that was given the same slot after the reset, which breaks
       primitive order.
     - serious
     - A core reset cancels every slot held by shader export, which never
       retires a slot that it received before the reset (Cuyo-ROU interface,
       Core reset in mid-traffic). The block can't tell an old retire from a
       new one, so the rule is part of the interface.
     - testbench reset runs, whose shader-export model drops its slots at
       each core reset
   * - C3
     - Retires come one per cycle, and each can complete a slot in each of
       the four banks. The release port takes one slot per cycle, so
       releases queue behind as many releasable slots as there are: four
       retires on consecutive edges, each completing four slots, give
       releases 10 to 22 cycles after their retires.
     - minor
     - No design change, because one release per cycle matches the stamp
       rate. The bound is stated for a release with none ahead of it, and a
       release waits one cycle for each release ahead of it, with no bound
       below the number of slots (Cuyo-ROU interface, Release).
     - testbench run in which four wakes complete four slots in one cycle,
       whose latency check allows one cycle per release ahead

The review also worked the waiters filling with stamps in flight, all 512
slots in use, retires of free, unticketed and unreleased slots, a hash key
write with live slots, the register crossing under either reset in each
cycle of its handshake, and the change from scan shift to functional mode.
It found no fault there beyond what the specification had to settle.

Change request A1
-----------------

Stepping A1 adds ``CTRL.ERROR_STOP`` in metal alone (Cuyo-ROU interface,
Error stop). Its change request was read against the requirements and the
released design of release 1.1, for ordinary operation, limits and mode
changes, and budgets. Findings A1-1 to A1-4 come from that reading, and each
fix is carried in Cuyo-ROU interface and in A1's testbench, which is the A0
testbench with a patch (``eco/a1/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - A1-1
     - A first draft bounded the stop at 4 cycles after the rejected
       retire's transfer edge *n*. A0's own pipeline sets ``ERROR_LAST[31]``
       at *n* + 4 (tracker lookup, error check, tracker status, register
       file), so ``raster_ready`` can first be sampled low at *n* + 6,
       whatever the change does.
     - serious
     - The bound counts from the edge at which ``ERROR_LAST[31]`` becomes 1,
       and ``raster_ready`` is low from the second edge after it. The
       specification gives the exact edges from the retire: a stamp can
       still transfer at *n* + 5, and ``raster_ready`` is sampled low from
       *n* + 6 (Cuyo-ROU interface, Error stop).
     - testbench run ``error_stop``: a rejected retire with ``ERROR_STOP`` at
       1 is high at every edge to *n* + 5 and low from *n* + 6, a stamp goes
       in at *n* + 5, and the rise after the clear and after a write of 0 is
       checked; with ``ERROR_STOP`` at 0 the same retire leaves it high
   * - A1-2
     - The clearing write to ``ERROR_LAST`` wins over an event in the same
       cycle. A retire rejected at that edge never sets ``ERROR_LAST[31]``,
       so ingress never stops for it, against the draft's promise.
     - serious
     - The specification states that such a retire is not recorded and not
       stopped for, as A0 does not record it. ``ERROR_COUNT`` counts it, as
       in A0, because the write clears ``ERROR_LAST`` alone. The first issue
       of the change request said "neither recorded nor counted", which
       would have changed A0's count against its rule of equal behaviour.
       The corrected change request (Function, the correction to the clear
       at the edge of a rejected retire) takes the specification's choice:
       not recorded, counted in ``ERROR_COUNT``.
     - testbench run ``error_stop``: the clear is swept across the retire's
       record edge from three edges before to three after, and the bench
       checks that a record at or before the clear is lost and one after it
       stops ingress two edges later
   * - A1-3
     - The draft promised A1 equal to A0 at every port with ``ERROR_STOP`` at
       0, and also changed ``ID``, so the first read of offset 0 differs.
     - serious
     - The rule excepts the value read from ``ID``.
     - the eleven A0 runs of the testbench on A1's RTL and on both A1
       netlists (sign-off's bench and gatesim checks), with A0's expected
       values but for ``ID`` and ``CTRL[2]``, and the read of ``ID`` in runs
       ``registers`` and ``error_stop``
   * - A1-4
     - The draft asked that mutants on the new logic be caught, but
       sign-off draws its mutants from the whole RTL, and the project writes
       no mutant check of its own.
     - minor
     - Acceptance is sign-off's mutant check passing on A1's RTL, with a
       directed case for each new term.
     - sign-off's mutant check of ``cuyo_rou_a1`` and ``cuyo_rou_eco_a1``; the
       run ``error_stop`` also failed on each of ten hand-made wrong variants
       of the A1 RTL (stop not gated, one edge late, no read-back, reset
       value 1, lost reset, a record that wins over the clear, the old
       ``ID``, and others)

The reading also worked the spare flop without reset or enable (built from
spare NAND2, NOR2 and INV cells fed from its QN), the spare count of the
corner group, the timing of ``raster_ready`` and of the gate on the ingress
enable, hold in shift mode, and the frozen, rtl and equiv checks, and found
no fault there. The metal-only change then needed two things that the
reading did not foresee: the corner group holds too few NOR2 cells for the
whole function, so the next state of ``ERROR_STOP`` lies in the centre group
130 um away, behind spare buffers that keep the slew within its limit; and
the router moved a wire of an untouched net until every untouched net was
held as special wiring (``eco/a1/README.rst``).

Speed grade 1 GHz
-----------------

The speed grade builds the base revision with A1's function again for a
1.0 ns core clock (Cuyo-ROU speed grade: 1 GHz; plan, Speed grade 1 GHz).
Its plan was read against the requirements and the released design of
release 1.2, for ordinary operation at 1 GHz, for limits and mode changes,
and for budgets together. Findings G-1 to G-5 come from that reading, and
the plan carries each fix. The covering runs are the grade's configurations
in the whole sign-off run signoff-8 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - G-1
     - The worst flat path of release 1.2 runs inside the tracker from
       ``u_state.free[160]`` to ``queue_slot[0][2]``, +51.2 ps at 875 MHz and
       -91.7 ps at 1.0 ns (run record grade-read-1). ``queue_slot[0]``
       drives ``alloc_slot``, so it is a port register, which sign-off's
       clock check holds within 50 ps of the mean arrival at 1.0 ns. Useful
       skew can't recover 91.7 ps there, nor 80.4 ps on the release pick,
       which starts at the release port register.
     - serious
     - Skew stays within the port-register window and the levels' arrival
       spread, not only the 595 ps insertion bound. Both paths close by
       faster cells and timing-driven placement: SLVT in synthesis and in
       the placement and clock-tree repairs.
     - flat timing of the grade at SS (``make flat-timing-1ghz``) with the
       paths sorted by kind (``make flat-kinds-1ghz``), the flat insertion
       delay (``make check-flat-clock-1ghz``), and sign-off's clocks check
       of each grade level, in run signoff-8
   * - G-2
     - Release 1.2's hold slacks are +7.2 to +10.9 ps after repair to a
       10 ps margin. An SLVT scan flop is about 11 to 12 ps faster from clock
       to output at FF, so a setup-critical flop swapped on a routed database
       breaks hold by a few ps, and so do the register file's inputs, which
       ask 50 ps of hold.
     - serious
     - Threshold voltage is assigned in synthesis and in the repairs of
       placement and clock tree, and hold is repaired after it at FF, with
       the scan enable free so that both modes' paths are repaired. Swaps on
       a routed database are kept for the last paths, each round followed by
       hold at FF in both modes; the grade met its clock without any (run
       record grade-1).
     - hold at FF in modes ``func`` and ``shift`` in each grade level's
       sign-off and in the grade's flat timing, run signoff-8
   * - G-3
     - A first draft let utilization rise with sizing and only reported it,
       while the specification's 50% and 54% stand. From release 1.2's
       50.9% and 55.2%, the floorplan check's 3 points leave a bank about
       169 um2 and the tracker about 205 um2.
     - serious
     - The utilization targets stand as at release 1.2, judged by the same
       check. Threshold voltage, which costs no area, is spent first, and
       repair gives area back off the critical paths. Each grade level keeps
       release 1.2's core.
     - the floorplan check of each grade level (``make
       check-floorplan-1ghz``), with utilization and cell area beside release
       1.2's, run signoff-8
   * - G-4
     - A first draft kept "the testbench" unchanged, but A0's bench checks
       ``ID`` against 0x524F5501 and fails on A1's RTL, and the bench takes
       its period from the design description, which gave 1.142857 ns, so
       the workload that sets power would run at 875 MHz.
     - minor
     - The grade runs A1's patched bench, and its design descriptions give
       ``clk`` at 1.0 ns.
     - the bench and power checks of the three grade configurations, whose
       design descriptions give 1.0 ns, in run signoff-8 and in CI
   * - G-5
     - A first draft set 1.0 ns in mode ``func`` only. The layout flow runs
       in the layout mode, whose period came from the same branch as the
       1,142.857 ps, so placement, clock-tree and routing repair would aim
       142.9 ps too loose and sign-off would be the first to see the gap.
     - minor
     - The grade's constraints set the period before the level's own SDC
       reads it, so the layout mode and ``func`` both get 1.0 ns.
     - the router's timing at each stage of the grade against sign-off's at
       the end (run record grade-1)

Stepping B0
-----------

Stepping B0 adds register clock gating to the partitions for power, with A1's
function, clock and ports (Cuyo-ROU stepping B0: register clock gating; plan,
Stepping B0). Its plan was read against the requirements, the released design
of release 1.3 and its sign-off outputs, for ordinary operation, for reset,
limits and mode changes, and for budgets together. Findings B0-1 to B0-5 come
from that reading, and the plan carries each fix. The covering runs are B0's
configurations in the whole sign-off run signoff-11 and the run records
power-read-1 and b0-1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - B0-1
     - A first draft enabled each tracker slot group only on its slot
       events. ``free`` is set by reset and by a retire, and ``held`` is
       cleared by reset. Sign-off runs every bench run on the netlists from
       random start states, and the workload never uses slots 256 to 511,
       so their gates would never open and a slot could start with ``held``
       set and no quads, and release a stamp that was never ticketed.
       Without retire in the enable, ``free`` never returns. The reset port
       itself in the enable would cost about 65 ps on paths with 37 to 41
       ps of slack.
     - serious
     - Each enable is the OR of every condition under which a flop of its
       group can change, retire included. The reset term is a copy of
       ``rst_n`` registered inside the tracker, which keeps the gates open
       through reset and for one edge after it.
     - the bench on B0's netlists from three random starts and from all
       ones (gatesim), the four-state reset check (``xcheck-b0``), and the
       run ``all_slots_after_reset``, which resets with every slot live and
       every waiter in use and then uses all 512 slots; run signoff-11
   * - B0-2
     - The tracker's push and release are one-hot picks over 512 slots,
       made in the cycle that they act, on its tightest paths. An enable has
       about 65 ps less than a D pin, so an exact enable fails, and
       registering the pick lets the next pick take the same slot.
     - serious
     - A group is opened while it holds a release request, and for the
       first two groups with a free slot and the group of a retiring slot,
       found from the free bitmap and registered a cycle ahead. The enables
       were timed at placement before the groups were fixed.
     - the gating checks in the tracker's sign-off and in B0's flat timing
       at SS in ``func``, and the enable slack at placement, after the tree
       and routed (``make b0-gating-slot_tracker``, run record b0-1); run
       signoff-11
   * - B0-3
     - With 128 waiters the array holds 3,712 flops, of which 3,584 are
       payload, and 3,537 AO32x1 cells drive payload D pins. Gating takes
       the bank from 50.9% to about 46% in release 1.2's outline, below the
       floorplan check, so the outline can't stand.
     - serious
     - The bank's outline is derived again at 50% from B0's synthesis,
       with its pin groups on the same edges in the same order, and the top's
       L is rebuilt around it. The tracker keeps its outline and pins.
       ``[frozen]`` keeps the ports and the pin order of every level, and the
       tracker's pins and outline. Never padded.
     - the floorplan check of each B0 level (``make check-floorplan-b0``),
       ``frozen`` in each B0 configuration, and the channel check of B0's
       top (``make check-targets-b0``); run signoff-11
   * - B0-4
     - ICGx1 reaches sign-off's 60 ps clock-pin slew at about 6.5 fF, 10
       to 13 flops, while a group of 28 flops presents about 13 fF. The
       clocks check would fail, or the tree builder would buffer behind each
       gate and move the gate's clock earlier still.
     - serious
     - Each gate drives 28 flops (one waiter entry, or four tracker slots)
       through the four-drive ICG, chosen in the wrapper (``DRIVE`` = 4).
     - sign-off's clocks check at each B0 level, with the clock-pin slew in
       the run record b0-1; run signoff-11
   * - B0-5
     - The plan said that a waiter entry loads only when a quad has to
       wait, but the RTL writes the free entry that the insert pointer names
       in every cycle, and only ``entry_valid`` waits for the late insert
       decision. Gating on that decision would put 128 enables on the late
       path for no saving.
     - minor
     - The waiter payload's enable is ``target & ~entry_valid``.
     - the gating checks in the bank's sign-off, and the run
       ``same_cycle_wake`` (chained behind ``free_pick`` with ``+gating``)
       on B0's RTL and netlists; run signoff-11
