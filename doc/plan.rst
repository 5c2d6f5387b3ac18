Cuyo-ROU plan
=============

Cuyo-ROU is the raster-order unit of one raster partition of the GPU. It keeps
fragment-shader interlocks in primitive order without tags, and it is built in
ASAP7 at 875 MHz with about 112,000 cells and 24 SRAM macros. The GPU has 16
of these units, and the clock follows from the product's ordered-fill target
of 224 Gpixel/s at 16 pixels per clock in each unit.

This plan is the specification of the design, with its floorplan and
clocking. What is seen at the ports and registers is specified in Cuyo-ROU
interface, and this plan refers to it rather than repeating it. Figures
marked as estimates rest on hand calculation or on the macro's typical-only
timing view, and you should replace them with measured figures as the runs
give them.

Function
--------

Every 2x2-pixel quad location hashes to an 11-bit index in the bank of its
quad number. At each index a bank holds an 8-bit issue counter and an 8-bit
retire counter. A quad takes the issue count as its ticket and increments it.
It may run once the retire count at its index equals its ticket, and when its
stamp retires the bank writes the ticket plus one into the retire count. Hash
aliasing only adds waits, because two locations that share an index are
ordered as one.

A quad that can't run at once holds a waiter entry in its bank. Each retire
is broadcast to the bank's waiters, and a waiter whose index and ticket match
wakes in the next cycle. A stamp whose quads are all ready when its results
are joined is released by its ticket. Any other stamp is released on the
release port once every waiting quad has woken.

The unit takes one stamp and retires one stamp per cycle. No table port is
shared between two sources, so no access ever waits, and the throughput holds
until a bank's waiters fill.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 20 12

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - top
     - ``cuyo_rou``
     - 1
     - 10,000 of its own
     - 0
   * - epoch bank
     - ``epoch_bank``
     - ``u_bank0`` to ``u_bank3``
     - 20,000 each
     - 4 each
   * - slot tracker
     - ``slot_tracker``
     - ``u_slot_tracker``
     - 22,000
     - 8

The two partitions are hardened once and placed as macros in the top. The
four banks are instances of one layout.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - clock
     - mode ``func``
     - mode ``shift``
   * - ``clk``
     - 1142.857 ps (875 MHz)
     - 10 ns
   * - ``s_axi_aclk``
     - 2285.714 ps (437.5 MHz), asynchronous to ``clk``
     - 10 ns

In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both
are 1. Setup uncertainty is 34 ps and hold uncertainty 8 ps in both modes.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

The only crossings are the register file's four-phase request and
acknowledge between ``s_axi_aclk`` and ``clk``, through ``rou_sync``, and
each reset's path into the other domain. Each crossing is constrained by a
maximum delay of one ``clk`` period without clock latency, and its hold check
is removed. The request holds its address and data steady until it is
acknowledged, so one period is enough.

Both resets are active low and asserted asynchronously. Each is released
through a ``rou_reset_sync`` of two stages in each clock domain that it
clears. ASAP7 scan flops have no asynchronous reset, so the top turns the
synchronized ``rst_n`` into a registered synchronous reset and hands one copy
to each partition on its ``rst_n`` port, and every other register is reset
synchronously. AXI wants ``s_axi_bvalid`` and ``s_axi_rvalid`` low at every
edge of a bus reset, so the register bus gates both with ``s_axi_aresetn``
itself, since its registers clear only at the next edge. The register bus
side also reads the core reset as data in its handshake sequence, whose
registers that reset does not clear, so it takes ``rst_n`` through a
two-flop ``rou_sync`` that synchronizes the assertion as well as the
release. It can then still take, two edges into a core reset, an
acknowledge given just before it, so the ``clk`` side loads no read data
while the core reset is asserted. The minimum low times in Cuyo-ROU interface, Resets cover the
two synchronizer stages, the top's reset register, one clock edge for the
partitions' synchronous resets and the four-phase handshake of the register
crossing, with margin. While ``test_mode`` is high the synchronizers pass
the reset straight through.

A core reset cancels every slot held by shader export, and after every core
reset the banks clear their tables before the first stamp is taken (Cuyo-ROU
interface, Resets). The issue and retire counts are held in SRAM, which no
reset clears, so without the clear a reset in mid-traffic or random
power-up contents would leave locations whose quads never run.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - unit
     - level
     - contents
   * - stamp ingress and hub
     - top
     - raster input register, hash, free-slot queue (4 entries), bank input
       and waiter credits, per-bank result queues, join, ticket output
       register
   * - retire distribution
     - top
     - retire input queue (8 entries, credit based) in the west strip, the
       lookup into the tracker, and the fan-out of the slot record to the
       banks
   * - register file
     - top
     - AXI4-Lite slave (32-bit), four-phase crossing, ``CTRL``,
       ``HASH_KEY``, ``HOLD_LIMIT``, stall and error counters
   * - issue and retire tables
     - bank
     - 2,048 counters each, byte-written, with forwarding of writes in flight
   * - wrap check and hold
     - bank
     - hold register for a quad whose index has ``HOLD_LIMIT`` outstanding,
       squash and replay of the younger quads from the bank input queue
   * - waiter array
     - bank
     - ``WAITERS`` entries of index, ticket and slot, one broadcast compare
       per cycle, one wake per cycle
   * - slot store
     - tracker
     - 512 records of 128 bits
   * - slot state and release
     - tracker
     - per-slot free, joined, held and quad bits, lowest-free slot pick,
       round-robin release pick

