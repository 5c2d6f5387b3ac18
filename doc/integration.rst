Cuyo-ROU integration notes
==========================

Cuyo-ROU is delivered as one hard block, ``cuyo_rou``, with the rasterizer's
setup block standing in its north-east notch. Its outline is an L in a
bounding box of 276 by 240 um, with the notch 138 by 116 um (estimates from
Cuyo-ROU plan, Floorplan, resized after the first synthesis). The block uses
metal layers M1 to M7 over the L and none in the notch, so you can route the
chip on M8 and above across the block, and on any layer in the notch.

The port and register contract is Cuyo-ROU interface. These notes give what
the block needs from its neighbours and what you receive at hand-off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - port
     - mode ``func``
     - mode ``shift``
     - pin
   * - ``clk``
     - 875 MHz
     - 100 MHz
     - notch inner corner
   * - ``s_axi_aclk``
     - 437.5 MHz, asynchronous to ``clk``
     - 100 MHz
     - south edge, with the register bus

No clock leaves the block, and no port is on a divided clock. The block's
own tree adds up to 595 ps from ``clk`` to its registers at SS. Its port
budgets count from the mean clock arrival at its port registers, which the
Liberty view carries, so balance the neighbours' registers on these
interfaces to that arrival. The outside share of the cycle that each
interface leaves to you is in Cuyo-ROU plan, Port budgets.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum low time
     - what you must provide
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``s_axi_aclk`` cycles
     - asynchronous assertion, both clocks running while it is low, and the
       same reset, or one asserted with it, on shader export's retire credit
       count
   * - ``s_axi_aresetn``
     - 8 ``s_axi_aclk`` cycles and 16 ``clk`` cycles
     - asynchronous assertion, both clocks running while it is low, and the
       register bus master's 40% input budget on its path to
       ``s_axi_bvalid`` and ``s_axi_rvalid`` (below)

Both clocks must run during a reset, because the block's registers are reset
synchronously behind the synchronizers. ``s_axi_aresetn`` also reaches
``s_axi_bvalid`` and ``s_axi_rvalid`` through one gate, so that both are low
at every edge at which the reset is sampled low. That path is timed as a
register bus input to a register bus output: you get 40% of the
``s_axi_aclk`` period before the reset pin and 40% after the valid pins. What each reset clears, and how
either can be applied alone or in mid-traffic, is in Cuyo-ROU interface,
Resets.

After ``rst_n`` rises the banks clear their tables, and ``raster_ready``
stays low until they are done (Cuyo-ROU interface, Table clear). The
rasterizer must simply wait for ``raster_ready``. The retire credits come
back a few cycles after that.

Neighbours on the data ports
----------------------------

The rasterizer drives stamps over ``raster_valid`` and ``raster_ready``. The
ticket consumer must take one ticket on every cycle in which
``ticket_valid`` is high, because the ticket port has no backpressure.

Shader export must follow these rules, which come from Cuyo-ROU interface,
Retire and credits, Release and Core reset in mid-traffic:

* It sends a retire only while it holds a credit. It holds none after a core
  reset, and each ``retire_credit`` pulse returns one.
* Its credit count is reset with ``rst_n``, and it sends no retire while
  ``rst_n`` is low.
* A core reset ends every slot that it holds. It drops its queued retires and
  the results of shaders running for those slots, and never retires a slot
  that it received before the reset. Slot numbers repeat after a reset, so an
  old retire would retire a new stamp.
* It retires a slot only after the stamp was released, either by a ticket
  with all four ready bits set or on the release port.
* It takes one release on every cycle in which ``release_valid`` is high,
  because the release port has no backpressure.

The register bus is an AXI4-Lite slave that takes one access at a time
(Cuyo-ROU interface, Registers).

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 20 26 8 23 23

   * - interface
     - ports
     - pins
     - base revision
     - ECO revision
   * - clock and core reset
     - ``clk``, ``rst_n``
     - 2
     - notch inner corner
     - unchanged
   * - stamp ingress
     - ``raster_*``
     - 30
     - notch west edge, next to the corner
     - unchanged
   * - ticket
     - ``ticket_*``
     - 14
     - notch south edge, next to the corner
     - unchanged
   * - retire
     - ``retire_valid``, ``retire_slot``, ``retire_credit``
     - 11
     - west edge, north arm
     - south edge, at the centre channel
   * - release
     - ``release_valid``, ``release_slot``
     - 10
     - west edge, north arm
     - south edge, at the centre channel
   * - register bus
     - ``s_axi_*``
     - 108
     - south edge, at the centre channel
     - unchanged
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - south edge, at the centre channel
     - unchanged

