ring_lane-07: a taller band
===========================

ring_lane-05 and a rerun with a strip kept free beside the SRAM pins
(ring_lane-06) both left the detailed route stalled, at 2,327 and 3,387
violations, most of them M6 and M5 shorts over the SRAMs' pin edges. The
lane's horizontal tracks over the SRAM columns are M6 and the band's layers,
and every bit crosses the lane once from west to east while the flit pins over
the SRAMs send their stubs sideways. The band above the SRAMs was therefore
raised from 9.72 to 14.04 um, and the width follows from the starting
utilization of 46% as before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Band 9.72 um
     - Band 14.04 um
   * - outline (um)
     - 113.292 x 56.70
     - 105.246 x 61.02
   * - cells after hold repair
     - 11,745
     - 10,970
   * - global route overflow (reserve 0.10)
     - 1,065
     - 1,363
   * - router's judgement
     - close or stay open
     - most such dies close
   * - detailed route, 20 minutes
     - 3,387, router resting
     - 80, still falling
   * - after the change stage
     - 
     - 50, then 16 to 18 once the nets at the violations are routed again
   * - setup WNS, slow, extracted (ns)
     - +0.005
     - +0.014
   * - hold WNS, fast, extracted (ns)
     - -0.000
     - +0.004

The detailed route's last violations stand where the band meets the SRAMs'
upper corners on their pin sides (x = 85.6 to 86.4 um, y = 46.5 to 47.2 um
for the high SRAM)::

  8 at ( 85.62 46.52 ) - ( 86.38 47.22 ): more nets than tracks
  7 at ( 19.19 43.30 ) - ( 19.24 43.91 ): more nets than tracks

The router alone does not clear them, so the change stage now takes up the
wires of the nets at each violation and routes them again, in two rounds.

The lane's outline is an input of the top's floorplan, which reads it from
the lane's LEF. The top, the floorplan document and its figures (height,
width, SRAM columns) must follow the new outline.
