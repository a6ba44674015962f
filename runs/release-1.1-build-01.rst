release-1.1-build-01: every level of release 1.1 built together
================================================================

This is the first build of every level with all of release 1.1's changes
together: the grade's constraints, the scan chains of run scan-01, rows
inside the outlines (run outline-01), release 1.0's pins and widths, the
lane of run ring_lane-27, tile_queues' RTL of run tile_queues-22 at
release 1.0's width (run tile_queues-24), and A1 derived again on the new
A0. The levels were built in the main build folder with ``make
views-ring_lane``, ``make views-tile_queues``, ``make views-ring_stop`` and
``make a1`` (4 threads a stage), scripts at commit 83a89ca. Each level was
timed by the sign-off command with ``--only timing`` at both grades, each
run with its own ``--out``. No whole sign-off was run.

Sign-off timing
---------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ns)
     - Hold at FF (ns)
     - Failed items
   * - ring_lane
     - +0.0870
     - +0.0043
     - none
   * - ring_lane_900
     - +0.0220
     - +0.0043
     - none
   * - tile_queues
     - -0.0119
     - +0.0035
     - output setup, slew of four data pins, port skew, clock pin slew at TT
   * - tile_queues_900
     - -0.0769
     - +0.0035
     - as tile_queues, 296 outputs missing setup
   * - ring_stop
     - +0.0473
     - +0.0127
     - none
   * - ring_stop_900
     - -0.0177
     - +0.0127
     - setup on one endpoint
   * - ring_stop_a1
     - +0.0474
     - +0.0127
     - none
   * - ring_stop_a1_900
     - -0.0176
     - +0.0127
     - setup on one endpoint

The top's one miss at the grade::

  fail setup/func/SS: -0.017697 ns (at least 0), tile_inject_valid[0] to u_queues/tile_inject_valid[0]; 1 of 10988 endpoints miss

A1 now reads the top's worst path within 0.06 ps of A0, where release
1.0's A1 read it 4.2 ps worse: the change's wires keep off the tracks beside
clock wires (run ring_stop_a1-08).

Flat timing
-----------

``make flat-timing`` at both grades::

  850 MHz  func slow setup 0.0393 ns, hold 0.0168 ns; func fast hold 0.0060 ns
           shift slow setup 0.8952 ns, hold 0.0307 ns
  900 MHz  func slow setup -0.0257 ns (TNS -0.0835), hold 0.0168 ns; func fast hold 0.0060 ns
           shift slow setup 0.8302 ns; shift fast hold 0.0079 ns

At 900 MHz only two classes miss::

  class                            slack ps  missing  worst path
  u_queues -> u_queues                -25.7        5  u_queues/g_class[1].u_inject.hold_head$_SDFF_PP0_/QN to u_queues/g_class[1].u_inject.g_prefetch[2].stored[3]$_DFF_P_/D
  tile_inject -> u_queues             -15.4        1  tile_inject_valid[0] to u_queues/g_class[0].u_inject.g_flow_control.queue_count[7]$_SDFF_PP0_/D
  u_queues -> scan_out                 10.5        0  u_queues/u_eject.prefetch_tail[0]$_SDFFE_PP1P_/QN to scan_out[7]
  ring_in -> u_lane0                   42.6        0  ring_in_flit_0[9] to u_lane0/arrival_at_threshold$_DFF_P_/D

The ring inputs into the lanes, -52 to -58 ps in run grade-baseline, now
keep +42.6 ps or more, and the top's own paths +62.4 ps.

Own checks
----------

Each was run alone on this build:

- equivalence of the four final netlists (ring_lane, tile_queues, ring_stop
  and A1 against the A1 RTL): EQUIVALENT;
- ``make a1-spares``: 4 spares for the allocator rule, 4 for the sticky
  flag, 8 in all;
- ``make a1-xor``: 17 layers, every XOR empty;
- ``make a1-margin A1_STAGE=final``: 416.8 ps at 850 MHz and 351.8 ps at
  900 MHz, against 220 ps;
- ``make pin-check``: every pin of the three levels where release 1.0 has
  it (6,088 of the top's), the partitions' scan ports left out;
- ``make gds-extent-LEVEL`` for the three levels: every shape inside the
  outline;
- ``make scan-check``: longest chain 2,772 flops (a lane), tile_queues'
  seven chains 1,424 to 1,446, the top's twelve 81 to 2,772;
- ``make slvt-share``: 6.2% of the final layouts' cells;
- ``make spare-coverage SPARE_STAGE=final`` and A1's: pass, the top at
  11.54%;
- ``make reset-check``: pass;
- ``make check-floorplan``: FAIL, tile_queues starts at 53.5% against 52%.

Not run
-------

No whole sign-off, so the function checks, gate-level simulation, layout,
power, drop, DRC and LVS of these layouts are unjudged, and neither A1's
GDS extent nor the top's drop map at the grade were made.
