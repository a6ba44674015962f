ring_lane-13: supply pins over the header SRAM and the top of the band
======================================================================

Run ring_lane-09 dropped 2.63% on VDD and 2.53% on VSS against 0.75%, worst
at the header SRAM. Run ring_lane-12 took the M5 pair out of the high SRAM's
pin column and added pairs beside both data SRAMs and over the header, but
its drop was not measured.

Estimate between routes
-----------------------

Sign-off feeds each supply net over its M6 pins and takes the power of the
workload. Between routes the drop was estimated on the global route with the
same solver, sign-off's layer and via resistances and the instance powers of
run ring_lane-09's sign-off (0.6 uW for a cell that run lacks). This reads
2.61% on VDD for run ring_lane-09's layout, against sign-off's 2.63%, and
runs about 0.2 points high on the new layouts.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD, estimate
     - VSS, estimate
     - Worst point
   * - partition grid (run ring_lane-09)
     - 2.61%
     - 2.21%
     - header SRAM (9.86, 3.12)
   * - run ring_lane-12
     - 1.01%
     - 1.11%
     - top rows of the band (60.2, 60.8)
   * - this run
     - 0.90%
     - 1.04%
     - bottom rows of the band (37.7, 47.8)

Cause
-----

Every partition M6 pair is a supply pin, and the grid's last pair lies at
y = 54.4 um, so the band's top rows are fed down 6 um of 0.12 um M5. The
header SRAM (2.9 mW in sign-off) stands on the pair at its foot, so all its
current went down its M5 pairs. The solver reports a macro's drop at its
middle (9.86, 3.12), where no pair crossed it.

Fix
---

- A pair is centred on the header SRAM, and the others over it are spaced
  at most 3.6 um apart.
- An M6 pair of supply pins crosses the header SRAM at half its height
  (y = 2.66 to 3.34 um), with a via to each of its M5 straps.
- An M6 pair of supply pins runs 1 um below the top edge (y = 59.35 to
  60.02 um), 1 um short of the west and east edges, so the ring pins on M6
  there have room to turn.
- The new east pair moves to the first place clear of the grid's short
  straps (x = 89.71 um), which removes run ring_lane-12's last violation.

The top's M7 straps stand every 10.8 um, so each new M6 pin is crossed by at
least one of them.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_lane-09
     - ring_lane-12
     - This run
   * - global route overflow (tracks)
     - 1,363
     - 1,544
     - 1,360
   * - router violations after the route
     - 80
     - 41
     - 0, after 13.5 minutes
   * - after the change stage
     - 24
     - 1
     - 0
   * - sign-off routing, drc, lvs, grid
     - fail
     - pass
     - pass
   * - drop on VDD, sign-off
     - 2.63%
     -
     - 0.733%
   * - drop on VSS, sign-off
     - 2.53%
     -
     - 0.845%
   * - setup and hold slack, sign-off (ns)
     - pass
     - +0.039, +0.006
     - +0.052, +0.006
   * - cells, area
     - 11,385, 4,992 um2
     - 13,635
     - 13,529, 5,139 um2

::

  drop/VDD: 0.73329 % (at most 0.75), 5.13 mV at clkbuf_0_clk (37.692, 47.79)
  drop/VSS: 0.84529 % (at most 0.75), 5.92 mV at clkbuf_0_clk (37.692, 47.52)

The drop now lies in the band's bottom rows, halfway between two M5 pairs
and 7 um below the next M6 pin, where the clock tree's root buffer was
placed. Run ring_lane-14 takes it up.

Sign-off's electrical check still found 2 ports without a buffer
(ctl_buffer_write_from_north, ctl_out_inject) and 21 slews over the limit on
the scan enable tree (0.341 ns at u_delay_gate.u_cell/SE). Only the checks
named here were run.
