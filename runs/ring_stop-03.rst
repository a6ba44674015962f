ring_stop-03: bus repeaters in the channels
===========================================

Each inject bit now gets a BUFx4 beside the inject pin of every lane, fed
from the one in the channel above, and the eject links stand under their
flit pins. Both are held there while the rest is placed and freed for
repair. A bit of either bus then drops straight down over the lanes on M7
with one cell in each channel. The first run with repeaters::

  trial route overflow  M2 973  M4 816  M6 955  M7 13, total 2,784
  worst slack on the trial route -59.7 ps (u_allocator.pops_pending[1])
  rebuffer 17,611 cells, inject_repeater 1,458 of 2,160 left

The placer's own repair passes had still buffered the buses before the
repeaters counted, and the repair after placement then removed a third of
the repeaters. Global placement now keeps no repair
(``-keep_resize_below_overflow 0``). Signal wires are estimated on M4 and
M5, where the buses route, since the platform's figure spaced their
repeaters three times too close. Every port gets a buffer, which sign-off
asks for.

What overflow remained lay in the channel below tile_queues, west of the
lanes. The bus pins of tile_queues span 181 um of its south edge and the
lanes' pins 111 um, so a third of the bits jog up to 60 um there. With the
lane views of this run, which reach ``ring_out`` 220 ps earlier than before,
the ring outputs have slack for a longer east margin. The lanes therefore
stand under the middle of the bus pins again (x = 36.576 um), which halves
the longest jog and splits the rest between the two ends. The last run::

  M2 0  M3 0  M4 0  M5 0  M6 0  M7 1 (at 93, 78 um, a pin at the edge of u_lane1)
  M7 over u_lane1: 971 nets on 1770 tracks (55%)
  M7 over u_lane2: 951 nets on 1770 tracks (54%)
  M7 over u_lane3: 944 nets on 1770 tracks (53%)

A trial with the bus pins of tile_queues moved over the lanes' inject and
flit pins, and its allocator pins to the west end of its south edge, routed
with no overflow even with the lanes against the east margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-02
     - Repeaters
     - No placer repair, M4 and M5 estimate
     - Port buffers, lanes under the bus
   * - worst slack at placement (ps)
     - -25.8
     - -42.1
     - +30.9
     - +15.7
   * - trial route overflow, total
     - 20,819
     - 2,784
     - 1,039
     - 1
   * - trial route overflow, M7
     - 1,759
     - 13
     - 4
     - 1
   * - worst slack on the trial route (ps)
     - -205
     - -59.7
     - +46.6
     - +29.5
   * - cells, without taps
     - not counted
     - 26,179
     - 17,244
     - 21,075

Slack is at the slow corner with ideal clocks, from the partitions'
placed abstracts and typical-only SRAM views, so these are estimates. The
worst path at placement is ``scan_out[9]``. Its launch inside tile_queues
takes 251 ps, because the chain end drives 40 fF to the pin, and the port
budget leaves 551 ps for launch and wire together.
