top-rails-1: the top rebuilt on current partition views, with M2 rails
======================================================================

The whole sign-off of the top (run signoff-final) failed drc and lvs. Both
found the top's GDS merged with the partitions' streams from before their pin
shapes were drawn in metal (gds/cells). drc also found 13 V1.S.3 markers
(corner-to-corner spacing of V1 cuts without an M2 end-cap, 30 nm) in the
sampled windows:

.. code-block:: text

    rule/V1.S.3 fail 13 of 'Min. corner-to-corner spacing between two V1 instances—both
      without a 5 nm M2 end-cap : 30nm' at (127.15, 151.45) in cuyo_rou, (127.15, 132.55) ...

Each marker lay between a signal via and the first cut of a power via array.
The top's grid stacked its M5 straps straight onto the M1 rails, so every
crossing left three V1 cuts whose M2 pad ends 2 nm past the outer cuts. A
signal via one M2 track away, 27 nm below and 3 nm to the side, is then 27.2 nm
from that cut corner to corner. A scan of the whole GDS (not committed, used
only to find the cause) counted 72 such pairs in the top's own rows, against
the 13 in the windows that sign-off samples. The partitions place M2 rails
under their M1 rails and join the straps from M2. Their cuts then have rail
metal as an end-cap, and they showed no marker.

Fix: the top grid (``flow/cuyo_rou/pdn.tcl``) now has M2 rails too, and
joins M1 to M2 and M2 to M5, as the partitions do. The views of the
partitions had changed since the last top build, so every stage of the top was
redone (``make gds-cuyo_rou``, then ``make eco-cuyo_rou``). The router still
ends without violations and the global route without overflow.

.. list-table::
   :header-rows: 1

   * - quantity
     - signoff-final
     - rebuilt, M1 rails only
     - rebuilt, M2 rails added
   * - drc, sampled windows
     - 13 V1.S.3, cells differ
     - not run (72 pairs in the scan)
     - pass
   * - lvs
     - cells differ
     - not run
     - pass
   * - setup, func SS, final stage (ps)
     - 74.7
     - 74.8
     - 104.3
   * - hold, func FF, final stage (ps)
     - 11.7
     - 11.9
     - 11.9
   * - ECO setup at 50% budgets, SS (ps)
     - 75.1 (eco-3)
     - not built
     - 73.6

The drc and lvs figures come from ``signoff run signoff/cuyo_rou.toml --only
drc,lvs``. The other checks of the top, power and ir aside, passed in a
separate ``--only`` run (setup +140.5 ps and hold +11.6 ps as sign-off times
them). The ECO's decks were not run alone; its whole run follows.