A stamp enters at the hub, which sits at the inner corner of the L. The hub
takes a free slot from the tracker's queue, hashes each quad to its index and
sends quad q to bank q, covered or not. Each bank reads both tables at the
index, returns the ticket and whether the quad must wait, writes the new
issue count and inserts a waiter when the quad waits. The hub joins the four
results in stamp order, sends the ticket out and writes the slot record (four
indices, four tickets, covered and waiting bits) into the tracker.

A retire names a slot. The west strip queues it and looks the slot up in the
tracker, which returns the record and frees the slot. The top sends each
covered quad's index and ticket to its bank, and the bank writes ticket plus
one into its retire table and broadcasts the pair to its waiters. A matching
waiter wakes, and its slot goes to the tracker, which releases a joined slot
once its last waiting quad has woken.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 32 16 16

   * - table
     - level
     - macros
     - organisation
     - read by
     - written by
   * - issue table
     - bank
     - 2
     - 256 words of eight 8-bit counters. Index bit [10] picks the macro,
       [9:3] the word and [2:0] the byte lane
     - stamp ingress
     - stamp ingress, table clear
   * - retire table
     - bank
     - 2
     - as the issue table
     - stamp ingress
     - retire, table clear
   * - slot store
     - tracker
     - 8
     - 4 rows of 2 macros. Slot bits [8:7] pick the row and [6:0] the word,
       and the two macros of a row hold the low and high 64 bits
     - retire lookup
     - join

Every macro is the kit's ``fakeregfile_128x64`` (128 words of 64 bits, one
read port and one write port with a bit mask, 8.36 by 33.6 um) behind the
wrapper ``rou_sram_128x64``. Each port's clock is gated by its enable through
``rou_clock_gate``. The kit ships no usable model, so the project's own model
defines a read and a write of one address at one edge to return the old
word, and the RTL forwards around it.

The macro has only a typical timing view, so its pins carry a 10% derate and
every figure that rests on it is an estimate. In that view read data follows
the read clock by 218 ps (240 ps derated) and address and data set up 50 ps
before it. This leaves about 800 ps of the cycle for the byte select and
forwarding at stamp edge 5 (estimate).

Pipelines and latency
---------------------

Edges are counted as in Cuyo-ROU interface, from the transfer edge on the
pins as edge 1, and each entry names the register that an edge loads.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - stamp to ticket
     - retire to release
   * - 1
     - raster input register (hub)
     - retire input register, head of the credit queue (west strip)
   * - 2
     - hash, slot and dispatch register (hub)
     - lookup register (tracker input)
   * - 3
     - quad register (bank input)
     - slot store read issued
   * - 4
     - issue and retire tables read issued
     - record register (tracker output)
   * - 5
     - byte select and forwarding register
     - retire register (bank input), retire table write and broadcast
   * - 6
     - wrap check, ready compare, issue write, waiter insert, result register
       (bank output)
     - wake register (bank output)
   * - 7
     - join register (hub)
     - wake register (tracker input)
   * - 8
     - ticket output register, driven to the pins
     - slot state update
   * - 9
     -
     - release pick, first stage
   * - 10
     -
     - release register (tracker output), driven to the pins

The bounds are 9 cycles from stamp to ticket and 11 from retire to release.
The design takes 8 and 10, and the spare cycle on each is kept for the ECO.
A bank that holds a quad delays the tickets behind it (Cuyo-ROU interface,
Wrap hold). One retire can complete a slot in each bank in the same cycle,
and the release port takes one slot per cycle, so the release bound holds for
a release with none ahead of it and each release ahead adds one cycle
(Cuyo-ROU interface, Release).

The record path from the tracker to the banks (edge 4 to 5) and the wake path
back (edge 6 to 7) cross the L's corner in one cycle each, from one
partition's output register to another's input register with only buffers
between. Every bank sees a retire at the same edge, and every bank's results
reach the hub at the same edge. Port budgets below show that these paths
close without a relay register.

Ordering rules
--------------

These rules are how the design reaches the outcomes listed in Cuyo-ROU
interface, Ordering and collisions.

* Issue forwarding. A quad whose table read overlaps an older quad's issue
  write at the same index takes the forwarded count.
* Retire forwarding. A quad compares every broadcast whose retire-table write
  lands on or after the edge of its own table read, from its quad register up
  to and including the cycle of its insert, and updates its view of the
  retire count. The ready compare and the wrap check use that view.
* Same-cycle wake. The broadcast of a cycle is also compared with the waiter
  being inserted in that cycle. On a match the quad reports ready in its
  result and its ticket, and no entry is written.
