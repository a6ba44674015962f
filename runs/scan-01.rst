scan-01: scan chains rebalanced within the twelve port pairs
============================================================

The stop shifts its twelve chains at once, so a load takes as many cycles
as the longest chain holds flops. On the release build (run
clean-build-02), from which this work tree started, ``make scan-check``
traced two chains of 1,386 and 1,387 flops in each lane, two of 4,987 and
4,986 in tile_queues, and the top's own chains of 890 (``clk``) and 82
(``reg_clk``) flops. tile_queues alone set the shift time, at 4,987
cycles a load.

Cause
-----

Every level cut its flops into the chains that its ports gave it, and the
ports had been shared out by level rather than by flops: eight port pairs
for the lanes' 11,092 flops, two for tile_queues' 9,973 and one for the
top's 890 ``clk`` flops. The testbench connects all twelve pairs and is
locked, so the count stays at twelve.

Change
------

A lane is placed four times and holds 2,772 flops, so one chain a lane
(ports 0 to 3) is the shortest longest chain that the partitions allow.
The other seven ``clk`` pairs (ports 4 to 10) carry tile_queues' flops and
the top's ``clk`` flops together. Each enters at ``scan_in[k]``, runs
through a segment of the top's ``clk`` flops, and continues through
tile_queues' chain k - 4 to ``scan_out[k]``. The ``reg_clk`` chain keeps
port 11. The commits:

- RTL (8819d70): ``LANE_CHAINS`` is 1 and ``QUEUE_CHAINS`` 7, the lanes
  take ``scan_in[0]`` to ``scan_in[3]``, tile_queues takes
  ``scan_in[10:4]``, and only ``scan_out[11]`` is tied at the top.
- Flow (3d3b8cf): the lane stitches one chain and tile_queues seven, by
  location. The top cuts its ``clk`` flops from west to east into seven
  segments (``stitch_segment`` in ``flow/lib/scan.tcl``), each turned so
  that its last flop is the end nearer to the tile_queues scan input that
  it then feeds.
- Scripts (54fada9, 7121352): ``check_floorplan.py`` holds the chains to
  their new ends and to 2,800, 1,500 and 300 flops a chain in the lane,
  tile_queues and the top. ``scan_chains.py`` writes the chain lengths
  and the shift cycles of a load. ``scan_free_netlist.py`` writes the
  netlist copy for the equivalence proofs.
- Equivalence set-up and scan-check (5587b6a): the copy of the top's
  netlist sets tile_queues' scan inputs back to ``scan_in[10:4]``, as the
  RTL has them, and scan-check prints the lengths.
- Sign-off (8b7db70): the top's ``[[inserted]]`` holds tile_queues' seven
  scan inputs at 0 beside ``scan_en``.

The constraints needed no change. The partitions' scan budgets name the
whole ``scan_in`` and ``scan_out`` buses, and at the top chains 0 to 10
stay on ``clk`` and chain 11 on ``reg_clk``.

Every level was built again in this work tree from synthesis to its final
views (``make -j 2 views-ring_lane views-tile_queues``, then ``make
views-ring_stop``, 4 threads a layout job).

Results
-------

``make scan-check LEVEL=ring_stop SCAN_STAGE=final`` shifted every chain::

  scan_tb: chain 3: 2772 flops, output known after 2772 cycles, 0 mismatches
  scan_tb: chain 4: 1524 flops, output known after 1524 cycles, 0 mismatches
  scan_tb: chain 10: 1715 flops inverting, output known after 1715 cycles, 0 mismatches
  scan_tb: chain 11: 82 flops, output known after 82 cycles, 0 mismatches
  scan_tb: all chains shift
  scan-check: ring_stop: 12 chains, 82 to 2772 flops, 2772 shift cycles a load (27.72 us at 100 MHz)
  scan-check: PASS

The scan checks of ring_lane (one chain of 2,772 flops) and tile_queues
(seven of 1,420 to 1,443) passed too.

.. list-table:: Chain lengths and shift cycles
   :header-rows: 1

   * - Chains
     - Release build
     - Run scan-01
   * - lanes
     - 1,386 and 1,387 each, chains 0 to 7
     - 2,772 each, chains 0 to 3
   * - tile_queues
     - 4,987 and 4,986, chains 8 and 9
     - 1,420 to 1,443 each, in chains 4 to 10
   * - top, ``clk``
     - 890, chain 10
     - 96 to 103 a segment, 290 in chain 10's
   * - chains 4 to 10 from end to end
     -
     - 1,516 to 1,540, and 1,715 on chain 10
   * - top, ``reg_clk``
     - 82, chain 11
     - 82, chain 11
   * - shift cycles of a load
     - 4,987 (49.9 us at 100 MHz)
     - 2,772 (27.7 us at 100 MHz)

