Hartland-RS floorplan
=====================

The die is a tall rectangle with a notch in the middle of its north edge.
From south to north it holds a strip of top-level logic for the register
port, resets, clock entry and scan, the four lanes (``u_lane0`` to
``u_lane3``) one channel apart, and ``u_queues`` under the notch floor. The
lanes run the width of the die, with the allocator's column at their west
end. The two flanks beside the notch are top-level area, through which the
inject buses come down from the notch walls.

Every size below is worked out by the flow from the synthesized netlists, so
a new synthesis moves the outline with it. The figures are those of the
netlists that the results table names.

.. image:: images/ring_stop_placed.png
   :width: 120

Ring lane
---------

A lane keeps its two 64x256 SRAMs back to back along its south edge, flush
with the edge, and its 64x28 SRAM on the same edge further west. The two data
SRAMs are flipped (MX and R180), so that their data pins, which the SRAM has
on one edge only, lie in the upper part of that edge and face the west and
east cell areas close to the band above. The low data word (flit bits 283 to
28) faces west and the high word (bits 539 to 284) faces east. The header
SRAM faces west.

The height is the SRAM height and a band above it, in whole rows. The flit
path crosses the SRAMs on M6 and in the band. Every bit also has five links to
the north and south edges, which load the vertical layers most. A trial route
of a lane with an 18 um band and unflipped SRAMs had twice the overflow of
the present plan, most of it vertical, so the band is kept to what the flit
path needs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - height
     - 56.70 um
     - 46.80 um of SRAM and 9.72 um of band, rounded up to 210 rows
   * - SRAM area
     - 3,200.0 um2
     - 2 x 33.25 x 46.80 + 14.63 x 6.00
   * - cell area at the start
     - 1,482.0 um2
     - synthesized netlist, each flop counted as its scan flop
   * - width
     - 113.292 um
     - (1,482.0 / 0.46 + 3,200.0) / 56.70, rounded up to whole sites
   * - SRAM columns
     - 23.382 um from each side
     - (113.292 - 2 x 33.25) / 2, in sites

Rows within 1.08 um of an SRAM's side and 0.45 um of its top are cut, and
these halos are the lane's keep-outs. The header SRAM sits two halos
(2.16 um) from the low data SRAM, so no row lies between them.

Tile queues
-----------

Each queue has a column of its own: the low data words of both banks, then
the high data words, then the two header words, stacked 199.2 um high along
one edge. Each pair of data SRAMs is flipped against the other, so that the
data pins of the two banks meet in the middle. The columns stand in the order
of the tile ports above them: even inject classes, the eject queue, then odd
inject classes. Every column faces west into its strip of cells but the last,
which faces east, so the last two stand back to back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - height
     - 201.96 um
     - 4 x 46.80 + 2 x 6.00 of SRAM and a 2.76 um band, 748 rows
   * - SRAM area
     - 19,199.9 um2
     - 12 x 33.25 x 46.80 + 6 x 14.63 x 6.00
   * - cell area at the start
     - 3,954.8 um2
     - synthesized netlist, each flop counted as its scan flop
   * - width
     - 132.732 um
     - (3,954.8 / 0.52 + 19,199.9) / 201.96, in sites
   * - cell strip
     - 10.962 um
     - 132.732 / 3 - 33.25, in sites

Four SRAMs across, as in the first floorplan of the plan, would take 133 um
before any cells, which is wider than the lanes, so the array is three
columns of four. Rows in the strips are under 14 um wide, and each still gets
tap cells at both ends. The class mux of the inject bus is held in the lowest
15 um of the block during placement (the ``inject_mux`` region), because its
two selects arrive 300 ps into the cycle and reach all 1,080 of its gates.

Top level
---------

