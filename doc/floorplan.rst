Hartland-RS floorplan
=====================

The die is a tall rectangle with a notch in the middle of its north edge.
From south to north it holds a strip of top-level logic for the register
port, resets, clock entry and scan, the four lanes (``u_lane0`` to
``u_lane3``) one channel apart, and ``u_queues`` under the notch floor. The
lanes stand under the bus pins of ``u_queues``, with the allocator's column
at their west end and the ring outputs' margin at the east. The two flanks beside the notch are top-level area, through which the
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
the north and south edges, which load the vertical layers most. With a band
of 9.72 um the detailed route stalled at 2,300 to 3,400 violations, most of
them M6 shorts over the SRAMs' pin edges, and with 14.04 um it closes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - height
     - 61.02 um
     - 46.80 um of SRAM and 14.04 um of band, rounded up to 226 rows
   * - SRAM area
     - 3,200.0 um2
     - 2 x 33.25 x 46.80 + 14.63 x 6.00
   * - cell area at the start
     - 1,482.0 um2
     - synthesized netlist, each flop counted as its scan flop
   * - width
     - 105.246 um
     - (1,482.0 / 0.46 + 3,200.0) / 61.02, rounded up to 1,949 sites
   * - data SRAMs at
     - x = 19.332 and 52.582 um
     - the header SRAM at x = 2.542 um and two halos beyond it, which leaves
       19.414 um east of the high data SRAM

Rows within 1.08 um of an SRAM's side and 0.45 um of its top are cut, and
these halos are the lane's keep-outs. The header SRAM sits two halos
(2.16 um) from the low data SRAM, so no row lies between them.

Tile queues
-----------

Each queue takes one row of 64x256 SRAMs across the block: class 0 at the
south, class 1 above it and the eject queue at the north. The low data word
of a queue (flit bits 28 to 283) stands in the west pair of columns and its
high word (bits 284 to 539) in the east pair. In each pair, bank 0 is turned
to face east and bank 1 to face west, so the two banks of a word face each
other across a channel with their pins at the same heights. Every bit's two
write pins then lie on one M4 track, driven from the hold register's mux
between them, and its two read pins lie on one track that ends at its read
mux. Every bit of every queue lives in one channel, and the inject bus mux
of a bit finds the prefetch registers of both classes there.

The class 0 row is flipped (R180 and MX), so that its read pins face those
of class 1 across their boundary, where the inject bus mux joins the two
classes. The eject row stays upright, which keeps its read pins and prefetch
registers clear of the north end of the channels, where the tile ports'
wires come in. A flipped SRAM's pins lie half an M4 pitch off the tracks
unless its row starts 0.024 um off the grid of the upright rows. Rows stand
at least 0.072 um apart, the M4 wide-metal spacing, because the SRAMs' M4
obstructions 0.024 um apart broke it (run tile_queues-06). No two rows abut
either. The lowest read pin of an SRAM lies 0.048 um above its lower edge,
so where the eject row abutted class 1 that pin stood 0.048 um from the
class 1 obstruction, and every way into it broke the spacing (runs
tile_queues-06 to -08). The eject row therefore stands 0.096 um above
class 1, the next M4 grid position beyond 0.072 um. The rows stand at
6.504, 53.376 and 100.272 um.

The header SRAMs stand in a band along the south edge, one facing pair a
queue with a 6.48 um gap between the two banks. The pairs are centred at one
sixth, one half and five sixths of the width, in the order of the rows, and
the band between them holds the queues' control logic next to the
allocator's pins. A band of rows 4.32 um deep runs along the north edge,
where the tile port wires turn toward the channel that they feed and the
eject queue's outputs reach its port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - height
     - 151.47 um
     - 6.48 (south band) + 3 x 46.80 + 0.192 (offsets and the row gaps)
       + 4.32 (north band), rounded up to 561 rows
   * - SRAM area
     - 19,199.9 um2
     - 12 x 33.25 x 46.80 + 6 x 14.63 x 6.00
   * - cell area at the start
     - 4,728.8 um2
     - synthesized netlist with four prefetch entries, each flop counted as
       its scan flop
   * - width
     - 186.840 um
     - (4,728.8 / 0.52 + 19,199.9) / 151.47, rounded up to 3,460 sites
   * - channels
     - 26.920 um
     - 186.840 / 2 - 2 x 33.25
   * - header pairs
     - 35.74 um
     - 2 x 14.63 + 6.48

The channel width follows from the area at 52% once the rows and bands fix
the height, and it suits the pins and tracks. A channel holds one word of each
queue. With three prefetch entries a bit took two hold and three prefetch
scan flops and four to five gates, about 2.3 um2, so a row put 590 um2 of
cells beside 46.8 um of channel, 57% of a 22.0 um channel (run
tile_queues-04). The fourth prefetch entry adds a scan flop to every bit, and
the flow then derives channels of 26.92 um and an outline of 186.84 by
151.47 um (run spares-01). The pin bands need no extra width, because the
two pins of a bit share the track that the band already spans, and no pin
has to leave its track. Through a channel run half of the eject bus (270
wires) up to the eject row and half of the inject bus (270) down from the
class boundary, on M3 and M5 (611 and 458 tracks across 22 um), and over
the SRAMs on M5. Each bit of the inject bus has one class whose tile port
lies over the other channel (class 0's high word and class 1's low word, 512
wires), and these cross on M6 over the inner columns.

