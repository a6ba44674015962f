Hartland-RS design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. A second set of cases came
from a later reading of the plan and the requirements, in which nothing was
run. The tables keep each case, its fix and the test or run that covers it.
Run names are those of the testbench (``+test=NAME``), the protocol models
(``make model``) and the flow (``runs/``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The allocator reads inject heads and eject space one decision old, so
       it injects the only flit of a class twice, or ejects two flits into
       one free entry.
     - high
     - The allocator keeps eject credits and inject pops in flight, updated
       by its own decisions; the queues present the two oldest headers of
       each class.
     - ``workload`` (scoreboard fails on a duplicate, inject rate 1.00),
       ``eject`` (one-flit inject queue, eject queue one entry from full with
       two back-to-back flits)
   * - DR-2
     - Two starved stops see each other's tokens and stop injecting for ever.
     - high
     - A stop whose inject counter is starved ignores foreign tokens;
       throttled, disabled and reset cycles do not count; tokens go only into
       an empty slot.
     - ``make model`` (two stops starved at once), ``throttle`` (foreign
       tokens every cycle while this stop is starved)
   * - DR-3
     - A swap-buffer head behind a full lane never leaves, and nothing
       raises the throttle.
     - high
     - Each swap buffer has its own starvation counter, which raises the
       throttle.
     - ``throttle`` (lane held full after a swap into it; this stop's token
       appears within the threshold and the head leaves after the drain)
   * - DR-4
     - A toggle handshake repeats an access after a reset of one domain, and
       the reg_clk side accepts requests while the core is in reset.
     - high
     - Four-phase level handshake; the reg_clk side accepts only while it
       sees the core ready; outcomes at each reset are specified.
     - ``core_reset``, ``register_reset`` (each reset alone after odd and
       even numbers of accesses, a request during core reset, an access in
       the first cycle after each reset)
   * - DR-5
     - A token whose owner was reset or renumbered circulates for ever; a
       disabled stop with a queued flit throttles the ring.
     - high
     - Tokens carry a hop count and die at 63 hops; counters stay at zero
       while disabled or in reset.
     - ``throttle`` (token with hop count 63 is not forwarded; enable cleared
       with a flit queued inserts no token), ``make model`` (owner reset)
   * - DR-6
     - A reservation is held for a flit that swapped elsewhere, or taken by
       another qualified flit.
     - medium
     - Reservations are keyed by source and tag, one per side, and lapse.
     - ``make model`` (two qualified flits from one side), ``reserve``
       (second qualified flit refused, unclaimed reservation lapses)
   * - DR-7
     - An uncontended swap takes six cycles through the SRAM.
     - medium
     - A swap into an empty buffer whose ring-out is free goes straight
       through in three cycles; a swap into an empty memory writes the head
       register.
     - ``swaps`` (flit swapped into an idle lane appears on the adjacent
       ring_out three cycles after ring_in)
   * - DR-8
     - tile_queues at 165 by 140 um holds neither its macros nor its cells.
     - high
     - tile_queues is sized from a legal array of its macros at 52%.
     - tile_queues floorplan with check_placement clean, and the CI
       floorplan check; the routed block passes sign-off's placement, macro,
       DRC and LVS checks (run tile_queues-08)
   * - DR-9
     - The lane's flit path must cross its macros on M6 alone.
     - medium
     - The macros sit along one long edge of the lane with a cell band
       beside them.
     - ring_lane placement and global route, overflow in the runs table
       (ring_lane-03); the routed lane passes sign-off's routing, DRC and
       LVS checks (run ring_lane-18)
   * - DR-10
     - M7 over the lane stack is over 80% full with four eject buses.
     - medium
     - The eject path is an AND-OR chain through the channels; lanes have
       flit outputs and swap inputs on both edges.
     - top-level global route with the partitions' abstracts, M7 overflow in
       the runs table (1 track, run ring_stop-05), and with their routed
       views (1 track after repair, run ring_stop-11)
   * - DR-11
     - The cell and area budgets leave out SRAM hold buffers.
     - medium
     - SRAMs are clocked from the register tree; the class count is set from
       the placed count after hold repair.
     - lane and tile_queues runs through the clock tree and hold repair,
       cell counts in the runs table; at sign-off 1,994 and 2,892 hold
       buffers, 13,781 and 28,668 cells, and hold at the fast corner of
       +0.0055 and +0.0031 ns (runs ring_lane-18, tile_queues-08)
   * - DR-12
     - Spare coverage at the top needs more than 2% of its cell area.
     - low
     - Coverage governs where it needs more than 2%, and the share is
       reported.
     - spare-coverage script on the placed top, and on every routed level
       (``make spare-coverage SPARE_STAGE=final``): lane 2.33% within
       14.0 um, top 11.5% within 16.5 um (sets planned to reach 15 um, so
       that A1 keeps every type within 23.9 um, runs ring_stop_a1-05 and
       ring_stop_a1-06); tile_queues 2.15% within 21.2 um, after its
       change stage moved one set into free rows at the middle of its
       south edge, which had been 28.9 um from the nearest spares (runs
       tile_queues-19 and tile_queues-21; four earlier trials in runs
       tile_queues-17 and tile_queues-20)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Rings 1 and 2 fill with flits for each other's side while both swap
       buffers are full at every stop, and nothing moves again.
     - high
     - Two flits on adjacent rings that each want the other's ring exchange
       directly, whatever the buffers hold.
     - ``swaps`` (exchange with both buffers full), ``make model`` (adjacent
       rings full with full buffers)
   * - S-2
     - One starvation counter for the inject head and four buffer heads
       either hides a starved buffer or exempts a tile that is not starved.
     - medium
     - Five counters, each cleared when its own flit is placed; any of them
       raises the throttle, only the inject counter exempts the tile.
     - ``throttle``
   * - S-3
     - A flit on its home ring is refused ejection on every lap while the
       eject queue refills just ahead of it.
     - medium
     - A flit at the loop threshold that is refused reserves the next eject
       credit, keyed by source and tag, for 320 cycles.
     - ``eject`` (eject reservation for a looping flit)
   * - S-4
     - With a fourth pipeline stage a lap takes 256 cycles, exactly the
       lapse of a reservation.
     - medium
     - The lapse is 320 cycles, above the longest permitted lap.
     - ``reserve`` (reserved flit returns after exactly 256 cycles)
   * - S-5
     - A0 closes the contested-port grant with little slack, and the A1
       change cannot add cells to repair it.
     - medium
     - The loop-count comparisons are registered at the lane's port, so the
       A1 rule adds only the grant gates; the grant paths get a slack margin
       for two spare gates and their wires.
     - ``make a1-margin`` (grant paths of buffers 1 and 2 against a
       220 ps margin derived from two spare gates and 50 um of wire at SS;
       304 ps on the placed top, run ring_stop-04; on the routed top
       180.0 ps in run ring_stop-16, where A1 then missed setup by 67 ps, and
       291.3 ps once the A0 flow held the margin, run ring_stop-17, with
       ``A1_STAGE=final``); A1's sign-off slack, run ring_stop_a1-05
   * - S-6
     - The asynchronously asserted reset reaches synchronously reset
       registers untimed, so some reset a cycle later than others.
     - medium
     - The synchronizer's output passes through two ordinary flops of its
       domain, so assertion and release are both timed.
     - ``core_reset`` (outputs low during the reset, nothing sent with a
       mixed header), sign-off timing of the reset paths

Speed grade review
------------------

The plan's section on the 900 MHz grade was read once more for what breaks
at 1.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - With only the period changed, every setup slack falls by about 65 ps
       (lane -25, tile_queues -57, top -59, A1 -63, flat -62 ps), and A1 can
       add, move or remaster no cell, so the released A0 and its A1 cannot
       carry the grade.
     - high
     - Release 1.1 is a new layout of every level, signed off at both
       grades; A1 is derived again on it as a metal-only change with its own
       frozen table, proof and XOR.
     - run grade-baseline (the released layouts at 1.111 ns); whole sign-off
       runs of both revisions at both grades on one build, and ``make
       a1-xor`` against the new A0
   * - SG-2
     - Moving the top's clock to the partitions' mean takes about 28 ps from
       ``tile_inject_valid[0]`` into tile_queues and the hold cushion of the
       partition-to-top crossings.
     - high
     - No general rebalance of the top's clock counts as margin. A register
       group is skewed only where both its sides' slacks are known, and every
       partition-to-top crossing is timed for hold at the fast corner in both
       modes.
     - the top's worst port paths in its sign-off and ``make flat-timing``
       at both grades, whose table of hold by class covers every
       partition-to-top crossing in func and shift at the fast corner
   * - SG-3
     - Moving ``tile_inject_valid[0]`` down the notch wall shortens the
       stop's wire by as much as it lengthens the tile's, inside the tile's
       unchanged 470 ps.
     - high
     - Every pin stays where release 1.0 has it; the time comes from the
       logic behind the pins.
     - ``make pin-check`` (``scripts/lef_pins.py``), every level's LEF pins
       against release 1.0's tables in ``tests/cases/release-1.0-pins``
   * - SG-4
     - At 1.111 ns the macros draw 1.059 times their 850 MHz power, so
       tile_queues' 0.73% becomes about 0.77% against 0.75%.
     - medium
     - The grade's limits count 3.18 and 0.53 mW per macro and share the 3%
       as 2.0% at the top and 1.0% in each partition.
     - the drop figures of the whole sign-off runs at both grades

Defects found after layout
--------------------------

Three defects of the RTL came to light after the release 1.1 layout was
built, each with an input sequence, the outcome seen in RTL simulation and
the outcome the interface page requires. Each is mended at its cause in
the top's RTL, and each has a testbench test that fails on the RTL before the
mend and passes after it. The lanes and tile_queues are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-1
     - A ``CONTROL`` write under traffic splits one flit's decision between
       two settings: the lane compares the destination with the old stop
       number as it samples the flit, and the allocator decides a cycle
       later with the new enable and stop number. A flit for stop 0 is
       ejected at stop 39, and a flit for stop 43 off its home ring is both
       ejected and swapped.
     - high
     - The allocator, the throttle channel and the starvation counters'
       enable take a copy of the enable and stop number one cycle behind
       the lanes' copy, so that every flit and token sampled at one edge is
       handled under one setting (interface page, section Configuration
       changes).
     - ``+test=control_change`` in run ``registers``
   * - RD-2
     - In the cycle after a ``STARVATION_THRESHOLD`` write, a counter that
       has just started compares ``threshold == 0`` with the new threshold
       while the others use registered compares of the old one, so the
       stop inserts its token without injecting, or the reverse.
     - medium
     - The zero compare is registered like the others, so every counter
       compares with the previous cycle's threshold.
     - ``+test=starvation_change`` in run ``throttle``
   * - RD-3
     - A core reset that meets a read after the stop has performed it
       clears the acknowledge, so the access runs again against the reset
       values and rewrites the read data while the ``reg_clk`` side
       captures it on the acknowledge it saw before the reset. The read
       returns the reset value, and the captured bits can change at the
       capturing edge.
     - high
     - The acknowledge level marks the request as performed and keeps it
       through a core reset until the request level falls, so a performed
       access never runs again, and the read data is written only when an
       access is performed. The reset table states the boundary between the
       two outcomes from the synchronizer stages.
     - ``+test=read_reset`` in run ``core_reset``, 28 reset offsets around
       the capturing edge, and the gate-level runs from all-ones flops,
       which failed on the first mend until the register reset masked
       ``reg_ack``