The die's width is the wider of the lane row and tile_queues with its
margins. Its height follows from the notch: the stack below the notch floor
is 60% of the height. Partitions stand on a 0.144 by 0.192 um grid, so that
the top's tracks meet their pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - width
     - 139.536 um
     - 17.28 (allocator column) + 113.292 (lane) + 8.64 (east margin), over
       132.732 + 2 x 2.16 for tile_queues, rounded up to 0.432 um
   * - lane pitch
     - 67.584 um
     - 56.70 + 10.80, rounded up to 0.192 um, so the channels are 10.884 um
   * - tile_queues at
     - y = 281.088 um
     - 10.752 (south strip) + 4 x 67.584
   * - stack below the floor
     - 489.528 um
     - 281.088 + 201.96 + 6.48 (band of rows under the floor)
   * - height
     - 815.94 um
     - 489.528 / 0.6, rounded up to rows
   * - notch
     - 41.904 x 326.16 um
     - 30% of the width and 40% of the height, in sites and rows
   * - lanes at
     - x = 17.568 um
     - leaves 8.676 um at the east for the ring output buffers
   * - tile_queues at
     - x = 3.312 um
     - centred

The flanks are about 31,800 um2 of the die's 100,186 um2 and hold little but
the inject buses. The row under the notch floor is removed, because its upper
rail would lie on the floor, where the grid leaves it off.

Pins
----

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Edge
     - Layers and order
   * - ring_lane
     - clock, reset and scan, then arrival, ctl, stop_id and loop_threshold,
       then ring_in_valid and ring_in_flit
     - west
     - M4 and M6 by turns, in that order from the south
   * - ring_lane
     - ring_out_valid, ring_out_flit
     - east
     - M4 and M6 by turns
   * - ring_lane
     - flit_out_north, swap_in_north, inject_flit
     - north
     - M5 for the flit pins, two a bit in bit order from the west; M3 for
       inject_flit
   * - ring_lane
     - swap_in_south, flit_out_south
     - south
     - M5, each pin under the north pin of the same bit that feeds or is fed
       by it
   * - tile_queues
     - tile_inject of each class, tile_eject
     - north
     - M5, each class above its column, the eject port in the middle 30%
   * - tile_queues
     - inject_flit and eject_flit by turns, with the allocator's group in the
       middle
     - south
     - M5, in bit order
   * - tile_queues
     - clock and scan; reset
     - west
     - M4 and M6, at the south end; the reset at the north end, near the tile
       ready and valid that it clears
   * - ring_stop
     - ring_in and ring_out of each lane
     - west and east
     - level with the lane pin that each feeds, on its layer
   * - ring_stop
     - throttle_in, throttle_out
     - west, east
     - M4 and M6, level with the south strip
   * - ring_stop
     - tile_inject of even and odd classes
     - notch west and east wall
     - M4 and M6 over the lowest 60 um of the wall, valid and ready nearest
       the floor
   * - ring_stop
     - tile_eject
     - notch floor
     - above the tile_queues pin that each is fed by
   * - ring_stop
     - clk, rst_n, scan; reg_clk, reg_rst_n, register port
     - south
     - M5 and M7, west half; east half

A lane's flit output and the neighbour's swap input of the same bit share an
x position, so every swap wire crosses one channel straight, and the eject
chain's gates sit in the channels below them.

Power grid
----------

In each partition, rails on M1 and M2 join straps on M5 (0.12 um) and M6
(0.288 um), both at a 10.8 um pitch, and the M6 straps are the partition's
supply pins. The SRAMs' M4 rails join the M5 straps that cross them. The
partitions' share of the drop is 0.75% of the supply. Their straps carry a
few milliamperes over tens of micrometres, so the pitch is set by the room
that the pins and signals need on M5 rather than by the drop.

The top repeats the rails and the M5 and M6 straps between the partitions,
runs M7 straps (0.544 um, 10.8 um pitch) over everything to meet the
partitions' M6 pins, and carries the supply on M8 and M9 straps 1.6 um wide
at a 25 um pitch, so that each rail has a strap under every bump of its
50 um grid. The M9 straps are the top's supply pins. V6 cuts stand
0.078 um apart and V8 cuts 0.114 um apart, because the default arrays put
them closer than the layout rules allow.