Global placement is held to a density of 60%, which spreads the cells
evenly over the channels. The prefetch counts, head pointers, head
selects and head valid bits of the inject queues are held in the south band
within 15 um of the allocator's pins, because the head select runs from
them through the header mux to ``inject_head_header`` within 266 ps at the
900 MHz grade. Left free, the placer set the class 1 count 62 um north,
amid the 540 bits that its select also reaches (run tile_queues-08). The
oldest header has a copy of the oldest select of its own, so that its path
does not pass the select tree of the 540-bit head mux (run tile_queues-25).

The banks and the prefetch entries hold every flit inverted. The scan flop
has only an inverted output, so each flop stage then hands on the polarity
that the next one stores, and no bit needs an inverter between the hold
entries, the banks and the head mux. This took the start from 53.5% to
51.7% at release 1.0's width, with the pops at the last gate of the inject
bus mux (run tile_queues-25). The scan chains keep the flops of each clock gate
together, because chains in plain order of location hopped between gated
branches and needed a hold buffer on 3,336 of their 8,208 links.

Top level
---------

The die's width is the wider of the lane row and tile_queues with its
margins, and its height follows from the notch, since the stack below the
notch floor is 60% of the height. Partitions stand on a 0.144 by 0.192 um
grid, so that the top's tracks meet their pins. tile_queues is centred
under the notch, because its eject pins fill the middle 30% of its north
edge. Its margins hold a column of spare sets, which a margin of 2.16 um
was too narrow for. The lanes are set under its bus pins, so that the inject bus and the
eject chain come down over the lanes as straight as the two pin rows allow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - width
     - 193.968 um
     - 186.840 + 2 x 3.456 for tile_queues, over 17.28 (allocator column) +
       105.246 (lane) + 8.64 (east margin), rounded up to 0.432 um, which
       leaves 3.672 um east of tile_queues
   * - lane pitch
     - 72.000 um
     - 61.02 + 10.80, rounded up to 0.192 um, so the channels are 10.98 um
   * - tile_queues at
     - y = 298.752 um
     - 10.752 (south strip) + 4 x 72.000
   * - stack below the floor
     - 456.702 um
     - 298.752 + 151.47 + 6.48 (band of rows under the floor)
   * - height
     - 761.40 um
     - 456.702 / 0.6, rounded up to rows
   * - notch
     - 58.212 x 304.56 um
     - 30% of the width and 40% of the height, rounded up to 1,078 sites
       and 1,128 rows
   * - tile_queues at
     - x = 3.456 um
     - its west margin
   * - lanes at
     - x = 44.208 um
     - centre of the lanes' inject pins under the centre of the bus pins of
       tile_queues, which leaves 44.5 um at the east for the ring outputs
   * - die area
     - 129,958 um2
     - 193.968 x 761.40 - 58.212 x 304.56

The flanks beside the notch take 41,346 um2 of the die. They hold the inject buses, which leave each wall at the floor
and turn down to tile_queues. The row under the notch floor is removed,
because its upper rail would lie on the floor, where the grid leaves it off.
Every row is filled, however long its empty stretches, because a gap cuts
the n-well, and a well that reaches no tap breaks the tap rule (2,291 of
them in run ring_stop-11, where stretches over 2.16 um were left empty).

The buses of the stack are built in the channels. Synthesis merges the four
links of each eject bit into two gates fed from lanes far apart, so the
placement script rebuilds the chain with one gate a lane (an AND2 above
lane 0, an AO21 above each other lane) under the bit's flit pins, and
removes the merged gates. Each lane's eject select reaches its 540 links
through one buffer for every 45 of them. Every inject bit gets a buffer
beside the inject pin of each lane but lane 0, fed from the one in the
channel above. Lane 0's pin hangs on the wire of the buffer above lane 1,
because a buffer beside it drives only its own pin and added a stage of
about 21 ps to the bus's longest path (run ring_stop-13).
The links, select buffers and repeaters stand still while the other cells
are placed and are then freed for repair. The repairs of placement and the
clock tree took out up to three of a bit's four repeaters and left the far
lanes on one driver, whose wire then crossed the lanes on another bit's
M7 track (run ring_stop-12). The repeaters are therefore kept as they are
until the global route, and from then on the repairs size them but take
out no buffer. Held fixed after the global route as well, some were left
at BUFx2 and missed setup on extracted wires (run ring_stop-13). Each bus then crosses every lane on M7 once,
about 940 signals on the 1,644 M7 tracks over a lane.

