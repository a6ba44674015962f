ring_lane-05: first routed lane and sign-off
============================================

The lane went through every stage with the tree of ring_lane-02, a global
route reserve of a tenth (ring_lane-03) and the lifted SRAMs of
ring_lane-04. The detailed route was stopped after twenty minutes, and the
change stage found no timing to mend. Sign-off was run on the result
(``signoff run signoff/ring_lane.toml --out build/signoff/ring_lane``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Cells
     - Other
   * - placement
     - -0.038
     -
     - 9,269
     -
   * - clock tree and hold repair
     - +0.006
     - +0.003
     - 11,261
     - 2,018 hold buffers
   * - global route
     - -0.003
     - +0.001
     - 12,086
     - 1,568 tracks of overflow
   * - detailed route, extracted
     - +0.001
     - +0.000
     - 12,086
     - 2,327 router violations
   * - sign-off
     - met
     - -0.004
     - 7,752 by its count
     -

The router did not close. Its count fell to about 2,300 and stayed there over
five starts. The router left 2,327 violations after 30 rounds, because the
count fell too slowly to reach zero where the violations clustered.

Nine in ten of the violations lie between x = 80 and 100 um and
y = 20 and 56 um, over the east edge of the high data SRAM and in the cells
beside it, with the mirror image at the low SRAM's west edge. Most are shorts
on M6 and M5. The SRAM has a pin on every M4 track for its 256 read outputs
and again for its 256 write inputs. The cells beside those pins were 80 to
100% full after hold repair (55 to 75% after placement), because each write
input got about two hold buffers. Above the SRAMs only M5 and M6 are free,
and every bit crosses the lane from west to east once, while 2,160 flit and
inject pins over the SRAMs send stubs of about 17 um each to the side areas.
That asks for more horizontal tracks over the SRAMs than M6 and the band
hold, which is the failing case of the design review's DR-9.

Sign-off failed on these checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - routing, lvs
     - 31 rule items, 228 shorts
     - the router's violations
   * - parasitics, power
     - ``net scan_out\[0\]_buffer not found``
     - the scan port buffers have brackets inside their names, which the
       extracted parasitics spell otherwise
   * - slack
     - ``hold/func/FF: -0.004046 ns ... swap_in_south[489] to g_head[0].flit[489]``,
       9 endpoints
     - sign-off reads fast-corner hold about 4 ps worse than the router's
       extraction
   * - electrical
     - ``port_buffers: 1663 ports meet logic with no buffer``
     - the flow buffers no port

The scan buffers are now renamed in the final stage, and the change stage
aims hold 6 ps past zero. Port buffers were tried in ring_lane-06.
