ring_stop-07: first detailed route of the top
=============================================

The top was routed in detail for the first time, on the lane's routed
views. The route did not converge. The count fell from 43,982 to 18,580 in
the first passes and rose again to 34,508, and the router stopped::

  34,508 violations left after 5 rounds, the count falling too little from
  its peak (18,580 to 31,839 in 10 passes) where fixed shapes (obstructions,
  straps, pins) crowd the pins

Nearly every violation lay on a partition edge, at the rows of flit, swap
and inject pins (``Short`` 9,772 on M6, 9,365 on M5 and 2,160 on M3). A
typical one::

  Fixed Spacing  net:net22547 net:
  bbox = (44.8800, 10.7290) - (44.9040, 10.7760) on Layer M5

The partitions' hand-off LEF blocks every layer up to M6 over the whole
partition, but its blockage runs from -0.023 um to 0.023 um beyond the
outline, because the bounding box of the occupied layers takes in the ends
of the partition's rails and strap vias. Every wire to an edge pin then
crossed a blockage before it reached the pin. The SRAMs' LEFs also cover
their pins with a blockage, but it ends at the outline, and the lanes reach
those pins.

The top now routes through its own copy of each partition's LEF
(``flow/ring_stop/block_lef.tcl``, made by the top's make rules from the
hand-off LEF and the partition's routed database). Each blockage is clipped
to the outline, and the shapes that really stand beyond it (54 on the lane,
128 on tile_queues, rails and via stacks of the partitions' grids) are kept
as blockages of their own. The pins are unchanged. With that copy::

  Number of violations = 11467, 2837, 2512, 923, ... 121.
  3,252 violations between ports or fixed metal and the die's notch, which
  the router counts as an obstruction

The 3,252 are the 542 eject ports on the notch floor and the 1,084 inject
ports on its walls, each counted as a short and an end-of-line violation
against the notch, which the router treats as an obstruction and no wire
mends. They are no fault of the layout, since nothing is drawn in the notch.
The change stage counts them apart. The other 121 were ring ports shorted
to M6 straps and a few pins beside partitions' strap ends, which
ring_stop-08 takes up.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hand-off LEF
     - Clipped copy
   * - router violations at the end of the route
     - 34,508
     - 121, and 3,252 at the notch
   * - detailed route time (min)
     - 4 (stopped)
     - 7
   * - check_wiring faults
     - 4
     - 0

Both runs used a stand-in view of tile_queues written from its global
route. The hand-off LEF should end its blockages at the outline itself, so
that the copy is no longer needed.
