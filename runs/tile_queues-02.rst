tile_queues 02: facing banks
============================

The queues were rearranged so that the two banks of every word face each
other across a channel: one row of 64x256 SRAMs a queue, low words in the
west pair of columns and high words in the east pair, and the header SRAMs
as facing pairs in a 6.48 um band along the south edge. The class mux is no
longer confined to the south edge. The starting utilization stays at 52%,
which sets the area, and the height of three rows and the band gives an
outline of 182.52 x 146.88 um with two channels of 24.76 um. Each variant
was placed and routed globally with ``make place-tile_queues
congestion-tile_queues``.

.. code-block:: text

   M3              265671        225539           84.89%             0 /  4 / 1113
   M6              453937        295481           65.09%             4 /  0 / 3983
   Total          1766001       1176379           66.61%             8 /  7 / 6598

The global router judged 19% of the die over what detailed routing can
fill, up to 145% near (147.1, 17.1) um, which it rates as likely to close.

The overflow fell by a factor of 50. What was left lay at the foot of the
east channel, above the eject queue's header pair, and on M6 over the inner
SRAMs of the eject row, where the tile's eject port and the 512 tile port
bits that cross to the other channel run. Four changes were tried on that:

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow
     - WNS at global route (ns)
     - Outcome
   * - A: header pairs spread along the band, rows upright, density 0.70
     - 6,598
     - -0.181
     - kept as the reference
   * - B: first and last header pairs facing across the channel mouths
     - 28,879
     - -0.620
     - rejected: the band under the allocator's pins was closed, and its
       logic crowded into the mouths
   * - C: header pairs under the SRAM columns, mouths open
     - 16,021
     - -0.474
     - rejected: the header logic, shut in 4 um pockets, spilled into the
       east channel
   * - D: class 0 and eject rows flipped, density 0.70
     - 16,991
     - -0.063
     - the class mux inputs got short, but the placer packed the channel
       ends at the class boundary to 75%
   * - E: as D, density 0.60
     - 5,831
     - -0.256
     - adopted
   * - F: as A, density 0.60
     - 21,818
     - -0.425
     - the lower density alone did not help

Variant E keeps the short mux inputs of D and spreads the channels evenly
(56% to 64% in 5 um squares). Its trial route reports no gcell edge short of
free tracks, and its remaining overflow is 3,762 tracks on M6 over the inner
SRAMs of the eject row. Its failing endpoints at global route are a dozen
long nets that the router detoured (up to 5.8 times their length) and the
tile port bits that cross between channels, all of which the repair after
global routing handles.

Note that neighbouring variants differ by up to a factor of three in
overflow, so the table shows which arrangements fail, not a fine ranking.
Placement timing met in every variant (WNS 0.000 ns).
