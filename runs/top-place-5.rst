top-place-5: partitions on sites, rows and tracks, and spare ties named apart
============================================================================

Two faults of the placed top were found by the checks. The placed netlist
held a ``TIELOx1`` cell and a wire both named ``spare_centre_tie_0``, which a
Verilog reader refuses, so sign-off could not read the netlist. The spare
script had named each tie's net after its cell. The nets are now named
``spare_GROUP_low_N``, and no wire of the placed netlist shares a name with an
instance.

``scripts/check_targets.py top`` measured the plain channels wider than the
specification's 12 um:

.. code-block:: text

    FAIL channel/u_bank0/u_slot_tracker: 12.972 um wide along y (at most 12 um)
    FAIL channel/u_bank1/u_bank2: 12.798 um wide along x (at most 12 um)
    FAIL channel/u_bank1/notch floor: 12.96 um wide along y (at most 12 um)

The L had been sized from the earlier outlines (71.658 by 120.420 um and
107.568 by 112.320 um), and the partitions' new views are 70.848 by 119.340 um
and 106.542 by 111.240 um, so each channel grew by the difference. The old
placement also let the macro placer shift each partition onto the M5 tracks in
steps of 0.012 um, which left bank 1 at x = 72.768 um and the tracker at
(9.168, 133.392) um, off the sites and rows.

Fix: ``flow/cuyo_rou/partitions.tcl`` now finds every partition's spot before
the die is made. A spot lies on a site in x and on an even row in y, and it
puts every signal pin of the partition on one of the top's tracks of the pin's
layer (the track patterns are read from the platform's track script). Bank 2
takes the eastmost such spot within ``CENTRE_CHANNEL`` of bank 1, and the
tracker the highest within ``HORIZONTAL_CHANNEL`` of the banks. The L is then
drawn around the spots, and the floorplan stops if a partition moves or a pin
misses a track.

.. list-table::
   :header-rows: 1

   * - quantity
     - top-place-4
     - top-place-5
   * - centre channel (um)
     - 12.798
     - 11.880
   * - horizontal channel under the tracker, under the notch (um)
     - 12.972, 12.960
     - 11.340, 11.880
   * - gap between banks 0 and 1, 2 and 3 (um)
     - 0.816
     - 0 (abutted)
   * - pins off the top's tracks
     - not checked
     - 0
   * - die, bounding box (um)
     - 300.888 by 247.050
     - 297.648 by 244.080
   * - setup, layout mode (ps)
     - 76.7
     - 83.3

The channel figures of top-place-4 are those measured with the new outlines.
The placed top passed ``make check-cuyo_rou`` in all three modes and all nine
items of the channel check. Timing rests on the partitions' clock tree views.
