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
     - asynchronous assertion, both clocks running while it is low

Both clocks must run during a reset, because the block's registers are reset
synchronously behind the synchronizers. What each reset clears, and how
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

Pins on a vertical edge are on M4 and M6. Pins on a horizontal edge are on
M5 and M7, and the south-edge group spreads over about 25 um on either side
of the centre channel (x 132 to 144). The ECO revision raises the outside
share of raster-in and ticket-out to 50% and moves the retire and release
pins. It changes nothing else at the ports.

Scan
----

Scan shift runs with ``scan_en`` and ``test_mode`` both high and both clocks
at 10 ns. In functional mode both must be held low. The block has 16 chains
on ``scan_in[15:0]`` and ``scan_out[15:0]``, without compression.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - registers
     - length (estimate)
   * - 0 to 7
     - ``u_bank0`` to ``u_bank3``, two chains each
     - 1,600
   * - 8 to 11
     - ``u_slot_tracker``
     - 1,200
   * - 12 to 14
     - top, ``clk`` domain
     - 700
   * - 15
     - top, ``s_axi_aclk`` domain
     - 300

While ``test_mode`` is high the reset synchronizers pass the resets straight
through, and ``scan_en`` opens every clock gate, so the SRAMs are clocked
during shift and their contents are lost. Assert ``rst_n`` before you return
to functional use, and the table clear restores the tables. Only ``func`` and
``shift`` are timed, so run capture cycles at the shift period.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
supply pins are its M7 straps, which run north and south across the whole
L, and the chip grid must connect to them from M8. The block keeps its
static drop within 2% of the supply measured from those pins, so the chip's
own drop to them comes on top. Size the chip's feed for the block's current
and macro power estimated in Cuyo-ROU plan, Power.

Hand-off views
--------------

The Makefile builds every view for both revisions, base and ECO, from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the top with both partitions and the SRAM macros merged in
   * - LEF
     - the L outline with the notch left free, signal and supply pins, and
       obstructions on M1 to M7 over the L
   * - Liberty
     - one file for each corner (SS 0.63 V 100 C, TT, FF), in mode ``func``
   * - netlist
     - the routed top, with each partition's routed netlist
   * - SPEF
     - each level at each corner, the partitions to be read under their
       instance paths
   * - SDC
     - modes ``func`` and ``shift``, arranged by clock and interface
