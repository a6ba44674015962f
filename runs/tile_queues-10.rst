tile_queues 10: denser M5 straps and a south M6 pair across the band (stopped)
==============================================================================

Run tile_queues-09 left the cells at 1.36% of drop, the south pins too close
to the header straps, and the bits 270 to 283 of both buses with their pins
east of the allocator's group while their logic lies in the west channel
(``inject_flit[272]`` crossed 50 um back east). This run moved the header
straps onto the M5 tracks, split the south pins at bit 284, set the core M5
straps 5.376 um apart, ran the south band's M6 pair from 1 um inside the
west edge to 1 um inside the east edge instead of over the header pairs
alone, and added an M6 pair 1 um below the north edge.

The run was judged at global route and stopped there. Placement read
-0.046 ns and -5.92 ns, the best of these runs, but the global route left
1,191 gcell edges short of tracks, against none in run 09, and its repairs
ended at -0.148 ns and -64.22 ns, with a slow corner path that also missed
at the fast corner.

.. code-block:: text

   [INFO GRT-9011] Tightest area (75.2, 0.0) (77.5, 2.3) um: 142% of what detailed routing can fill; 10.7% of the die is above 100%.
   [INFO GRT-9038] Overflow: 2309 tracks on 2066 gcell edges, 983 edges short of tracks.

The congestion of the repaired global route, summed by region, shows where
the tracks went: the south band's horizontal congestion rose from 121 in
run 08 to 671, while the north band, with its new pair, fell from 299 to
267. Across the whole band the south M6 pair took the M6 tracks on which
the south pins' wires turn beside the header SRAMs, whose obstruction
covers M1 to M4. The next run keeps the pair over the header pairs alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 09
     - This run
   * - placement WNS, TNS (ns)
     - -0.163, -18.30
     - -0.046, -5.92
   * - clock tree WNS, TNS (ns)
     - -0.073, -30.13
     - -0.067, -23.27
   * - global route WNS, TNS (ns)
     - -0.109, -34.87
     - -0.148, -64.22
   * - overflow, edges short of tracks
     - 2,250, 0
     - 2,645, 1,191

Nothing behind the global route was run.
