Cuyo-ROU interface
==================

This page specifies what is seen at the ports and registers of ``cuyo_rou`` and
of its two partitions, ``epoch_bank`` and ``slot_tracker``. It is written so that
you can verify the block from it. Cycle counts refer to rising edges of ``clk``.
An edge at which a handshake is sampled complete is the transfer edge, and the
transfer edge is counted as edge 1.

Two steppings of the design exist. Stepping A0 is release 1.1. Stepping A1
(release 1.2) adds the error stop (see `Error stop`_), a metal-only change of
A0's routed top. Where a row or a paragraph holds for one stepping only, it
names it; everything else holds for both.

Operation
---------

The rasterizer sends one 4x4-pixel stamp per cycle. A stamp holds four 2x2
quads. Quad ``q`` (0 to 3) is the quad whose low x bit is ``q[0]`` and whose low
y bit is ``q[1]``. Each covered quad hashes to an 11-bit index in the bank of its
number, where it takes the issue count at that index as its 8-bit ticket and
increments the count. The quad may run once the retire count at its index
equals its ticket.

Cuyo-ROU answers each stamp with a ticket: the stamp slot (0 to 511) and one
ready bit per quad. A quad whose ready bit is 0 waits. Once every waiting quad
of a stamp may run, Cuyo-ROU sends the slot on the release port. A stamp whose
ready bits are all 1 is released by its ticket and never appears on the release
port. When shading of all quads of a stamp has finished, shader export sends
the slot on the retire port. Cuyo-ROU then writes each covered quad's ticket
plus one into the retire count at its index, wakes the quads that wait for that
value, and frees the slot.

Hash aliasing only adds waits: two locations that share an index are ordered
as if they were one location.

Top-level ports
---------------

All ports except the register bus are synchronous to ``clk``. Every output is
driven by a register.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 875 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``raster_valid``
     - in
     - 1
     - a stamp is offered
   * - ``raster_ready``
     - out
     - 1
     - the stamp is taken at this edge if ``raster_valid`` is also high
   * - ``raster_stamp_x``
     - in
     - 12
     - stamp column, in units of 4 pixels
   * - ``raster_stamp_y``
     - in
     - 12
     - stamp row, in units of 4 pixels
   * - ``raster_quad_mask``
     - in
     - 4
     - bit ``q`` set when quad ``q`` has coverage
   * - ``ticket_valid``
     - out
     - 1
     - one ticket, for the oldest stamp without one; no backpressure
   * - ``ticket_slot``
     - out
     - 9
     - the stamp's slot
   * - ``ticket_ready``
     - out
     - 4
     - bit ``q`` set when quad ``q`` may run now or is not covered
   * - ``retire_valid``
     - in
     - 1
     - shader export retires a slot; sent only with a credit in hand
   * - ``retire_slot``
     - in
     - 9
     - the retired slot
   * - ``retire_credit``
     - out
     - 1
     - one retire credit returned to shader export (a one-cycle pulse)
   * - ``release_valid``
     - out
     - 1
     - every waiting quad of the stamp in ``release_slot`` may now run; no backpressure
   * - ``release_slot``
     - out
     - 9
     - the released slot
   * - ``s_axi_aclk``
     - in
     - 1
     - register bus clock, 437.5 MHz, asynchronous to ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - register bus reset, active low, asynchronous assertion
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in functional mode. While high, the reset synchronizers are bypassed
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in``
is not read.

Stamp ingress
~~~~~~~~~~~~~

A stamp transfers at an edge where ``raster_valid`` and ``raster_ready`` are
both high. ``raster_valid`` may rise and fall freely, and the stamp fields are
read only at a transfer. ``raster_ready`` is low while ``rst_n`` is low, until
the table clear after a core reset has finished (see `Resets`_), while the
ingress enable (``CTRL.INGRESS_EN``) is 0, while a hash key change waits to be
applied, in stepping A1 while the error stop holds it (see `Error stop`_), and
when any internal credit (free slots, bank input queues, waiter entries) is
exhausted.

