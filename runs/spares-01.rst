spares-01: spare cells at every level, and a fourth prefetch entry
===================================================================

Every level was placed again with the spare cells that the A1 respin needs,
added after global placement and stitched into the scan chains, and with the
queue RTL that gives each queue a fourth prefetch entry. The testbench had
shown a free ring slot lost when one class was popped every cycle after a
pause, because the read that a write delays left only one presented flit.

The spare coverage script reads each placed layout::

  ring_lane    43 sets, 2.54% of 1,601.5 um2, every type within 13.9 um: pass
  tile_queues  2.46% of 5,326.8 um2, every type within 25 um: pass
  ring_stop    5.32% of 2,384.7 um2, worst 77.2 um at (0.0, 374.7) um: FAIL

At the top, the margins beside tile_queues are narrower than a spare set, so
the points along its sides stay out of reach. The queue cannot move flush to
one die edge without pushing its eject pins past the notch floor, so this
stays open.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (placed, WNS ns)
     - After (placed, WNS ns)
     - Cells before
     - Cells after
   * - ring_lane
     - +0.051
     - +0.048
     - 9,309
     - 9,572
   * - tile_queues
     - +0.006
     - -0.057 (TNS -12.95)
     - 20,901
     - 24,856
   * - ring_stop
     - -0.004
     - +0.030
     - 20,629
     - 21,971

The queue's 1,629 new flit flops widened its channels to 26.9 um and its
outline to 186.8 x 151.5 um, and its placed slack fell to 3 ps inside the
placement target. The placed lane still proves equal to its RTL with its
spare flops, and every level passes the floorplan check.
