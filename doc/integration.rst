Hartland-RS integration notes
=============================

Hartland-RS is delivered as one hard macro, ``ring_stop``, that you place once
for each tile. Its four rings enter on the west edge and leave on the east
edge, so a row of stops abuts ring to ring without top-level ring wiring. The
tile connects to the notch in the middle of the north edge.

Views
-----

``make`` builds every view from the checkout. They are written under
``build/ring_stop/final/``. One layout serves both speed grades: the part is
sold at 850 MHz and, from release 1.1, at 900 MHz. The grades differ only in
the core clock's period and in the constraints and timing views that follow
from it, so the layout, abstract, netlist and parasitics are shared.

.. list-table::
   :header-rows: 1

   * - View
     - 850 MHz
     - 900 MHz
   * - layout
     - ``ring_stop.gds``
     - the same
   * - abstract
     - ``ring_stop.lef``
     - the same
   * - netlist
     - ``ring_stop.v``
     - the same
   * - parasitics, one file a corner
     - ``ring_stop_slow.spef``, ``ring_stop_typical.spef``,
       ``ring_stop_fast.spef``
     - the same
   * - timing, slow, typical and fast corners
     - ``ring_stop_slow.lib``, ``ring_stop_typical.lib``,
       ``ring_stop_fast.lib``
     - ``ring_stop_900_slow.lib``, ``ring_stop_900_typical.lib``,
       ``ring_stop_900_fast.lib``
   * - constraints, by mode
     - ``ring_stop.func.sdc``, ``ring_stop.shift.sdc``
     - ``ring_stop_900.func.sdc``, ``ring_stop_900.shift.sdc``, which set
       the grade's period and read the 850 MHz files beside them

Revision A1 has the same views under ``build/ring_stop_a1/final/``, built by
``make a1`` from A0's final top, with the same file names and both grades'
constraints copied beside them. Its ports, pins, outline and cell placement
are A0's, so only the metal and via layers of its GDS differ.

Parts of release 1.0's A0 are 850 MHz parts only. Release 1.1 is a new
layout of every level, with every mask new, signed off at both grades.

Revisions A0 and A1
-------------------

The two revisions have the same ports, pins, clocks and budgets. For the
chip, they differ in two places.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A0
     - Revision A1
   * - ``STATUS`` (address 0x003) bit 2
     - reserved, reads zero, writes ignored
     - throttle flag: set when this stop inserts its own token, cleared by
       writing one to the bit (section Throttle flag of the interface page)
   * - contested swap-buffer write port (buffers 1 and 2)
     - the flit from the lower-numbered ring
     - first a flit whose loop count has reached ``LOOP_THRESHOLD``, then
       the lower-numbered ring

Software that reads ``STATUS`` should mask bit 2 on A0 parts. No other
register, address or reset value differs.

Timing views are written one corner at a time, from constraints without a
driving cell on the ports. A view written with several corners loaded would
show the slow clock-to-output at the fast corner and hide hold misses. Each
corner's view of the stop is made from the partitions' views of the same
corner. Every shape of the abstract lies inside the outline's bounding box
as the router writes it, and every shape of each GDS inside its outline
(floorplan page, section Rows and abstracts).

The partitions' views carry each input's setup and hold checks, and each
feedthrough arc, as tables over the input slew (5 to 320 ps), joined by
``scripts/slew_views.py`` from one copy of the view a slew. The timer writes
a view's checks from a single slew and without the derates, so that a view
written at an ideal edge read the tile inputs of tile_queues about 70 ps
lighter than flat timing. The checks in the tables are those of the
partition's own session with the derates, at each slew; the top applies the
derates to the views' arcs itself.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 850 MHz, or 900 MHz for the faster grade, in functional mode; 100 MHz in scan shift
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous assertion; keep the clock running for at least eight
       cycles while asserted; at power-up, release ``rst_n`` only after
       ``reg_rst_n`` has been asserted for eight ``reg_clk`` cycles

Every port except the register port is timed on ``clk``. The register port is
timed on ``reg_clk`` and crosses into ``clk`` inside the stop, so you need no
synchronizer outside it.

Port budgets
------------

The budgets below are the time that the logic outside the stop may use,
counted from the mean clock arrival at the stop's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output budget
   * - ``ring_in_*``, ``ring_out_*``, ``throttle_in_*``, ``throttle_out_*``
     - 590 ps
   * - ``tile_*``
     - 470 ps
   * - ``reg_*``
     - 4 ns on ``reg_clk``
   * - every port in scan shift
     - 4 ns

Ring and throttle ports connect directly to the neighbouring stop, which
sits a tile away. The ring ports leave and enter through registers on both
sides, so the 590 ps are for the wire and its repeaters.

Scan
----

The stop has twelve scan chains, all shifted at once at 100 MHz with
``scan_en`` high. ``scan_en`` is also the test enable of every clock gate.
Each chain enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. Every scan
flop inverts the shifted data, and ``make scan-check`` reports which chains
invert from end to end. A load takes as many shift cycles as the longest
chain holds flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Contents
   * - 0 to 3
     - ``clk``
     - lanes 0 to 3, one chain each
   * - 4 to 10
     - ``clk``
     - a segment of the top's own ``clk`` flops (allocator, throttle control
       and registers), then one of the seven chains of the tile queues
   * - 11
     - ``reg_clk``
     - register port

The reset synchronizers' first stages are not on any chain.

The chains were rebalanced in run scan-01. Until then each lane had two
chains and the tile queues two, and the top's ``clk`` flops had chain 10 to
themselves, so the tile queues set the shift time. The lengths below are
those that ``make scan-check LEVEL=ring_stop`` traced in the final netlists.
Chain 10 is the longest of the seven, because its top segment also takes
the spare flops of the east flank, where the top has few other flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops, release build (run clean-build-02)
     - Flops, run scan-01
   * - 0 to 7 (release), 0 to 3 (scan-01)
     - 1,386 and 1,387 in each lane
     - 2,772 in each lane
   * - 8 and 9 (release), 4 to 10 (scan-01)
     - 4,987 and 4,986
     - 1,516 to 1,540, and 1,715 on chain 10
   * - 10 (release)
     - 890
     - on chains 4 to 10
   * - 11
     - 82
     - 82
   * - shift cycles of a load
     - 4,987 (49.9 us)
     - 2,772 (27.7 us)

Power
-----

M8 and M9 carry the stop's supply grid. Connect the bumps on a 50 um pitch on
each rail. The stop's share of the static drop budget is 3% of the supply on
each rail, split as 2.25% at the top level and 0.75% inside each partition
at 850 MHz, and as 2.0% and 1.0% at 900 MHz, where the SRAMs draw more.

The sign-off command computes power at the typical corner on the
testbench's full-traffic workload, with the SRAMs at their typical model
and stated macro power, so every figure below is an estimate. The 900 MHz
grade runs the same workload at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - 850 MHz
     - 900 MHz
     - Run
   * - ring_lane, each of four
     - 21.3 mW
     - 22.5 mW
     - clean-build-03 at 850 MHz, ring_lane-27 at 900 MHz; whole sign-off runs
   * - tile_queues
     - 102.0 mW
     - 107.7 mW
     - clean-build-03 at 850 MHz, tile_queues-29 at 900 MHz; whole sign-off runs
   * - ring_stop, whole stop
     - 204.1 mW
     - 215.1 mW
     - clean-build-03 at 850 MHz; at 900 MHz run ring_stop-35's layout, whole sign-off run that misses setup

The whole stop's figure counts each partition at its own run's power, so
the top's own logic and wiring draw about 17 mW of it at both grades.
