Tracker placement: shared tie cells
===================================

The first placement of ``slot_tracker`` met setup, but repair put 702 buffers
behind the tie cells. Synthesis gives each constant one shared tie cell, and
the write masks of the slot store hold several hundred macro pins at 1, so the
repair built buffer trees from one cell across the whole store::

   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 702, moved 0, removed 0 buffers behind them.

Placement now runs ``repair_tie_fanout`` after the scan stitch, which gives
each tied pin its own tie cell next to it::

   [INFO RSZ-0042] Inserted 384 tie TIELOx1_ASAP7_75t_R instances.
   [INFO RSZ-0042] Inserted 320 tie TIEHIx1_ASAP7_75t_R instances.

.. list-table::
   :header-rows: 1

   * - run
     - buffers behind ties
     - tie cells
     - worst setup slack (layout mode, SS)
     - utilization
   * - ``place-tracker-ties``
     - 702
     - 2
     - 19.3 ps
     - 53.2%
   * - ``place-tracker-ties-fixed``
     - 0
     - 704
     - 27.5 ps
     - 53.2%

Slack is from placement parasitics with ideal clocks. Hold was not checked.
