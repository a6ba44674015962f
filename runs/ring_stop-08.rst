ring_stop-08: lane clock branch, spare margins and the first GDS
================================================================

With the clipped partition LEFs of ring_stop-07 the top routed, and this
run took it on to fill and a merged GDS, on the lane's routed views and on
routed views of tile_queues from one of its own trial runs. Three faults of
the first routed trial were taken up on the way.

The swap paths from each lane into the lane below failed on the routed
wires::

  u_lane1/swap_in_north[300]   slack -15.6 ps   skew -31.8 ps

The lanes' clock pins were balanced to within 5 ps, but each lane hung on a
branch of its own that left the root of the tree, so the 5% derates on
about 300 ps of separate tree came to 31.8 ps against a path that the lanes
already fill to 1,140 of 1,141 ps. The four pins now hang on one branch
west of the lane stack, a root buffer midway between the pins, a buffer
midway between each pair and one beside each pin, kept from the tree
builder by ``set_dont_touch``. Without that the builder copied the pair
buffers to the pins and joined the copies at the root again. The lanes' pins
now arrive within 0.2 ps of each other, and the swap paths meet with
1.3 ps to spare. The upward swaps keep 340 ps.

Ring ports that face a lane pin next to one of the top's M6 straps were
shorted to the strap (152 of the 173 violations after the change stage).
Those ports now move to the nearest track that lies two tracks clear of
any strap, since the wide straps need more than the least spacing. The
inject ports on the notch walls are checked the same way.

The margins beside tile_queues were 2.16 um, and their rows too narrow for a
spare set, so points there lay 77 um from the nearest spare. The margins are
now 3.456 um on the west and 3.672 um on the east, whose rows hold a set,
and the die is 193.968 um wide (from 191.376 um). Every point of the top is
now within 22.13 um of each spare type, with 130 sets, 7.42% of the top's
cell area.

Filling every row gave 2,385,336 filler instances, nearly all in the empty
flanks, a 241 MB DEF and a 99 MB netlist. The final stage now takes the
fill out of every empty stretch longer than 2.16 um and keeps about 40,000
fillers in the gaps between cells, where the implants and wells need them.

The GDS took in the partitions' own GDS, each read into its placeholder
cell after a check that every kit cell and via that both hold is drawn the
same. The SRAMs have no layout in the kit and stay empty cells, as in the
partitions' GDS. The layout was then::

  tile_eject_flit[309]   slack -6.7 ps (tile_queues' eject flit to the notch floor)
  hold, fast             +10.7 ps
  router violations      33, and 3,252 at the notch
  merge_gds: wrote ring_stop.gds, 267 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed trial
     - This run
   * - setup WNS, TNS, slow (ns)
     - -0.077, -0.130
     - -0.007, -0.007
   * - hold WNS, fast (ns)
     - +0.011
     - +0.011
   * - worst swap path slack (ps)
     - -15.6
     - +1.3
   * - router violations, besides the notch
     - 173
     - 33
   * - worst distance to a spare (um)
     - 77
     - 22.13
   * - cells, without taps and fill
     - 20,028
     - 22,834
   * - design area (um2)
     - 56,349
     - 56,573

The first routed trial used a stand-in view of tile_queues from its global
route, this run the routed views of a trial of tile_queues that missed
setup by 88 ps itself, so the slack figures are estimates. Hold at the
10 ps margin took 1,892 buffers in this run and 2,146 in the first trial.
Not run: sign-off, extraction outside the flow, DRC and LVS on the GDS.