Global placement keeps none of its own repairs, which buffered the buses
before the repeaters counted and left up to 19,900 buffers. Signal wires are
estimated on M4 and M5, where the top's nets route, and every port gets a
buffer.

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
     - M5, the eject port in the middle 30%, even classes west of it and odd
       classes east of it
   * - tile_queues
     - inject_flit and eject_flit by turns, with the allocator's group
       between the low and high words (after bit 283)
     - south
     - M5, in bit order
   * - tile_queues
     - clock and scan; reset
     - west
     - M6, at the south end; the reset at the north end, near the tile ready
       and valid that it clears
   * - ring_stop
     - ring_in and ring_out of each lane
     - west and east
     - level with the lane pin that each feeds, on its layer
   * - ring_stop
     - throttle_in, throttle_out
     - west, east
     - M4 and M6, level with the south strip
   * - ring_stop
     - tile_inject of each class
     - notch wall on the side of its pins on tile_queues
     - M4 and M6 over the lowest 60 um of the wall, ordered by how far the
       pin on tile_queues lies from the wall, nearest at the floor, on
       tracks at least one track clear of every strap that ends within
       4 um of the wall
   * - ring_stop
     - tile_eject
     - notch floor
     - above the tile_queues pin that each is fed by
   * - ring_stop
     - clk, rst_n, scan_en, scan; reg_clk, reg_rst_n, register port
     - south
     - M5 and M7. Each scan port takes the free track nearest the partition
       pin that it meets, the other ports stand near the lanes' west edge,
       and the register port just east of them

The flanks' M6 straps end short of the notch walls, 0.5 um from the west
wall, and the router shorted the inject pins that stood in line with them
(run ring_stop-11), so the wall pins keep clear of every strap that ends
near the wall, not only of those that reach it.

A lane's flit output and the neighbour's swap input of the same bit share an
x position, so every swap wire crosses one channel straight, and the eject
chain's gates sit in the channels below them.

Rows and abstracts
------------------

Every level's rows start one row inside its south and north edges, so that
no shape of its GDS lies past its outline. A cell draws its rails, gate cuts
and some labels past its own outline, up to 55 nm below it (a VSS label on
layer 3/251 of the AND2x4 and others), and the grid's via pads on a rail
stand 23 nm either side of it. Rows on the die's edges therefore put shapes
up to 55 nm past the outline, which the clipped hand-off LEFs did not show.
The rows keep to the 0.27 um row grid that the M2 tracks follow, so the
first rows clear of the overhang are the second from each edge. In x the
rails, wells, end caps and fill stop exactly at the edge, and the rows keep
the full width.

The floorplan is built with rows on the edges, and ``remove_edge_rows``
(``flow/lib/floorplan.tcl``) takes them out once the pins are placed. It
removes the edge rows and the taps on them, the rails and vias on the edge
lines, and the M1 and M2 pin shapes of the supplies there, and it clips the
straps and supply pins that reached past the die to the die. The grid ends
each strap at the outermost rail of its net, and the pin placement keeps
off the tracks of straps that reach an edge. A grid built without the edge
rows therefore freed other tracks and moved the flit pins of the lane and of
tile_queues, whereas taking the rows out afterwards keeps every signal pin
of every level where release 1.0 has it. At the top the M9 straps, which are
its supply pins, lose the 9 nm that they reached past the south and north
edges.

The start utilization that ``make check-floorplan`` reads counts the cells
of the floorplan's netlist against the outline less the SRAMs, and stays at
46.0% and 52.0%. Counted against the area that the rows may still cover, the
outline less the SRAMs and the two edge strips, it is 46.5% in the lane and
52.4% in tile_queues (run outline-01).

The hand-off LEF of a partition is the abstract as the router writes it,
with every layer in use blocked over the whole partition.
``scripts/check_lef_outline.py`` stops the views stage when a pin or
blockage of it lies outside the outline. The top routes up to these
blockages without guards of its own. Run ``make gds-extent``, or
``make gds-extent-NAME`` for one level, to measure every layer of each
level's final GDS, labels included, against the die area of its final DEF
(the notched polygon at the top). It fails when any shape lies past the
outline or a file cannot be read. Each level's table gives, for each layer,
the reach past the four sides of the outline's bounding box and past the
outline itself.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach past the outline, release 1.0
     - Reach past the outline, run outline-01
   * - ring_lane
     - 23 nm south and north (M5 via pads)
     - none
   * - tile_queues
     - 55 nm south (labels), 23 nm north
     - none
   * - ring_stop and A1
     - 33 nm south (labels), 23 nm north, 9 nm for M9
     - none

Power grid
----------

In each partition, rails on M1 and M2 join straps on M5 (0.12 um) and M6
(0.288 um), both at a 10.8 um pitch, and the M6 straps are the partition's
supply pins. The SRAMs' M4 rails join the M5 straps that cross them. The
partitions' share of the drop is 0.75% of the supply.