* Wrap hold. A quad whose index has ``HOLD_LIMIT`` outstanding waits in the
  bank's hold register before it takes a ticket. The hold register watches
  the broadcasts, and the quad goes on in the cycle after the count drops.
  Younger quads in that bank are squashed and replayed from the bank input
  queue, so no stage that holds memory read data ever stalls. Because the
  waiter credits keep at most ``WAITERS`` plus one quads outstanding at one
  index, the hold is never reached at the reset limit of 255, and the
  testbench lowers the limit to drive it.
* Waiter credits. For each bank the hub counts free waiters less quads in
  flight and sends a stamp only when every bank can take one more waiter, so
  a bank never finds its waiter array full.
* Wake before join. A wake can reach the tracker before the slot's record.
  The tracker keeps such a wake until the join, clears the slot's state when
  it pushes the slot, and releases only a joined slot that has a waiting quad
  and whose waiting quads have all woken.
* Hash key. A new key is applied only while no slot is live, counting a
  slot from its stamp's transfer: the raster input register, the dispatch
  register and the join cover a stamp until the tracker counts its slot
  (Cuyo-ROU interface, Hash key changes).
* Protocol errors. A retire of a free, unticketed or unreleased slot changes
  no state and is counted (Cuyo-ROU interface, Ordering and collisions).
* Reset. A core reset ends every slot, shader export drops the slots it
  holds and resets its credit count with ``rst_n``, and the top returns its
  8 credits at a fixed time after the reset (Cuyo-ROU interface, Core reset
  in mid-traffic).

Protocol models
---------------

The rules above are the protocol of the block, and two Murphi models check
them at the smallest size at which requests collide. The first models the
messages between hub, banks and tracker, and treats a message that a state
does not expect as an error. The second models the bank pipeline cycle by
cycle, with its tables, forwarding, hold and waiter array and only the stalls
and bypasses stated here. Both check ownership, data, order and deadlock, and
``make model`` runs them outside CI, and both pass: the message model with 2
banks, 3 slots, 2 indices, 2-bit tickets and a hold limit of 2 reaches
1,555,995 states in about two minutes, and the bank model reaches 85,500
states in seconds. Each fails on copies with a rule broken, the R1 window
one cycle late among them. The models' own notes say what they leave out.

Floorplan
---------

The top is an L. The rasterizer's setup block fills a north-east notch of a
quarter of the bounding box, the four banks stand in a row across the south
arm, and the tracker and the hub share the north-west arm. All coordinates
below are estimates that treat each partition's outline as its core, and you
add the core margins when the outlines are sized again from the first
synthesis.

.. code-block:: text

    240 +--+---------------------+------+
        |W |     north strip     |      |
    228 |  +---------------------+      |
        |  |                     |      |
        |  |   u_slot_tracker    | hub  |          notch
        |  |                     |      |   (rasterizer setup block)
    124 +--+---------------------+------+----------------------------+
        |                  horizontal channel                        |
    112 +--------------+--------------+--+--------------+--------------+
        |   u_bank0    |   u_bank1    |C |   u_bank2    |   u_bank3    |
        |   R0         |   R0         |  |   MY         |   MY         |
      0 +--------------+--------------+--+--------------+--------------+
        0              66            132 144           210           276

    W  west strip (retire queue)      C  centre channel

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - object
     - place (um)
     - orientation
   * - bounding box
     - 276 by 240
     -
   * - notch
     - x 138 to 276, y 124 to 240
     -
   * - ``u_bank0`` to ``u_bank3``
     - y 0 to 112, at x 0, 66, 144 and 210
     - R0, R0, MY, MY
   * - centre channel
     - x 132 to 144, y 0 to 112
     -
   * - horizontal channel
     - y 112 to 124, x 0 to 276
     -
   * - west strip (retire queue)
     - x 0 to 8, y 124 to 240
     -
   * - ``u_slot_tracker``
     - x 8 to 108, y 124 to 228
     - R0
   * - north strip (top buffers)
     - x 8 to 108, y 228 to 240
     -
   * - hub
     - x 108 to 138, y 124 to 240
     -

Outlines
~~~~~~~~

Utilization counts cells, taps and macros over the core, and the targets are
50% in the banks and 54% in the tracker. Scan flops (``SDFHx1``, 0.365 um2)
dominate the banks, and the other cells are taken at an average of 0.08 um2,
which suits a mix of x1 gates of 0.27 um height.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - area (um2, estimate)
     - bank, ``WAITERS`` 96
     - bank, ``WAITERS`` 128
     - tracker
   * - scan flops
     - 3,200 = 1,170
     - 4,130 = 1,510
     - 4,700 = 1,715
   * - other cells
     - 16,800 = 1,345
     - 18,750 = 1,500
     - 17,300 = 1,385
   * - taps
     - 25
     - 25
     - 25
   * - macros
     - 4 = 1,125
     - 4 = 1,125
     - 8 = 2,250
   * - cells, taps and macros
     - 3,665
     - 4,160
     - 5,375
   * - core at the target
     - 7,330
     - 8,320
     - 9,950
   * - outline
     - 66 by 112 (7,392)
     - 75 by 112 (8,400)
     - 100 by 104 (10,400)

