eco-2: the timing repair removes a port buffer
==============================================

With the repair held to the 42 nets of the moved ports, on the base of
top-final-1, the ECO added 77 cells and moved 20 (1.55%), and closed at 75.4 ps
setup and 12.0 ps hold after routing. One base cell was removed, though: the
timing repair took out ``input87``, the buffer of ``retire_slot[2]``, so the
pin drove ``load_slew1955`` about 65 um up the centre channel. The port then
had no buffer beside its pin, as the base gives every port.

A first fix ran the setup repair with ``-skip_buffer_removal``. The port kept
its buffer, but the limit repair's extra buffers stayed too: 100 cells added
and 21 moved, 1.93%, close to the limit.

Fix: the port buffers are held only through the timing repair, after the
limit repair has sized them for their new wires. The timing repair may still
take out the buffers that the limit repair added, and the script stops if a
moved port drives or is driven by any cell other than its own buffer.

.. list-table::
   :header-rows: 1

   * - quantity
     - eco-2
     - without buffer removal
     - eco-3
   * - cells added
     - 77
     - 100
     - 80
   * - cells moved
     - 20
     - 21
     - 21
   * - base cells removed
     - 1
     - 0
     - 0
   * - added and moved, share of the base's 6,262 cells
     - 1.55%
     - 1.93%
     - 1.61%
   * - setup after routing (ps)
     - 75.4
     - 74.9
     - 75.1

Sign-off was not run on the eco-2 layout.
