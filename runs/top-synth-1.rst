top-synth-1: no flop for the reset synchronizers
================================================

The first synthesis of the top stopped at ``u_reset.u_core_sync.stage2``:
the library offered no flip-flop with an asynchronous clear. The platform's
cell list leaves out ``DFFASRHQN*`` because the partitions reset every register
synchronously, but the top's three ``rou_reset_sync`` instances assert
asynchronously.

Fix: ``flow/cuyo_rou/config.mk`` takes ``DFFASRHQN*`` off the list for the top
alone. Synthesis then mapped the six synchronizer flops to ``DFFASRHQNx1``.
They have no scan twin, so they stay off the scan chains.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - top cells
     - registers
   * - before
     - stopped at mapping
     - n/a
     - n/a
   * - after
     - netlist written
     - 4,194
     - 1,076