The waiter array holds 2,784 of a bank's 3,200 flops at 96 entries (29 bits
each of index, ticket, slot and valid). Each further entry adds about 90
cells (its flops, a 29-bit load multiplexer, a 19-bit compare and its share
of the wake select), so at 128 entries the bank widens to 75 um and the L
widens by 36 um with it. The tracker outline gives 52% at this estimate and
is trimmed to 54% from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - level
     - cells
     - utilization
     - outline (um)
     - area (um2)
   * - ``epoch_bank``
     - 17,585
     - 50.8%
     - 70.848 by 119.340
     - 8,455
   * - ``slot_tracker``
     - 26,079
     - 55.0%
     - 106.542 by 111.240
     - 11,852
   * - ``cuyo_rou``
     - 4,293
     - 65.2%
     - 297.648 by 244.080, notch 156.492 by 110.700
     - 55,326 (L)

Cells are those of the first synthesis at ``WAITERS`` = 128. Utilization
counts cells, taps and macros over the routed core, and for the top the
partitions count as macros. The figures come from the whole sign-off runs of
the partitions and of the top in run signoff-3. The outlines add a core margin of 1.08 um to the cores that
the targets give, and the L follows from them and from the 11.88 um
channels.

Macros
~~~~~~

The macro's signal pins lie along its west edge in R0, so every orientation
below turns them toward the logic.

* In a bank the four macros stand in two columns of two at the south end, MY
  against the west edge and R0 against the east edge. The issue table's two
  macros form one column and the retire table's the other.
* In the tracker the eight macros stand in four columns of two along the
  north edge, in the orientations MY, R0, MY and R0 from the west. The first
  two columns face each other across a logic channel about 20 um wide and
  hold rows 0 and 1 of the slot store, and the last two hold rows 2 and 3 in
  the same way. The low half of each row is in the MY column.
* A bank placed MY mirrors its macros as well, so they still face the middle.

Channels and pins
~~~~~~~~~~~~~~~~~

Plain channels are at most 12 um wide. Partitions route on M1 to M6 and the
top on M1 to M7, and above the partitions the top routes on M7 only, which
is vertical. Nearly every wire in a channel runs to a partition or top
port, so the demand is counted from the port lists. The partitions are cut
along the narrow interfaces of the data flow. A bank of 20,000 cells has 91
pins, where Rent's rule with typical parameters would expect over a
thousand (A Priori System-Level Interconnect Prediction, section Rent's
rule), so the channels carry few wires.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - channel
     - tracks in 12 um
     - busiest cut (estimate)
   * - horizontal, y 112 to 124
     - M4 250, M6 187
     - about 180 wires east of the centre channel, the ports of banks 2 and
       3, so 41% of M4 and M6
   * - centre, x 132 to 144
     - M5 250, M7 187
     - 108 register-bus and 34 scan wires, and 21 more after the ECO, so 37%
       of M5 and M7

