Run grade-1: the speed grade's first build
==========================================

The three levels of the 1 GHz speed grade were built from the scripts of
commit af0a096 (``make grade-epoch_bank grade-slot_tracker``, then ``make
grade-cuyo_rou``), with the decisions of run record grade-read-1: RVT, LVT
and SLVT in synthesis and in every repair, release 1.2's cores and pins,
and no other change of settings. Every level met 1.0 ns at the first
build, so no second attempt was made, and no cell was swapped on a routed
database. The top was built twice from the same decisions (The top's
synthesis, below); its figures here are those of the second build. Router figures are the flow's own at SS and FF on its estimated
or extracted wires; sign-off figures are from ``signoff run`` of each
grade configuration on the same build.

Trials
------

Two trial builds of the partitions came before the record of the flat
read, while the build scripts were written. Each found a fault of the
scripts, not of the design.

* The first grade SDC lay in a folder of its own and sourced the level's
  SDC by a path from the project root. Synthesis reads an SDC only from its
  own folder and the sign-off helper's, so it read no clock and built the
  bank for area (17,635 cells): the waiters' free pointer became a chain of
  128 AO331 cells, -293.7 ps after the tree. The grade's SDC now stands
  beside the level's and sources it from its own folder.
* The second trial met 1.0 ns after the tree (bank +40.0 ps, tracker +6.4
  ps), but sign-off's frozen check failed on pins: the levels' pin scripts
  spread each pin group by the netlist's pull, so 59 bank pins and 203
  tracker pins moved. The grade now copies every signal pin from release
  1.2's routed layout (``flow/common/pins_from_def.tcl``), with its
  placement status, and the partitions' view constraints copy the sourced
  level SDC.

The top's synthesis
-------------------

The top's first build synthesized A1's RTL against the partitions' views
of the second trial, whose pins had not yet been copied: the key of the
top's synthesis held the names of the partition views, not their content,
while every later stage's key held their content. The first start of the
clean run signoff-8 found its top netlist different from this build's (4,227
cells against 4,306) and was stopped before any sign-off ran. The synthesis
key now holds the partitions' abstracts and slow views
(``SYNTH_VIEW_FILES``); release 1.2 rebuilt with it gave byte-equal results
at every level, and the grade's top was built again, equal byte for byte to
the stopped run's. The first top build had read +81.3 ps setup and +9.9 ps
hold at sign-off, with 139 SLVT cells (2.2%).

Router timing by stage
----------------------

Worst setup slack at SS and hold at FF, in ps, in the layout mode at
1.0 ns (design review, G-5), beside sign-off's at the end. The layout mode
sets the scan enable free, so its hold covers the shift paths too.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level
     - placed
     - tree
     - global route
     - routed
     - sign-off setup
     - sign-off hold
   * - ``epoch_bank``
     - +63.1
     - +25.5 / +10.5
     - +21.5 / +11.3
     - +35.3 / +11.4
     - +37.2
     - +12.5
   * - ``slot_tracker``
     - +31.0
     - +19.1 / +10.0
     - +16.6 / +11.0
     - +29.6 / +9.6
     - +29.7
     - +8.4
   * - ``cuyo_rou``
     - +81.3
     - +29.1 / +10.1
     - +81.4 / +13.6
     - +100.6 / +9.6
     - +137.4
     - +9.1

The router's routed slack is within 2 ps of sign-off's in the partitions and
36.8 ps below it at the top, so the stages aimed at the grade's clock, and
sign-off saw no gap that the flow had not.

Threshold flavours and area
---------------------------

Cells of each level's final DEF by flavour, taps and fill left out; the
SLVT share is that of ``scripts/check_targets.py slvt``. Utilization is the
floorplan check's (``make check-floorplan-1ghz``), cell area sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level
     - cells
     - SLVT
     - LVT
     - RVT
     - utilization
     - cell area (um2)
   * - ``epoch_bank``, release 1.2
     - 19,069
     - 0
     - 375 (2.0%)
     - 98.0%
     - 50.9%
     - 2,927.5
   * - ``epoch_bank``, 1 GHz
     - 18,905
     - 269 (1.4%)
     - 822 (4.3%)
     - 94.2%
     - 50.6%
     - 2,917.4
   * - ``slot_tracker``, release 1.2
     - 29,829
     - 0
     - 2,234 (7.5%)
     - 92.5%
     - 55.2%
     - 3,954.8
   * - ``slot_tracker``, 1 GHz
     - 30,208
     - 2,265 (7.5%)
     - 3,114 (10.3%)
     - 82.2%
     - 55.2%
     - 3,988.1
   * - top, release 1.2 (A1)
     - 6,349
     - 0
     - 576 (9.1%)
     - 90.9%
     - (no target)
     - 877.8
   * - top, 1 GHz
     - 6,497
     - 239 (3.7%)
     - 443 (6.8%)
     - 89.5%
     - (no target)
     - 888.9

The bank came out smaller than release 1.2's: synthesis at 1.0 ns with SLVT
at hand built 17,505 cells against 17,585, and repair needed less. No level
spent the area that the plan allowed; the flavours closed the clock.

What closed the failing kinds
-----------------------------

The worst path of each kind that failed in run record grade-read-1, timed
by OpenSTA on each level's routed netlist and the flow's extracted
parasitics at SS, in mode func at 1.0 ns (a script run by hand, not kept).
Pins counts every cell pin on the path, two for each cell.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - path
     - release 1.2
     - 1 GHz
     - cells on the 1 GHz path
   * - tracker: free pick into ``queue_slot[0]``
     - -100.8 ps, 48 pins
     - +84.5 ps, 44 pins
     - 2 SLVT and 23 LVT pins of 44
   * - tracker: release pick into ``u_state.held``
     - -94.4 ps, 46 pins
     - +59.5 ps, 56 pins
     - 24 SLVT and 27 LVT pins of 56
   * - tracker: lookup into ``check_live``
     - -65.2 ps, 36 pins
     - +70.8 ps, 40 pins
     - 4 SLVT and 27 LVT pins of 40
   * - bank: broadcast ticket into the occupancy count
     - -54.5 ps, 52 pins
     - +86.5 ps, 44 pins
     - 8 SLVT and 15 LVT pins of 44
   * - bank: entry valid into the free pointer
     - -45.9 ps, 64 pins
     - +58.2 ps, 38 pins
     - 2 SLVT and 12 LVT pins of 38

Synthesis at 1.0 ns did most of the work: it built the free pick, the
lookup and the free pointer anew with fewer or faster stages, mostly of
RVT and LVT cells, and the release pick and the occupancy count took the
most SLVT. At the top, the 239 SLVT cells sit in the horizontal and centre
channels (``runs/cuyo_rou_1ghz.png`` marks each in magenta); which paths
they serve was not read.