In the lane that pitch is not enough, and the lane's floorplan reworks its
grid after the pins are placed. The pitch left one strap pair over the
14.6 um header SRAM, whose 2.9 mW then ran up to 8.6 um along its thin M4
pins, and put a pair inside the high data SRAM's pin column, where it fed
no row and its vias blocked the read outputs. The lane dropped 2.63% (run
ring_lane-09), and denser core straps took the M5 tracks of the flit pins
that cross the SRAMs (run ring_lane-11). The lane therefore adds straps only
where the drop is:

- The pair in the pin column is removed, and pairs stand just outside both
  pin columns and near the east edge.
- Pairs over the header SRAM stand at most 3.6 um apart, one centred on it,
  and an M6 pair of supply pins crosses it at half height.
- The band above the SRAMs gets M5 pairs at half the pitch, starting at the
  SRAMs' top edge, and M6 pairs of supply pins just above the SRAMs and 1 um
  below the top edge.
- The M6 straps end 0.2 um inside the west and east edges, clear of the
  ring pins.

The lane then drops 0.59% on each rail (run ring_lane-14), and the top's M7
straps, 10.8 um apart, cross every new supply pin.

tile_queues derives its grid from the current. Sign-off charges each SRAM
the power that its model draws in the workload plus the specification's
3.0 mW (64x256) or 0.5 mW (64x28), and each cell its own workload power, at
0.7 V with every M6 supply pin as a source. The limit of 0.75% is 5.25 mV on
each rail. The powers are those of run tile_queues-08's sign-off, an
estimate, since the SRAMs have typical views only.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current on each rail
   * - 64x28 header SRAM
     - 2.43 + 0.5 mW
     - 4.19 mA, 0.52 mA on each of its 8 M4 pins
   * - 64x256 data SRAM
     - 2.45 + 3.0 mW
     - 7.79 mA
   * - cells in the channels and bands
     - 17.3 mW
     - 24.7 mA, about 2.7 uA per um2 of rows

A header SRAM's M4 pins are 0.096 um wide (5.07 ohm/um) and 14.4 um long,
and the M5 straps 0.12 um wide (3.86 ohm/um). On the partition grid one pair
crossed each header, fed from the M6 pair at its foot, so a pin carried its
current up to 9 um (7.4 mV) and the strap took all 4.19 mA up the SRAM
(23 mV at its middle, against the 20.3 mV that sign-off read). Each header
SRAM therefore gets five M5 pairs of its own, 2.9 um apart and moved onto
the M5 tracks, and each header pair an M6 pair of supply pins at
y = 3.33 um, halfway between the first M6 pair and the SRAMs' top.

.. list-table::
   :header-rows: 1

   * - Part of the drop at a header SRAM
     - Partition grid
     - Own straps
   * - M4 pin, between straps or to the SRAM's end
     - 7.4 mV
     - 0.2 mV
   * - M5 strap, 0.84 mA each, at most 2.2 um above an M6 pin
     - 23 mV
     - 1.6 mV
   * - sign-off (runs tile_queues-08 and -09)
     - 2.90%
     - 0.47%

With the headers cured, the cells dropped 1.36% (run tile_queues-09). In a
channel, 25 um of rows had two M5 pairs, so a rail ran up to 9 um to the
nearest pair, and each pair carried the current of 10.8 um of channel
between M6 pins. The north band lay 6 to 10 um above the last M6 pair. The
core M5 straps therefore stand 5.376 um apart (112 M5 tracks, which keeps
them on the tracks), which halves both the rail runs and the current of
each strap, and an M6 pair of supply pins runs 1 um below the north edge
and 1 um short of the west and east edges. The denser straps also cross
the data SRAMs, which drop 0.39%. The block then drops 0.715% at worst, in
the south band between the class 0 and class 1 header pairs, which no M6
pair of its own crosses (run tile_queues-13).

The top repeats the rails and the M5 and M6 straps between the partitions,
and carries the supply from the bumps to the partitions' M6 pins on M7, M8
and M9. The M9 straps are the top's supply pins. V6 cuts stand 0.078 um
apart and V8 cuts 0.114 um apart, because the default arrays put them
closer than the layout rules allow.

The top's share of the drop is 2.25% of 0.7 V, 15.75 mV from a bump to
the partitions' pins. The grid is sized from the current of run
ring_stop-11 at the typical corner, an estimate because the SRAMs have
typical views only:

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current a rail (mA)
   * - tile_queues
     - 100.2
     - 143
   * - each lane
     - 20.4
     - 29.1
   * - the top's cells
     - 15.8
     - 22.6
   * - total
     - 197.5
     - 282

The bumps stand 50 um apart on each rail, 54 a rail, so a bump carries
5.2 mA on average. The twelve of each rail over tile_queues carry about
12 mA each, since half the current is drawn under the notch. Sign-off's
resistances are 0.401 ohm a square on M7, M8 and M9, 0.38 on M6, 8.2 ohm a
cut on V6 and V7 and 6.3 on V8.

