ring_stop-15 and -16: the top on the static timer's views
=========================================================

Run ring_stop-15 rebuilt the top at commit 7b68764 on the hand-offs of runs
ring_lane-24 and tile_queues-15, with every row filled by decaps and
fillers, and with the partitions' timing views written by the static timer
(commit dd44f47). The router's own views had given clock-to-output arcs up
to 590 ps longer than any path of the netlists, and the first sign-off of
the top on them missed setup by 141 ps on a lane-to-lane swap path that
the lane's own timing reaches in 478 ps. On the new views the top's flow
read -25 ps after its change stage, where it had read -142 ps.

Run ring_stop-16 is the same top rebuilt on the hand-off of run
tile_queues-16 (scripts at commit 6febbcd, the top's own scripts as in run
15). Its whole sign-off, ``signoff run signoff/ring_stop.toml --out
build/signoff/ring_stop -j 4``, reads::

  PASS  equiv        6 of 6 items passed
  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row ring_stop:electrical: remove the row
  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row ring_stop:slack: remove the row
  FAIL  lvs          7 of 8 items passed
          fail pending/*: nothing fails under the pending row ring_stop:lvs: remove the row
  FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row ring_stop:routing: remove the row
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.98 % (at most 2.25), 20.9 mV at inject_repeater_1_357 (113.967, 146.07)
          fail drop/VSS: 2.5077 % (at most 2.25), 17.6 mV at clkbuf_leaf_31_clk (113.454, 145.8)
  OPEN  drc          3 of 5 items passed
          fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (44.20, 10.73) in ring_stop, (44.21, 10.74) in ring_stop
          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (66.16, 215.79) in ring_stop
  OPEN  levels       1 of 2 items passed
          fail tile_queues: no run of its own has judged this GDS
  SIGNOFF FAIL ring_stop (not signed off): 22 passed; failed: routing, ir, lvs, slack, electrical; open: drc, levels, record

Setup, slew, LVS and routing pass, and their pending rows were removed.
The lanes' output drivers (run ring_lane-24) mended the slews at
``flit_out_north[429]``, the filled rows mended the n-well taps, and the
views that end at the outline mended the routing markers at the
partitions' edges. The top's sign-off of run 15, stopped when the
partitions changed under it, had read -26.8 ps on ``tile_inject_valid[0]``
and ten scan-enable slews of 0.3216 ns, neither of which run 16 shows.

Setup is met with +0.0104 ns at SS and hold with +0.0136 ns at FF. The
drop is worst at the inject repeaters and a clock leaf buffer in the channel
between lanes 1 and 2, which M5 straps 10.8 um apart feed; the grid from the
current (runs ring_stop-12 to -14) brought the drop from 11.8% to 2.98%,
and the channels need straps of their own at a finer pitch. The three DRC
markers are corner-to-corner spacings on M2 and M3, none at the notch walls.
The levels check finds no run of tile_queues on this GDS, because its whole
run was made from another build folder of the same layout (run
tile_queues-16).

The project's own checks on this layout: the scan shift through all 12
chains and the reset check pass, the proof of the final netlist against the
RTL is equivalent, and spare coverage at the final layout passes (6.24% of
the cell area, every type within 22.1 um). The floorplan check fails on
five cells inside the 1.08 um keep-out of the partitions in the placed top
(``load_slew11234``, ``load_slew11239``, ``rebuffer11941``,
``spare_buffer_125``, ``spare_buffer_126``). The A1 grant margin fails: the
bid path of buffer 1 keeps 180.0 ps against 220 ps. Flat timing, with
every driver annotated, meets hold (+0.0207 ns at SS) and misses setup by
31.8 ps at SS on five of the lanes' ring inputs, such as
``ring_in_flit_0[9]`` into ``u_lane0/arrival_at_threshold``, where the top's
hold buffers on the input meet the later origin that the flat session
takes for the port budgets (the mean arrival over every register of the
die, 679 ps, against 604 ps at the lane's register).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 14
     - Run 16
   * - setup WNS at SS, sign-off (ns)
     - -0.0272
     - -0.0579
     - +0.0104
   * - slews over 0.32 ns
     - 8
     - 8
     - 0
   * - routing markers at the partitions' edges
     - thousands
     - 14,952
     - 0
   * - n-wells without a tap
     - 2,291
     - not run
     - 0
   * - cells
     - 22,772
     - 19,521
     - 19,442
