ring_stop-09: the top to GDS on the partitions' routed views
============================================================

The top was built by its make rules from synthesis to the merged GDS, on
the lane's routed hand-off as its make rules had last written it and on the
views of tile_queues from run tile_queues-06. An earlier attempt read
tile_queues' views while that
partition was being built again, so that its final stage and GDS took newer
views than its route. This run therefore read a copy of both hand-offs,
named to make by ``VIEWS_ring_lane``, ``VIEWS_tile_queues`` and the two
``DB_`` variables, and the copy was checked equal to the hand-off before
sign-off read the latter.

Every stage ran, and sign-off's slack check passes in both modes at every
corner::

  PASS  slack        42 of 42 items passed, 109 s
  figures: period_ns=1.176 setup_slack_ns=0.000609 hold_slack_ns=0.004881

The worst setup path is still the swap from lane 2 into lane 1
(``u_lane2/flit_out_south[300]`` to ``u_lane1/swap_in_north[300]``,
+0.6 ps), a wire of 11 um between two pins of the lane's views, which the
top can only help through the clock. The next is the inject valid input of
tile_queues (+4.1 ps). The worst hold paths are the ring inputs into the
lanes (``ring_in_flit_2[121]``, +4.9 ps), which the change stage read at
+14.8 ps. Flat timing reads hold inside a partition 4 to 6 ps worse than
its view does, so these paths are near zero there. The change stage now
aims hold 4 ps higher (14 ps) for the next run.

The clock tree reached the lanes' pins at 503.0 to 503.3 ps and the pin of
tile_queues at 320.9 ps at the slow corner, with the top's registers at
661.6 ps on average. The registers of tile_queues lie up to 473 ps behind
its pin, and its pin 300 um from the clock port, which sets the top's
latency.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - stage reached
     - final, fill and merged GDS (263 cells)
   * - setup WNS, TNS, slow, sign-off (ns)
     - +0.001, 0
   * - hold WNS, fast, sign-off (ns)
     - +0.005
   * - setup WNS, hold WNS, the flow's own (ns)
     - +0.000, +0.015
   * - overflow after the global route's repair
     - 1 track
   * - router violations
     - 36, and 3,252 at the notch
   * - detailed route time
     - 6.5 min
   * - cells, without taps and fill
     - 20,838 (SLVT 5.0%)
   * - design area, SRAMs and partitions included (um2)
     - 56,400
   * - spare cells
     - 6.24% of the top's cell area, each type within 22.13 um of every point
   * - floorplan check
     - 0 failed

The 36 router violations are 12 M6 shorts where the top's wires meet pins
on the north edge of tile_queues or pass an M6 strap beside the inject ports
on the notch walls, 10 M6 spacings to straps at the lanes' edges, 8 M5 and
M3 spacings beside strap ends that stand beyond the partitions' outlines,
and a few end-of-line faults. The change stage's rounds took them up and
routed them again without a gain.

Not run: every sign-off check but slack (routing, antennas beyond the
flow's own check, DRC, LVS, IR drop, clocks, electrical and the rest), and
flat timing across the partitions.