The drop analysis draws a hardened partition's current at the middle of
each of its supply pin shapes, and a 0.288 um M6 pin has 1.32 ohm/um. In
run ring_stop-11 the middles of tile_queues' pins lay 3 um from the nearest
M7 strap and the end pieces of its pin rows 10 um from it, which cost 14 mV
at 3.5 mA and 35 mV at 2.7 mA. The M7 straps (0.544 um, pairs every
10.8 um) therefore get an extra pair over the middle of every partition pin,
at x = 96.85 um for the lanes and tile_queues, 54.07 um for the lanes'
header pin, and at the two edges of tile_queues. Each pin middle then lies
within 0.1 um of a via array, under 1 mV.

M8 runs in pairs 3.6 um apart, 0.96 um wide with 0.5 um between them, the
widest strap below the 1.0 um spacing class. Every partition's pin rows
are 10.8 um apart, and the partitions stand a multiple of 3.6 um apart, so
each pin row pair has an M8 pair over it, with the VDD strap 0.54 um above
the VDD pin and the VSS strap as far below the VSS pin. The M7 segment from
the crossing to the pin is then 0.4 ohm. M8 covers 27% of the die on each
rail, 1.5 ohm a square.

M9 runs in pairs 6.25 um apart, 2.0 um wide, eight to a bump pitch. Every
VDD bump stands on a VDD strap and every VSS bump within 0.53 um of a VSS
strap, and a 16 um pad covers two or three straps of its rail. M9 covers 32%
of the die on each rail, 1.25 ohm a square. Sign-off takes each pad as
points 2 um apart along those straps (scripts/bump_sources.py writes them
from the layout).

For a mesh of sheet resistance R fed by pads of radius a on a grid of
pitch P, each carrying I, the drop across a cell is about
I R / 2 pi (ln(P / (1.77 a)) - 0.5). With the old straps (1.6 um at a
25 um pitch, 6.27 ohm a square, one 0.8 um point a bump) that is 37 mV at
12 mA. With these M8 and M9 straps (1.37 ohm a square together) and a
9 um pad radius it is 1.7 mV.

OpenROAD's grid analysis on the floorplan, with the partitions' power of
run ring_stop-11 and without the top's own cells, gave these drops:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run ring_stop-11: M8 and M9 1.6 um at 25 um, one point a bump
     - 11.6%
     - 10.4%
   * - new M8 and M9, pad points, M7 without the pairs over pin middles
     - 2.98%
     - 3.11%
   * - new grid, one point a bump
     - 1.59%
     - 1.49%
   * - new grid, pad points
     - 0.91%
     - 1.00%

That analysis left out the top's own cells, and sign-off, which draws
their current too, read 2.98% on VDD and 2.51% on VSS (run ring_stop-16),
worst at the inject repeaters of the channel between lanes 1 and 2. Its
segment currents show why. Those cells' rails ran up to 5.4 um to the
nearest M5 strap, whose via stack from M2 carried 0.22 mA at 17.2 ohm a
cut on V2 and V3 and 11.8 on V4, and that M5 strap (0.12 um, 3.86 ohm/um)
carried 0.35 mA 6 um up to the channel's one M6 pair. The M5 and M6 straps
between the partitions therefore stand 5.376 um apart (112 M5 and 84 M6
tracks), so that each channel has two M6 pairs and each rail half the run
to an M5 strap, which carries half the current. The M5 pairs start 1.98 um
in, because at 0.3 um the last one stood 0.1 um from the east edge, and the
M4 pads of its via stacks met the ring output ports there (400 router
markers in the first build). Sign-off then read 0.96% on VDD at an eject
link above lane 3 and 1.04% on VSS at lane 0 (run ring_stop-17).


Scan
----

Plain flops become scan flops after the floorplan, and the chains are
stitched by location after the first global placement. The reset
synchronizers' flops clear asynchronously, have no scan twin and stay out of
the chains. The specification's section on scan chains gives the
arrangement. ``make check-floorplan`` holds each placed level to the ends
and lengths below, so that no chain of the stop holds more than 2,800
flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ends
     - Flops a chain, at most
     - Flops, run scan-01
   * - ring_lane
     - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 2,800
     - 2,772
   * - tile_queues
     - 0 to 6, west to east
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,500
     - 1,420 to 1,443
   * - ring_stop
     - 4 to 10, west to east
     - ``scan_in[k]`` to tile_queues' ``scan_in[k-4]``
     - 300
     - 96 to 103, and 290 on chain 10
   * - ring_stop
     - 11
     - ``scan_in[11]`` to ``scan_out[11]``
     - 300
     - 82

Each chain or segment runs up and down columns 4.32 um wide, and none ends
on a synchronizer's first stage. A top segment is turned so that its last
flop is the end nearer to the tile_queues scan input that it feeds. The
spare flops are spliced in after the stitching, each ahead of the chain
flop nearest to it. The top's functional flops lie mostly at the west end,
so the east segment covers the east flank and takes its spare flops (195
of 241 in run scan-01). Chain 10 therefore holds more than the others, but
stays well below a lane's chain. Within a tile_queues chain, the flops of
each clock gate stay together. The scan flop has only an inverted output,
so every stage inverts the shifted data.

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
complete chain within its length. ``make slvt-share`` counts cells by
threshold voltage against the 28% SLVT cap, with each lane counted four
times.

