tile_queues 11: south M6 pairs over the headers again (stopped after the route)
===============================================================================

This run kept the changes of run tile_queues-10 but took the south band's
M6 pair back to the header pairs, where run 09 had it, and repaired slews
at the global route with a fifth of each limit in hand, since the port
nets are held from there on.

The global route left 3,071 tracks of overflow and no gcell edge short of
tracks, and its repairs ended at -0.068 ns and -27.51 ns, the best global
route of these runs. The detailed route, however, stopped after 6 rounds
with 145 violations, all on M5 at the south edge:

.. code-block:: text

   Violations: 58 Port Not Drawn, 58 Rect Only, 29 Metal Spacing, all on M5
   violation type: Port Not Drawn  srcs: net:VSS  bbox = (14.6780, 0.0000) - (14.7980, 0.0240) on Layer M5
   violation type: Metal Spacing   srcs: net:VDD net:VSS  bbox = (14.8080, 0.0000) - (14.8700, 0.0240) on Layer M5

The grid draws a pin shape where each header strap meets the die's edge,
and the floorplan had moved the 58 straps onto the M5 tracks but left those
pin shapes where they were. Each stood 0.024 um deep beside its moved strap,
without metal of its own, and 0.062 um from the strap of the other net. The
floorplan now moves each such shape with its strap, and rewrites the pin
that holds it, since one pin holds the M6 pins of the grid as well.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 09
     - This run
   * - placement WNS, TNS (ns)
     - -0.163, -18.30
     - -0.086, -13.01
   * - global route WNS, TNS (ns)
     - -0.109, -34.87
     - -0.068, -27.51
   * - overflow, edges short of tracks
     - 2,250, 0
     - 3,071, 0
   * - detailed route WNS, TNS (ns)
     - -0.075, -27.36
     - -0.057, -20.30
   * - router violations after the route
     - 12
     - 145

The change stage was stopped, and no sign-off check was run.
