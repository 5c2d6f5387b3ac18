top-final-1: the routed top on the partitions' routed views
===========================================================

The top ran from synthesis to the merged GDS (``make gds-cuyo_rou``) and was
then judged by ``signoff run signoff/cuyo_rou.toml --only timing,layout``. The
first such run, on the partitions' clock tree views, failed removal in mode
``shift``:

.. code-block:: text

    FAIL  slack        42 of 45 items passed
        fail removal/shift/SS: -0.033427 ns (at least 0), rst_n to u_reset.u_core_sync.stage2$_DFF_PN0_/RESETN
        fail removal/shift/FF: -0.027441 ns (at least 0), rst_n to u_reset.u_core_sync.stage2$_DFF_PN0_/RESETN

In mode ``shift`` the tester drives ``rst_n`` and ``s_axi_aresetn`` like the
scan inputs, with a minimum delay of 0 from the mean clock arrival. The reset
synchronizers' clock pins sit about 20 ps later than that mean, and the reset
reached them through one buffer. The flow's own layout mode gave both resets
only a bound of one period and no hold check, so hold repair never saw these
removal checks.

Fix: the layout mode of ``constraints/cuyo_rou.sdc`` now times both resets as
mode ``shift`` does, and the tree stage's hold repair pads them. Modes
``func`` and ``shift`` read the constraints as before.

The top was then built again on the partitions' routed views, and once more
after the RTL changed in the join, the FIFO and the retire queue.

.. list-table::
   :header-rows: 1

   * - quantity
     - first run
     - after the fix
     - after the RTL change
   * - removal, mode ``shift``, SS / FF (ps)
     - -33.4 / -27.4
     - 32.1 / 9.0
     - 36.2 / 10.7
   * - setup, mode ``func``, SS (ps)
     - 161.1
     - 138.9
     - 74.7
   * - hold, mode ``func``, FF (ps)
     - not kept
     - 11.9
     - 11.7
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - top cells, their area (um2)
     - not kept, 871.8
     - 6,153, 864.0
     - 6,262, 863.9
   * - clock latency, skew of the top's registers, SS (ps)
     - not kept
     - 235.9, 11.2
     - 250.6, 11.6

The worst setup path of the last run is bank 3's ``status_hold`` into the
stall counter ``u_reg_core.hold_cycles``, whose increment is a chain of about
twenty gates.

Flat timing of the clock at SS after the RTL change (``scripts/check_flat_clock.py`` on the
partitions' and the top's routed netlists and parasitics) gives the insertion
delay and the balance between the levels:

.. code-block:: text

    pass clock/insertion: 291.7 ps at u_bank2/u_waiters.entry_ticket[36][1]$_DFFE_PP_/CLK (at most 595 ps)
    note clock/skew: 34.6 ps, from 257.1 ps at u_reg_core.read_data[24]$_DFFE_PP_/CLK
    note clock/mean/top: 264.7 ps
    pass clock/partition_skew: mean arrivals of the levels spread 22.9 ps (at most 100 ps)

The cross-partition paths after the RTL change, timed by the partitions'
routed views:

.. list-table::
   :header-rows: 1

   * - path
     - setup, SS (ps)
     - hold, FF (ps)
   * - tracker record register to bank retire register
     - 458.0
     - 92.7
   * - bank wake register to tracker wake register
     - 477.2
     - 85.8
   * - bank result to hub join
     - 342.8
     - 76.4

Sign-off passed placement, grid, macros, routing, parasitics, electrical,
slack, corners, clocks, sdc, constrained and exceptions. Power and ir could
not run:

.. code-block:: text

    ERROR power        0 of 1 items passed
        error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

The top's limits add 1.2 mW to each ``fakeregfile_128x64``, but every such
macro stands inside a partition, and none is a macro of the top's layout. Not
run here: drc and lvs of the merged GDS, the function and equivalence checks,
and the IR split, which needs the partitions' sign-off reports.
