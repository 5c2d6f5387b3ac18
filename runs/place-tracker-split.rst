Tracker placement: macro columns
================================

Global routing of the placed ``slot_tracker`` showed one crowded spot, over the
middle pair of slot store macros, which stand back to back::

   [INFO GRT-9011] Tightest area (57.0, 62.7) (59.3, 65.0) um: 116% of what detailed routing can fill; 2.1% of the die is above 100%.

Over a macro only M5 and M6 are free, so every wire between the two logic
areas crosses the pair on those layers. The trial split the pair, with a logic
channel of equal width between the four columns, so that open rows join the two
halves of the store.

.. list-table::
   :header-rows: 1

   * - columns
     - die above 100%
     - tightest spot
     - last overflow before the final route
     - worst setup slack (func, SS)
   * - back to back in the middle (kept)
     - 2.1%
     - 116%
     - 15 tracks
     - 23.6 ps
   * - split by a channel (``place-tracker-split``)
     - 4.9%
     - 121%
     - 3 tracks
     - 33.9 ps

Splitting the pair made wires cross two macro columns instead of one, and the
crowded share of the die more than doubled, over the column next to the new
channel. The back-to-back pair stays. Both routes ended without overflow in
the final report. Detailed routing has not been run on either.
