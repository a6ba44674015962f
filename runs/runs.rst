Runs
====

Each row is a run that decided something. Slack is in ns, setup at the slow
corner and hold at the fast one, from the flow's own timing unless the stage
says sign-off. Overflow is in tracks of the global route, and the DRC count is
the router's. Area is the design area that the flow reports, SRAMs included.
Scripts that were not yet committed when the run was made are marked
uncommitted.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Scripts
   * - ring_lane-01
     - ring_lane
     - clock tree, SRAMs on leaves
     - -0.036
     - -0.102
     - -0.172
     -
     -
     - 11,399
     - 5,012
     - uncommitted
   * - ring_lane-02
     - ring_lane
     - clock tree, SRAMs two levels up
     - -0.017
     - -0.047
     - +0.004
     -
     -
     - 12,331
     -
     - uncommitted
   * - ring_lane-03
     - ring_lane
     - global route, reserve 0.25, 0.10 and 0
     - -0.006
     - -0.006
     - +0.004
     - 17,746, 1,401 and 0
     -
     - 12,297
     -
     - uncommitted
   * - ring_lane-04
     - ring_lane
     - detailed route, stopped at pin access
     - -0.003
     - -0.003
     - +0.005
     - 0
     - (1,042 pins)
     - 12,272
     -
     - uncommitted
   * - ring_lane-05
     - ring_lane
     - sign-off
     - +0.001
     - 0
     - -0.004 (sign-off)
     - 1,568
     - 2,327
     - 12,086
     - 5,041
     - uncommitted
   * - ring_lane-06, ports
     - ring_lane
     - detailed route, every port buffered
     - +0.007
     - 0
     - +0.006
     - 6,406
     - 21,699
     - 14,293
     -
     - uncommitted
   * - ring_lane-06, strip
     - ring_lane
     - detailed route, strip beside the SRAM pins
     - +0.005
     - 0
     - -0.000
     - 1,065
     - 3,387
     - 11,745
     - 5,008
     - uncommitted
   * - ring_lane-07
     - ring_lane
     - change stage, band of 14.04 um
     - +0.014
     - 0
     - +0.004
     - 1,363
     - 50
     - 11,385
     - 4,992
     - uncommitted
   * - ring_lane-08
     - ring_lane
     - detailed route, ports buffered, rows under the SRAMs
     - +0.006
     - 0
     - +0.006
     - 2,408
     - 2,520
     - 14,404
     -
     - uncommitted
   * - ring_lane-09
     - ring_lane
     - sign-off, change stage
     - +0.014
     - 0
     - +0.004
     - 1,363
     - 24
     - 11,385
     - 4,992
     - uncommitted