Each bank has all its pins in the eastern half of its north edge, so that
banks 0 and 1 (R0) and banks 2 and 3 (MY) all present them toward the hub
and the centre channel. The tracker's pins face the hub and the channel. On
its east edge are ``clk``, ``rst_n``, ``alloc_``, ``record_`` and
``status_``. On its south edge are ``entry_``, ``wake_`` and the scan ports,
with ``lookup_`` and ``release_`` at the west end next to the west strip. The
top's pin sides are tabled in Cuyo-ROU integration notes, Pin sides.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so
insertion delay cancels and each budget is the period less the outside share
and the 34 ps setup uncertainty. Every partition port is registered inside
the partition. Each partition gives 70% of the period (800 ps) to the outside
on every input and output, which leaves 309 ps inside it after the setup
uncertainty and 457 ps of channel wire between two partitions (Cuyo-ROU
partition budgets gives each group's share and slack).

The longest run between two registers is about 270 um, on the record and
wake paths across the corner and, after the ECO, between the moved pins and
the west strip. Its delay
at SS is estimated from the kit's signal-wire RC (32 ohm and 0.17 fF per um)
and ``BUFx4f`` repeaters (input 0.95 fF).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity (SS, estimate)
     - value
   * - ``BUFx4f`` driving 90 um of wire and the next buffer (16.5 fF), at 40
       to 80 ps input slew
     - 58 to 68 ps
   * - wire of one segment (0.38 RC of the wire plus 0.69 R times the next
       input)
     - 19 ps
   * - one 90 um segment
     - about 85 ps
   * - 270 um, three segments
     - about 255 ps

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - partition to partition (ps, estimate)
     - launch partition
     - top
     - capture partition
   * - budget
     - 309
     - 457
     - 309
   * - need, with 5% derate
     - 163 (``SDFHx1`` clock to output 115, one buffer 40)
     - 368 (wire 268, skew between partitions 100)
     - 84 (one buffer 40, setup 40)
   * - margin
     - 146
     - 89
     - 225

The top's own ports are budgeted the same way. Figures are in ps, and the
need is estimated from the distance between the pin and its register.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 14 14 14

   * - interface
     - outside (base)
     - inside (base)
     - outside (ECO)
     - inside (ECO)
     - need (estimate)
   * - raster in
     - 457 (40%)
     - 652
     - 571 (50%)
     - 538
     - 60, register at the pins
   * - ticket out
     - 457 (40%)
     - 652
     - 571 (50%)
     - 538
     - 130, register at the pins
   * - retire in
     - 514 (45%)
     - 595
     - 514
     - 595
     - 70 base, 310 after the ECO
   * - release out, ``retire_credit``
     - 514 (45%)
     - 595
     - 514
     - 595
     - 175 base, 390 after the ECO
   * - register bus (``s_axi_aclk``)
     - 914
     - 1,338
     - 914
     - 1,338
     - 300

Power
-----

Each partition has M1 rails and M5 and M6 straps, with its supply pins on
M6. The top adds M7 straps that join the partitions' grids and carry the
block's own supply pins. The static IR drop is at most 2% per rail. A cell
inside a partition sees the top's drop at the partition's pins plus the
partition's own, so the limit is shared out. The partition takes the larger
share because its grid reaches down to the M1 rails, which have the highest
resistance (70 ohm per um) and carry every row's current.

.. list-table::
   :header-rows: 1
   :widths: 34 16 24 26

   * - level
     - share
     - at 0.7 V (typical, where the IR check runs)
     - current (estimate)
   * - partition
     - 1.2%
     - 8.4 mV
     - 35 mA per bank, 45 mA in the tracker
   * - top
     - 0.8%
     - 5.6 mV
     - 190 mA for the whole block

Sign-off adds 1.2 mW to each macro's Liberty power. The macro's Liberty
charges 1.345 pJ on each transition of each clock pin, which is 2.35 mW for
a port clocked every cycle at 875 MHz. Gating each port by its enable makes
the macro power follow the access rate. The table takes the sustained
workload at one stamp in and one retired per cycle with every quad covered,
assumes that each input pin toggles with probability one half on each access
of its port (0.013 pJ per transition), and adds the leakage of 0.129 mW. The
figures are estimates until the workload run gives the activity.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 12 14 14 14

   * - macro
     - reads per cycle
     - writes per cycle
     - clock pins (mW)
     - other pins and leakage (mW)
     - Liberty (mW)
     - with 1.2 mW
   * - bank table, each of 16
     - 0.5
     - 0.5
     - 2.35
     - 0.54
     - 2.89
     - 4.09
   * - tracker, row 0
     - 1
     - 1
     - 4.71
     - 0.95
     - 5.66
     - 6.86
   * - tracker, average of 8
     - 0.25
     - 0.25
     - 1.18
     - 0.33
     - 1.51
     - 2.71

The 24 macros take about 87 mW, against about 154 mW with ungated clocks.
The tracker takes the lowest free slot, so while fewer than 124 slots are
live every record lands in row 0 and that row's two macros are accessed on
every cycle. Size the straps over them for 6.86 mW each, not for the
average.

Clock tree
----------

The clock enters at the notch's inner corner. The top's tree drives the
partitions' clock pins and the top's own registers, and each partition builds
its own tree. Insertion delay from ``clk`` to any register or macro clock pin
is at most 595 ps at SS, measured flat. Each macro clock pin hangs on the
register tree behind its ``rou_clock_gate``, whose test enable is
``scan_en``, so the tree builder balances through the gate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - segment
     - limit at SS
     - estimate
   * - ``clk`` pin to a partition clock pin
     - 235 ps
     - about 100 um to the farthest bank pin at about 1 ps per um, and two
       buffer levels, 200 ps
   * - partition clock pin to its registers and macro clock pins
     - 360 ps
     - four levels of buffers or the clock gate at about 50 ps, and 145 um of
       wire, 300 ps

Each partition's timing view carries its own insertion delay, so that the
top's tree balances the partitions against the top's registers, the farthest
of which are in the west strip about 210 um from the clock pin. The flat skew
between two partitions is held within the 100 ps that the port budgets
allow. Registers on a port path share clock leaves, to keep them inside the
sign-off window around the mean arrival. The ECO revision keeps this tree
exactly as built.

Scan
----

The block has 16 chains, shifted at 100 MHz in mode ``shift``. Chains are
stitched by location after the first global placement, and macros are not on
any chain. Lengths are estimates from the flop counts.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - top chains
     - level
     - partition ports
     - flops per chain (estimate)
   * - 0 to 7
     - bank k, chains 2k and 2k+1
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - 1,600
   * - 8 to 11
     - tracker
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1,200
   * - 12 to 14
     - top, ``clk`` registers and spare flops
     -
     - 700
   * - 15
     - top, ``s_axi_aclk`` registers
     -
     - 300

The ``s_axi_aclk`` registers have a chain of their own, so no chain crosses a
clock domain and no lock-up latch is needed. A full load of the longest chain
takes 1,600 shift cycles (16 us).

Threshold voltage mix
---------------------

SLVT cells are at most 32% of each level's cells. Synthesis maps to RVT and
LVT cells, and SLVT cells are used only by timing repair on paths that fail at
SS. In the kit an SLVT inverter is about a third faster at SS than an RVT one
(6.7 ps against 9.9 ps intrinsic) and leaks about 100 times as much at TT.
The deepest stages are the broadcast compare and the edge 6 logic in each
bank (about 25% of its cells), the release pick and wake decode in the
tracker (about 27%) and the hash and join in the hub (about 20%). Even if
every cell of those stages became SLVT each level would stay under the limit
(estimate).

ECO plan
--------

The late change raises the raster-in and ticket-out budgets to 50% and moves
the retire and release bus (21 pins) to the south edge. It is made as an ECO
on the base revision's routed database under four limits:

* The clock tree is frozen. No clock buffer is added, moved or resized, and
  no flop moves.
* New flops join existing clock leaves and scan chains.
* At most 2% of cells are added or moved per level.
* The latency bounds stand.

The base revision prepares for it. Raster inputs and ticket outputs are
registered at their pins with no logic between, so the larger outside share
leaves 538 ps inside for a path that needs about 130 ps. The moved pins go to
the foot of the centre channel beside the register bus. Their paths run up
the centre channel and west along the horizontal channel to the west strip
and the tracker's west end, about 270 um, and still close in one cycle (see
Port budgets), so the spare cycle on each latency bound is not expected to
be used. Both channels keep room for about 100 buffers.

