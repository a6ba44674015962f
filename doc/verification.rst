Hartland-RS verification
========================

The design is verified against the interface page by a self-checking
testbench at the top level, by protocol models, and by the sign-off command.
A few checks of the project's own cover what the sign-off command does not
measure. This page lists them, how you run them and how each was seen to fail
on a bad input.

Testbench
---------

``tb/ring_stop_tb.sv`` drives the top level and checks it against the
reference model in ``tb/ring_stop_model.sv``. It closes the four rings on
themselves through a delay line that stands for the other 63 stops, and
drives the tile ports and the register port with their own agents. A
scoreboard follows every flit by source and tag. Each run ends in
``BENCH PASS`` or ``BENCH FAIL``, and the sign-off command runs it on the RTL,
on the netlists and under mutation.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - four full rings, one eject and one inject in every cycle; prints the
       throughput figures and gives the activity for power
   * - ``swaps``
     - swaps up and down, straight through into an idle lane, exchange with
       full buffers, contested write ports
   * - ``reserve``
     - swap reservations: made at the loop threshold, taken only by the
       owner, lapsing after 320 cycles, held for an owner that returns after
       256 cycles
   * - ``eject``
     - eject credits with the queue one entry from full, eject reservation of
       a looping flit, a one-flit inject queue
   * - ``throttle``
     - token forwarding, removal and the hop limit, insertion when starved,
       a starved stop under foreign tokens, a swap-buffer head behind a full
       lane, a disabled stop
   * - ``registers``
     - reset values, reads and writes, counters and their clear, unmapped
       addresses
   * - ``core_reset``, ``register_reset``
     - each reset alone in mid-traffic, after odd and even numbers of
       accesses, with an access in the first cycle after it
   * - ``random``
     - random traffic with two seeds

Protocol models
---------------

``make model`` checks two Murphi models with Rumur, outside CI. The message
model has three stops, one-entry swap buffers and a one-entry eject queue,
and checks that no flit is lost or duplicated, that every flit is delivered,
that token hop counts stay true and that no reserved entry is taken by
another flit. The pipeline model follows one stop's allocator cycle by cycle,
with its head registers, memory counts, credits and inject pops. Two
counterexamples of the pipeline model changed the rules for buffer room,
which the interface page now states.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - floorplan and scan targets: utilization, keep-outs, pin sides, macro
       orientation, chains, routing layers
     - ``make check-floorplan``
     - a lane layout with ``ring_in_flit[5]`` moved to the east edge
   * - constraints that match nothing, unconstrained endpoints, illegal
       macros, unconnected supplies
     - stage checks of ``make place-NAME``
     - lane constraints with a port that does not exist
   * - SLVT share of cells
     - ``make slvt-share``
     - a lane layout with its RVT cells renamed to SLVT (98.3%)
   * - four-state reset: no control output unknown after each reset
     - ``make reset-check``
     - a netlist with the ``reg_ack`` flop fed from ``reg_wdata[0]``
   * - scan shift through every chain
     - ``make scan-check LEVEL=NAME``
     - a lane netlist with one scan enable tied low, and one with a chain cut
   * - spare coverage and share
     - ``make spare-coverage``
     - a lane layout with the NOR2 spares removed from its east half
   * - slack margin of the A1 grant paths
     - ``make a1-margin``, with ``A1_STAGE=final`` on the routed top
     - a margin above the measured slack, and a misspelled lane pin
   * - flat timing of the top with every partition's routed netlist and
       parasitics, both modes at both corners
     - ``make flat-timing``
     - the routed top before tile_queues had parasitics of its own (a
       missing file), and the routed top of run ring_stop-11 (hold misses)

The reset and scan checks run on the final netlists of every level, as
``make signoff`` calls them, and on the synthesized or placed netlists with
``RESET_STAGE`` and ``SCAN_STAGE``. The reset check leaves ``scan_out`` out
of the control outputs, because once the chains are stitched it shows the
last flop of its chain, which no reset clears.

Flat timing reads each partition's parasitics into every instance with
``read_spef -path`` and the top's own on top of them. OpenSTA does not join
a net that crosses a partition's edge from the two files, so such nets are
counted as partially annotated (14,610 drivers on the top of run
ring_stop-11), and 3,198 drivers of the top have no parasitics at all. The
check prints both counts but does not fail on them, so its slack near a
partition's edge rests on part of the wire only.

Coverage is measured by the sign-off command. The design's own testbench
reaches 93.3% of the lane's lines and 91.3% of its branches, all of
tile_queues' and 99.3% of the top's (runs ring_lane-18 and tile_queues-08,
and the coverage runs of the RTL freeze).
