Run grade-top-read-1: the grade top's SLVT cells and flow timing
================================================================

The top of the 1 GHz speed grade (``cuyo_rou_1ghz``) reaches sign-off with
+137.4 ps of setup slack at SS in mode func (run signoff-10), while its own
flow read +29.1 ps after the clock tree and +100.6 ps routed (run grade-1).
It also holds 239 SLVT cells whose paths had not been read. This record
reads both from the stage databases, logs and reports of the grade's top
build, whose final database is byte-equal to the one that signoff-10 signed
off, and from signoff-10's timing folder. Nothing was rebuilt and no flow
file was changed.

Copies of the placed, clock-tree, global-route and final databases were
timed again with the router's own timer (OpenROAD can't read its
databases), by a script run by hand and not kept. Each case sets the mode
(the layout mode that the flow reads, or mode func), the corners (SS alone,
or SS and FF as the flow loads them) and the wires (the stage's own
estimate, the flow's extracted SPEF or signoff-10's SS SPEF). Timed as the flow times them, the copies gave the
flow's own worst slacks (+81.3, +29.1, +81.6 against +81.4, and +100.6 ps).
Figures without a run name come from these timings.

Why the flow reads below sign-off
---------------------------------

The flow's worst routed path is one that only the layout mode has
(``reports/6_final_setup.txt``)::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reg_bus.s_axi_rdata[9]$_DFFE_PP_
   Path Group: path delay
                         400.0  659.1 ^ input external delay
                                865.6   data arrival time
                        1000.0 1000.0   max_delay
                                100.6   slack (MET)

Sign-off's worst path is a functional one (``timing/func/SS/setup.rpt``)::

   Startpoint: u_bank2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_hub.raster_ready$_SDFF_PP0_
                                           1.0439   data arrival time
                                           1.1813   data required time
                                           0.1374   slack (MET)

The flow names no mode, so ``constraints/cuyo_rou.sdc`` reads the layout
mode (lines 6 to 10). In that mode ``test_mode`` is free, and ``rst_n``
takes an input delay of 40% of the period on ``clk`` (lines 135 to 137),
counted from the register nearest the mean clock arrival, which sits
259.1 ps late in the routed layout. When ``test_mode`` is 1, each
``rou_reset_sync`` passes its reset input straight to its output, so
``rst_n`` reaches the data pins of the registers that the synchronizers
reset. Through ``u_bus_core_sync`` it reaches the register bus
(``s_axi_rdata``, ``state``, ``s_axi_rvalid`` and others), where the bound
of one core period from ``clk`` to ``s_axi_aclk`` (line 156) times it. That
bound ignores latency at the capture, but the launch keeps the reference
register's latency, so the path lost the whole insertion delay when the
tree was built. It read +217.5 ps after placement (``u_reg_bus.state[0]``),
and the worst endpoint, ``u_reg_bus.state[1]``, read -42.9 ps when the tree
stage's repair began. Through ``u_core_sync`` the port reaches
``u_reg_core.error_*``, ``u_retire_queue`` and ``u_join`` (+115.9 ps
routed). Sign-off has none of these paths at 1.0 ns, because mode func
holds ``test_mode`` at 0 (line 52) and mode shift runs both clocks at
10 ns. Synthesis reads the same layout mode, and its latest path was
already ``rst_n`` into ``u_reg_core.stall_cycles[28]``.

