ring_stop-01: scan ports under the partition pins
=================================================

The top was placed again on the current netlist, in which the throttle's
starvation counters no longer gate the late flags, and on abstracts written
from the partitions' current placed databases. tile_queues is now
182.196 um wide, so the die grew to 186.624 x 724.680 um. One path failed::

  u_queues/scan_out[1] (tile_queues)   cap 49.0  slew 600.4  delay 298.6
  12 x BUFx6f_ASAP7_75t_SL, 21 to 26 ps each, 370 um to scan_out[9]
  scan_out[9]   slack -98.2 ps   (output delay 590 ps)

The scan ports were spread over the west half of the south edge in name
order, which put ``scan_out[9]`` 80 um east of the column below the chain
end of tile_queues. The launch is long too. The timing view gives the pin
40.6 fF of its own, so the chain end inside tile_queues drives a long wire
to its west edge. That part can only be fixed in tile_queues.

Each scan port now takes the free south-edge track nearest the partition
pin that it meets, and the ports whose pins lie farthest north choose first.
The chain ends of tile_queues then stand at x = 1 to 3 um, straight below
its pins, and the path is 290 um long.

The same run also set the lanes under the middle of the bus pins of
tile_queues (x = 36.576 um) to shorten the bus jogs below it. This cost the
ring outputs 28 um of wire in the east margin. With the lane views of that
time (520 ps from clk to ``ring_out_flit[41]``) they missed by 24 ps, so the
lanes went back against the east margin. The register port, spread over the
east half, pulled the register file 70 um east of the allocator, and
``config_stop_id`` to ``u_allocator.event_swaps`` missed by 58 ps over
367 um of wire. The register port now sits under the allocator's column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Lanes centred
     - Lanes east, register port west (run 04)
   * - ``scan_out[9]`` slack (ps)
     - -98.2
     - -12.8
     - -25.8
   * - worst ``ring_out`` slack (ps)
     - met
     - -24.0
     - +15.9
   * - ``u_allocator.event_swaps`` slack (ps)
     - met
     - -57.8
     - met
   * - WNS, TNS at placement (ns)
     - -0.098, -0.149
     - -0.058, -0.159
     - -0.026, -0.051

Slack is at the slow corner after placement with ideal clocks. Run 04
includes the eject chain of ring_stop-02.
