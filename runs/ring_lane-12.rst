ring_lane-12: the strap in the SRAM pin column, and port buffers
================================================================

Run ring_lane-09 left 24 router markers and 9 shorts after the change stage.
Twenty of them stood at the high data SRAM's upper east corner (x = 85.6 to
86.6 um, y = 42.7 to 47.4 um) and four were ring pins on M6 at the west and
east edges. Sign-off also found 1,649 ports without a buffer.

Cause
-----

The partition grid lays its M5 strap pairs from x = 0.24 um every 10.8 um, so
one pair stands at x = 86.64 to 86.95 um. That is inside the high SRAM's pin
column: its 1.08 um halo and the 1.5 um strip beside its pins, from 85.83 to
88.63 um, where the 256 read outputs at the SRAM's upper east edge climb from
M4. The rows beside the SRAM begin at 86.94 um, so the pair fed none of their
rails, and the floorplan's log says so 87 times::

  [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (86.9460 um, 0.2700 um) for VDD

Above the SRAM the pair's via stacks on every band rail blocked M3 and M4 at
the corner itself. The low SRAM's pin column holds no strap, and the ECO
stage of run ring_lane-09 cleared its corner.

The four edge markers are fixed shapes that the router cannot move. A ring
pin on the M6 track next to a supply strap stands 0.065 um from the strap,
which is less than the spacing that a 0.288 um strap needs::

  Metal Spacing  ring_out_flit[96] VSS  (105.118, 11.104) - (105.246, 11.169) on M6

Fix
---

The floorplan still builds the partition grid and places the pins on the
tracks that it leaves free, so the pin plan is unchanged (all 3,840 signal
pins compared equal with the committed floorplan). It then reworks the grid
away from the edges:

- The pair in the high SRAM's pin column is taken out.
- Pairs are copied from a core pair to just beyond that pin column
  (x = 89.13 um), halfway between the last pair and the east edge, and just
  west of the low SRAM's pin column (x = 15.72 um), so the rows beside both
  SRAMs are fed near each end. Their shapes within 0.2 um of the north and
  south edges are left out, so they miss the flit pins.
- Three more pairs cross the header SRAM and end at its top.
- The M6 straps, which are the supply pins, end 0.2 um inside the west and
  east edges.

Every input port that meets logic gets a buffer ahead of global placement.
Buffers placed at their pins had piled into the rows at the SRAMs' lower
corners (run ring_lane-06), while the placer sets each one beside its logic.
Left free, the repair took most of them out again. Trials through the global
route showed this:

.. list-table::
   :header-rows: 1

   * - Port buffers
     - Inputs still buffered at global route
     - Setup WNS at global route (ns)
   * - BUFx2, free to the repair
     - 324 of 540 swap_in_south, 114 of 540 inject_flit
     - +0.003
   * - BUFx2, kept from the repair
     - all
     - -0.025, from ctl_loop_increment to flit_out_north[10]
   * - BUFx2, and BUFx6f SLVT where a port has more than two loads, kept
     - all
     - -0.000

The last is used. An output gets a buffer only where its net also feeds
logic inside (arrival_header).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_lane-09
     - This run
   * - cells after hold repair
     - 10,970
     - 13,043
   * - hold buffers
     - 1,721
     - 1,210
   * - global route overflow (tracks)
     - 1,363
     - 1,544
   * - router violations after 20 minutes
     - 80
     - 41, after 11 minutes
   * - after the change stage
     - 24
     - 1
   * - sign-off routing, drc, lvs
     - fail
     - pass
   * - ports without a buffer
     - 1,649
     - 1 (ctl_out_inject)
   * - slew over the limit
     - 1 pin, 0.330 ns
     - 13 pins, 0.340 ns
   * - setup and hold slack, sign-off (ns)
     - pass
     - +0.039, +0.006

The one violation left is a VDD to VSS spacing on M5 at (89.44, 0.25) um,
between the new east pair and a short strap that the grid adds to feed the
end of a cut rail. Sign-off's routing check leaves supply spacing to DRC,
which passed, and run ring_lane-13 moves the pair clear of it. The router's
last markers before the change stage had moved to the low SRAM's west edge
(x = 19 to 26 um, y = 34 to 46 um), mostly M6 shorts over the SRAM.

Sign-off ran only ``--only routing,drc,lvs`` and ``--only electrical,slack``,
on a copy of the lane's configuration that points at this run's files. The
slew misses are on the scan enable tree, whose port is held at 0 in the flow's
constraints, and ctl_out_inject lost the netlist's own buffer to the repair.
Both are taken up in run ring_lane-14. The drop was not measured on this run.
