ring_stop-12: a grid from the current, wall pins clear of the straps
=====================================================================

The top was built again from its floorplan by ``make views-ring_stop`` on
copies of the hand-offs of runs ring_lane-17 and tile_queues-06 (the
partitions of run ring_stop-11), with three changes. It was stopped in
detailed routing.

The grid was designed from the current of run ring_stop-11 (the floorplan
page derives it). Sign-off's drop analysis draws a hardened partition's
current at the middle of each of its supply pin shapes. In ring_stop-11's
current map every pin row of tile_queues drew its current at
x = 96.876 um and at the two 0.032 um end pieces of the row, 3 um and 10 um
from the nearest M7 strap along a 0.288 um M6 pin::

  M6,96.8760,299.6490,M6,99.8720,299.6490,3.541e-03
  M6,3.4720,299.6490,M6,13.4720,299.6490,2.662e-03

Those two pieces of M6 alone cost 14 and 35 mV. The M7 straps now get a
pair over the middle of every partition pin, M8 runs in pairs 3.6 um apart
over every pin row pair, and M9 in pairs 6.25 um apart, so that a 16 um
pad covers two or three straps of its rail. The sign-off configuration
gives each bump as points 2 um apart along those straps, written by
``scripts/bump_sources.py`` from the layout.

The inject pins on the notch walls were shorted to the flanks' M6 straps,
which end 0.5 um short of the west wall, so the pin placement took them for
straps that do not reach the wall. The wall pins now keep a track clear of
every strap that ends within 4 um of the wall. The final stage fills every
row, since the stretches left empty broke the n-well tap rule.

OpenROAD's grid analysis of the floorplan, with the partitions' power of
ring_stop-11 and without the top's own cells::

  old grid, one point a bump     VDD 11.58 %   VSS 10.38 %
  new grid, pad points           VDD  0.91 %   VSS  1.00 %

Placement met timing within 1.8 ps, but the repairs of placement and the
clock tree took out repeaters of the inject bus: 1,766 of 2,160 were gone
after placement and 1,685 after global route. Bit 375 kept one repeater,
moved to the channel above lane 1, which drove the pins of lanes 1 and 0
through 394 ps of buffers for 249 um::

  u_lane0/inject_flit[375]  slack -68.7 ps  buffers 4, 394.3 ps, 248.8 um

The detailed route then stuck at 141 violations from its eighth pass to its
twenty-first, 122 of them M7 shorts over lane 2 between that kind of far
driver (``inject_repeater_0_146``) and an eject link on the same track.
The run was stopped, and the repeaters are now kept through placement and
the tree and sized at the global route (run ring_stop-13).

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-11
     - ring_stop-12
   * - setup TNS at placement (ns)
     - -0.605
     - -0.002
   * - setup TNS at global route (ns)
     - -0.069
     - -0.155
   * - global route overflow, after repair
     - 1 track
     - 2 tracks (M6, the clock net at the west margin of tile_queues)
   * - inject repeaters left at global route
     - not counted
     - 475 of 2,160
   * - router violations
     - 28 after the change stage
     - 141, stopped in detailed routing
   * - drop, OpenROAD on the floorplan, VDD and VSS
     - 11.6%, 10.4%
     - 0.91%, 1.00%

Not run: the change and final stages and every sign-off check. The drop
figures rest on the partitions' typical power, an estimate.
