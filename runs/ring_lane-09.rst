ring_lane-09: routed lane with the change stage, and sign-off
=============================================================

The flow as committed (band of 14.04 um, SRAM clocks from two levels above
their leaves, a 1.5 um strip beside the SRAM pins, reserve 0.10) was run from
the floorplan to the views with ``make views-ring_lane``, and signed off with
``signoff run signoff/ring_lane.toml --out build/signoff/ring_lane``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Cells
     - Other
   * - placement
     - +0.000
     -
     - 9,184
     - 48.4% placed utilization
   * - clock tree and hold repair
     - +0.002
     - +0.003
     - 10,970
     - 1,721 hold buffers, SLVT 0.5%
   * - global route
     - +0.010
     - +0.005
     - 11,385
     - 1,363 tracks of overflow
   * - detailed route, 20 minutes
     - +0.014
     - +0.004
     - 11,385
     - 80 router violations
   * - change stage
     - +0.014
     - +0.004
     - 11,385
     - 24 router violations, SLVT 3.3%, 4,992 um2

The change stage's first round (taking up 59 nets) brought the violations
from 50 to 24 or 27, which differs from run to run. The second round made
them worse and was taken back::

  eco: round 1 took up 59 nets, 50 violations before, 24 after
  eco: round 2 took up 28 nets, 24 violations before, 25 after

Sign-off ran twice. The first whole run read the build with 27 violations.
The second read this build, and its layout and deck checks were run again in
a run of their own (``--only decks,layout --out
build/signoff/ring_lane_layout``) after its GDS and views were written anew.
Timing passes in both: setup and hold in both modes at every corner, clocks
and port skew, constraints, exceptions and parasitics. These fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - routing, drc, lvs
     - 11 rule items and 9 shorts in this build; ``M4.S.2`` 2 and
       ``V5.S.1-2-3`` 1 in the deck on the build before
     - the route's last violations, at the high SRAM's upper east corner
       (x = 85.8 to 86.3 um, y = 45.8 to 47.6 um)
   * - ir
     - ``drop/VDD: 2.6307 % (at most 0.75), 18.4 mV at u_memory.u_header``
     - the SRAMs reach the M6 supply pins only through the M5 straps that
       cross them at a 10.8 um pitch
   * - electrical
     - ``port_buffers: 1649 ports``, and ``ring_out_flit[225]$_DFF_P_/D``
       at 0.330 ns against a slew limit of 0.32 ns
     - no port is buffered (ring_lane-06, ring_lane-08), and the slew sits
       on a detour beside the violations
   * - record
     -
     - no figures are recorded for the lane yet
   * - mutants (open)
     - 5 of 30 caught
     - the testbench, listed as pending

The first attempt at the second run read a GDS and views left from the build
before, because the make target of the picture had rebuilt the DEF alone.
Its ``lvs:gds/wires`` (122 shapes of the database missing from the GDS) came
from that and not from the layout, and the target now waits for the whole
hand-off.
