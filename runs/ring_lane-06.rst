ring_lane-06: port buffers and the lane's room
==============================================

Sign-off wants a buffer between every port and the logic behind it, and
1,663 ports of the lane had none (ring_lane-05). Buffering every port at
placement (``buffer_ports``) put 2,172 buffers on the inputs alone, and the
lane no longer routed. The global router judged 66% of the die over what
detailed routing can fill (up to 195% near (86.6, 10.3) um), and the
detailed route left 21,699 violations after 8 rounds.

The south flit pins stand under the SRAMs, where there are no rows, so their
1,080 buffers were legalized into the rows at the SRAMs' lower corners, which
overflowed. The same happened with a taller band.

Several other changes were judged at global route from the same netlist,
each with the SRAM clock of ring_lane-02 and a hold margin of 3 ps. The
router's judgement is its estimate of demand against what detailed routing
can fill, after the repairs.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow at 0.10 reserve
     - Cells
     - Judgement
   * - none
     - 1,410
     - 12,016
     - close or stay open
   * - cell padding of one site and routability-driven placement
     - 2,360
     - 11,848
     - close or stay open
   * - flit pins gathered over the cell areas, inject pins over them
     - 5,748
     - 11,166
     - close or stay open
   * - a 1.5 um strip without cells beside the SRAM pins
     - 1,065
     - 11,745
     - most such dies close
   * - a 3.0 um strip
     - 1,275
     - 12,244
     - most such dies close
   * - every port buffered, 1.5 um strip
     - 6,406
     - 14,293
     - unlikely to close
   * - every port buffered, band of 14.04 um (105.246 x 61.02 um)
     - 6,738
     - 14,111
     - unlikely to close

The 1.5 um strip is kept. The ports stay unbuffered, so sign-off's
``electrical:port_buffers`` stays open: the lane needs more room along its
south edge, or south flit pins that do not stand under the SRAMs, before its
ports can be buffered. That is a change of the lane's outline or pin plan,
which the top's floorplan follows.