Pins on a vertical edge are on M4 and M6, and pins on a horizontal edge on
M5 and M7. The south-edge group lies in the centre channel between
``u_bank1`` and ``u_bank2`` (x 143.0 to 154.8 um). The ECO revision raises
the outside share of raster-in and ticket-out to 50% and moves the retire and
release pins into the same channel, east of the register bus. It changes
nothing else at the ports.

The order and position of every pin are in the generated pin-order tables
(Cuyo-ROU pin order, one for each revision and each partition, in
``doc/pins``). ``make check-pin-orders`` holds each table to its routed
layout and to its LEF, so you can build your pin plan from them.

Partition budgets
-----------------

Every partition port is registered inside its partition, and the top times
the paths between them. The share of the cycle that each port group takes
inside the partition, in the channel and in the other level, and the slack
that flat timing finds on it, are in Cuyo-ROU partition budgets. The ECO
revision leaves them unchanged.

Scan
----

Scan shift runs with ``scan_en`` and ``test_mode`` both high and both clocks
at 10 ns. In functional mode both must be held low. The block has 16 chains
on ``scan_in[15:0]`` and ``scan_out[15:0]``, without compression.

.. list-table::
   :header-rows: 1
   :widths: 15 35 20 30

   * - chains
     - registers
     - length
     - polarity at ``scan_out``
   * - 0 to 7
     - ``u_bank0`` to ``u_bank3``, two chains each
     - 2,052 each
     - as shifted in
   * - 8 to 11
     - ``u_slot_tracker``
     - 998 each
     - as shifted in
   * - 12, 13
     - top, ``clk`` domain
     - 353 each
     - inverted
   * - 14
     - top, ``clk`` domain
     - 354
     - as shifted in
   * - 15
     - top, ``s_axi_aclk`` domain
     - 68
     - as shifted in

The lengths and polarities are those that the scan shift check traced in the
routed netlists of run signoff-6, 21,536 flops in all; the ECO revision's
chains have the same lengths and polarities. A chain is inverted when it
holds an odd number of inversions, such as scan flops with only an inverted
output. Shift at least 2,052 cycles to load every chain.

While ``test_mode`` is high the reset synchronizers pass the resets straight
through, and ``scan_en`` opens every clock gate, so the SRAMs are clocked
during shift and their contents are lost. Assert ``rst_n`` before you return
to functional use, and the table clear restores the tables. Only ``func`` and
``shift`` are timed, so run capture cycles at the shift period.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
supply pins are its M7 straps, a pair every 5.4 um, which run north and south
across the whole L. The chip grid must connect to them from M8.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (run signoff-6, testbench workload, TT)
     - base
     - ECO
   * - power
     - 107.4 mW
     - 107.5 mW
   * - current at 0.7 V
     - 154 mA
     - 154 mA
   * - static drop from the M7 pins, VDD and VSS
     - 0.611% and 0.416%
     - 0.611% and 0.416%
   * - with the worst partition's own drop
     - 0.815% and 0.629%
     - 0.815% and 0.629%

