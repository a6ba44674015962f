ring_stop-17: finer straps in the channels, edge guards and the A1 grant margin
================================================================================

Run ring_stop-16 failed the IR check (2.98% on VDD and 2.51% on VSS against
2.25%), left three corner-to-corner spacings for DRC, and kept 180 ps in
swap buffer 1's grant where revision A1's spares need 220 ps. This run
rebuilt the top from its floorplan on the hand-off of run tile_queues-17
(``make views-ring_stop``, scripts at commit 3af20de).

IR drop
-------

Sign-off's segment currents (``ir/VDD.current.csv`` of run 16) near the
worst cell, ``inject_repeater_1_357`` at (113.97, 146.07) in the channel
between lanes 1 and 2, gave:

.. list-table::
   :header-rows: 1

   * - Segment
     - Current
     - Sign-off's resistance
   * - M1 and M2 rails, 0.018 um wide, up to 5.4 um to the nearest M5 strap
     - up to 34 and 65 uA
     - 1.268 and 0.832 ohm a square
   * - via stack from M2 to the M5 strap at x = 119.29 um
     - 0.22 mA
     - 17.2, 17.2 and 11.8 ohm a cut on V2, V3 and V4
   * - that M5 strap, 0.12 um wide, 6 um up to the channel's M6 pair at
       y = 152.1 um
     - 0.35 mA
     - 3.86 ohm/um
   * - M6 to the M7 pair at x = 121.07 um
     - 0.29 mA
     - 1.32 ohm/um

The drop lay in the channel's own grid: cells of the same channel near the
die's edges dropped 1 to 3 mV, and the row of the inject repeaters 6.5 mV
more than the rows beside it. The M5 and M6 straps between the partitions
now stand 5.376 um apart, two M6 pairs to a channel, and the M5 pairs start
1.98 um in. A first build with the M5 pairs from 0.3 um, as before, put one
0.1 um from the east edge, where the M4 pads of its via stacks met 400
router markers on the ring output ports; moving the pairs in cleared them.

Edge guards
-----------

The three markers of run 16 lay between top wires and shapes of the lanes
that stand past the lanes' outlines, which the hand-off LEFs, clipped to
the outlines, do not show: at (44.20, 10.73) a top M2 wire and VIA23 ended
18 nm from lane 0's M1 and M2 rail (10.743 to 10.761 um, its outline at
10.752 um), and at (66.16, 215.79) a top M3 wire ended 15 nm across and
8 nm up from an M3 pad of lane 2 (215.755 to 215.789 um, its outline at
215.772 um), read from the merged GDS with KLayout. The floorplan lays
2,272 routing guards, 0.036 um wide, on M2 and M3 along every partition
edge, open in front of the partitions' pins on those layers.

Grant margin
------------

The stages that repair timing constrain the paths from a contender's bid
through the grant logic of buffers 1 and 2 to 946 ps, the period less the
A1 margin of 220 ps and 10 ps; the clock uncertainty is taken off as in a
clock check (in a trial session on run 16 the constraint read -50.0 ps on
the path that kept 180.0 ps). The flow's worst slack read 0 from the global
route on.

Results
-------

``signoff run signoff/ring_stop.toml --only
power,ir,slack,electrical,routing,clocks -j 4 --out build/signoff/top_try``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row ring_stop:ir: remove the row
  figures: wire_length_um=6.7504e+05 power_mw=102.29 period_ns=1.176 setup_slack_ns=0.009438 hold_slack_ns=0.011026

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-16
     - ring_stop-17
   * - IR drop from the bumps, VDD and VSS
     - 2.98%, 2.51%
     - 0.96% (eject_link_3_155), 1.04% (u_lane0)
   * - setup WNS at SS, sign-off (ns)
     - +0.0104
     - +0.0094
   * - hold WNS, sign-off (ns)
     - +0.0136
     - +0.0110
   * - ``make a1-margin A1_STAGE=final``, buffer 1 and 2 (ps)
     - 180.0, 226.9
     - 291.3, 314.7
   * - router markers, not counting those at the notch
     - 0
     - 0

Revision A1 on this top (run ring_stop_a1-04, ``--only
slack,electrical,frozen``) met setup with +0.0071 ns and hold with
+0.0127 ns. A DRC run on this layout was stopped at 37 of its 308 windows
so that the spare change of run ring_stop-18 could be built, and its
partial result was not read.