Timing the routed top endpoint by endpoint splits the gap:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - routed top, timed as
     - worst setup (ps)
     - worst endpoint
   * - layout mode, SS and FF, flow SPEF (the flow's own)
     - +100.6
     - ``u_reg_bus.s_axi_rdata[9]`` from ``rst_n``
   * - mode func, SS and FF, flow SPEF
     - +131.3
     - ``u_hub.raster_ready`` from ``u_bank2``
   * - mode func, SS alone, flow SPEF
     - +131.3
     - the same
   * - mode func, SS alone, sign-off SPEF
     - +137.2
     - the same
   * - sign-off (signoff-10)
     - +137.4
     - the same

The mode accounts for 30.7 ps and the extraction for 5.9 ps. Loading both
corners changes neither figure, here or after the clock tree. On the same
path, sign-off's parasitics bring the launch clock at ``u_bank2/clk``
5.1 ps later, the data from
``waiter_free[0]`` to the flop 9.5 ps sooner (4.2 fF on that port's net
against 4.6 fF in the flow's extraction) and the capture clock 2.1 ps later.
The next endpoints agree as closely (``u_reg_core.hash_key[2]`` from the
tracker's ``status_live[3]``, +134.9 ps in the flow and +142.7 ps at
sign-off). The partition views give the same clock-to-output delay within
1.2 ps, and both read the same driving cells, loads and port budgets. The
corners mix only in the flow's latency and skew reports. For example,
``4_cts_latency.txt`` sets the fast corner's earliest arrival (52.9 ps at
``u_slot_tracker/clk``) against the slow corner's latest, but the setup
slacks above are the same with one corner loaded or two.

The +29.1 ps after the clock tree is a real functional path,
``u_bank3/waiter_free[0]`` into ``u_hub.raster_ready``, and it reads the
same in both modes and at one or both corners. At that stage a BUFx2 drove
14.2 fF of estimated wire from the port at a 93.6 ps slew. The global-route
stage buffered these nets (``load_slew1228`` and ``load_slew1863`` lie on
sign-off's worst path) and swapped 23 cells of the credit sum to SLVT. The
routed netlist on the same placement estimate reads +112.3 ps at
``u_hub.raster_ready``, so the later repairs gained about 80 ps there and
extraction another 19 ps.

Where the SLVT cells come from
------------------------------

SLVT cells were counted by master in each stage's DEF (and in the
synthesized netlist), leaving out taps and fill. A cell counts for the
stage after which it stayed SLVT. The two hub flops that synthesis mapped to
SLVT count for synthesis, since the scan swap kept their flavour.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 14 14

   * - stage
     - flow setup (ps), layout mode
     - mode func at SS (ps)
     - sign-off (ps)
     - SLVT in the database
     - SLVT made there
   * - synthesis
     - (not timed here)
     - (not timed here)
     -
     - 19
     - 6
   * - placement
     - +81.3
     - +81.3
     -
     - 56
     - 27
   * - clock tree
     - +29.1
     - +29.1
     -
     - 86
     - 48
   * - global route
     - +81.4
     - +108.0
     -
     - 239
     - 158
   * - routed
     - +100.6
     - +131.3
     - +137.4
     - 239
     - 0

Each stage's repair began as follows, by its log. Placement started at
+32.2 ps with no failing endpoint and resized 608 cells. Among them are 19
cells on the paths of the ``u_reg_core.stall_cycles`` counter, which had
+219.3 ps at that stage. The clock-tree stage started from 34 failing
endpoints, worst ``u_reg_bus.state[1]``, and resized 429 cells, 152 of them
to another threshold. All 48 SLVT cells that it made sit on the reset
bypass into the register bus. With those 48
put back to their earlier cells, the clock-tree database fails at 33
endpoints (-21.6 ps, all from ``rst_n`` into ``u_reg_bus``). The
global-route stage first buffered 907 nets with 945 buffers, which left
two endpoints failing (worst ``u_bank3/scan_en``, -53.6 ps), and its setup
repair then resized 160 cells. Of its 158 SLVT cells, 67 are threshold
swaps to a smaller size, and 62 of these lie on paths with 200 ps or more
at sign-off or on no timed path. Which of the stage's two repairs made
each cell was not separated.

What the SLVT cells serve
-------------------------

For each SLVT cell the worst setup path through its output was taken, as
the flow times it and as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 40 8 24 14 14

   * - paths served (worst path through the cell)
     - cells
     - made by
     - least slack, flow (ps)
     - least slack, sign-off view (ps)
   * - ``rst_n`` through the bypass into the register bus (layout mode only)
     - 58
     - tree 48, global route 8, synthesis 1, placement 1
     - +100.6
     - +791.6
   * - ``rst_n`` through the bypass into ``clk`` registers (layout mode only)
     - 8
     - global route 6, synthesis 1, placement 1
     - +115.9
     - +283.9
   * - ``scan_en`` into the partitions' ``scan_en`` (layout mode only)
     - 35
     - global route 29, placement 6
     - +129.1
     - not timed (held at 0)
   * - the banks' ``waiter_free`` into the hub's credits and ``raster_ready``
     - 24
     - global route 23, synthesis 1
     - +131.3
     - +137.2
   * - inside the top (20 on ``stall_cycles``, 10 in ``u_join``, 3 into
       ``raster_ready``, 1 into ``read_data``)
     - 34
     - placement 19, global route 12, synthesis 3
     - +160.9
     - +172.3
   * - scan ports and the top's chains
     - 22
     - global route
     - +148.0
     - +141.1
   * - top logic into partition pins
     - 47
     - global route
     - +345.1
     - +350.7
   * - partition outputs into top logic
     - 7
     - global route
     - +254.5
     - +257.2
   * - others (status into ``hash_key``, bus into ``read_data``, a ticket
       output, one untimed buffer)
     - 4
     - global route
     - +234.0
     - +238.5

To see which cells the design needs, groups of SLVT cells were put back to
the cells they had before they became SLVT (inserted ones to RVT of the
same size) in the routed database, and the top was timed again on the same
wires.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - cells put back
     - cells
     - sign-off view, func at SS (ps)
     - flow view, layout mode (ps)
   * - none
     - 0
     - +137.2
     - +100.6
   * - those on layout-only paths
     - 101
     - +137.2
     - -13.7
   * - those made by the clock-tree stage
     - 48
     - +137.2
     - +5.4
   * - those made by placement
     - 27
     - +38.8 (``stall_cycles[31]``)
     - +26.3
   * - those made by global route
     - 158
     - +78.4 (``u_bank3/waiter_free[0]``)
     - +72.4
   * - all
     - 239
     - +19.2 (``stall_cycles[31]``)
     - -13.7

The 101 cells on layout-only paths do nothing for sign-off. The rest help
the counter, the credit sum and the scan ports, although by this timing the
top would still meet 1.0 ns at SS in mode func without any SLVT cell.

Fix
---

The cause is a setting of the constraints that the flow reads, not a view,
a corner or a margin. The fix, not applied here, bounds the reset ports'
paths into register data at the shift clock in the layout mode alone. It
goes after line 139 of ``constraints/cuyo_rou.sdc``, inside the branch for
the modes other than func::

   if {$mode eq "layout"} {
     set bypass_ends [get_pins -of_objects [all_registers] -filter "direction == input && name != RESETN"]
     set_max_delay 10000.0 -from $async_resets -to $bypass_ends
   }

The written reason beside it would be that these ports reach register
data only through the test-mode bypass of the reset synchronizers, which
only shift mode enables, at its 10 ns clock. Recovery and removal at the
synchronizers' ``RESETN`` pins and every hold check stay as they are. The
same constraints, with this change applied to a copy, gave the following
on the grade's databases.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - layout mode, SS and FF
     - as built (ps)
     - with the fix (ps)
   * - routed, worst setup
     - +100.6
     - +129.1 (``u_bank0/scan_en``)
   * - routed, worst hold
     - +9.6
     - +9.6
   * - routed, recovery at ``u_bus_core_sync``
     - +345.4
     - +345.4
   * - clock tree with its 48 SLVT cells put back
     - -21.6 (33 endpoints)
     - +29.1
   * - global route
     - +81.6
     - +97.9
   * - routed with the 66 bypass SLVT cells put back
     - -13.7
     - +129.1

With the fix the flow's routed figure sits 2.2 ps below its own func
figure (+131.3 ps) and 8.3 ps below sign-off's. The tree stage would have
found nothing to mend on these paths, and a rebuild could do without about
66 SLVT cells, which would take the share from 3.7% to about 2.7%. The
next limit in the layout mode is ``scan_en`` into the partitions
(+129.1 ps), which the layout mode times at the core clock with no input
delay (line 109) by choice. Its 35 SLVT cells would also go if ``scan_en``
were bounded at the shift clock there, leaving about 2.1%. That change is
not proposed here.

Decision
--------

The fix is not applied in release 1.4. ``constraints/cuyo_rou.sdc`` is read
by every 875 MHz top as well (A0 and A1 of both revisions, and B0), and by
the grade's through ``constraints/cuyo_rou_1ghz.sdc``, so the change would
rebuild every released top, and release 1.3's signed-off figures would no
longer come back equal to run signoff-10's. The grade passes sign-off as it
stands, and the cost is the 101 layout-only SLVT cells (1.5 points of its
3.7% share, against a limit of 32%). The fix is listed as an open item for
the next rebuild of the tops.

Not checked
-----------

* No build was made with the fix, so the slack and SLVT count of a rebuilt
  top are estimates from the databases above.
* The cells put back were timed only on the routed wires at SS in mode func
  and in the layout mode. Hold at FF, mode shift, and the legality of the
  changed sizes were not checked.
* The fix applies to every top that reads ``constraints/cuyo_rou.sdc``.
  Its effect on the 875 MHz tops was not timed.
* The register that the flow and sign-off each take for the mean clock
  arrival was not compared, and the last 0.2 ps between this timing with
  sign-off's parasitics and sign-off's own was not traced.
* Synthesis's estimate was not timed again.