Results
-------

Slack is sign-off's, setup at the slow corner and hold at the fast one.
Cells leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_lane
     - tile_queues
     - ring_stop
   * - die (um)
     - 105.246 x 61.020
     - 186.246 x 151.470
     - 193.968 x 761.400, notched
   * - utilization at the start
     - 46.0%
     - 52.0%
     -
   * - routed cells
     - 13,825
     - 32,604
     - 19,043
   * - SLVT share of the routed cells
     - 2.6%
     - 13.8%
     - 9.8%
   * - setup WNS (ns)
     - +0.0403
     - +0.0076
     - +0.0060
   * - hold WNS (ns)
     - +0.0047
     - +0.0045
     - +0.0083
   * - static IR drop
     - 0.59%
     - 0.73%
     - 1.14% from the bumps (1.07% on VDD)
   * - run
     - ring_lane-24
     - tile_queues-21
     - ring_stop-31

The SRAMs have typical views only, so every figure that rests on their
timing or power is an estimate.

Open problems
-------------

None of the floorplan's targets is open. tile_queues' spare reach, open
until run tile_queues-20, is closed at the change stage (section Spare
cells).

With the rows inside the outline (section Rows and abstracts) the lane's
band has one row fewer, and its detailed route stalls at the data SRAMs'
upper corners: 1,773 violations are left after the change stage, where the
release left none (run outline-01). A wider pin strip beside the data
SRAMs helped most in trials (22 left at 2.5 um and 19 at 2.75 um, against
1,773 at 1.5 um), and none closed.

Flat timing
-----------

Flat timing of run ring_stop-18 missed setup by 55 ps on tile input paths
into tile_queues' class 0 hold registers, which tile_queues' sign-off and
the top's, through tile_queues' timing view, both met. The view was about
70 ps lighter than the flat session on ``tile_inject_flit[333]``, for two
reasons, each measured on that pin: a view holds one value for each check,
written with the pin at the session's input slew, while the top drove the
pin at 145 ps and the HB3 behind its 20 fF wire took 60 ps more than with
an ideal edge; and the timer writes the checks without the derates, 41 ps
lighter at a 140 ps slew than the partition's own session reads them,
while the top applies the derates to a view's arcs only.

Each partition's view is now written at six input slews and joined into
tables over the input slew, with the checks read from the partition's
session with the derates (integration notes, section Views). The top then
sees the slew that its own wire gives at each partition pin, and repairs
it. On these views tile_queues' input hold chains, built at the global
route against a clock branch that the change stage then mends, are
trimmed until each input keeps 40 ps of setup in tile_queues' flow
(run tile_queues-19; 60 ps moved the south band's cells enough to raise
the supply drop to 0.753%, run tile_queues-18). Flat timing of the top of
run ring_stop-21 on these partitions passes in both modes at both corners,
with 0.1 ps of setup to spare at the slow corner on ``tile_inject_valid[0]``
into tile_queues' class 0 ready flag. On the layouts of run clean-build-02
(tile_queues-21 and ring_stop-31) the same path keeps 3.3 ps.

That margin is thin because the top's own registers come about 30 ps
before the partitions' in the flat session (mean late arrivals at SS of
679 ps for the top, 704 to 716 ps for the lanes, 695 ps for tile_queues,
run ring_stop-21): the top's sign-off counts the port budgets from its own
registers and the flat session from all of the die's, so the top sees its
inputs into the partitions with 30 ps more setup and 30 ps less hold than
flat timing, and its hold repair puts delay cells on some of them that the
flat session does not need. The tree builder places each partition's
clock pin by the insertion delay of its view, which gives the span of its
registers' latencies and not their mean. Clocking tile_queues one buffer
later made flat timing worse (-13.6 ps, run ring_stop-20), because it moves
the die's mean with it.

Spare cells
-----------

Every level carries spare cells for the metal-only respin, in sets of nine
cells over two rows, 1.944 um wide and 0.54 um tall. All are LVT cells of
the smallest size that the flow allows.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Name
     - Pins
   * - tie-low
     - TIELOx1
     - ``spare_tie_N``
     - drives every tied input of the set
   * - NAND2
     - NAND2x1
     - ``spare_nand2_N``
     - A, B tied, Y open
   * - NOR2
     - NOR2x1
     - ``spare_nor2_N``
     - A, B tied, Y open
   * - AOI
     - AOI21x1
     - ``spare_aoi21_N``
     - A1, A2, B tied, Y open
   * - MUX2
     - AO22x1 and INVx1
     - ``spare_mux2_N``, ``spare_mux2_N_select``
     - inputs tied, outputs open
   * - inverter
     - INVx1
     - ``spare_inverter_N``
     - A tied, Y open
   * - buffer
     - BUFx2
     - ``spare_buffer_N``
     - A tied, Y open
   * - scan flop
     - SDFHx1
     - ``spare_flop_N``
     - D tied, CLK, SE and the chain as below

