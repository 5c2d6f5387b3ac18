Bank power grid: macro edges and rails
======================================

The static drop of the placed ``epoch_bank`` was taken with the router's
analysis at 0.63 V, all inputs toggling at 0.2, and both clocks of every
register file toggling every cycle, which is the budget of the grid's sizing.
The limit inside a partition is 1.2%.

The first grid dropped 1.70% on VDD. The two macros of each column abutted,
and the grid generator stopped each macro's M5 straps short of the shared
edge, which left the supply bars there unjoined::

   [WARNING PSM-9101] Net VDD: 4 pin(s) of blocks have metal that no wire or via joins to a source, most of all u_tables.g_half\[0\].u_issue.u_macro/VDD (2.3 % of its area).

Stacked macros now stand 1.08 um apart, inside the row halo, so every bar is
reached. The worst drop then showed at a row of BUFx5 cells that drive the
address pins of all four macros, about 24 uA each, on one M1 rail between M5
straps 5.4 um apart. The M1 rail is the main resistance, so the logic grid's
M5 straps went to a 2.7 um pitch, with VDD and VSS evenly interleaved.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst drop
     - VSS worst drop
     - worst setup slack (func, SS)
   * - macros abutted, M5 every 5.4 um
     - 1.70%
     - 1.83%
     - 38.9 ps
   * - macros 1.08 um apart, M5 every 5.4 um
     - 1.98%
     - 1.56%
     - 40.2 ps (layout mode)
   * - macros 1.08 um apart, M5 every 2.7 um (``grid-bank-rails``)
     - 1.02%
     - 0.89%
     - 48.3 ps

At 128 waiters the placed bank dropped 1.52% again, at the east end of a row
beside the retire table, where the rail is fed from one side only and the
address buffers of all four macros stood together. M2 rails over the M1 rails,
joined to M5 through them, halve the rail resistance everywhere
(``grid-bank-m2-rails``).

.. list-table::
   :header-rows: 1

   * - grid at 128 waiters
     - VDD worst drop, placed
     - VDD worst drop, after the tree
     - VSS worst drop, after the tree
   * - M1 rails, M5 every 2.7 um
     - 1.52%
     - 0.97%
     - 0.57%
   * - M1 and M2 rails, M5 every 2.7 um
     - 0.73%
     - 0.63%
     - 0.57%

The tracker's grid, built the same way, drops 0.86% and 0.57%, set at its
macro pins. These figures use the router's analysis rather than sign-off's,
before routing, and the macro power rests on a typical view only, so they are
estimates.
