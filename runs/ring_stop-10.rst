ring_stop-10: the top on the lane's new hand-off
================================================

The lane handed off new views, whose pins and insertion delay differ from
those of ring_stop-09, and the top was built again from its floorplan on
them and on the views of tile_queues then in the build (a copy of both, as
in ring_stop-09). Two changes came with it.

The swap from lane 2 into lane 1 had failed sign-off by 4.7 ps on the
views before these::

  fail setup/func/SS: -0.004732 ns, u_lane2/flit_out_south[300] to u_lane1/swap_in_north[300]

It is the one swap that crosses the two halves of the lanes' clock branch.
The leaf buffer of lane 1 is now a BUFx6f in place of a BUFx12f, which
clocks lane 1 after the others (468.4 against 457.0 ps at the slow corner on
the new views). The swaps from lane 1 into lane 0 and the upward swaps have
the time to give. No swap path is among the failing ones on the new views.

The spare coverage check failed on the first final layout of this run::

  flop   130   33.44  (0.00, 167.73)  FAIL

The tree builder and the repair behind it draw registers toward their
leaves, and they took ``spare_flop_10`` 31 um east, from (13.4, 167.4) to
(34.2, 157.4) um. Holding the spare flops only while the tree was built did
not help, since the repair then moved the same flop 26 um. They are now
fixed on their spots from the clock tree stage on.

What fails now is the inject bus into the lanes, three bits of it::

  fail setup/func/SS: -0.035915 ns, u_queues/inject_flit[21] to u_lane0/inject_flit[21]; 3 of 10876 endpoints miss, by 0.05945 ns in all

  u_queues/inject_flit[21] (tile_queues)   1157.9 ps from tile_queues' clock pin
  six INVx8 repeaters to u_lane0           118.9 ps for 290 um

The view of tile_queues gives these bits 1,122 to 1,158 ps from its clock
pin, about 300 ps more than the rest of the bus, and the top's repeaters
take 119 ps from the floor of tile_queues to lane 0, close to what the wire
needs. The time has to come from inside tile_queues.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-09
     - This run, first final
     - This run, spare flops fixed
   * - setup WNS, TNS, slow, sign-off (ns)
     - +0.001, 0
     - -0.036, -0.059
     - -0.011, -0.022 (lane views newer than the build's)
   * - hold WNS, fast, sign-off (ns)
     - +0.005
     - +0.013
     - +0.000 (the same)
   * - router violations, and at the notch
     - 36, 3,252
     - 29, 3,252
     - 29, 3,252
   * - cells, without taps and fill
     - 20,838
     - 21,949
     - 22,742
   * - design area (um2)
     - 56,400
     - 56,468
     - 56,553
   * - worst distance to a spare flop (um)
     - 22.11
     - 33.44
     - 22.11

In the last run the flow read setup at -12.2 ps (``inject_flit[21]`` into
lane 0) and hold at +15.2 ps. The ring inputs of lanes 0 and 3 now miss
setup by up to 8.7 ps too, with hold repaired to the higher target of
ring_stop-09 on the same short window. The lane handed off again while this
run was made, so its sign-off figures come from the lane's newer views, not
those that the top was built on, and are no more than a guide. The global
route left 1 track of overflow after its repair, the antenna check found no
violation, the floorplan check passed, and the detailed route took
12.6 minutes. Not run: every sign-off check but slack, and flat timing
across the partitions.
