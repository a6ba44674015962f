ring_lane-15: port buffers brought back to their pins (not kept)
=================================================================

Run ring_lane-14 left seven slews over the limit at the slow corner, all at
the inputs of port buffers that the placer had set beside their logic across
the lane from their pins::

  slew/func/SS: 7 pins over; worst port_buffer_ring_in_flit_519/A 0.4242 ns (at most 0.32)

ring_in_flit[519] enters at (0, 58.4) um, and its buffer and its one register
stand at (96.6, 8.4) um, so the outside driver (BUFx4 and 4 fF in the
specification's port limits) sees over 140 um of wire.

Tries
-----

Each try moved, after global placement, every input buffer that stood
farther than a reach from its pin back beside the pin, south pins aside.

.. list-table::
   :header-rows: 1

   * - Try
     - Buffers moved
     - Router violations after the route
     - Slew over the limit
   * - reach 40 um, BUFx2 kept, band pairs 5 um from the SRAM pin edges
     - 349
     - 54
     - 1 pin on the routed database, 0.340 ns at arrival_flit[445]/D
   * - reach 40 um, moved buffers made BUFx6f, no M6 pair over the band's
       bottom rows
     - 352
     - 1,047, router resting
     - not run
   * - reach 80 um, moved buffers made BUFx6f, floorplan of run
       ring_lane-14
     - 172
     - 806, router resting
     - not run

The first try removed the slews at the port buffers, but a BUFx2 at the pin
then drove the long net itself (94 um to arrival_flit[445]), which the repair
cannot resize. The change stage took it from 54 to 15 violations in its first
round, and the third try's change stage was at 76 when it was stopped. With the larger buffer the detailed route stalled twice, the second
time on the same floorplan as run ring_lane-14, whose route ended at 46. The
violations stood at the data SRAMs' upper pin corners as before (122 on M5 at
x = 80 to 90 um, y = 40 to 50 um in the second try).

The move was taken out again. The flow is that of run ring_lane-14, whose
floorplan and placement it rebuilds exactly, and the seven slews stay open. A second buffer beside each far pin, added in the
change stage to the few ports that need one, would leave the placement as it
is. That was not tried.

The drop estimate for the second try, without the band's lower M6 pair, was
0.60% and 0.61%, against 0.59% for both rails with it, so that pair adds
little once the band has its M5 pairs.
