Hartland-RS integration notes
=============================

Hartland-RS is delivered as one hard macro, ``ring_stop``, that you place once
for each tile. Its four rings enter on the west edge and leave on the east
edge, so a row of stops abuts ring to ring without top-level ring wiring. The
tile connects to the notch in the middle of the north edge.

Views
-----

``make`` builds every view from the checkout. They are written under
``build/ring_stop/final/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``ring_stop.gds``
   * - abstract
     - ``ring_stop.lef``
   * - timing, slow, typical and fast corners
     - ``ring_stop_slow.lib``, ``ring_stop_typical.lib``, ``ring_stop_fast.lib``
   * - netlist
     - ``ring_stop.v``
   * - parasitics
     - ``ring_stop.spef``
   * - constraints, by mode
     - ``constraints/ring_stop.func.sdc``, ``constraints/ring_stop.shift.sdc``

Revision A1 has the same views under ``build/ring_stop_a1/final/``, built by
``make a1`` from A0's final top, with the same file names and the two mode
constraints copied beside them. Its ports, pins, outline and cell placement
are A0's, so only the metal and via layers of its GDS differ.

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
     - 850 MHz in functional mode, 100 MHz in scan shift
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

The stop has twelve scan chains, all shifted at 100 MHz with ``scan_en``
high. ``scan_en`` is also the test enable of every clock gate.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Contents
   * - 0 to 7
     - ``clk``
     - lanes 0 to 3, two chains each
   * - 8 and 9
     - ``clk``
     - tile queues
   * - 10
     - ``clk``
     - allocator, throttle control and registers
   * - 11
     - ``reg_clk``
     - register port

The reset synchronizers' first stages are not on any chain.

Power
-----

M8 and M9 carry the stop's supply grid. Connect the bumps on a 50 um pitch on
each rail. The stop's share of the static drop budget is 3% of the supply on
each rail, split as 2.25% at the top level and 0.75% inside each partition.