ASAP7 has no MUX2 cell, so the AO22 stands for one, with the inverter giving
the complement of the select. The combinational spares, the tie cells and the
tie nets are dont_touch. The flops are not, because a dont_touch flop stops
the tree builder. Each spare flop takes the clock net and the scan enable of
the chain flop nearest to it, and is stitched into the chain just ahead of
that flop. It therefore adds one stage and one inversion to its chain, which
the scan check follows because it traces the chains from the netlist. At the
top all spare flops lie nearest to clk flops, so they join the segments of
chains 4 to 10.

``place_spares`` runs after global placement and the stitching of the chains,
before repair and legalization. A spare of each type must lie within 25 um of
every point of the core outside the macros. The sets are planned to reach
22 um, which leaves 3 um for the spread of a set's cells (0.74 um), the 1 um
grid on which the core is sampled (0.71 um) and the legalizer's moves
(1.4 um at most on these runs). Points within one row height of a macro are
counted as the macro's, since a thinner strip (such as the 0.024 um between
stacked SRAMs) holds no cell. The grid starts at a pitch of
22 x sqrt(2) = 31.1 um and is tightened in steps of 1% until the spare gates
make up 2.5% of the standard-cell area, spares included and taps left out.
Sets are then added wherever a point is still out of reach, and dropped where
every point that they reach lies within reach of another set, as long as the
share holds. The share is 2.5% rather than 2%, because the clock tree and
the hold buffers added 16% to the lane's cell area between placement and
routing, so 2.5% at placement leaves about 2.15% at routing.

Run ``make spare-coverage`` to measure every level, with ``SPARE_STAGE=final``
for the hand-off. The script samples the core on a 0.25 um grid, measures the
distance from each point to the centre of the nearest spare of each type, and
adds half the grid's diagonal (0.18 um) before it compares that with 25 um.
It fails when a type is missing, a distance or a share is short, a spare
input is not tied, a spare flop is not connected, or the DEF or a LEF cannot
be read.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_lane
     - tile_queues
     - ring_stop
   * - sets
     - 43
     - 118
     - 104
   * - grid pitch (um)
     - 8.71 x 8.10
     - 9.11 x 9.20
     - 31.10 x 30.19
   * - spare gates (um2)
     - 40.8
     - 111.8
     - 98.6
   * - share of the cell area
     - 2.54%
     - 2.51%
     - 3.54%
   * - worst distance, any type (um)
     - 21.10
     - 21.07
     - 75.03
   * - governed by
     - share
     - share
     - coverage

These figures come from the placed databases of the first synthesis, with the
spares added and legalized but not repaired. Neither partition's slack moved.
At the top the spare flops load the output nets of the chain flops ahead of
them, which cost 21 ps of slack until repair, after which the top's worst
slack was -5.8 ps. Clock tree, routing and sign-off with the spares have not
been run.

Placement's repairs, the clock tree and the global route move sets from
their planned spots. On tile_queues this left the middle of its south edge,
in the 6.5 um gap between two of class 1's header SRAMs, 26.0 to 28.9 um
from the nearest spares at the final layout (runs tile_queues-17 and
tile_queues-19). Four trials held sets on their spots from placement or
the clock stage on. Each moved the placement of the logic and, with it,
flat timing, which missed by 13.1 ps and 0.1 ps on the best of them (run
tile_queues-20). The change stage of tile_queues therefore moves sets on
the routed layout (``mend_spare_reach`` in ``flow/lib/spare_reach.tcl``).
It finds the core point farthest from every set's middle and the free
pair of rows nearest to it. It then moves there the nearest set whose move
brings every point within 22 um, and routes that set's nets again. On run
tile_queues-21 it moved set 67 from (69.0, 4.8) into the gap at (94.2,
0.3). That set's flop already shared its clock leaf, scan enable and
chain neighbours with the prefetch registers in the gap. Every type then
lies within 21.2 um of every point, and the flow's setup moved by 0.01 ps.
The moved flop keeps its clock leaf, scan enable net and place in its
chain. The stage does not limit how far those nets grow when a set moves
away from them. Here those nets already reached the gap. Summed from the
final DEFs of runs tile_queues-19 and tile_queues-21, the clock leaf's
routed wire went from about 42 to 34 um, the chain net into the flop from
49 to 34 um and the one out of it from 25 to 7 um. The scan enable net
grew from about 45 to 52 um.

The top once missed the reach beside tile_queues, whose margins of 2.16 um
left rows narrower than a set. The margins are now 3.456 and 3.672 um, and
every type lies within 22.2 um of every point of the routed top of run
ring_stop-11.