Spare cells are placed before the clock tree, so that the tree and the scan
chains include the spare flops. Their inputs are tied and their outputs left
open.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - place
     - flops
     - gates
     - use
   * - foot of the centre channel
     - 24
     - 48
     - a relay stage at the moved pins
   * - beside the west strip
     - 24
     - 48
     - a relay stage on the retire and release paths
   * - notch corner
     - 8
     - 16
     - raster and ticket pins

The ECO changes only the top. Three buffers on each of the 21 moved nets come
to about 63 cells, within the 200 cells (2% of about 10,000) that the top may
add or move. The partitions' ports and budgets do not change.

Sizing
------

``WAITERS`` is the sizing parameter (planned 96, accepted 80 to 128). It was
set after the first synthesis to bring the whole design nearest to 112,000
cells. The first synthesis of each unit at 96 came out far below the plan's
estimates, because the bank's logic besides its waiter array and the top's
own logic are small, so ``WAITERS`` is 128, the largest accepted value. No
logic was added to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 28 18 22 16 16

   * - level
     - estimate at 96
     - first synthesis at 96
     - synthesis at 128
     - placed at 128
   * - top, its own cells
     - 10,000
     - 3,798
     - 4,298
     - 6,262
   * - ``epoch_bank``, each
     - 20,000
     - 11,379
     - 17,589
     - 18,788
   * - ``slot_tracker``
     - 22,000
     - 25,570
     - 26,087
     - 28,381
   * - whole design
     - 112,000
     - 74,884
     - 100,741
     - 109,795