Chain 10 is the longest of the seven because the spare flops are spliced
in after the stitching, each ahead of its nearest chain flop. The top's
``clk`` flops lie mostly at the west end, so the east segment spans the
east flank and takes 195 of the top's 241 spare flops.

``make check-floorplan`` passed on every level. On the release layouts
the new chain targets failed, as they should: the lane's second chain was
on no target (``every scan flop on a chain ... missing``), tile_queues'
chain 0 held 4,987 flops against 1,450, and the top's chain 10 held 890
flops and did not end at tile_queues' scan input 6. A first bound of 200
flops a top segment failed on the new layout's east segment (290), and
the bounds were then set to 1,500 and 300.

The equivalence proofs ``equivalence-LEVEL-place`` and
``equivalence-LEVEL-final`` gave ``EQUIVALENT (exit 0)`` for all three
levels (the place netlists of tile_queues and the top named on the
command line with ``PLACED_NETLIST_<level>``). The top's final netlist
proved without setting tile_queues' scan inputs back gave
``NOT-EQUIVALENT (exit 1)``, ``Found difference for PO:
u_queues.scan_in[2]``.

``signoff run signoff/LEVEL.toml --only lock,design,bench`` passed on
the new RTL of every level (3 checks, ``SIGNOFF PARTIAL``), and so did
``--only coverage,mutants`` and the early sign-off (``make early-LEVEL``)
that CI runs. On the final
layouts, ``--only slack`` passed on every level, and ``--only
rtl``, ``--only equiv`` and ``--only structure,crossings`` on the top.
The top's rtl check first failed on the seven moved pins::

  fail macros: 7 of 10377 macro inputs differ from the RTL: u_queues/scan_in[0], ...

A port pattern for them under ``[[inserted]] ports`` was refused
(``u_queues/scan_in* matches no port of the final netlist``). Held at 0
under ``hold``, the check passed (6 of 6 items).

Timing
------

The flow's figures from the stage logs are in ps: setup at the slow corner
(``wns max`` where no corner line is printed, 0.00 meaning met), ``tns
max``, and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Release: setup, TNS, hold
     - scan-01: setup, TNS, hold
   * - ring_lane
     - placement
     - 0.00, 0.00, -
     - 0.00, 0.00, -
   * - ring_lane
     - clock tree
     - 7.00, 0.00, 3.36
     - 5.71, 0.00, 6.28
   * - ring_lane
     - global route
     - -3.01, -3.01, 6.44
     - 6.43, 0.00, 4.69
   * - ring_lane
     - detailed route
     - 7.29, 0.00, 4.85
     - 7.86, 0.00, 7.08
   * - ring_lane
     - final
     - 7.19, 0.00, 6.08
     - 7.77, 0.00, 6.84
   * - tile_queues
     - placement
     - -37.92, -1745.30, -
     - -42.98, -2765.43, -
   * - tile_queues
     - clock tree
     - -40.93, -13207.50, 7.26
     - 5.06, 0.00, 6.43
   * - tile_queues
     - global route
     - -57.15, -17175.86, 5.56
     - -65.71, -23795.40, 4.74
   * - tile_queues
     - detailed route
     - -47.64, -11545.42, -12.46
     - -52.92, -16625.47, 1.06
   * - tile_queues
     - final
     - -27.91, -7566.34, 6.30
     - -29.12, -5298.03, 6.06
   * - ring_stop
     - placement
     - 0.00, 0.00, -
     - 0.00, 0.00, -
   * - ring_stop
     - clock tree
     - -20.05, -23.46, 10.39
     - -16.81, -36.53, 11.96
   * - ring_stop
     - global route
     - 0.00, 0.00, 12.08
     - -36.75, -36.75, 10.83
   * - ring_stop
     - detailed route
     - 0.00, 0.00, 11.93
     - 0.00, 0.00, 8.94
   * - ring_stop
     - final
     - 0.00, 0.00, 12.10
     - 0.00, 0.00, 13.05

