ring_lane-11: denser supply grids against routing
==================================================

Run ring_lane-10 showed that the lane's drop falls from 2.63% to 0.50% and
0.53% when its core M5 straps stand 5.4 um apart and the header SRAM gets
its own M5 grid every 1.08 um. That estimate kept run ring_lane-09's signal
wires. Routing the lane again on those grids showed what they cost::

  dense core and header grid   global route overflow 3,860 tracks
                               10,600 router violations left after 6 rounds
  header grid alone            global route overflow 2,086 tracks
                               672 router violations left after 29 rounds

The core straps take every second M5 track over the cell band, which the
flit path crosses on M5, and the header grid takes a third of the M5 tracks
over the header SRAM, where the south flit pins leave the lane.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop (sign-off)
     - Router violations after route
   * - partition grid, 10.8 um (run ring_lane-09)
     - 2.63%
     - 50, then 24 after the ECO stage
   * - dense core and header grid
     - 0.50% and 0.53% (estimate on run 09's wires)
     - 10,600
   * - header grid alone
     - not measured
     - 672

The lane goes back to the partition grid, and its drop stays open. A fix
needs M5 room for the straps: for example the header SRAM moved off the path
of the south flit pins, or the flit pins moved to M6 over the SRAMs. The
drop was not measured on the header-only grid, and no sign-off ran on either
routed trial.