Once the last cause has ended, ``raster_ready`` is sampled high again at the
edge that the table gives, counted from the edge named beside the cause.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - cause that ended
     - ``raster_ready`` sampled high from
   * - a ``CTRL`` write that sets ``INGRESS_EN``, carried out in the ``clk``
       domain at edge *c*, or a hash key applied at edge *c*
     - edge *c* + 2
   * - a pending hash key, when the retire of the last live slot transfers
       at edge *n* (the key is applied at edge *n* + 4)
     - edge *n* + 6
   * - no free slot, when the retire that frees one transfers at edge *n*
     - edge *n* + 6
   * - no free waiter entry, when the retire that wakes a waiting quad, and
       so frees its entry, transfers at edge *n*
     - edge *n* + 7

A stamp with ``raster_quad_mask`` of zero is legal. It takes a slot, gets a
ticket with all four ready bits set, and must be retired like any other stamp.

Hash
~~~~

For quad ``q`` of a stamp at (``x``, ``y``) = (``raster_stamp_x``,
``raster_stamp_y``) the index in bank ``q`` is::

   index[10:0] = x[10:0] ^ {y[4:0], y[10:5]} ^ {x[11], y[11], 9'b0} ^ key[10:0]

where ``key`` is the applied hash key (``HASH_KEY``). Every quad of a stamp uses
the same index, each in its own bank.

Ticket
~~~~~~

Tickets come out in stamp order, one per stamp, at most one per cycle. For each
quad ``q``:

* ``ticket_ready[q]`` is 1 if quad ``q`` is not covered.
* ``ticket_ready[q]`` is 1 if quad ``q`` is covered and the retire count at its
  index equals its ticket, counting exactly the retires whose transfer edge is
  at or before the stamp's own transfer edge (see `Ordering and collisions`_).
  While its bank holds a quad (see `Wrap hold`_), a quad behind the held one
  may also count later retires.
* otherwise ``ticket_ready[q]`` is 0 and the quad waits.

Latency from a stamp's transfer to its ticket is at most 9 cycles: if the stamp
transfers at edge *n*, ``ticket_valid`` is sampled high at edge *n* + 9 at the
latest. The design gives 8 cycles. The bound does not hold for a stamp that
is held by the wrap hold or queued behind a held quad, and it holds again for
stamps that arrive after the bank has drained its replay (see `Wrap hold`_).

Retire and credits
~~~~~~~~~~~~~~~~~~

Shader export holds a count of retire credits. After a core reset it holds
none. It sends a retire (``retire_valid`` high for one transfer edge, with
``retire_slot``) only when it holds a credit, and the send spends one. Each
``retire_credit`` pulse returns one credit. Cuyo-ROU owns 8 retire-queue
entries and returns 8 credits after every core reset: ``retire_credit`` is high
for 8 consecutive cycles, the first of which is sampled at edge 140 or 141
counted from the first edge at which ``rst_n`` is sampled high. One credit is
returned for each retire, at most 4 cycles after its transfer or after the
last of the eight, whichever is later.

A retire is legal for a slot whose stamp has been ticketed and released
(ticket ready bits all 1, or the slot seen on the release port) and not yet
retired. The earliest legal retire transfers at the edge after the one at
which the ticket or the release was sampled. A retire is classified by the
state of its slot when the tracker looks it up, two edges after its
transfer, so an illegal retire of a slot that has been freed and taken again
in between retires the new stamp, and no port can tell. Shader export must not retire a slot that it received before a core
reset (see `Resets`_).

Release
~~~~~~~

``release_valid`` is high for one cycle per released slot. A slot is released
once its stamp's ticket has gone out with at least one ready bit 0 and every
quad that was 0 in it has been woken by retires. Slots waiting for release go
out one per cycle, in round-robin order of slot number starting after the last
released slot, whenever they became releasable.

Latency from the retire that wakes a slot's last waiting quad to that slot's
release is at most 11 cycles: if the retire transfers at edge *n*,
``release_valid`` is sampled high at edge *n* + 11 at the latest, when no
other release is ahead of it. The design gives 10 cycles. A single retire can
complete up to four slots (one per bank), and retires come one per cycle, so
a release waits one cycle for each release ahead of it, with no bound below
the number of slots.

Registers
---------

The register bus is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. Bits [1:0] of an address are ignored. It accepts one access at a time,
and the write address and write data are taken together, in one cycle. Each
access is chosen one ``s_axi_aclk`` edge before it is taken: a write once
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high at an edge, otherwise a
read whose ``s_axi_arvalid`` is high at that edge. The next access can be
taken at the earliest at the second ``s_axi_aclk`` edge after the previous
response's transfer. The
response is ``OKAY`` (0) for a mapped address and ``SLVERR`` (2) for any other,
which reads as 0 and ignores writes. A write changes only the byte lanes whose
``s_axi_wstrb`` bit is set. Every register lives in the ``clk`` domain, and each
access crosses to it by a four-phase request and acknowledge, so an access
takes several cycles of both clocks.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - A0: 0x524F5501, A1: 0x524F5502
     - block identifier, which also names the stepping
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000003
     - [0] ``INGRESS_EN``: 0 holds ``raster_ready`` low. [1] ``COUNT_EN``: 1 lets ``STALL_CYCLES`` and ``HOLD_CYCLES`` count. [2] ``ERROR_STOP`` (A1 only; in A0 it reads 0 and ignores writes): 1 holds ``raster_ready`` low while ``ERROR_LAST[31]`` is 1 (see `Error stop`_)
   * - 0x008
     - ``HASH_KEY``
     - RW
     - 0
     - [10:0] hash key as written. See `Hash key changes`_
   * - 0x00C
     - ``HOLD_LIMIT``
     - RW
     - 0xFF
     - [7:0] outstanding count at one index at which a quad is held. A write of 0 stores 1
   * - 0x010
     - ``STATUS``
     - RO
     -
     - [0] ``TABLES_READY``: the table clear has finished. [1] ``IDLE``: no slot is live, counting a slot from its stamp's transfer. [2] ``KEY_PENDING``: a written key waits to be applied. [3] ``HOLD``: some bank holds a quad. [25:16] ``LIVE_SLOTS``: slots taken by stamps and not yet retired, each counted from the second edge after its stamp's transfer
   * - 0x014
     - ``STALL_CYCLES``
     - RO, write clears
     - 0
     - cycles in which ``raster_valid`` was high and ``raster_ready`` low, while ``COUNT_EN``; saturates at all ones
   * - 0x018
     - ``HOLD_CYCLES``
     - RO, write clears
     - 0
     - cycles in which some bank held a quad, while ``COUNT_EN``; saturates
   * - 0x01C
     - ``ERROR_COUNT``
     - RO, write clears
     - 0
     - [15:0] retires rejected as protocol errors; saturates
   * - 0x020
     - ``ERROR_LAST``
     - RO, write clears
     - 0
     - [8:0] slot of the last rejected retire, [17:16] its kind (1 free, 2 not ticketed, 3 not released), [31] set once any retire was rejected
   * - 0x024
     - ``WAITERS``
     - RO
     - 0
     - [8k+7:8k] waiter entries in use in bank k

A write to a "write clears" register clears it whatever the data and strobes.
Bits that no field names read as 0 and ignore writes.
``STATUS``, ``WAITERS`` and the counters are sampled when the read reaches the
``clk`` domain.

Hash key changes
~~~~~~~~~~~~~~~~

A write to ``HASH_KEY`` is stored at once and reads back at once, but the key
used by the hash changes only when no slot is live and no stamp is between
the raster input register and the tracker. While a written key differs from the
applied one, ``STATUS.KEY_PENDING`` is 1 and ``raster_ready`` is low, so the
stamps already taken drain and are retired by shader export, and then the key
is applied. A change under live slots would move live locations to other
counters, so it is never made.

Hold limit changes
~~~~~~~~~~~~~~~~~~

A new ``HOLD_LIMIT`` takes effect in every bank within 4 cycles of the write
reaching the ``clk`` domain. Quads already ticketed are not affected. A quad in a
hold register is compared with the new limit from then on.

Error stop
~~~~~~~~~~

Stepping A1 only. With ``CTRL.ERROR_STOP`` at 1, the unit stops taking stamps
by itself once a retire has been rejected, so that no stamp takes a ticket
against counters that may be wrong. While ``ERROR_STOP`` is 1 and
``ERROR_LAST[31]`` is 1, ``raster_ready`` is low, exactly as when
``INGRESS_EN`` is 0. Stamps already taken, tickets, retires, releases, credits
and the register bus go on as before, and ``STALL_CYCLES`` counts the cycles
held by the stop like any other stall (``raster_valid`` high and
``raster_ready`` low, while ``COUNT_EN``).

The edges, for a rejected retire whose transfer edge is *n*:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - event
     - edges
   * - rejected retire, ``ERROR_STOP`` at 1
     - ``ERROR_LAST[31]`` becomes 1 at edge *n* + 4 (the tracker's lookup, the
       error check, the tracker's status and the register file), the edge at
       which ``ERROR_COUNT`` counts the retire. ``raster_ready``
       is sampled low at every edge from *n* + 6 on, for as long as both bits
       stay 1. At edge *n* + 5 and before, it is what it would be with
       ``ERROR_STOP`` at 0, so a stamp can still transfer at *n* + 5. Counted
       from the edge at which ``ERROR_LAST[31]`` becomes 1, ``raster_ready`` is
       low from the second edge after it.
   * - ``ERROR_LAST`` cleared by a write, or ``ERROR_STOP`` written to 0, carried
       out in the ``clk`` domain at edge *c*
     - ``raster_ready`` is still sampled low at edge *c* + 1, and may be sampled
       high again from edge *c* + 2 on, if nothing else holds it low. The
       write's response is given later than edge *c* + 2. A read of
       ``ERROR_LAST`` or ``CTRL`` carried out at *c* + 1 or later returns the new
       value.
   * - ``ERROR_STOP`` written to 1 at edge *w* while ``ERROR_LAST[31]`` is
       already 1
     - ``raster_ready`` is sampled low at every edge from *w* + 2 on. At edge
       *w* + 1 it is what it would be without the write. The write's response
       (``s_axi_bvalid``) is given later than edge *w* + 2, so from the edge at
       which the response transfers, ``raster_ready`` is low.
   * - ``ERROR_STOP`` written to 1 while ``ERROR_LAST[31]`` is 0
     - no effect on ``raster_ready`` until a retire is rejected; the first
       row then applies
   * - a retire rejected at the edge at which a write clears ``ERROR_LAST``
     - the clear wins, as in stepping A0: the retire is not recorded in
       ``ERROR_LAST``, so ``ERROR_LAST[31]`` stays 0 and ingress does not stop
       for it. ``ERROR_COUNT`` counts it, as in A0, since the write clears
       ``ERROR_LAST`` alone. Here "rejected at the edge" means that its
       ``ERROR_LAST`` update (edge *n* + 4 above) falls on the edge at which the
       clearing write is carried out
   * - ``INGRESS_EN`` at 0 together with the stop
     - ``raster_ready`` is low while either holds it low; clearing one leaves
       the other in force
   * - a written hash key waiting to be applied (``STATUS.KEY_PENDING``)
     - the same: either holds ``raster_ready`` low. The stop does not hold the
       key back, since the key waits only for live slots and for the stamps
       between the raster register and the tracker, which drain under the stop
   * - ``rst_n``
     - clears ``ERROR_STOP`` and ``ERROR_LAST``, so the stop ends with the
       reset, and ``raster_ready`` then follows `Table clear`_
   * - ``s_axi_aresetn``
     - clears neither bit: the stop stays in force through a register bus
       reset, as every other register value does

With ``ERROR_STOP`` at 0, stepping A1 behaves at every port as stepping A0,
cycle for cycle, except for the value read from ``ID``. Writes of bit 2 of
``CTRL`` are ignored only in A0, so software that writes 1 there expecting no
effect sees the stop in A1.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``s_axi_aclk`` cycles
     - every core register and queue: slots, waiters, holds, credits, registers and counters return to their reset values. It does not clear the SRAMs, so the banks clear their tables after it (below)
   * - ``s_axi_aresetn``
     - 8 ``s_axi_aclk`` cycles and 16 ``clk`` cycles
     - the register bus side only: a response not yet given is dropped. Core state and register values stay

Both resets assert asynchronously and are released through synchronizers, two
stages in each clock domain. The register bus side takes ``rst_n`` through a
two-stage synchronizer of its own, for its assertion as for its release.
Counted from the first ``s_axi_aclk`` edge at which ``rst_n`` is sampled low
(edge 1), an access can still be taken at edges 1 to 3. None is taken from
edge 4 on, until the fourth ``s_axi_aclk`` edge at which ``rst_n`` is sampled
high again. An access taken at edge 3 or before is answered as any access in
flight (see `Core reset in mid-traffic`_): if the ``clk`` side had not carried
it out before the reset, it is carried out and answered after the reset.

The register bus readies are registers, so a ready raised before
``s_axi_aresetn`` falls can still be high at the first edge at which it is
sampled low. A master that keeps to AXI drives its valids low during the
reset, so no access is taken then. From the second such edge the readies are
low, and no access is taken until three ``s_axi_aclk`` cycles after the reset
rises. ``s_axi_bvalid`` and ``s_axi_rvalid`` fall as ``s_axi_aresetn``
asserts, so both are low at every edge at which it is sampled low.

Table clear
~~~~~~~~~~~

The issue and retire counts are held in SRAM, which no reset clears and which
holds any value at power-up. After every core reset each bank writes zero to
all 128 words of its four macros, which takes 128 cycles, and reports its tables
ready. ``raster_ready`` stays low until every bank is ready, so issue equals
retire at every index before the first stamp. ``raster_ready`` rises at edge
136, counted from the first edge at which ``rst_n`` is sampled high, unless
something else holds it low.
``STATUS.TABLES_READY`` shows the same state.

Core reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset ends every slot. Stamps without a ticket are lost, no ticket or
release comes for them, and retires in the queue are dropped. Shader export
must treat a core reset as the end of every slot it holds: it drops its queued
retires and the results of running shaders for those slots, sets its credit
count to zero, and never retires a slot that it received before the reset. A
slot number handed out after the reset can equal one handed out before it, and
a retire of the old stamp would then retire the new one and break primitive
order, so this rule is part of the interface. Cuyo-ROU ignores ``retire_valid``
while ``rst_n`` is low and until the first of its credits has been returned.

At an edge where ``rst_n`` is sampled low no stamp and no retire is taken,
whatever ``raster_ready`` shows. The outputs are cleared by synchronous
registers, so ``raster_ready``, ``ticket_valid`` and ``retire_credit`` can
still be high at the first edge at which ``rst_n`` is sampled low. The
tracker takes its reset from a register one ``clk`` edge behind the top's, so
``release_valid`` can be high at the first two such edges. All four are low
from then on until the reset ends.

A register access in flight when ``rst_n`` asserts is answered normally, but
not before the reset ends if the ``clk`` side had not yet carried it out. An
access that the ``clk`` side carried out before the reset returns the value
from before the reset, and a write made then is cleared by the reset. A read
answered while ``rst_n`` is still low is always one of these. One that it
carries out after the reset returns the value from after the reset,
and a write then takes effect. Which of the two happens is free, so a read of
``HOLD_LIMIT`` in flight across a core reset returns either the old value or
0xFF.

Register bus reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write whose request has reached the ``clk`` domain before ``s_axi_aresetn``
asserts takes effect; one that has not is lost. Which of the two happens is
free. The response is lost either way. The first access after the reset is
carried out normally.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - same index in consecutive stamps
     - tickets at that index are consecutive in stamp order, with no gap and no repeat, whatever the spacing of the stamps
   * - retire and stamp at one index, any relative cycle
     - a retire whose transfer edge is at or before the stamp's transfer edge is seen by the stamp's quad, whatever its bank pipeline holds at the time. A later one is not seen by it, so the quad waits and that retire's broadcast wakes it. Either way the quad runs exactly once, and no release is lost
   * - retire that wakes a quad inserted in the same cycle
     - the quad is ready in its ticket and is never on the release port
   * - several slots completing in one cycle
     - each is released once, one per cycle, round-robin
   * - wake before join
     - a quad can be woken before its stamp's ticket has gone out. It is then released after the ticket, once all the stamp's waiting quads are woken; a stamp all of whose quads are ready at the join is released by its ticket. A slot whose waiting quads were all woken before its ticket is released 3 cycles after the ticket (ticket sampled at edge *t*, ``release_valid`` at edge *t* + 3), later by one cycle for each release ahead of it
   * - retire of a free slot
     - rejected, kind 1: no state changes, ``ERROR_COUNT`` counts it, ``ERROR_LAST`` records it, and a credit is returned
   * - retire of a slot taken but not yet ticketed
     - rejected, kind 2, as above
   * - retire of a ticketed slot not yet released
     - rejected, kind 3, as above
   * - second retire of the same slot
     - the first frees the slot, so the second is rejected, kind 1, unless the slot has been taken again in between
   * - hash key write with live slots
     - stored, applied only when no slot is live (see `Hash key changes`_)
   * - hold limit write
     - see `Hold limit changes`_
   * - retire and register read of ``ERROR_COUNT`` in one cycle
     - the read returns the count from before or after the retire; the order is free
   * - write clear of a counter and an event in one cycle
     - the clear wins and the event is not counted

Wrap hold
~~~~~~~~~

An index has *n* outstanding quads when its issue count less its retire count,
modulo 256, is *n*. A quad whose index has at least ``HOLD_LIMIT`` outstanding
is held in its bank before it takes a ticket. It takes its ticket, and the bank
goes on, in the cycle after a retire at its index brings the outstanding count
below the limit. At the ports, for a retire at edge *n* that frees the last
held quad of a stamp, the stamp's ticket is sampled at edge *n* + 9, unless
another hold delays it. While a bank holds a quad the other banks go on until their
input queues fill, and tickets still come out in stamp order.

Waiter credits keep at most ``WAITERS`` + 1 quads outstanding at one index
(``WAITERS`` is 128), so at the reset limit of 255 the hold is never reached.
Software can lower the limit, and the hold then works as stated.

Partition ports
---------------

Each partition registers every input and every output at its boundary. The
partitions take their reset from the top as a synchronous, active-low
``rst_n`` that the top drives from a register. Latency figures below use the
stamp and retire edge numbers of the plan.

``epoch_bank``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``quad_valid``
     - in
     - 1
     - one quad, for every stamp, covered or not; sent only with a credit
   * - ``quad_index``
     - in
     - 11
     - hashed index
   * - ``quad_slot``
     - in
     - 9
     - the stamp's slot
   * - ``quad_covered``
     - in
     - 1
     - the quad has coverage; an uncovered quad takes no ticket and changes no table
   * - ``quad_credit``
     - out
     - 1
     - one input-queue entry freed (pulse), high in the same cycle as ``result_valid`` of the quad that held it. The queue has 8 entries, so the sender starts with 8 credits after reset
   * - ``result_valid``
     - out
     - 1
     - one result per quad, in quad order
   * - ``result_ticket``
     - out
     - 8
     - the quad's ticket; 0 for an uncovered quad
   * - ``result_wait``
     - out
     - 1
     - the quad waits and holds a waiter entry; 0 for an uncovered quad
   * - ``waiter_free``
     - out
     - 2
     - waiter credits returned this cycle: one for each covered quad whose result has ``result_wait`` 0, and one for each waiter woken
   * - ``retire_valid``
     - in
     - 1
     - a retire of one quad
   * - ``retire_index``
     - in
     - 11
     - its index
   * - ``retire_ticket``
     - in
     - 8
     - its ticket; the bank writes ticket + 1 into the retire table and broadcasts that value
   * - ``wake_valid``
     - out
     - 1
     - a waiter whose index and ticket matched a broadcast has woken; at most one per cycle
   * - ``wake_slot``
     - out
     - 9
     - the woken waiter's slot
   * - ``cfg_hold_limit``
     - in
     - 8
     - hold limit, 1 to 255
   * - ``status_hold``
     - out
     - 1
     - the hold register holds a quad
   * - ``status_occupancy``
     - out
     - 8
     - waiter entries in use
   * - ``status_ready``
     - out
     - 1
     - the table clear after reset has finished
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains; ``scan_out`` is tied low in the RTL and connected by scan stitching

Timing. A quad that enters the quad register at stamp edge 3 has its result in
the result register at edge 6, unless the bank holds a quad. A retire in the
retire register at retire edge 5 is written to the retire table and broadcast
in that cycle, and a matching waiter's wake is in the wake register at edge 6.
A sender may hold ``cfg_hold_limit`` constant for long periods, and it changes
only by register writes.

A waiter credit is spent by the sender for each covered quad it sends. The
sender starts with ``WAITERS`` credits after reset. Because a quad is sent only
with a waiter credit, the waiter array is never full when a quad must wait.

``slot_tracker``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``alloc_valid``
     - out
     - 1
     - a free slot is pushed into the hub's free-slot queue
   * - ``alloc_slot``
     - out
     - 9
     - the slot
   * - ``alloc_take``
     - in
     - 1
     - the hub has given one queued slot to a stamp (pulse). The queue has 4 entries, so the tracker starts with 4 credits after reset, spends one per push and regains one per take
   * - ``record_valid``
     - in
     - 1
     - the join's record of a ticketed stamp
   * - ``record_slot``
     - in
     - 9
     - its slot
   * - ``record_data``
     - in
     - 128
     - [43:0] four 11-bit indices (quad 0 lowest), [75:44] four 8-bit tickets, [79:76] covered bits, [83:80] waiting bits, [127:84] zero
   * - ``lookup_valid``
     - in
     - 1
     - a retire of one slot
   * - ``lookup_slot``
     - in
     - 9
     - its slot
   * - ``entry_valid``
     - out
     - 1
     - the retired slot's record, for a retire that is not an error
   * - ``entry_index``
     - out
     - 44
     - four indices, as in the record
   * - ``entry_ticket``
     - out
     - 32
     - four tickets
   * - ``entry_covered``
     - out
     - 4
     - covered bits
   * - ``wake_valid``
     - in
     - 4
     - bit ``k``: bank ``k`` woke a waiter
   * - ``wake_slot``
     - in
     - 36
     - bits [9k+8:9k]: that waiter's slot
   * - ``release_valid``
     - out
     - 1
     - a slot is released
   * - ``release_slot``
     - out
     - 9
     - the slot
   * - ``status_live``
     - out
     - 10
     - slots taken by the hub and not yet freed
   * - ``status_error``
     - out
     - 1
     - a retire was rejected (pulse)
   * - ``status_error_kind``
     - out
     - 2
     - 1 free, 2 not ticketed, 3 not released
   * - ``status_error_slot``
     - out
     - 9
     - the rejected slot
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains; ``scan_out`` is tied low in the RTL

Timing. ``lookup_valid`` is in the lookup register at retire edge 2, the slot
store read is issued at edge 3, and ``entry_valid`` is in the record register at
edge 4. A wake in the tracker's wake register at edge 7 updates the slot state
at edge 8, and a slot whose last waiting quad it woke is in the release register
at edge 10, unless other releases are ahead of it. A record in the tracker's
input register at stamp edge 9 is written to the slot store and marks the slot
joined at edge 10.

A slot pushed on ``alloc_`` has its joined, waiting, woken and released state
cleared. It counts as live from its take to its retire. A lookup is rejected as
kind 1 when the slot is not live, as kind 2 when it is live and not joined, and
as kind 3 when it is joined with a waiting quad and not yet released. A lookup
that is not rejected sends the record on ``entry_`` and frees the slot in the
same edge. The tracker never pushes a slot that is live or already in the
hub's queue.

Internal wrappers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - ports and behaviour
   * - ``rou_sram_128x64``
     - ``clk``, ``scan_en``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``, ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``, ``write_mask[63:0]``. One ``fakeregfile_128x64`` whose ``rclk`` and ``wclk`` each come from ``clk`` through a ``rou_clock_gate`` enabled by ``read_enable`` and ``write_enable``. A read registered at edge *n* gives ``read_data`` after edge *n*, held until the next read. A read and a write of one address at one edge return the old word
   * - ``rou_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gated_clk``. The kit's integrated clock gate, with ``scan_en`` on its test enable
   * - ``rou_sync``
     - ``clk``, ``d``, ``q``; parameter ``WIDTH``. Two flip-flops in series, no reset, for a level that crosses into ``clk``
   * - ``rou_reset_sync``
     - ``clk``, ``test_mode``, ``async_rst_n``, ``rst_n``. Two flip-flops, cleared asynchronously by ``async_rst_n``, released synchronously; ``test_mode`` passes ``async_rst_n`` straight through