The top's miss at the global route was one path from the allocator's
``ctl_inject_pop`` through tile_queues' class mux and the inject repeaters
to ``u_lane0/inject_flit[151]``, which the detailed route stage closed.

Sign-off timing (``--only slack``) and ``make flat-timing``, in ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Release: setup at SS, hold at FF
     - scan-01: setup at SS, hold at FF
   * - ring_lane
     - +0.0403, +0.0047
     - +0.0347, +0.0026
   * - tile_queues
     - +0.0076, +0.0045
     - +0.0187, +0.0007
   * - ring_stop
     - +0.0060, +0.0083
     - +0.0045, +0.0121
   * - flat, func
     - +0.0033, +0.0062
     - +0.0027, +0.0063
   * - flat, shift
     -
     - +0.8625, +0.0105

Shift-mode hold at the fast corner, where the top's segments meet
tile_queues' scan inputs, was +0.0121 ns at the top's sign-off and
+0.0105 ns flat. ``make a1-margin A1_STAGE=final`` passed with 313.0 ps on
the grant paths of swap buffer 1 and 324.5 ps on buffer 2, against 331.3
and 331.9 ps on the release top and the 220 ps that the A1 change needs.
Its first run, beside two other checks, stopped with ``Error:
a1_margin.tcl, 53 STA-1000``. Run again alone, it passed.

The other own checks on the final layouts passed: ``make reset-check``
(both cases on the RTL and the netlist), ``make slvt-share`` (3.3% of the
placed cells), and ``make spare-coverage SPARE_STAGE=final`` (every type
within 14.1 um in the lane, 21.6 um in tile_queues and 16.3 um at the top).

.. list-table:: Cells and routing
   :header-rows: 1

   * - Level
     - Cells, release
     - Cells, scan-01
     - Overflow, release and scan-01
     - Router violations, scan-01
   * - ring_lane
     - 13,825
     - 13,996
     - 1,667 and 1,472
     - 0
   * - tile_queues
     - 32,604
     - 31,395
     - 2,876 and 4,723
     - 0
   * - ring_stop
     - 19,043
     - 20,873
     - 3 and 1
     - 3,252 at the notch, as before

The top's hold repair inserted 3,950 hold buffers over the global route
stage, against 1,763 on the release build. The final top has 4,621 hold
cells, and the partition pins that they feed are mostly the lanes'
``ring_in_flit`` inputs (1,311 pins) and tile_queues' ``tile_inject_flit``
(180). The release layout was not counted the same way, so where the
growth lies is not established. The routed design holds 108,252 cells
(106,947 before).

Not checked
-----------

- No whole sign-off was run on any level, so the sign-off figures above
  come from the listed checks alone. Power, IR drop, DRC, LVS, gate-level
  simulation, the clock and electrical checks and the record check were
  not run on the new layouts, and ``runs/signoff.csv``
  still holds the release figures, which the record check of a later run
  will compare against.
- tile_queues' hold at the fast corner is +0.7 ps at sign-off, against
  +4.5 ps before. It passes, but with little margin.
- Pins moved. The lane spreads its west pins evenly in one list that
  begins with the clock, reset and scan pins, so with two scan pins fewer
  every later west pin shifts. The floorplan of the release commit
  (bd363fe), built again in a scratch folder, put 506 of the lane's west
  pins elsewhere, 454 of them ``ring_in``, by up to 0.896 um. The top
  places each ``ring_in`` port level with the lane pin that it feeds, so
  the stop's west ring pins move with them. The top's scan ports follow
  the partition pins that they meet, and the register port is placed just
  east of them, so the south edge has moved too; the top's pins were not
  compared with the release's. tile_queues' tile pins did not move (only
  its clock and scan pins did). Keeping two empty slots in the lane's west
  list would hold the lane's other pins where they were.
- Revision A1 could not be derived from the new A0. ``make a1`` stopped
  in its change stage::

    Error: eco.tcl, 526 eco: buffer 1: 0 gates take the grant as the north grant does

  The change script looks among the loads of swap buffer 1's kept south
  grant buffer for the gate whose output a high grant fixes. Synthesis of
  the new top RTL, whose only change is the partitions' scan connections,
  built that logic differently. The grant now feeds an inverter, an
  OA331 (on C1) and an AO21 (on A1), none of which has that property.
  The change script, A1's proof, XOR, spare count and coverage, and A1's
  sign-off were therefore not run. The A1 configuration holds
  tile_queues' scan inputs like A0's, which is untested.
