ring_lane-08: port buffers with rows under the SRAMs
====================================================

With the taller band of ring_lane-07 the lane routes to a few tens of
violations, but sign-off still fails ``electrical:port_buffers`` (1,649
ports without a buffer). Buffering every port had made the 56.7 um lane
unroutable (ring_lane-06), because the buffers of the 1,080 south flit pins,
which stand under the SRAMs, piled into the rows at the SRAMs' lower
corners.

This trial lifted the data SRAMs by 2.088 um, which leaves six rows under
them for those buffers and keeps their pins on the M4 tracks, and buffered
every port at placement. The band stayed at 14.04 um, and the width followed
from the starting utilization (101.682 x 63.18 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports unbuffered (ring_lane-07)
     - Every port buffered, rows under the SRAMs
   * - cells after hold repair
     - 10,970
     - 13,956
   * - global route overflow (reserve 0.10)
     - 1,363
     - 2,408
   * - router's judgement
     - most such dies close
     - most such dies close
   * - detailed route, 20 minutes
     - 80
     - 2,520, falling
   * - setup and hold WNS, extracted (ns)
     - +0.014, +0.004
     - +0.006, +0.006

The rows under the SRAMs took the south buffers (the worst global route cell
moved from the SRAM corner at y = 0 to the band at (34.2, 43.3) um), but the
route still needs more room than twenty minutes can clear. The count fell
to 3,162, 2,882 and 2,520 over the last starts, and at that pace the router
wanted about 1,800 s more.

This was a trial outside the flow and was not kept. Buffering the ports
needs about 3,000 more cells in a lane whose routing is already tight, so it
is left open for a decision on the lane's outline.
