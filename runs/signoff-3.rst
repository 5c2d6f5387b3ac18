Third whole sign-off, from a clean checkout
===========================================

``make signoff`` was run as one command on a fresh clone of commit bcf6d1e,
with ``build`` linked to an empty folder. It built every level and the ECO
revision, ran the sign-off command on each level one at a time and then the
project's own checks and the hand-off views. It took 131 minutes.

Before this run the locked limits dropped the top's macro power and added a
die-area goal at every level. Sign-off's ``power`` and ``ir`` checks then ran
at the top for the first time. VSS dropped 1.09% at the centre of the
tracker, because sign-off draws each partition's current from a line across
its centre, 5.1 and 5.7 um from the nearest VSS straps. The top's M7 straps
now come every 5.4 um per pair instead of 10.8 um, and both rails pass.

.. list-table::
   :header-rows: 1

   * - item
     - verdict
     - minutes
   * - build of both partitions, side by side
     - pass
     - 2
   * - build of the top, build of the ECO revision
     - pass, pass
     - 1, 0
   * - sign-off ``epoch_bank``
     - **SIGNOFF PASS**, 29 passed
     - 10
   * - sign-off ``slot_tracker``
     - **SIGNOFF PASS**, 29 passed
     - 28
   * - sign-off ``cuyo_rou``
     - SIGNOFF FAIL, 29 passed, ``record`` failed
     - 24
   * - sign-off ``cuyo_rou_eco``
     - SIGNOFF FAIL, 30 passed, ``record`` failed
     - 29
   * - floorplan, targets and IR split (base and ECO), flat insertion delay
     - pass
     - 0 to 3
   * - flat timing, base and ECO
     - pass
     - 7, 8
   * - scan shift of the bank, the tracker, the top and the ECO netlist
     - pass
     - 1, 1, 8, 7
   * - four-state reset check, hand-off views
     - pass
     - 0, 1
   * - ECO budget check
     - not run by the script (it waited on the ECO's sign-off verdict), then
       run by hand on the same outputs: pass
     - 0

The only failure at the top and in the ECO was the ``record`` check, which
compares the main figures with ``runs/signoff.csv``. That file still held
signoff-2's figures, from before the grid change::

   FAIL  record       17 of 19 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
         fail setup_slack_ns: 0.066751, recorded as 0.14049 (within 0.0229)

The figures were recorded with ``--only slack,power --record`` on the same
layouts (commit 09bc7ec), and ``record`` then passed with ``--only
slack,power,record`` at commit 9f8cc5f. Every other check of both runs
passed, power and ir among them. A whole run of the top on the same build
at commit 9f8cc5f (signoff-4) then gave::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cuyo_rou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A whole run of the ECO revision on the same build at commit 9f8cc5f
(signoff-5, 29 minutes at 8 threads) then gave::

   PASS  mutants      2 of 2 items passed, 1702 s
   PASS  drc          3 of 3 items passed, 1742 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cuyo_rou_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both signoff-4 and signoff-5 ran on the layouts of signoff-3, not from a
clean checkout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold FF
     - power
     - IR drop
     - die area
   * - ``epoch_bank``
     - +68.0 ps
     - +8.1 ps
     - 19.9 mW
     - 0.158%
     - 8,455 um2
   * - ``slot_tracker``
     - +28.7 ps
     - +9.3 ps
     - 25.6 mW
     - 0.213%
     - 11,852 um2
   * - ``cuyo_rou``
     - +66.8 ps
     - +11.9 ps
     - 107.6 mW
     - VDD 0.615%, VSS 0.416%
     - 72,650 um2
   * - ``cuyo_rou`` ECO
     - +66.8 ps
     - +12.1 ps
     - 107.6 mW
     - VDD 0.615%, VSS 0.416%
     - 72,650 um2

Of the top's 107.6 mW, 105.3 mW is the partitions' (each at its own run's
power, with 1.2 mW for each register file), 0.64 mW is clock and 1.6 mW the
rest of the top's own logic, at TT on the testbench's workload. The IR split
is 0.819% on VDD and 0.629% on VSS against 2%. Flat timing gives +63.1 ps
of setup at SS and +9.3 ps of hold at FF in both revisions, and the flat
insertion delay is 298.2 ps (skew between levels 22.7 ps).

Worst paths
-----------

The partitions' worst paths are those of signoff-2. The top's worst setup
path at SS in both revisions runs from the bank on the east end into the
hub's ready register::

   u_bank3/clk (epoch_bank)                          0.1352
   u_bank3/waiter_free[0] (epoch_bank)     0.3321    0.4673
   ... six FAx1 of the hub's credit sum ...
   u_hub.raster_ready$_SDFF_PP0_/D                   1.2516
   data required time                                1.3184
   slack                                             0.0668

Its worst hold path at FF is ``s_axi_araddr[2]`` into
``u_reg_bus.access_word[0]`` (+12.5 ps), as before. In signoff-2 the top's
worst setup path was inside the register core, at +140.5 ps, and this path
had more room. The doubled M7 straps take half of M7's free tracks over the
banks, where the top's long wires cross them, so the wire from the east bank
to the hub now runs lower and slower. The margin still exceeds the
partitions', and flat timing across the hierarchy gives +63.1 ps, as in
signoff-2. The partition budget table gives +72.2 ps on the bank's waiter
free outputs in flat timing.

The ECO's setup is +66.8 ps against signoff-2's +77.4 ps for the same
reason. Its frozen check finds no change to the clock tree, the logic, the
ports or the outline, and it adds or moves 120 of 6,286 cells (1.91%).

Size of the tracker's RTL netlist
---------------------------------

The tracker's ``rtl`` check took 1,597 s in this run, against 10 to 60 s
for the other levels, and writes a netlist of about 3.6 GB. Elaborating the
tracker's RTL alone in Yosys, as that check does, shows where it comes from:

.. list-table::
   :header-rows: 1

   * - stage (whole tracker)
     - cells
   * - after ``proc``, by module
     - 33,558
   * - flattened
     - 19,779
   * - after ``memory_map``
     - 5,003,280
   * - mapped to gates
     - 6,604,967

``tracker_slot_state`` alone gives 6,585,919 of these gates. Its ``quads``
array (``logic [3:0] quads [SLOTS]``, line 97 of
``rtl/tracker_slot_state.sv``) is unpacked, so it elaborates as a memory of
512 words with 1,024 read and 1,024 write ports, although every access uses
the constant index of the per-slot generate loop. Mapping that memory builds
a 512-to-1 multiplexer for every read port and an enable for every word and
write port, so the netlist grows with the square of the slot count (108,058
gates at 64 slots, 1,655,176 at 256).

Declared packed (``logic [SLOTS-1:0][3:0] quads``), the same tracker maps to
51,559 gates with the same 3,992 flops, a netlist of 34 MB, in 6 s and
0.18 GB, where the present form takes 704 s and 11.4 GB. Yosys's
equivalence check proved the two forms equal at 64, 128 and 256 slots, and
failed on a planted change. It was not run at 512 slots, and the sign-off
command was not run on the packed form.

The change is worth making: it would bring the tracker's ``rtl`` check from
about half an hour to seconds, take ``patience`` back to its default, and let
the two partitions sign off side by side. The synthesized netlist should not
change, because synthesis already reads the array by constant index. It was
not made in this run, because the RTL is frozen and the change needs its
own proof on the tracker's netlist before and after. It was made later, in
commit 6ed990e, with that proof (run record signoff-6).

Not checked
-----------

* The top's and the ECO's whole runs after the renewal (signoff-4 and
  signoff-5) ran on the build of signoff-3, not from a clean checkout.
* The ECO budget check ran by hand on the run's outputs, not inside the
  script, because the script made it wait for the ECO's verdict. The script
  now waits only for the ECO's build.
* The top's DRC ran on 150 of its 750 windows, as the command draws them.
* The register file has a typical-only timing view, so every slack that
  rests on it is an estimate.
