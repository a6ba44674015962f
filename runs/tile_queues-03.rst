tile_queues 03: flipped class row, clock tree and global route
===============================================================

The floorplan of run 02 was taken through the clock tree, hold repair and
global route (``make cts-tile_queues global_route-tile_queues``), and four
more changes came out of those stages.

Rows. With the class 0 row flipped, the inject bus mux sits at the class
boundary beside the prefetch registers of both classes. The eject row was
flipped too at first, to bring its read pins up to the tile port. Its
global route then failed after repair:

.. code-block:: text

   [WARNING GRT-1285] 2467 nets must cross the edge of the area from
   (123.7, 41.6) to (182.2, 147.2) um, but at these settings the router
   counts 2400 tracks across it, so the route can't finish.
   [ERROR GRT-0232] Routing congestion too high.

The overflow sat at the north ends of both channels, where the tile port
wires, the eject row's outputs and its read band meet. The eject row was
set upright again, which moves its read band and prefetch registers 35 um
south. Putting the eject row at the south instead, below the classes, moved
the inject bus mux 47 um north and cost the class select path 115 ps (WNS
-0.113 ns after the tree), so it was dropped.

SRAM clocks. The library hangs every SRAM on the register tree two levels
above the leaf nearest its clock pin. Hung all at once, an SRAM beside one
that was already hung took that SRAM's new buffer for a leaf and climbed
from it, and the eject queue's bank 1 low word was clocked 216 ps before
the registers' mean. The tree repair then chased a skew of 470 ps that
included the SRAMs. The clock stage now hangs the SRAMs one at a time, with
the buffers already added counted as old cells. An SRAM whose nearest leaf
is a clock gate's input still climbs to the first levels of the tree (up to
100 ps early at the fast corner), which only eases hold into it.

Scan chains. In plain order of location the chains hopped between gated
branches, and 3,336 of the 8,208 chain links took a hold buffer. Keeping
each clock gate's flops together left 7.

Tried and dropped. A second round of repair after the last global route,
because that route moved long nets, moved others instead (WNS -0.216 ns,
1,266 more cells). Repairing the tree before the SRAMs were hung cut the
skew that the repair reported from 158 to 36 ps, but left 2,963 hold cells
against 2,484. A useful skew of 40 ps in the tree builder changed nothing.
Tile port pins kept over the outer SRAM columns, clear of the channel ends,
lowered the overflow after repair to 12,427 tracks but left the same crowd
at the north ends and a worse timing (WNS -0.161 ns, TNS -17.4 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS, fast (ns)
     - Hold cells
     - Cells
     - Overflow
   * - tree, SRAMs hung at once, chains by location
     - -0.015
     - +0.005
     - 7,450
     - 28,550
     -
   * - tree, SRAMs one at a time, chains by clock gate
     - -0.012
     - +0.005
     - 2,714
     - 24,016
     -
   * - tree, eject row upright
     - +0.002
     - +0.008
     - 2,484
     - 23,937
     -
   * - global route after repair, eject row upright
     - -0.126
     - +0.006
     - 4,795
     - 26,944
     - 15,254

Hold cells are now mostly on the tile and eject input ports: 2,690 of the
flop endpoints that the tree stage padded are the hold registers fed from
tile_inject_flit and eject_flit, against 737 SRAM write inputs. Those ports
have a minimum delay of 0 from the registers' mean clock arrival, while the
hold registers behind their clock gates are clocked 24 to 44 ps after the
mean at the fast corner, and the 5% derate on a 200 ps tree adds to it.

The global route after repair keeps 15,254 tracks of overflow (M6 7,374, M3
3,552, M5 3,362) at the north ends and the feet of the channels, where the
hold chains of the input ports stand. Without the 25% reserve, the same
placement routes with none. The worst paths at global route are tile_eject
outputs that the last route detoured (an INVx1 driving 38 fF), and the
class select path into the inject bus at -0.018 ns. The detailed route was
not started, because the global route is not clean.