Revision A1 takes the sets nearest to its change, beside the allocator and
the register file, and with sets planned to reach 22 um that left points
beside the allocator 33.9 um from a NOR2 (run ring_stop_a1-04). The top's
sets are therefore planned to reach 15 um (``spare_margin`` of 10 um in
``flow/ring_stop/setup.tcl``): 241 sets on a 19.40 x 21.15 um grid, 11.2% of
the top's cell area, every type within 16.5 um of every point of the routed
A0 top and within 23.9 um of A1 with its used spares left out (runs
ring_stop-18 and ring_stop_a1-05).

Revision A1
-----------

Revision A1 is a metal-only change on the routed A0 top. It rewires ten
spares and changes no cell, its place or its master. The change script
(``flow/ring_stop_a1/eco.tcl``) opens A0's final database and finds every
object by query: the kept grant buffers and the status tie by their RTL
names, the north grant's gate as the load of the south grant that the south
grant alone decides (from the cells' Liberty functions), the at-threshold
flags at the lanes' pins, and the kept nets ``token_inserted``,
``u_register_file.status_write`` and ``u_register_file.status_write_data``. It
takes the free spares nearest to the pins of the nets that each part
touches, and a spare flop only on a clock leaf that reaches ``clk`` through
buffers and inverter pairs. A signal is tapped from the copy of it (through
buffers or inverter pairs) nearest to the spare that keeps 150 ps of setup
slack, because every touched net is routed anew. Before it writes the
changed layout, the script evaluates the wired gates over every input and
stops if they differ from either rule.

.. list-table::
   :header-rows: 1

   * - Part
     - Spares
     - Wiring
   * - allocator rule, buffer 1 and 2 each
     - NOR2, NAND2, AO22
     - NOR2 rebuilds ``north_bid`` from the north grant gate's other inputs,
       NAND2 gives ``!(north_bid && north_at_threshold)``, and the AO22 ANDs
       it with ``south_bid`` and ORs in ``south_bid && south_at_threshold``
       into the grant buffer's input
   * - sticky flag
     - NAND2, AOI21, AO22, scan flop
     - the flop holds the flag inverted (D = ``rst || !(token_inserted ||
       (!(status_write && status_write_data) && flag))``), and its QN drives
       the status net that the tie drove, and the chain as before

Synthesis folds ``north_bid`` into the north grant's gate (an OR3 with the
south grant), so it is no net of A0 and costs one spare at each buffer.

The route (``flow/ring_stop_a1/route.tcl``) reads the changed DEF and holds
every other net as special wires, so that the router cannot take up the
neighbours' wires at A0's own violations, which it did when the whole
database was routed. Where a touched net still breaks a rule against a held
wire, the held nets within 0.3 um of the violation on its layer are freed
and routed again with the change. The script then checks that no cell moved
and that every held wire is A0's. The route also stops unless the
partitions' LEFs that it reads (``A1_BLOCK_LEFS``, the hand-off LEFs by
default) give the abstracts of A0's database, because other blockages give
other violations. ``make a1-grant-paths`` reports the grant and flag paths on
the parasitics of a sign-off run of A1.

A0 keeps the slack that the A1 spares need. ``scripts/a1_margin.tcl``
derives 220 ps for two spare gates and their wires, and in run ring_stop-16
the bids into buffer 1's grant kept 180 ps, so A1 missed setup by 67 ps
there (run ring_stop_a1-03). The A0 stages that repair timing (placement,
clock tree, global route and the change stage) therefore constrain every
path from a contender's bid through the grant logic of buffers 1 and 2 to
the period less 220 ps and 10 ps (``hold_grant_margin`` in
``flow/ring_stop/setup.tcl``, with the grant logic found as
``make a1-margin`` finds it, in ``flow/ring_stop/grant.tcl``). The
constraint is the flow's own: sign-off, the hand-off views and flat timing
read the constraints alone. ``make a1-margin A1_STAGE=final`` then reads
291.3 ps (run ring_stop-17), and A1 meets setup with +0.0071 ns.

``make a1-spares`` counts the spares of each part by walking back from the
grant buffers' inputs and from the status net through spares alone, and
fails above 30, when a used spare belongs to no part or to both, or when a
part is missing. ``make a1-xor`` compares every layer of the two GDS files
that is not metal or via. ``make spare-coverage-ring_stop_a1`` measures A1
without the spares that the change used.

.. list-table::
   :header-rows: 1

   * - Figure (runs ring_stop-18 and ring_stop_a1-05)
     - A0
     - A1
   * - spares used, allocator rule and sticky flag
     - 0
     - 6 and 4 (limit 30 each)
   * - worst distance to a NAND2, NOR2, MUX2 (um)
     - 16.38
     - 23.92
   * - worst distance to an AOI21 or flop (um)
     - 15.73
     - 16.10
   * - spare gates, share of the cell area
     - 11.17%
     - 11.10%

The change takes its spares from sets 2 to 17 um from the nets that it
changes. With the top's sets planned to reach 22 um (run ring_stop_a1-04)
it took those beside the allocator and left points there up to 34.2 um
from a NAND2, NOR2 or MUX2; with 15 um every type stays within 25 um.
