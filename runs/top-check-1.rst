top-check-1: resets in shift mode
=================================

The check of the first placed top read the constraints in the layout mode and
in modes ``func`` and ``shift``. In shift mode it found five unconstrained
endpoints, the D pins of ``u_reset.bank_rst_n[0]`` to ``[3]`` and
``u_reset.tracker_rst_n``. In shift mode ``test_mode`` makes each
``rou_reset_sync`` pass its reset input straight through, so these registers
take the ``rst_n`` port alone, which then had only a ``set_max_delay`` and no
clock.

Fix: in shift mode both resets get input delays like the scan inputs,
``rst_n`` on ``clk`` and ``s_axi_aresetn`` on ``s_axi_aclk``. In the other modes
they keep the bound of one core period with hold cut.

.. list-table::
   :header-rows: 1

   * - mode
     - unconstrained endpoints before
     - after
   * - layout
     - 0
     - 0
   * - func
     - 0
     - 0
   * - shift
     - 5
     - 0

The early sign-off run on the placed DEF then passed ``sdc``, ``constrained``
and ``exceptions`` in both modes. It needed a ``[[timing.port]]`` entry named
``*`` (40% in and out, driver ``BUFx4_ASAP7_75t_R``, 10 fF) for the scan ports
and for mode ``shift``, which ``signoff/cuyo_rou.toml`` does not have yet.
