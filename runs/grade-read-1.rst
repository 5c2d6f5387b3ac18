Run grade-read-1: release 1.2 read flat at 1.0 ns
==================================================

Before the speed grade's first build, the routed layouts of release 1.2 were
timed flat at 1.0 ns, to find which paths fail at the grade's clock and what
closes each kind. The layouts are those of run signoff-7: sign-off's
netlists and parasitics of ``epoch_bank``, ``slot_tracker`` and the base
revision's A1 top (``build/signoff/*/layout/final.v`` and
``parasitics/SS.spef``), which the build of commit 0be5e89 reproduced byte
for byte. The constraints are the top's SDC with the core period at 1,000
ps (``constraints/cuyo_rou_1ghz.sdc``), as the grade's flat check reads them.

Commands: ``scripts/flat_timing.py`` in mode func at SS with ``--paths
20000`` (every endpoint among the 20,000 worst, each with its worst path),
then ``scripts/flat_kinds.py`` on its summary; and the same flat timing in
both modes at SS and FF with the default five paths, for the totals and the
partition port groups.

Totals
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - check
     - at 875 MHz (signoff-7)
     - at 1.0 ns
     - endpoints failing at 1.0 ns
   * - setup at SS, mode func
     - +51.2 ps
     - -91.7 ps, TNS -18,129.6 ps
     - 654
   * - hold at FF, mode func
     - +10.9 ps
     - +10.9 ps
     - 0
   * - hold at FF, mode shift
     - +7.2 ps
     - +7.2 ps
     - 0

Hold does not hang on the period, so it reads as at 875 MHz.

Setup paths by kind
-------------------

The 20,000 worst endpoints reach +376.3 ps of slack, so a kind missing from
the table has more than that; the register files' read paths into logic are
such a kind.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - kind
     - endpoints listed
     - failing
     - worst (ps)
     - worst path
   * - inside the tracker: the free pick into ``queue_slot[0]``
     - 36
     - 20
     - -91.7
     - ``u_state.free[160]`` to ``queue_slot[0][2]``
   * - inside the tracker: the release pick, from ``release_slot``
     - 447
     - 353
     - -80.4
     - ``release_slot[8]`` to ``u_state.held[77]``
   * - inside the tracker, all
     - 3,731
     - 454
     - -91.7
     - as above; also ``u_state.quads`` and ``u_state.held`` into
       ``u_state.held`` (-78.6, -57.6) and ``lookup_slot_q`` into the
       lookup checks (-52.0)
   * - inside a bank
     - 15,646
     - 200
     - -42.7
     - ``broadcast_ticket[2]`` to ``u_waiters.occupancy[7]`` in
       ``u_bank0``; also ``u_waiters.entry_valid`` into
       ``u_waiters.free_pointer`` (-39.7) and ``broadcast_index`` into
       ``select_*`` (-13.2)
   * - bank to the top, across a channel
     - 168
     - 0
     - +11.0
     - ``u_bank2/waiter_free[0]`` to ``u_hub.raster_ready``
   * - tracker to the top, across a channel
     - 17
     - 0
     - +65.7
     - ``status_live[5]`` to ``u_reg_core.read_data[1]``
   * - inside the top
     - 335
     - 0
     - +85.3
     - ``u_reg_bus.access_word[1]`` to ``u_reg_core.read_data[0]``
   * - the top's ports
     - 85
     - 0
     - +85.8
     - ``scan_in[0]`` to a waiter flop of ``u_bank0``
   * - logic to a register file
     - 1,164
     - 0
     - +96.6
     - ``u_queue.launch[2]`` to a retire table's ``ren_in`` in ``u_bank0``
   * - tracker to a bank, partition to partition
     - 16
     - 0
     - +276.5
     - ``entry_valid`` to ``u_bank3/broadcast_valid``
   * - the top to a bank, across a channel
     - 2
     - 0
     - +348.9
     - ``u_hub.dispatch_slot[1]`` to ``u_bank3/arrive_slot[1]``
   * - register file to logic
     - 0
     - 0
     - above +376.3
     -

Every failing path lies inside a partition: 454 endpoints in the tracker
and 200 in the four banks (about 50 in each). No path across a channel, at
a port or at a register file fails, and the least slack across a channel,
+11.0 ps, is the bank's waiter free output into the hub's credit sum. The
partition port groups in mode func at SS give the same: waiter free +11.0
ps and status +53.6 ps in the banks, status +65.7 ps and release +195.3 ps
in the tracker, every other group above +100 ps.

Decisions
---------

The decisions follow from the table above. Two trial builds of the grade's
partitions, which tried its build scripts while this record was written,
came before it (run record grade-1, Trials); the grade's first build from
committed scripts came after it.

* The tracker's free pick ends at ``queue_slot[0]``, which drives
  ``alloc_slot``, and its release pick starts at ``release_slot``, which
  drives the release port: both are port registers, which sign-off's clock
  check holds within the window of the mean arrival (50 ps at 1.0 ns), so
  skew can't recover 91.7 or 80.4 ps (design review, G-1). They close by
  faster cells: synthesis maps the tracker with RVT, LVT and SLVT, and the
  placement and clock-tree repairs swap flavours and sizes on what still
  fails, with timing-driven placement keeping the picks short.
* The tracker's other state paths and the banks' waiter paths (free pointer,
  occupancy, the select registers) close the same way: SLVT within the
  32% share, at no cost in area, since each flavour has the same footprint.
* The crossings keep their split (70% outside each partition port), since
  every crossing meets 1.0 ns on release 1.2's layouts; waiter free at +11.0
  ps is watched in the grade's flat timing, and the top's hub may take
  faster cells if it needs them.
* The ports, the register files and the top's own logic need nothing.
* Hold: repaired after the flavours are assigned, at FF with the scan
  enable free, to the same 10 ps margin as release 1.2.
* Outlines, pins and macros stay as release 1.2 built them: each level's
  core is fixed at release 1.2's size, and the pins are copied from its
  routed layout, so that the frozen check can keep ports, pins, pin order
  and outline.
* Utilization stays within the floorplan check's 3 points of 50% and 54%:
  no change of placement density or core is planned, and area goes only to
  repair.