The block keeps its static drop within these figures, measured from its M7
pins, so the chip's own drop to those pins comes on top, within the 2% that
the specification gives each rail. The register-file macros count at 1.2 mW
each.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from the routed
databases, into ``build/handoff/base`` and ``build/handoff/eco``, and reads
each back once. ``make signoff`` builds them too. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``cuyo_rou.gds``
     - the top with both partitions and the register-file macros merged in
   * - ``cuyo_rou.lef``
     - the bounding box as SIZE, every signal pin with its layer, ``VDD`` and
       ``VSS`` on the M7 straps, and obstructions on M1 to M7 over the L
       alone, open in a channel from each signal pin to its edge
   * - ``cuyo_rou_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the top as a timing model in mode ``func`` (SS is 0.63 V and 100 C)
   * - ``cuyo_rou.v``, ``epoch_bank.v``, ``slot_tracker.v``
     - the routed netlists of the top and of each partition
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the parasitics of each level at each corner
   * - ``cuyo_rou_func.sdc``, ``cuyo_rou_shift.sdc``
     - the constraints of each mode, written out so that they need no other
       file (the ECO's with its 50% budgets)

Each timing model is written in a session that loads its own corner's
libraries alone, so that the FF model carries the fast corner's delays and
not the slow one's, which would hide hold misses in the chip; the partition
views inside the top are written the same way. ``make check-views`` (and
``check-views-1ghz`` for the speed grade) reads every such set and finds
each delay arc faster at TT than at SS and at FF than at TT.

Read the LEF after the kit's technology LEF. The kit has one extraction rules
file, so the three corners of a level hold the same extraction. Read the
partitions' SPEF under their instances with ``read_spef -path``:
``epoch_bank`` under ``u_bank0`` to ``u_bank3`` and ``slot_tracker`` under
``u_slot_tracker``.

The SDC counts each port budget from the clock arrival at a register of the
top (``-reference_pin``) and serves the netlist. To time the model, count the
budgets from the clock port instead, and keep the SDC's 5% derates, because
the model's setup and hold checks include them and its clock-to-output arcs
do not. The SS model agrees with the routed top within 1.8 ps of setup
slack, and the FF model within 1.4 ps of hold slack, on every port group
(run signoff-6, ``model_check.txt`` of the base revision; in the ECO
revision within 1.9 ps and 1.5 ps):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - port group, base revision
     - setup, routed top (ps)
     - setup, SS model (ps)
     - hold, routed top (ps)
     - hold, FF model (ps)
   * - raster inputs
     - 442.4
     - 442.6
     - 17.2
     - 17.1
   * - ``raster_ready`` and ticket outputs
     - 326.9
     - 326.3
     - 46.7
     - 46.7
   * - retire inputs
     - 409.9
     - 410.0
     - 19.6
     - 19.5
   * - release outputs
     - 209.7
     - 209.2
     - 69.5
     - 69.5
   * - register bus inputs
     - 836.1
     - 837.1
     - 18.6
     - 17.2
   * - register bus outputs
     - 998.7
     - 996.9
     - 65.7
     - 66.9
   * - scan inputs
     - 204.2
     - 203.3
     - 36.7
     - 36.7
   * - scan outputs
     - 140.6
     - 140.1
     - 98.8
     - 99.9

The reset inputs are bounded by one core period without clock latency, and
the path from ``s_axi_aresetn`` to the response valids by the bus period less
the input budget, which the model can't express, so time ``rst_n`` and
``s_axi_aresetn`` on the netlist.

Stepping A1
-----------

Stepping A1 (release 1.2) adds ``CTRL.ERROR_STOP`` (Cuyo-ROU interface, Error
stop) in metal alone, for both revisions. It changes nothing at the block's
edge: the outline, the pins and their layers, the LEF, the port budgets and
the clock tree are A0's, so a chip floorplan made for A0 of a revision takes
A1 of that revision unchanged. ``ID`` reads 0x524F5502, and software tells
the steppings apart by it. With ``ERROR_STOP`` at 0, its reset value, A1
behaves at every port as A0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - A1 against A0 of the same revision
   * - pins, LEF, outline, layers
     - unchanged; the frozen check holds the ports, pins, outline and every
       cell of A0 in its place
   * - registers
     - ``CTRL[2]`` ``ERROR_STOP``, read-write, reset 0; ``ID`` 0x524F5502
   * - scan
     - the same 16 chains, lengths and polarities. ``ERROR_STOP`` is a spare
       flop of chain 14, which it was already on
   * - power
     - the same within 0.1 mW on the testbench's workload
   * - hand-off views
     - ``make handoff-a1`` writes them to ``build/handoff/base_a1`` and
       ``build/handoff/eco_a1``, with the same files as A0's

In run signoff-7 the A1 views' SS model agrees with the routed top within
1.8 ps of setup slack (1.9 ps in the ECO revision) and the FF model within
1.4 ps of hold slack (1.5 ps), on every port group but the resets, as A0's
do. The port groups' routed slack moves by at most 2.9 ps against A0 of the
same revision, but for the scan outputs' setup in the base revision at
``scan_out[11]``. Two timings of that path, both from run signoff-7's
databases at SS in mode ``func``, give it:

* the hand-off model check (the router's timing of the routed top on its
  own extraction, column "routed" of ``model_check.txt`` of ``make
  handoff`` and ``make handoff-a1``): 140.6 ps in A0 and 131.0 ps in A1,
  9.6 ps less;
* sign-off's timing (``setup.rpt`` of the ``cuyo_rou`` and ``cuyo_rou_a1``
  runs, on sign-off's own extraction): 169.4 ps in A0 and 159.0 ps in A1,
  10.4 ps less. Of this, the path's arrival is 11.1 ps later, and the
  register at the mean clock arrival, to which sign-off refers the port
  budget, is another flop in A1, whose clock arrives 0.6 ps later.

An earlier issue of these notes gave 131.2 ps for A1, from a build of A1
before its last try (run record a1-1); the figures above replace it. The
path runs from the tracker's ``scan_out[3]`` down the centre channel through
five buffers, and one of its nets, whose wire A1 leaves as it was, gains
2.1 fF of coupling to A1's new wires beside it.

Speed grade 1 GHz
-----------------

The speed grade (release 1.3) is the base revision with stepping A1's
function, built again for a 1.0 ns core clock. For chip integration it
changes the clock, the views and the power, and nothing at the block's edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - the grade against A1 of the base revision
   * - clock
     - ``clk`` at 1 GHz in mode ``func`` (1,000 ps); ``s_axi_aclk`` at 437.5
       MHz and mode ``shift`` at 100 MHz as before. The port budgets are the
       same shares of the period, so at 1 GHz the raster and ticket ports
       leave you 400 ps and retire and release 450 ps, counted from the
       mean clock arrival at the block's port registers, and the register
       bus 914 ps as before. The block's tree adds up to 295.0 ps from
       ``clk`` to its registers at SS (595 ps allowed).
   * - pins, LEF, outline, layers
     - unchanged: sign-off's frozen check of each grade level keeps the
       ports, the pins, their order and the outline of release 1.2's
       layout of the same level, and the grade's top keeps those of A1's
       base top. A chip floorplan made for the base revision takes the grade
       unchanged.
   * - registers and function
     - A1's: ``CTRL[2]`` ``ERROR_STOP``, ``ID`` 0x524F5502. The latency in
       cycles and the throughput are A1's.
   * - scan
     - 16 chains, as in A1, with 21,537 flops: the grade's ``ERROR_STOP`` is
       a flop of its own, synthesized from A1's RTL, beside the spare flops
   * - views to take
     - ``make handoff-1ghz`` writes them to ``build/handoff/1ghz``, with the
       same files as the other revisions' and the SDC at 1 GHz. Take the
       grade's views for a 1 GHz chip: release 1.2's models are timed at
       875 MHz and hold the release 1.2 netlists.
   * - power
     - 118.73 mW at TT on the testbench's workload at 1 GHz (107.45 mW for
       A1 at 875 MHz), 170 mA at 0.7 V; leakage at SS 3.584 mW (3.328 mW)
   * - static drop from the M7 pins
     - VDD 0.664% and VSS 0.461% (0.611% and 0.416%); with the worst
       partition's own drop 0.889% and 0.697%

