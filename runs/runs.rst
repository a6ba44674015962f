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
   * - place-01
     - ring_lane
     - place, trial route, first floorplan (113.3 x 56.7 um)
     - +0.051
     - 0
     - 
     - 17,363 (trial)
     - 
     - 9,309
     - 4,788
     - 36b451f
   * - tile_queues-01
     - tile_queues
     - place, trial route, three SRAM columns
     - -0.025
     - -0.058
     - 
     - 336,970 (trial)
     - 
     - 23,658
     - 26,812
     - 36b451f
   * - tile_queues-02
     - tile_queues
     - place, trial route, one SRAM row per queue
     - 0.000
     - 0
     - 
     - 5,831 (trial)
     - 
     - 20,424
     - 26,812
     - uncommitted
   * - tile_queues-03
     - tile_queues
     - global route
     - -0.126
     - -4.50
     - +0.006
     - 15,254
     - 
     - 26,944
     - 26,812
     - uncommitted
   * - tile_queues-04
     - tile_queues
     - global route, channels 22.0 um
     - -0.098
     - -13.11
     - +0.007
     - 11,712 (trial 5,183)
     - not routed
     - 26,739
     - 26,812
     - 9087b8e
   * - ring_stop-01
     - ring_stop
     - place, scan ports by partition pin
     - -0.098
     - -0.149
     - 
     - not run
     - 
     - 
     - 55,869
     - uncommitted
   * - ring_stop-02
     - ring_stop
     - place, trial route, eject chain rebuilt
     - -0.026
     - -0.051
     - 
     - 20,819 (M7 1,759)
     - 
     - 
     - 55,593
     - uncommitted
   * - ring_stop-03
     - ring_stop
     - place, trial route, bus repeaters per channel
     - 0.000
     - 0
     - 
     - 1 (M7 1)
     - 
     - 21,075
     - 55,230
     - uncommitted
   * - ring_stop-04
     - ring_stop
     - place, trial route, eject selects buffered
     - -0.004
     - -0.009
     - 
     - 1 (M7 1)
     - 
     - 20,629
     - 55,161
     - 5e09729
   * - ring_stop-05
     - ring_stop
     - clock tree and global route, trial by hand
     - -0.047
     - -0.073
     - +0.012
     - 1 (M7 1)
     - 
     - 37,032
     - 56,756
     - uncommitted
   * - spares-01
     - ring_lane
     - place with spare cells
     - +0.048
     - 0
     - 
     - 
     - 
     - 9,572
     - 
     - 262cdec
   * - spares-01
     - tile_queues
     - place with spares and four prefetch entries
     - -0.057
     - -12.95
     - 
     - 
     - 
     - 24,856
     - 28,302
     - 262cdec
   * - spares-01
     - ring_stop
     - place with spares on the new partitions
     - +0.030
     - 0
     - 
     - 
     - 
     - 21,971
     - 
     - 262cdec
   * - ring_lane-10
     - ring_lane
     - floorplan with the denser grid; sign-off ir on run 09's signals
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - uncommitted
   * - ring_lane-11
     - ring_lane
     - route on the dense core and header grid
     - -0.00015
     - 0
     - 
     - 3,860
     - 10,600
     - 12,362
     - 5,070
     - uncommitted
   * - ring_lane-11
     - ring_lane
     - route on the header grid alone
     - 0
     - 0
     - 
     - 2,086
     - 672
     - 12,003
     - 
     - uncommitted
   * - ring_lane-12
     - ring_lane
     - sign-off of routing, DRC, LVS: strap out of the SRAM pin column, port buffers
     - +0.039 (sign-off)
     - 0
     - +0.006 (sign-off)
     - 1,544
     - 1
     - 13,043
     - 
     - uncommitted
   * - ring_lane-13
     - ring_lane
     - supply pins over the header SRAM and the top of the band
     - 
     - 
     - 
     - 1,360
     - 0
     - 
     - 
     - uncommitted
   * - ring_lane-14
     - ring_lane
     - straps over the band, scan enable tree repaired
     - +0.039 (sign-off)
     - 0
     - +0.001 (sign-off)
     - 1,431
     - 0
     - 13,752
     - 5,146
     - uncommitted
   * - ring_lane-15
     - ring_lane
     - port buffers moved back to their pins (not kept)
     - 
     - 
     - 
     - 
     - 54 to 1,047
     - 
     - 
     - uncommitted
   * - ring_lane-16
     - ring_lane
     - whole sign-off run of the committed lane
     - +0.039 (sign-off)
     - 0
     - +0.0014 (sign-off)
     - 1,431
     - 0
     - 13,752
     - 5,146
     - 9e5298c
   * - tile_queues-05
     - tile_queues
     - detailed route and change stage
     - -0.088
     - -36.38
     - +0.006
     - 9,146
     - 20
     - 29,479
     - 25,017
     - uncommitted
   * - tile_queues-06
     - tile_queues
     - GDS and views; sign-off slack and electrical
     - -0.067 (-0.045 sign-off)
     - -29.13
     - +0.009 (+0.003 sign-off)
     - 1,323
     - 8
     - 28,668
     - 24,917
     - b564227
   * - ring_lane-17
     - ring_lane
     - relays at the far ring-in pins in the change stage; sign-off electrical, slack, routing, DRC, LVS
     - +0.0387 (sign-off)
     - 0
     - +0.0055 (sign-off)
     - 1,431
     - 0
     - 13,781
     - 
     - this commit
   * - tile_queues-07
     - tile_queues
     - port buffers kept and heads given their own driver (not kept)
     - -0.111 (-0.058 sign-off)
     - -33.09
     - +0.008 (sign-off)
     - 
     - 11
     - 29,117
     - 
     - uncommitted
   * - ring_lane-18
     - ring_lane
     - whole sign-off run: open on equiv (command) and record only
     - +0.0387 (sign-off)
     - 0
     - +0.0055 (sign-off)
     - 1,431
     - 0
     - 13,781
     - 5,150
     - a441ecd
   * - tile_queues-08
     - tile_queues
     - whole sign-off run of tile_queues-06
     - -0.0446 (sign-off)
     - -1.475 (sign-off)
     - +0.0031 (sign-off)
     - 1,323
     - 8
     - 28,668
     - 24,917
     - b564227
   * - tile_queues-09
     - tile_queues
     - GDS and views; sign-off slack, electrical and IR
     - -0.067 (-0.0149 sign-off)
     - -27.37 (-0.778 sign-off)
     - +0.007 (+0.0065 sign-off)
     - 2,250
     - 11
     - 30,106
     - 25,022
     - uncommitted
   * - tile_queues-10
     - tile_queues
     - global route, stopped
     - -0.148
     - -64.22
     - +0.007
     - 2,645, 1,191 edges short
     -
     - 31,055
     - 25,087
     - uncommitted
   * - tile_queues-11
     - tile_queues
     - detailed route, stopped
     - -0.057
     - -20.30
     - +0.010
     - 3,071
     - 145
     - 29,905
     - 25,005
     - uncommitted
   * - tile_queues-12
     - tile_queues
     - GDS and views; sign-off slack and electrical
     - -0.050 (+0.0011 sign-off)
     - -17.88 (0 sign-off)
     - +0.010 (+0.0084 sign-off)
     - 3,071
     - 0
     - 29,938
     - 25,013
     - uncommitted
   * - tile_queues-13
     - tile_queues
     - GDS and views; sign-off slack, electrical, IR, routing, DRC and LVS
     - -0.065 (-0.0206 sign-off)
     - -28.71 (-0.691 sign-off)
     - +0.007 (+0.0047 sign-off)
     - 3,071
     - 0
     - 29,660
     - 24,984
     - 61292d9
   * - tile_queues-14
     - tile_queues
     - GDS and views with the inject selects at 240 ps; whole sign-off (IR fails)
     - -0.034 (+0.0060 sign-off)
     - -10.36 (0 sign-off)
     - +0.007 (+0.0045 sign-off)
     - 2,178
     - 0
     - 30,267
     - 25,033
     - 3e92dac
   * - ring_lane-19
     - ring_lane
     - GDS, spare flops on the clock port's net; whole sign-off (electrical fails)
     - +0.0315 (sign-off)
     - 0 (sign-off)
     - +0.0049 (sign-off)
     - -
     - 0
     - 14,142
     - 5,139
     - 13b223c
   * - ring_lane-20
     - ring_lane
     - relays by a 60 um reach, stopped in the change stage
     - -
     - -
     - -
     - -
     - 630
     - -
     - -
     - 9164c7d
   * - ring_lane-21
     - ring_lane
     - relays at 200 ps or 90 um; sign-off electrical (0.4112 ns slew)
     - +0.0403 (sign-off)
     - 0
     - -
     - -
     - 0
     - 13,825
     - -
     - 1818f72
   * - ring_lane-22
     - ring_lane
     - input buffers set at their pins, stopped in detailed route
     - -
     - -
     - -
     - -
     - 915
     - -
     - -
     - 3217a45
   * - ring_lane-23
     - ring_lane
     - input buffers pulled to 30 um from their pins, stopped in detailed route
     - -
     - -
     - -
     - -
     - 2,163
     - -
     - -
     - eac6bca
   * - ring_lane-24
     - ring_lane
     - GDS and views; whole sign-off (record fails on power, renewed)
     - +0.0403 (sign-off)
     - 0 (sign-off)
     - +0.0047 (sign-off)
     - -
     - 0
     - 14,142
     - 5,190
     - a817d01
   * - ring_lane-25
     - ring_lane
     - GDS and views at 1.111 ns on budgets from the flat die; sign-off timing fails (setup, hold, slew)
     - -0.0376 (sign-off)
     - -
     - -0.0005 (sign-off)
     - -
     - -
     - 14,617
     - -
     - 6c3f1eb
   * - ring_lane-26
     - ring_lane
     - budgets of the through path and the ring data minimum from the die; scan enable split in the change stage; stopped in detailed route at about 1,000 violations when recorded
     - -0.0118 (global route)
     - -
     - -
     - -
     - about 1,000
     - 14,315 (global route)
     - -
     - e71f830
   * - tile_queues-15
     - tile_queues
     - GDS and views, header pairs 6 um past the SRAMs; whole sign-off (IR passes)
     - -0.0297 (-0.0049 sign-off)
     - (-0.0086 sign-off)
     - +0.0067 (sign-off)
     - -
     - 0
     - 32,741
     - -
     - 11ed8d4
   * - tile_queues-16
     - tile_queues
     - GDS and views with a repeated clock branch and shorter input hold chains; sign-off slack and electrical
     - -0.029 (+0.0045 sign-off)
     - -8.08 (0 sign-off)
     - +0.006 (+0.0062 sign-off)
     - 2,876
     - 0
     - 32,710
     - 25,272
     - 330c5bc
   * - ring_stop-11
     - ring_stop
     - GDS on the final hand-offs; whole sign-off run
     - -0.0272 (sign-off), flat -0.0216
     - -0.044 (sign-off)
     - +0.010 (sign-off), flat -0.0341
     - 1
     - 28, and 3,252 at the notch
     - 22,772
     - 56,547
     - c369066
   * - ring_stop-30
     - ring_stop
     - flat timing of ring_stop-11 with stitched parasitics; views written again
     - flat -0.0198
     - flat -0.091
     - flat +0.0062
     - 1
     - 28, and 3,252 at the notch
     - 22,772
     - 56,547
     - 2dcf1f7
   * - ring_stop_a1-01
     - ring_stop, revision A1
     - GDS and views of the metal-only change on A0 rebuilt from placement; sign-off lock, frozen, equiv, slack
     - +0.0065 (sign-off), flow -0.0125
     - flow -0.023
     - +0.0018 (sign-off)
     - not reported
     - 29, and 3,252 at the notch, as in A0
     - 22,630
     - 56,555
     - 8ed861b, with a placement change that cae14d2 replaced
   * - ring_stop_a1-02
     - ring_stop, revision A1
     - GDS and views of the change on the main build's A0 and the A1 patch; sign-off lock, frozen, equiv, slack
     - +0.0065 (sign-off), flow -0.0125
     - flow -0.023
     - +0.0018 (sign-off)
     - not reported
     - 29, and 3,252 at the notch, as in A0
     - 22,630
     - 56,555
     - 878bd22
   * - ring_stop-12
     - ring_stop
     - grid from the current, wall pins, fill; stopped in detailed route
     - -0.069
     - -0.155
     - +0.010
     - 2
     - 141, stopped
     - 23,475
     - 
     - uncommitted
   * - ring_stop-13
     - ring_stop
     - GDS with the repeaters kept; sign-off routing, IR, slack, electrical
     - -0.0699 (sign-off)
     - -0.155 (sign-off)
     - +0.014, met at sign-off
     - 2
     - 14, and 3,252 at the notch
     - 19,417
     - 56,414
     - uncommitted
   * - ring_stop-14
     - ring_stop
     - GDS, no repeater at lane 0, repeaters sized on routed wires; sign-off slack, electrical
     - -0.0579 (sign-off)
     - -0.1185 (sign-off)
     - +0.0014 (sign-off)
     - 2
     - 14, and 3,252 at the notch
     - 19,521
     - 56,400
     - this commit
   * - ring_stop-15
     - ring_stop
     - GDS on the static timer's views, every row filled; sign-off stopped when the partitions changed
     - -0.0268 (sign-off, partial)
     - 
     - 
     - 
     - 
     - 
     - 
     - 7b68764
   * - ring_stop-16
     - ring_stop
     - GDS on the hand-off of tile_queues-16; whole sign-off run
     - +0.0104 (sign-off)
     - 0 (sign-off)
     - +0.0136 (sign-off)
     - 
     - 0, and 3,252 at the notch
     - 19,442
     - 
     - 6febbcd
   * - ring_stop_a1-03
     - ring_stop, revision A1
     - the change on ring_stop-16; sign-off without DRC
     - -0.0667 (sign-off)
     - -0.487 (sign-off)
     - +0.0135 (sign-off)
     - 
     - 3,252 at the notch, as in A0
     - 19,442
     - 
     - 6febbcd
   * - tile_queues-17
     - tile_queues
     - change stage with BUFx12f clock repeaters and branch buffers; whole sign-off run, PASS
     - -0.028 (+0.0047 sign-off)
     - -7.91 (0 sign-off)
     - +0.015 (+0.0045 sign-off)
     - 2,876
     - 0
     - 32,653
     - 25,269
     - 63319fc
   * - ring_stop-17
     - ring_stop
     - M5 and M6 straps at 5.376 um, edge guards, grant margin; sign-off power, IR, slack, electrical, routing, clocks
     - +0.0094 (sign-off)
     - 0 (sign-off)
     - +0.0110 (sign-off)
     - 
     - 0, and 3,252 at the notch
     - 19,961
     - 56,317
     - 3af20de
   * - ring_stop_a1-04
     - ring_stop, revision A1
     - the change on ring_stop-17; sign-off slack, electrical, frozen
     - +0.0071 (sign-off)
     - 0 (sign-off)
     - +0.0127 (sign-off)
     - 
     - 3,252 at the notch, as in A0
     - 19,961
     - 56,317
     - 3af20de
   * - ring_stop-18
     - ring_stop
     - spare sets aimed at 15 um; whole sign-off run, PASS
     - +0.0333 (sign-off)
     - 0 (sign-off)
     - +0.0059 (sign-off)
     - 14
     - 0, and 3,252 at the notch
     - 20,081
     - 56,378
     - c9ee003
   * - ring_stop_a1-05
     - ring_stop, revision A1
     - the change on ring_stop-18; whole sign-off run, PASS
     - +0.0333 (sign-off)
     - 0 (sign-off)
     - +0.0057 (sign-off)
     - 
     - 3,252 at the notch, as in A0
     - 20,081
     - 56,378
     - c9ee003
   * - tile_queues-18
     - tile_queues
     - input hold chains trimmed to 60 ps of setup; whole sign-off run, FAIL on the drop (0.753%), not kept
     - -0.028 (+0.0071 sign-off)
     - -7.62 (0 sign-off)
     - +0.006 (+0.0052 sign-off)
     - 2,876
     - 0
     - 32,554
     -
     - 2eff013
   * - ring_stop-19
     - ring_stop
     - partition views tabled over the input slew with the derates, on tile_queues-18; flat timing -0.0106
     - -0.0166
     - -0.017
     - +0.0143
     -
     - 0, and 3,252 at the notch
     - 18,432
     -
     - 2eff013
   * - tile_queues-19
     - tile_queues
     - input hold chains trimmed to 40 ps of setup; whole sign-off run, PASS
     - -0.028 (+0.0060 sign-off)
     - -7.65 (0 sign-off)
     - +0.006 (+0.0045 sign-off)
     - 2,876
     - 0
     - 32,604
     - 25,265
     - 792506b
   * - ring_stop-20
     - ring_stop
     - tile_queues clocked one BUFx6f later, on tile_queues-19; flat timing -0.0136, not kept
     - 0.000
     - 0
     - +0.0107
     -
     - 0, and 3,252 at the notch
     - 19,210
     -
     - uncommitted
   * - ring_stop-21
     - ring_stop
     - on tile_queues-19 with the tabled views; flat timing +0.0001; whole sign-off run, PASS
     - +0.0139 (sign-off)
     - 0 (sign-off)
     - +0.0053 (sign-off)
     - 2
     - 0, and 3,252 at the notch
     - 19,482
     - 56,327
     - 792506b
   * - ring_stop_a1-06
     - ring_stop, revision A1
     - the change on ring_stop-21; whole sign-off run, PASS
     - +0.0126 (sign-off)
     - 0 (sign-off)
     - +0.0058 (sign-off)
     -
     - 3,252 at the notch, as in A0
     - 19,482
     - 56,327
     - 792506b
   * - tile_queues-20
     - tile_queues
     - spare sets held where the reach is tightest, 24.6 and 24.8 um at the final layout; flat timing -0.0131 and -0.0001; trial, not kept
     - -0.030 and -0.035
     - -9.48 (second)
     - +0.006
     -
     -
     - 30,423 (second)
     - 25,046 (second)
     - 504e092, not on main
   * - clean-build-01
     - every level and revision A1
     - from an empty build folder, whole sign-off of each with the release bars, PASS, figures as in runs ring_lane-24, tile_queues-19, ring_stop-21 and ring_stop_a1-06; flat timing +0.0001
     - +0.0060 to +0.0403 (sign-off)
     - 0 (sign-off)
     - +0.0045 to +0.0058 (sign-off)
     -
     -
     -
     -
     - 60d459c
   * - tile_queues-21
     - tile_queues
     - change stage moves spare set 67 into free rows, reach 21.2 um at the final layout; flat timing +0.0033; whole sign-off run, PASS
     - -0.028 (+0.0076 sign-off)
     - -7.57 (0 sign-off)
     - +0.006 (+0.0045 sign-off)
     - 2,876
     - 0
     - 32,604
     - 25,265
     - c1b3104
   * - ring_stop-31
     - ring_stop
     - on tile_queues-21, built and signed off in run clean-build-02; flat timing +0.0033; whole sign-off run, PASS
     - +0.0060 (sign-off)
     - 0 (sign-off)
     - +0.0083 (sign-off)
     - 3
     - 0, and 3,252 at the notch
     - 19,043
     - 56,304
     - 103c95d
   * - ring_stop_a1-07
     - ring_stop, revision A1
     - the change on ring_stop-31; whole sign-off run, PASS
     - +0.0018 (sign-off)
     - 0 (sign-off)
     - +0.0085 (sign-off)
     -
     - 3,252 at the notch, as in A0
     - 19,043
     - 56,304
     - 103c95d
   * - clean-build-02
     - every level and revision A1
     - from an empty build folder, whole sign-off of each with --record, PASS; every own check passes; the release bars on the same build, PASS
     - +0.0018 to +0.0403 (sign-off)
     - 0 (sign-off)
     - +0.0045 to +0.0085 (sign-off)
     -
     -
     - 106,947 routed
     -
     - 103c95d
   * - scan-01
     - every level
     - chains rebalanced (one a lane, seven through tile_queues with the top's clk flops ahead, longest 2,772 flops); final views, scan checks, floorplan check, equivalence, flat timing +0.0027; sign-off slack of every level and rtl, equiv, structure and crossings of the top, PASS; A1 not derived
     - +0.0045 to +0.0347 (sign-off)
     - 0 (sign-off)
     - +0.0007 to +0.0121 (sign-off)
     - 1,472, 4,723 and 1
     - 0, 0, and 3,252 at the notch
     - 13,996, 31,395 and 20,873 (108,252 routed)
     - 5,188, 25,114 and 56,496
     - 5587b6a
   * - outline-01
     - every level and revision A1
     - rows one row inside every outline, LEFs unclipped, no guards; every GDS inside its outline; lane's route open, sign-off (routing, drc, lvs only) fails on the lane and the top
     - lane 0, tile_queues -0.030, top -0.045
     - lane 0, tile_queues -5.34, top -0.063
     - lane +0.004, tile_queues +0.006
     -
     - lane 1,773, tile_queues 0, top 0 and 3,252 at the notch
     - 103,816 routed
     -
     - 9bec11c
   * - grade-baseline
     - every level, revision A1 and flat
     - release 1.0's layouts (clean-build-02) timed at 1.111 ns, sign-off timing only and flat timing; slack fails on every level
     - lane -0.0247, tile_queues -0.0574, top -0.0590, A1 -0.0632, flat -0.0617 (sign-off)
     -
     - +0.0045 to +0.0085 (sign-off)
     -
     -
     - 106,947 routed
     -
     - 2987b94
   * - ring_stop_a1-08
     - ring_stop, revision A1
     - A1's route with clock keep-outs on release 1.0's A0, in a separate build folder; 62.6 um of change wire beside clock wires down to 4.3 um
     -
     -
     -
     -
     - 3,252 at the notch, as in A0, 0 on the change
     - 19,043
     -
     - f1d75f8
   * - tile_queues-22
     - tile_queues
     - 900 MHz grade, late inputs at the last gate, synthesis constraints tightened; sign-off timing at both grades, PASS at 1.111 ns; outline 187.866 um wide, over the die's 187.056 um
     - +0.0007 (+0.0488 sign-off at 1.111 ns)
     - 0 (0 sign-off)
     - +0.006 (+0.0082 sign-off)
     - 2,155
     - 0
     - 31,223
     - 25,184
     - 7fb49f6
   * - tile_queues-23
     - tile_queues
     - as tile_queues-22 with the inject selects at their budget in synthesis; outline 186.624 um; final -0.0817 on the static timer at 1.111 ns; trial, not kept
     - -0.1136
     - -46.15
     - +0.009
     - 9,737
     -
     - 28,997
     - 24,934
     - uncommitted
   * - ring_lane-27
     - ring_lane
     - release 1.1's lane at the grade: release 1.0's budgets but three, rows inside the outline, 3.0 um pin strip, scan enable split with a stronger driver; sign-off timing only
     - +0.0220 at 1.111 ns, +0.0870 at 1.176 ns (sign-off)
     - 0 (sign-off)
     - +0.0043 (sign-off)
     -
     - 0
     - 14,004
     -
     - 3a3aab9
   * - tile_queues-24
     - tile_queues
     - run tile_queues-22's RTL at release 1.0's width, seven chains, rows inside the outline; starts at 53.5%; not a candidate
     - -0.0769 at 1.111 ns, -0.0119 at 1.176 ns (sign-off)
     -
     - +0.0035 (sign-off)
     -
     - 16
     - 34,073
     -
     - 83a89ca
   * - release-1.1-build-01
     - every level, revision A1 and flat
     - every release 1.1 change built together; sign-off timing at both grades; A1 derived again (8 spares, XOR empty, proved); flat -0.0257 at 900 MHz, +0.0393 at 850 MHz
     - top -0.0177, A1 -0.0176 at 1.111 ns; +0.0473 and +0.0474 at 1.176 ns (sign-off)
     -
     - +0.0127 (sign-off)
     -
     - top 0 and 3,252 at the notch
     - 110,520 routed
     -
     - 83a89ca
   * - tile_queues-25
     - tile_queues
     - banks and prefetch entries hold flits inverted, kept inject head, a header copy of the oldest select, head registers in the south band; starts at 51.7%; sign-off timing at both grades, hold and slew miss
     - +0.0003 at 1.111 ns, +0.0653 at 1.176 ns (sign-off); flow -0.0352
     - flow -1.70
     - -0.0032 (sign-off)
     - 3,118
     - 58
     - 28,371
     - 24,897
     - 2d2d621
   * - tile_queues-26
     - tile_queues
     - change stage on tile_queues-25's route: weak clock drivers sized up, unbuffered tile inputs released, hold aimed 10 ps past the margin; sign-off timing at both grades, setup meets, hold and slew miss
     - +0.0178 at 1.111 ns, +0.0828 at 1.176 ns (sign-off); flow -0.0294
     - flow -1.59
     - -0.00055 (sign-off)
     - 3,118
     - 83
     - 28,371
     - 24,897
     - ae03982
   * - ring_stop-32
     - ring_stop and revision A1
     - the top with the repairs of the CONTROL write, the threshold write and the register read; threshold compares built for 800 ps in synthesis; partitions of runs ring_lane-27 and tile_queues-24; A1 derived again (8 spares, XOR empty, proved); whole sign-off at 850 MHz
     - +0.0026 at 1.176 ns, -0.0624 at 1.111 ns (sign-off)
     -
     - +0.0083 (sign-off)
     -
     - 0 and 3,252 at the notch
     - 19,257
     -
     - 9db5781
   * - tile_queues-27
     - tile_queues
     - tile_queues-25's netlist on 8 threads, class 0's head registers west of the class 1 header pair, slow inputs buffered at their pins, input hold timed 10 ps early in the change stage; sign-off timing at both grades, setup and hold meet, three scan enable slews miss
     - +0.0436 at 1.111 ns, +0.1086 at 1.176 ns (sign-off); flow -0.0005
     - flow -0.0005
     - +0.0104 (sign-off)
     - 2,252
     - 0
     - 31,155
     - 25,177
     - ab8d3fc
   * - tile_queues-28
     - tile_queues
     - change stage on tile_queues-27's route, slews counted and repaired with the scan enable switching; sign-off timing passes at both grades; whole sign-off at 850 MHz fails on the supply drop (1.02%) and on gate-level runs from the all-ones start
     - +0.0442 at 1.111 ns, +0.1092 at 1.176 ns (sign-off); flow -0.0005
     - flow -0.0005
     - +0.0105 (sign-off)
     - 2,252
     - 0
     - 31,173
     - 25,178
     - 0f6c3e8
   * - tile_queues-29
     - tile_queues
     - as tile_queues-28 with an M5 strap pair at each end of the west channel's rows, placed and routed again; whole sign-off at both grades, 27 checks pass, gatesim from the all-ones start and record open, drop 0.47% and 0.50%
     - +0.0412 at 1.111 ns, +0.1062 at 1.176 ns (sign-off); flow -0.0032
     - flow -0.0451
     - +0.0079 (sign-off)
     - 1,947
     - 0
     - 29,008
     - 24,977
     - 6fb830b
   * - ring_stop-33
     - ring_stop and revision A1
     - the register bridge's reset mend; partitions of runs ring_lane-27 and tile_queues-26; A1 derived again (8 spares, XOR empty, proved)
     - +0.0802 at 1.176 ns, +0.0152 at 1.111 ns (sign-off)
     -
     - +0.0131 (sign-off)
     -
     - 0 and 3,252 at the notch
     - 18,906
     - 56,297
     - 4a57c5a
   * - ring_stop-34
     - ring_stop and revision A1
     - as ring_stop-33 on tile_queues-28; 1.111 ns misses on a scan output through tile_queues' long chain end; A1 derived again
     - met at 1.176 ns, -0.0121 at 1.111 ns (sign-off)
     -
     - +0.0097 (sign-off)
     -
     - 0 and 3,252 at the notch
     - 18,531
     - 56,274
     - 4a57c5a
   * - ring_stop-35
     - ring_stop and revision A1
     - as ring_stop-33 on tile_queues-29; 1.111 ns misses on the allocator's pop count; A1 derived again (8 spares, XOR empty, proved); flat timing
     - met at 1.176 ns, -0.0354 at 1.111 ns (sign-off)
     -
     - +0.0023 (sign-off)
     -
     - 0 and 3,252 at the notch
     - 18,128
     - 56,224
     - 4a57c5a
   * - ring_stop-36
     - ring_stop
     - trial: synthesis aims the allocator at 960 ps; worse at 1.111 ns and not kept
     - -0.0478 at 1.111 ns (sign-off)
     -
     - 
     -
     - 0 and 3,252 at the notch
     - 19,682
     - 56,367
     - uncommitted
   * - clean-build-03
     - every level and revision A1
     - from an empty build folder at 1e40306, whole sign-off at 850 MHz at 1b4343f: lane and tile_queues PASS, top and A1 FAIL on the power record alone (204.11 mW against 214.25), rows renewed; 900 MHz timing only: top -0.0208 on two scan outputs
     - +0.0442 (top), +0.0450 (A1) at 1.176 ns (sign-off)
     -
     - +0.0030 (sign-off)
     -
     - 0 and 3,252 at the notch
     - 18,197 (top, final stage)
     -
     - 1b4343f