Scan
----

Plain flops become scan flops after the floorplan, and the chains are
stitched by location after the first global placement. The reset
synchronizers' flops clear asynchronously, have no scan twin and stay out of
the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
   * - ring_lane
     - 0 (west half), 1 (east half)
     - 1,362 and 1,363
   * - tile_queues
     - 0 (west half), 1 (east half)
     - 4,104 and 4,104
   * - ring_stop
     - 10 (clk), 11 (reg_clk)
     - 664 and 69

Each chain runs up and down columns 4.32 um wide, and no chain ends on a
synchronizer's first stage. The scan flop has only an inverted output, so
every stage inverts the shifted data.

Checks
------

Each stage stops on a constraint that matches nothing, a macro that is
unplaced, off the core or grid, overlapping or turned otherwise than planned,
and a supply pin or grid part that is not connected. The placement stage also
stops on an unconstrained endpoint. ``make check-floorplan`` then holds each
placed level to these targets: starting utilization (46% and 52%, by the
floorplan's netlist with scan flops), cells clear of the keep-outs, SRAM
pins facing cells, every port on its edge, the lanes' north and south flit
pins in line, routing layers (M6 in the partitions, M7 at the top, supplies
on M8 and M9 at the top), runs at 4 threads, and every scan flop on a
complete chain. ``make slvt-share`` counts cells by threshold voltage against
the 28% SLVT cap, with each lane counted four times.

Results
-------

Slack is at the slow corner after placement, with ideal clocks, scan flops,
clock gates, 5% derates and 35 ps of uncertainty. Cells leave out taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_lane
     - tile_queues
     - ring_stop
     - Run
   * - die (um)
     - 113.292 x 56.70
     - 132.732 x 201.96
     - 139.536 x 815.94, notched
     - ``make place``
   * - core area (um2)
     - 6,423.7
     - 26,806.6
     - 100,185.6
     - ``make check-floorplan``
   * - utilization at the start
     - 46.0%
     - 52.0%
     - 1.4%
     - ``make check-floorplan``
   * - utilization placed
     - 48.5%
     - 59.4%
     - 5.2%
     - ``make check-floorplan``
   * - cells synthesized
     - 8,298
     - 17,098
     - 4,597
     - ``make synth``
   * - cells placed
     - 9,309
     - 23,658
     - 24,969
     - ``make slvt-share``
   * - SLVT share
     - 6.0%
     - 13.4%
     - 1.1% (6.6% for the design)
     - ``make slvt-share``
   * - WNS, TNS (ns)
     - +0.051, 0
     - -0.025, -0.058
     - -0.126, -0.367
     - ``make place``
   * - global route, share of resources
     - 82.3%
     - 99.8%
     - 15.5%
     - ``make congestion-LEVEL``
   * - global route, overflow (tracks)
     - 17,363
     - 336,970
     - 48,347
     - ``make congestion-LEVEL``

These figures come from the netlists of the first synthesis and rest on the
typical-only SRAM views, so they are estimates.

Open problems
-------------

The trial global routes are the flow's first look at routing. The lane uses
82% of its resources, with the vertical layers and M6 the fullest, and the
router judges that most such dies close. tile_queues asks for all of its
resources and 128% of M3, and will not route as it stands: 6,642 SRAM pins
face three strips of 11 um, since the SRAMs take 72% of the block at 52%
utilization. It needs a decision on the block's starting utilization or
shape. At the top, 3% of the die is over full, mostly in the east margin
beside the lanes, where the ring output buffers stand.

At the top, the worst path is tile_queues' scan output (chain 9) to its port
on the south edge, 348 um away, held to the 590 ps functional port budget
(-0.126 ns). Next come the throttle's starvation counters, whose threshold
compare is a ripple chain of 16 full adders (560 to 790 ps of logic,
-0.047 ns), and the reset into tile_queues over 358 um (-0.028 ns).
tile_queues' worst path is the class select into the inject bus (-0.025 ns,
mostly wire).
