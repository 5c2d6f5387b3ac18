Second whole sign-off of every level
====================================

``signoff run signoff/LEVEL.toml --record -j 10`` was run on every level,
one level at a time, in a clean work tree: the bank at commit 26e3839, the
tracker, the top and the ECO at commit b3b3bba. Between the two commits only
the tracker's patience, a make target and a document changed. The layouts
are those of run top-rails-1 and of the partitions' last build.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - power
     - time
   * - ``epoch_bank``
     - **SIGNOFF PASS**, 27 passed
     - +68.0 ps
     - +8.1 ps
     - 19.9 mW
     - 13 min
   * - ``slot_tracker``
     - **SIGNOFF PASS**, 27 passed
     - +28.7 ps
     - +9.3 ps
     - 25.6 mW
     - 35 min
   * - ``cuyo_rou``
     - SIGNOFF OPEN, 27 passed
     - +140.5 ps
     - +11.6 ps
     - not measured
     - 29 min
   * - ``cuyo_rou`` ECO
     - SIGNOFF OPEN, 28 passed
     - +77.4 ps
     - +11.6 ps
     - not measured
     - 26 min

The ECO was built again on the rebuilt top before this run. It adds, moves
or resizes 120 of the base's 6,285 cells (1.91%, against 2%), and its frozen
check finds no change to the clock tree, the logic, the ports or the outline.

The top's open items, and the ECO's, are the tool items of ``signoff/pending``::

   OPEN  power   error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout,
                 with a power above zero
   OPEN  ir      the same

Mutants caught: bank 30 of 30, tracker 27 of 30, top 29 of 30 (control 18,
18 and 19 of 20). Coverage: 100% of lines at every level, branches 100% in
the partitions and 99.65% at the top. The top's drc ran on 150 of its 750
windows and the partitions' on 36 each. A second draw (``--only drc --seed
2``) of 36 other windows in each partition also passed.

The first attempt at the tracker, at commit 26e3839 with a DRC run of the
tracker beside it, failed only its rtl check, on a time-out::

   ERROR rtl  error run: read_slang: yosys had not finished after 15 minutes

The check writes the flattened tracker as a netlist of about 3.6 GB and took
574 to 2,078 s in earlier runs. With ``patience = 6`` and nothing else
running it passed in 2,000 s.

The project's own checks on these runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, base (``make flat-timing``)
     - func SS +63.1 ps, shift SS +5,143.8 ps, func FF hold +9.3 ps, shift FF
       hold +10.9 ps, pass
   * - flat timing, ECO (``make flat-timing-eco``)
     - func SS +58.3 ps, shift SS +4,703.5 ps, func FF hold +9.3 ps, shift FF
       hold +10.9 ps, pass
   * - flat insertion delay (``make check-flat-clock``)
     - 297.5 ps against 595 ps, skew 32.9 ps, pass
   * - IR split (``make check-targets``, ``make check-targets-eco``)
     - top 0.647% (VDD) and 0.536% (VSS), ECO 0.649% and 0.538%, against
       0.8%; with the tracker's 0.21% the total is 0.85% against 2%, pass
   * - scan shift of the routed top and ECO netlists
     - 16 chains, 21,536 flops, pass (both)
