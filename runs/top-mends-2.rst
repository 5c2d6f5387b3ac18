Run top-mends-2: the read data of a register read across a core reset
=====================================================================

Since release 1.5 the register bus side acts on a core reset only from the
third ``s_axi_aclk`` edge after ``rst_n`` falls, so at the first two it can
still take an acknowledge that the ``clk`` side gave just before the reset.
The ``clk`` side, though, went on loading its read data register at every
``clk`` edge of the reset while the request was held, because the reset kept
the acknowledge low and so kept the access term high. A read carried out just
before the reset could then be answered during the reset with the register's
reset value in place of the value that it read, and on silicon with a mix of
both, since the register changed while the other side sampled it. The
read data register now loads only while the core reset is deasserted
(commit 64ac93f). Every other register that an access loads already had the
reset ahead of the access. The crossing declaration's reason for
``u_reg_core.read_data`` is now true of every cycle. The partitions'
sources did not change.

The first try folded the core reset into the access term itself (commit
3756feb). It gave the same function, but it put ``rst_n``, whose input delay
is 457 ps, ahead of the CTRL write enable, and A1's ``ERROR_STOP`` next
state, which takes that enable out to a spare group, missed setup by 17.2 ps
in the flow's final report of A1 on the base revision. Gating the read data
load alone kept the write enable as it was.

Testbench
---------

The run ``core_reset`` gained 32 tries: each writes ``HOLD_LIMIT`` with its
own value, reads it, and lets ``rst_n`` fall in the middle of one quarter of
an ``s_axi_aclk`` cycle over the eight cycles after the read's address
handshake. Every read must be answered OKAY, and one answered while ``rst_n``
is low must return the value written before the reset. The existing check
of a read across a core reset, which took 0xFF from any read, now takes it
only from a read answered after the reset. At seed 1, 12 of the 32 reads are
answered while ``rst_n`` is low in A0, A1 and B0, and 8 in the 1 GHz grade.
On the RTL before the mend (commit 719a6b1) the run fails with 6 errors in A0
and A1 and 2 in the grade::

   [3849000] ERROR read of HOLD_LIMIT across a core reset 4 half cycles in answered while rst_n was low with 000000ff, expected 000000c8
   [8826000] ERROR read of HOLD_LIMIT with rst_n falling in quarter 8 after its address answered while rst_n was low with 000000ff, expected 00000088

The run grew from 23 to 30 us of simulated time. In A0, A1 and B0 the
``clk`` period is half the ``s_axi_aclk`` period, so each seed covers one
phase relation of the two clocks there; the grade's 1.0 ns clock covers
others. The new tries only read ``HOLD_LIMIT``, and B0's bench was not run on
the RTL before the mend.

Layout
------

Every top that carries this RTL was laid out again from it: A0 and the ECO
revision, the 1 GHz grade and B0 in new runs, and A1 in metal on the A0
database of each revision. A1's change names A0 netlist cells, so it was
mapped onto the new netlist: each signal was found by simulating both
netlists' logic on the same random register states and matching the nets'
values, then checked by hand. Layout repair had split the gate before
``raster_ready`` into two and buffered several of the signals, so the change
now takes over the input of the repair buffer where one stands before a
load. Bit 0's value now reaches the read data mux uninverted, so ID bit 0
takes a ``NAND2x1`` on A0's inverted decode of offset 0 and an ``INVx2``,
20 gates and one flop in all. The first mapping took the word 1 decode at
its own ``INVx1`` at the foot of the centre channel, whose branch to the
corner spares then had a 324 ps slew, and read data bit 0 missed by 10.5 ps.
Taken from its buffered branch by the register file, the path has 131.9 ps
to spare in the flow's report. Release 1.5's change is kept in
``eco/a1/release_1_5`` and runs at commit b391d1f.

The figures come from ``signoff run --only slack,crossings,electrical,equiv``
on each top (A1 with ``rebuilt`` and ``frozen`` too), all passing, against
release 1.5's run signoff-12:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - top
     - setup at SS / hold at FF, release 1.5 (ps)
     - the same, rebuilt (ps)
   * - A0, base
     - +135.3 / +12.5
     - +150.0 / +11.7
   * - A0, ECO
     - +90.1 / +12.5
     - +124.6 / +11.8
   * - A1, base
     - +71.9 / +12.7
     - +149.6 / +11.8
   * - A1, ECO
     - +67.9 / +12.7
     - +124.7 / +11.9
   * - 1 GHz grade
     - +129.3 / +10.7
     - +139.5 / +9.6
   * - B0
     - +67.4 / +12.4
     - +76.2 / +10.7

The flow's own final reports gave setup +135.8, +103.9, +91.7, +91.8,
+110.6 and +69.9 ps in the same order, hold between +10.4 and +13.3 ps, and
no routing violation. Run signoff-13 gives the sign-off figures of the
whole release.