In run signoff-8 the grade's SS model agrees with its routed top within 1.2
ps of setup slack and its FF model within 0.8 ps of hold slack, on every
port group but the resets (``model_check.txt``).

Stepping B0
-----------

Stepping B0 (release 1.4) is the base revision with A1's function and
register clock gating in both partitions, at 875 MHz. For chip integration it
changes the outlines of the banks and of the top, the pin places, the power
and the views, and keeps the port list, the pin edges and the pin order.
The figures are those of run signoff-11.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - B0 against A1 of the base revision
   * - outline
     - ``epoch_bank`` 66.744 by 112.320 um (70.848 by 119.340 um), derived
       again at 50% utilization; ``slot_tracker`` unchanged; the top's L in
       a box of 281.664 by 237.600 um (297.648 by 244.080 um), rebuilt
       around the smaller banks with the same channels and notch
   * - pins
     - the same ports on the same edges in the same order, which sign-off's
       frozen check holds against release 1.2's layouts (``ports``,
       ``pin_order``). Their places move with the new edges: take them from
       ``doc/pins/cuyo_rou_b0.rst`` and ``doc/pins/epoch_bank_b0.rst``, or
       from the LEF
   * - clock, budgets, registers and function
     - as A1: ``clk`` at 875 MHz, the same port budgets, ``ID`` 0x524F5502,
       the same latency in cycles and throughput. The tree adds up to 329.2
       ps from ``clk`` to the registers at SS (595 ps allowed)
   * - scan
     - 16 chains at the top, as in A1. Every clock gate opens while
       ``scan_en`` is high, so shift clocks every flop
   * - views to take
     - ``make handoff-b0`` writes them to ``build/handoff/b0``, with the same
       files as the other revisions'. Release 1.2's views do not fit B0's
       outlines
   * - power
     - 84.16 mW at TT on the testbench's workload (107.45 mW for A1), about
       120 mA at 0.7 V
   * - static drop from the M7 pins
     - VDD 0.505% and VSS 0.300% at the top (0.611% and 0.416%)
