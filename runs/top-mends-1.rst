Run top-mends-1: the register bus and hash key mends at the top
================================================================

Three faults at the top's ports were mended in the RTL (commits 5449d83 to
3492fd6), each with a testbench check that fails on the RTL before them
(commit f98236e) and passes after. The partitions' sources did not change.
Every top was laid out again from
the mended RTL: the base and ECO revisions of A0, A1 in metal on each, the
1 GHz grade and stepping B0. The figures below come from the flow's own
reports and from ``signoff run --only`` on the same builds; run signoff-12
gives the sign-off figures.

Register bus and core reset
---------------------------

The register bus side took the core reset from a reset synchronizer, whose
output falls asynchronously, and its handshake sequence read it as data in
IDLE and WAIT, in registers that the core reset does not clear. A fall inside
a decision edge's window could split them and hang the port. The bus side now
takes ``rst_n`` through a two-flop ``rou_sync``, so the assertion is
synchronized as the release was, and the release edges are unchanged. A
synchroniser entry for ``rst_n`` into that chain now stands ahead of the
reset entry in each top configuration, so that the reset entry's reason is
true of every path it covers.

A two-state simulator resolves every crossing at once, so no bench can show
the split itself, and the bench may not reach inside the design. The check
pins the synchronized edges instead: a write or read offered at the first or
second ``s_axi_aclk`` edge at which ``rst_n`` is sampled low must be taken at
the next edge and answered after the reset. On the RTL before the mend all 12
tries fail::

   ERROR write offered at edge 1 of a core reset that falls 0.15 of a cycle after an edge taken after the reset, expected at edge 2
   ERROR read offered at edge 2 of a core reset that falls 0.40 of a cycle after an edge taken after the reset, expected at edge 3

Sign-off's crossings check holds the structure: it passes with the entry
named ``synchroniser/rst_n`` (1 crossing) on the new top.

Hash key and a stamp in flight
------------------------------

The key was applied when no slot was live and the hub looked empty, but the
hub's term left out the dispatch register, and the tracker counts a slot two
edges after its stamp's transfer. ``hub_empty`` now counts the dispatch
register, and ``STATUS.IDLE`` shares the key's term. The run ``registers``
writes a new key with a lone stamp offered from 3 edges before to 6 after the
write's handshake, and a second stamp at the same location must wait for the
first or be held off until it retires. On the RTL before the mend it failed
at offsets 1 and 2 (offset 3, which the fault's description included, did
not fail)::

   ERROR key write at offset 1: stamp B ticket ready 1111 at the location of stamp A (mask 0100), which has not retired
   ERROR key write at offset 2: stamp B ticket ready 1111 at the location of stamp A (mask 0110), which has not retired

Response valids in a register bus reset
---------------------------------------

BVALID and RVALID were cleared only by the synchronous reset, so they were
still high at the first edge at which ``s_axi_aresetn`` was sampled low. The
run ``bus_reset`` holds a response with BREADY or RREADY low as the reset
falls at four phases, and the monitor now judges both valids from the first
edge of every bus reset after the first. On the RTL before the mend::

   ERROR s_axi_bvalid high at edge 1 of a register bus reset
   ERROR s_axi_rvalid high at edge 1 of a register bus reset

The mend took three tries, each judged with ``signoff run --only`` on the
A0 top:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - try
     - result
   * - valids cleared asynchronously by the synchronized bus reset
     - crossings failed: the raw reset reached, through the synchronizer's
       clear and the valids' clear, the data pins of 40 registers of the
       handshake sequence (item ``reset/rst_n``)
   * - outputs gated with the synchronized bus reset
     - crossings passed, but the reset's test-mode bypass put ``test_mode``
       on a path to both outputs, which the layout mode timed at -136.8 ps
   * - outputs gated with ``s_axi_aresetn`` itself, registers synchronous
     - crossings, structure, constrained and exceptions passed; the flow
       ended at +89.8 ps setup and +11.1 ps hold

The third form put ``s_axi_aresetn`` on a path to two bus outputs, under the
resets' core-period bound less the 40% output budget. Sign-off read +23.8 ps
at SS on A1 and -147.3 ps on the 1 GHz grade, at every corner. The master
samples the valids on ``s_axi_aclk``, so the path now gets the bus period
less the 40% input budget, as any register bus input to a bus output, and the
grade's top passed slack, sdc, constrained and exceptions at +128.6 ps setup.

A1 on the rebuilt A0
--------------------

A1's metal change names A0 cells by their synthesized names, and the new
netlist numbers and shapes that logic differently, so the change stopped at
its first check (``_07656_/D`` names nothing). ``eco/a1/metal.tcl`` now names
the new cells, each checked against a second pin. Two functions follow the
new logic: ``INGRESS_EN`` exists only inverted, so an ``INVx2`` gives it true
for the stop's ``NAND2x1``, and bit 1 of the read data takes the offset-0
decode through a ``NOR2x1`` and an ``INVx2`` on one OR input. A1 uses 19
gates and one flop in both revisions, reroutes 39 nets and changes no cell.
The change of releases 1.2 to 1.4 stays in ``eco/a1/release_1_4`` and runs at
commit 015e30b. The first build took bit 2's last gate from the centre group, nearest the
read data registers, which lie halfway down the centre channel, and its
first from the corner group by the decode. On a later build the 130 um
detour between them read -67.3 ps in the router's timing, so the last gate
now stands beside the first. The router's slack through the joined points,
on the builds of commit b391d1f:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - point, setup at SS
     - base revision
     - ECO revision
   * - read data bit 0
     - +129.5 ps
     - +125.3 ps
   * - read data bit 1
     - +252.6 ps
     - +254.9 ps
   * - read data bit 2 (``CTRL[2]``)
     - +53.3 ps
     - +50.8 ps

Pin order
---------

The placer orders the south edge's register bus and scan group by wire
length, and the mended netlist changed that order: four pins of the base
top moved (``scan_out[12]`` with ``s_axi_rresp[0]``, ``scan_en`` and
``test_mode`` with ``s_axi_araddr[1]``), and ``make check-pin-orders``
failed on the base, ECO and B0 tables. Dealing the placer's places out again
in the released order kept the order but not the places, since the placer
had chosen other slots. The pin script now reads the released pin table of
the base top and of B0 and puts each south edge pin back at its place and
layer, and all six tables pass. The ECO revision and the grade take their
pins from the base top, as before.

Not shown
---------

* No bench shows the capture split of the register bus; sign-off's crossings
  check stands for the structure, and the bench for the edges.
* The bench can't see the edge at which the key write is carried out in the
  ``clk`` domain. It predicts it from the write's handshake and checks that
  every offset from -3 to +6 was reached.
* The bench captures BVALID and RVALID again 1 ps after ``s_axi_aresetn``
  falls, so a fall within 1 ps before an edge would be misjudged.
* The port gives no sign of when the bus counts as idle after a response,
  so the core-reset and key checks let the bus rest for one access first.
