ring_lane-03: global route reserve
==================================

After the clock tree and hold repair (11,843 cells, setup +0.019 ns, hold
+0.005 ns), the global route with a quarter of every layer held back, as on
the trial route, failed::

  Total           533069        448775           84.19%            11 /  8 / 17746
  GRT-0116 Global routing finished with congestion.

The crowded gcells lie along the north edge, where the flit and inject pins
of the high word must run east to their cells, and at the corners of the SRAM
tops, where the band above the SRAMs meets the side areas. The hold buffers
did not cause it: the trial route after placement had 17,363 tracks of
overflow. The demand is 63% of the real tracks, so the quarter held back was
the larger part of the shortage.

The same database was routed with three reserves:

.. list-table::
   :header-rows: 1

   * - Reserve
     - Overflow (tracks)
     - Router's judgement
     - Setup WNS after repair (ns)
   * - 0.25
     - 17,746
     - unlikely to close
     - (stopped)
   * - 0.10
     - 1,401
     - most such dies close
     - -0.006
   * - 0
     - 0
     - one in four closes on ASAP7
     - -0.003

A tenth is kept. Its overflow lies within the reserve, since the route
without one has none, and it leaves the guides room for the detailed router.
The global route stage therefore accepts the congestion.