The first synthesis at 96 was a trial of each unit on its own, at the slow
corner with estimated wires. The synthesis at 128 is the flow's (run
place-bank-waiters128 for the bank, place-tracker-final for the tracker), and
the placed counts include taps, tie cells, buffers, the clock tree and, at
the top, 189 spare cells (run top-final-1 for the top's routed count). The
partitions' counts are from the tree stage. The routed netlists of the whole
design, read by the flat timing, hold 112,247 cell instances.

RTL freeze
----------

The RTL is frozen at the content of ``rtl/`` in commit df2cfc4. Later changes
go through the ECO flow of the ECO plan, or start a new revision. One change
has been made since, in commit 6ed990e: the tracker's per-slot quad bits
are declared packed (``logic [SLOTS-1:0][3:0] quads``), so that the RTL
check of sign-off no longer elaborates them as a memory of 512 words with
1,024 ports. Synthesis gives the same netlist but for the names of the
2,048 quad registers, and the equivalence checker proves the netlists before
and after equal (run record signoff-3, Size of the tracker's RTL netlist). The
outlines that the frozen RTL gives at the utilization targets are those of
the table in Outlines: 70.848 by 119.340 um for each bank (8,455 um2),
106.542 by 111.240 um for the tracker (11,852 um2), and an L of 55,326 um2
in a bounding box of 297.648 by 244.080 um (72,650 um2) with a notch of
156.492 by 110.700 um for the top.

The testbench's mutant runs catch all 30 of the bank's mutants, 29 of the
top's and 27 of the tracker's. The survivors below change nothing that the
ports, the registers or the specified latencies show, so no test can catch
them. You should still keep them in mind when the RTL is reused:

* The issue table's read enable, or a macro's write clock-gate enable, held
  at 1. Each only adds macro power, since read data is used only in the cycle
  after a real read and the macro writes only with its write enable.
* The tracker row read without its valid, and the tracker's lookup slot
  register loading every cycle. The data is used only behind the valid of a
  real lookup.
* The bank's result registers and the hub's ``ticket_slot`` loading while
  their valid is low. Neither output has a meaning then.
* A tracker store write clock inverted in one row. The write lands half a
  cycle early with the same data, which only a retire of a slot that was
  never ticketed could read, and that read is discarded.
* Bank 3's wake lines in the tracker not cleared during a core reset. A wake
  in flight can then toggle the quad bits of one slot, which are cleared
  again when the slot is next pushed. The tracker's own assertion fires on
  it in simulation, but the mutated netlist carries no assertions.

Speed grade 1 GHz
-----------------

The speed grade is the base revision with stepping A1's function, built
again for a 1.0 ns core clock (Cuyo-ROU speed grade: 1 GHz). Its RTL and
testbench are A1's, unchanged, and so are the chip floorplan, the corners
and margins, the other clocks and modes and every other target. Its builds
are in ``build/1ghz``, its settings over each level's own in
``flow/grade_1ghz``, and its constraints are ``constraints/*_1ghz.sdc``, which
set the core period and source the level's own SDC.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` is 1,000 ps in mode ``func`` and in the layout mode that placement,
the clock tree and routing repair against, so that every repair aims at the
grade's period. Mode ``shift`` stays at 10 ns and ``s_axi_aclk`` at 2,285.7
ps. Port budgets are shares of the period and tighten with it.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - share outside
     - 875 MHz (ps)
     - 1 GHz (ps)
   * - raster inputs, ``raster_ready`` and ticket outputs
     - 40%
     - 457.1
     - 400.0
   * - retire inputs and release outputs
     - 45%
     - 514.3
     - 450.0
   * - register bus
     - 914 ps
     - 914.0
     - 914.0
   * - scan ports in mode func
     - 40%
     - 457.1
     - 400.0
   * - every partition port
     - 70%
     - 800.0
     - 700.0

The partitions keep their split of a crossing: 30% inside each partition
(300 ps, 266 ps after the setup uncertainty) and 40% for the channel wire
(400 ps). The split was read again from the flat paths of release 1.2 at
1.0 ns (run record grade-read-1), where every crossing meets its period: the
least slack is the bank's waiter free output into the hub's
``raster_ready`` (+11.0 ps) and its status output into the register core
(+53.6 ps), both with the partition well inside its 300 ps. The sending
side needs about 163 ps and the receiving side about 84 ps, so the split
stands and the partition budgets do not change as shares. Cuyo-ROU partition
budgets, Speed grade 1 GHz, gives the grade's flat slack by group.

Threshold voltage
~~~~~~~~~~~~~~~~~

Release 1.2 is RVT, with LVT clock buffers and some LVT logic, and no SLVT.
The grade gives synthesis and every repair RVT, LVT and SLVT, and each picks
a cell's flavour by its slack: synthesis maps the logic, placement and the
clock tree's repair swap flavours and sizes on the paths that fail, and hold
is repaired after them at FF, with the scan enable left free in the layout
mode so that the shift paths get hold repair too. The clock tree stays LVT,
and taps, ties and fill stay RVT. A swap on a routed database is kept for
the last few paths, and hold at FF in both modes is timed after each round
of it.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - level
     - where SLVT is expected
     - limit
   * - ``epoch_bank``
     - the waiters' free pointer and the broadcast compare into the
       occupancy count
     - 32% of the level's cells
   * - ``slot_tracker``
     - the free pick into ``queue_slot[0]``, the release pick into
       ``u_state.held`` and ``release_slot``, and the lookup checks
     - 32%
   * - top
     - the hub's credit sum into ``raster_ready``, if its crossings need it
     - 32%

The design review estimated the deepest stages at 20 to 27% of each level's
cells, so even if all of them became SLVT each level would stay under 32%.
The project's target check measures the share of each grade level.

Area
~~~~

The outlines hold, and so do the utilization targets, 50% in the banks and
54% in the tracker, judged as at release 1.2 by the floorplan check within 3
points. Release 1.2 measures 50.9% and 55.2%, so the bank may add about 169
um2 of cells (5.8% of its cells) and the tracker about 205 um2 (5.2%).
Threshold voltage costs no area, since each flavour has the same footprint,
so it is spent first; sizing and buffers come after it, and repair gives
area back on paths that have slack. The top has no utilization target of
its own: its cells stay in its channels and strips, which the floorplan
check and the channel check hold.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 1.2 draws 107.45 mW at TT on the workload (run signoff-7), of which
the 24 register files take 28.8 mW at their fixed 1.2 mW. The rest scales
with the clock, 1,000 / 875, to about 89.9 mW, which gives about 118.7 mW
for the grade before the leakage of its SLVT cells, which leak about 100
times as much as RVT at TT (estimate). Static IR drop scales with current:
the top's 0.611% becomes about 0.68% against its 0.8%, and the partitions'
0.158% and 0.213% about 0.18% and 0.24% against 1.2% (estimates). There is
no power limit; the grade reports power at TT on the workload and leakage at
SS beside release 1.2's.

Stepping B0
-----------

Stepping B0 adds clock gates to the register groups that load rarely, so
that every level draws at most 90% of release 1.2's power at TT on the
workload, with A1's function, the same clock and the same ports (Cuyo-ROU
stepping B0: register clock gating). Its RTL is A1's with the patch
``b0/rtl.patch``, applied to a copy of A1's patched sources in
``build/b0/src``, and its testbench is A1's with ``b0/tb.patch``, which only
adds runs. Its builds are in ``build/b0``, its settings over each level's own
in ``flow/stepping_b0``, and it keeps the 875 MHz constraints of release 1.2.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Outside the register files nearly all power is clocking (run record
power-read-1, on the outputs of run signoff-10). A flop draws about 1.21 fJ
on its clock pin in every cycle, whether or not it changes, and the groups
below change in well under 1% of cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mW at TT, workload, release 1.2
     - bank
     - tracker
     - top's own cells
   * - register files, with 1.2 mW each
     - 12.70
     - 18.56
     - 0
   * - flops
     - 4.39
     - 4.28
     - 1.22
   * - clock tree
     - 1.93
     - 1.84
     - 0.64
   * - other logic
     - 0.92
     - 0.77
     - 0.41
   * - total
     - 19.93
     - 25.45
     - 2.26

Gated groups
~~~~~~~~~~~~

An ICG presents about 2.2 fF on its clock pin against 0.47 fF for a flop,
so a gate pays for itself only on a group of more than about five flops
that is idle most of the time. The two groups below hold 3,584 of a bank's
flops and 3,584 of the tracker's.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - level
     - group
     - gates
     - enable
   * - ``epoch_bank``
     - payload of one waiter entry (index, ticket and slot, 28 flops)
     - 128
     - ``target & ~entry_valid``, both from registers
   * - ``slot_tracker``
     - four slots (free, held, joined and four quad bits each, 28 flops);
       two gates share the enable of their eight-slot group
     - 128
     - registered reset copy, the group's join, retire and wakes, a pending
       release request in the group, and the group's place among the next
       free slots, registered a cycle ahead

Each gate is a ``rou_clock_gate`` with ``scan_en`` on its test enable and
the four-drive ICG (``DRIVE`` = 4), which holds the clock-pin slew of 28
flops near 30 ps, well inside sign-off's 60 ps, so the tree needs no buffer
behind a gate. The payload's hold multiplexers go away with the gate. The
tracker keeps its next-state logic, because its enable is wider than the
events of a single slot.

The top's own registers (about 1,080 flops, 2.26 mW) are not gated. Gating
its queue entries and counters would save about 0.7 mW (run record
power-read-1), and the top meets its goal from the partitions alone, so the
top's RTL stays A1's.

Enables and their timing
~~~~~~~~~~~~~~~~~~~~~~~~

A gate's enable is the OR of every condition under which a flop of its group
can change, reset included. A gate's clock arrives about 40 ps before its
flops' clock, and an enable needs about 55 to 70 ps of setup at SS against
17 to 29 ps at a D pin, so an enable has about 65 ps less than the data path
that it replaces. Every enable therefore comes from registers or predecoded
lines.

- The waiter payload is written in every cycle into the free entry that the
  insert pointer names. Only ``entry_valid`` waits for the late insert
  decision, which runs through the same-cycle broadcast compare, so the
  enable never sees that decision.
- In the tracker, ``free`` is set by reset and by a retire, and ``held`` is
  cleared by reset. The reset term is a copy of ``rst_n`` registered inside
  the tracker, which keeps every gate open through reset and for one edge
  after it, and stays off the reset port's paths. The reset lasts at least
  16 cycles (Cuyo-ROU interface, Resets).
- The join, the retire and the wakes are decoded by group from the
  predecoded lines that already feed the slot decoders, so they come from
  registers through two gates.
- The push and release picks are one-hot over 512 slots and are made in the
  cycle that they act, on the tracker's tightest paths, so neither can reach
  an enable. A group is opened while it holds a release request
  (``held & ~|quads``, from registers), which covers every release pick. The
  push pick takes the lowest free slot. After it has taken one, the lowest
  free slot lies in the first or the second group with a free slot, or in
  the group of the slot that a retire frees at the same edge. These groups
  are found from the free bitmap and registered, so the next cycle's enable
  is a register output. The count of free groups below each group runs in
  eight runs of eight groups to keep it small.

Sign-off times a clock-gating check at each gate, at SS in ``func``, and
hold at FF in both modes. In ``shift`` every gate is open through its test
enable.

Clock tree, scan and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates become internal nodes of each partition's tree, which the tree
builder balances through them, and the gates are placed by timing-driven
placement next to their flops. The scan chains keep their ports and their
count, and every gated flop stays on a chain.

Gating removes the bank's 3,537 payload multiplexers, which takes the bank
from 50.9% to about 46% in release 1.2's outline, below the floorplan
check. The bank's outline is therefore derived again at 50% from B0's
synthesis, with the same aspect ratio and the pin groups on the same edges in
the same order, never padded. The tracker gains the gates, the group decode
and the free-group count, about 2.5% of its synthesized area, and stays
within the check in release 1.2's outline, so it keeps its outline and pins.
The top's L is rebuilt around the four smaller banks by its own floorplan,
with the same channels and the pin groups on the same edges. Each level's
``[frozen]`` table keeps the port list and the order of the pins along each
edge of release 1.2, and the tracker's also its pins and outline.

Targets
~~~~~~~

Power at TT on the workload is at most 17.94 mW in a bank, 22.90 mW in the
tracker and 96.70 mW at the top, each 90% of release 1.2's, and is locked as
a goal. Every other target stands as at release 1.2, the locked die areas as
upper bounds.
