ring_stop-35: the top on tile_queues' layout of run tile_queues-29
==================================================================

tile_queues' run tile_queues-29 added M5 strap pairs at the ends of the
channel rows to mend the supply drop of run tile_queues-28, so the top was
laid out again on its views, with the scripts and RTL of run ring_stop-34.

Results
-------

Sign-off timing (``--only timing``) meets at 1.176 ns and misses at
1.111 ns, now mostly inside the top::

  FAIL  slack        34 of 36 items passed
          fail setup/func/SS: -0.035441 ns (at least 0), u_lane3/arrival_header[21] to u_allocator.pops_pending[1]$_SDFF_PP0_/D; 6 of 11012 endpoints miss, by 0.1456 ns in all
          fail output_setup/func/SS: -0.004753 ns (at least 0), u_lane3/scan_out[0] to scan_out[3]; 2 of 2765 endpoints miss, by 0.00837 ns in all

The worst path is the allocator's one-cycle decision. Lane 3's arrival
header leaves its pin 362 ps after the lane's clock, and 23 gates of the
allocator take 897 ps to the pop count, although the allocator's register
is clocked 124 ps after the lane. Synthesis had estimated that path with
2 ps to spare under ideal clocks, so it did not speed it up, and the
layouts of runs ring_stop-33 to -35 met it or missed it by up to 35 ps
depending on where placement put the allocator's cells. The scan output
misses by 4.8 ps through the top's buffers from lane 3's pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-33
     - ring_stop-34
     - ring_stop-35
   * - tile_queues run under the top
     - tile_queues-26
     - tile_queues-28
     - tile_queues-29
   * - flow setup at the final stage, 1.111 ns (ps)
     - -34.4
     - -56.4
     - -62.9
   * - sign-off setup at SS, 1.111 ns (ns)
     - +0.0152
     - -0.0121
     - -0.0354
   * - sign-off setup at SS, 1.176 ns
     - +0.0802
     - met
     - met
   * - sign-off hold at FF (ns)
     - +0.0131
     - +0.0097
     - +0.0023
   * - routed cells
     - 18,906
     - 18,531
     - 18,128

Revision A1 on this A0 takes 8 spares, its XOR against A0 is empty on all
17 layers, and both final netlists are EQUIVALENT to their RTL. The
layouts of A0 and A1 were kept in the build cache.

Whole sign-off at 850 MHz
-------------------------

With tile_queues' whole runs of this layout passing in the same build
folder, ``signoff run signoff/ring_stop.toml --record`` on this top gave::

  SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +0.0296 ns and hold +0.0023 ns. LVS passes, since the shorts of
run ring_stop-32 lay inside tile_queues' earlier layout, and ``levels``
passes on the lanes' and tile_queues' own whole runs. The whole stop
draws 214.25 mW on the workload at the typical corner (an estimate, since
the SRAM views are typical only), and the top's own drop is 1.10%. Lines
and branches are covered to 99.32% and 99.38%, and 30 of 30 and 20 of 20
mutants are caught. The figures are in ``runs/signoff.csv``.

Flat timing (``make flat-timing``) meets at 850 MHz, with +0.0388 ns of
setup at the slow corner and +0.0060 ns of hold at the fast one, and misses
at 900 MHz by 26.2 ps at the slow corner, from the register bridge's held
data to the register file's access data, whose crossing is bounded by one
period.

The project's own checks on the same build folder pass:
``check-floorplan`` (every level), ``pin-check`` (every pin where release
1.0 has it), ``slvt-share`` (5.0% of 104,811 cells against the cap of 28%),
``a1-margin`` at both grades (every grant path keeps 220 ps),
``spare-coverage`` (lane 2.26%, tile_queues 2.26%, top 12.08%, all within
25 um; A1 12.01% with the 8 used left out), ``reset-check`` and
``gds-extent`` (every level and A1), and ``scan-check`` of each level (12
chains at the top, the longest 2,772 flops).

Whole sign-off at 900 MHz
-------------------------

``signoff run signoff/ring_stop_900.toml`` on the same layout::

  SIGNOFF OPEN ring_stop_900 (not signed off): 28 passed; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

Every check but slack passes, with the allocator's miss of -0.0354 ns as
above, and record stays open, since ``runs/signoff.csv`` has no row of
release 1.1 for this configuration. The whole stop draws 215.14 mW on the
workload at 1.111 ns (an estimate).

Next
----

Synthesis gives every path into the allocator 960 ps at the 900 MHz grade
(run ring_stop-36).

Failed or unchecked
-------------------

The sign-off timing runs were stopped after their slack and hold checks.
A1's whole sign-off at 850 MHz (``signoff run signoff/ring_stop_a1.toml
--record``) gave ``SIGNOFF PASS ring_stop_a1: 30 passed``, with +0.0276 ns
of setup and +0.0023 ns of hold, and ``frozen`` passing on A0's placement,
base layers, pins and outline.
