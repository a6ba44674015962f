ring_stop-13: the new grid to GDS, and sign-off's routing, IR, slack and electrical checks
========================================================================================

The top of run ring_stop-12 was built to GDS with the inject repeaters kept
through placement and the clock tree and sized at the global route, on the
same copies of the partitions' hand-offs, and then checked with
``signoff run signoff/ring_stop.toml --only routing,ir,slack,electrical``.

Every bit kept its four repeaters, and the detailed route left 170
violations besides the 3,252 that the router counts against the notch.
Most were M6 jogs of inject and eject wires inside a lane, where two nets
met on one M7 track over the lane. The change stage routed them again and
left 14, all at the partitions' edges against their clipped abstracts (M5
at the edges of tile_queues and M3 at the inject pin 462 of each lane), and
none at the notch walls::

  eco: 14 violations and 3252 at the notch in build/ring_stop/eco/markers_0.rpt

The final stage filled every row with 2,443,907 fillers, which makes a
246 MB DEF and a 312 MB GDS.

Sign-off read the slew of the lanes' ``flit_out_north[429]`` as before. The
lane's view gives that pin 22.46 fF of its own and 314 ps of rise at no
load outside, so any cell of the top at the pin breaks 0.32 ns::

  fail slew/func/SS: 8 pins over; worst u_lane3/flit_out_north[429] 0.3513 ns (at most 0.32)

Inside the lane an INVx1 (``_07640_``) drives that pin 35 um away, so the
lane's own flow has to size that driver or relay the pin. The top cannot
mend it.

Setup got worse, from -0.027 to -0.070 ns::

  fail setup/func/SS: -0.069913 ns, u_queues/inject_flit[21] to u_lane0/inject_flit[21]; 10 of 10876 endpoints miss

  u_queues/clk                  0.3571
  u_queues/inject_flit[21]      1.5182   (1.1611 in tile_queues)
  u_lane0/inject_flit[21]       1.6612   four BUFx12f repeaters, 143 ps
  u_lane0/clk                   0.4545 + 1.176

The clock reached tile_queues 39 ps later than in run ring_stop-11 and
lane 0 16 ps later, and the kept repeaters took 143 ps where the rebuilt
chain of ring_stop-11 took 114. The third worst bit, 60, kept repeaters
that the global route's repair had left at BUFx2 on estimated wires, and
they took 368 ps on extracted ones, because the change stage was not
allowed to size them. Lane 0's repeater drives only its own pin, so it
adds a stage to the longest path of every bit. Run ring_stop-14 drops it
and lets the change stage size the repeaters.

Sign-off's drop analysis passed, but it read the lanes at 0 W, because no
sign-off run of the lane was at hand in this build to give their power,
and it did not say so::

  FAIL  ir  2 of 3 items passed
        fail pending/*: nothing fails under the pending row ring_stop:ir: remove the row
  VDD: total power 1.16e-01 W, worst 1.28e-02 V, 1.84 %
  VSS: worst 1.19e-02 V, 1.70 %

OpenROAD's grid analysis of the same final DEF with every cell's power from
that sign-off run and the partitions' power of run ring_stop-11 (197 mW in
all) read 1.97% on VDD, worst at the eject links in the first row above
lane 3 (103.1, 289.2 um), where the rails reach the M5 straps, 10.8 um
apart.

.. image:: ../doc/images/ring_stop_drop.png
   :width: 97

The picture is that analysis's VDD drop, the worst on each 2 um square, from
blue for none to red at 2.25%, drawn by ``scripts/drop_map.py``. The
partitions are white, since each counts as one load at its pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-11
     - ring_stop-13
   * - setup WNS, TNS, sign-off (ns)
     - -0.0272, -0.044
     - -0.0699, -0.155
   * - hold, sign-off (ns)
     - +0.010
     - +0.0107
   * - slews over 0.32 ns
     - 8, worst 0.349 ns
     - 8, worst 0.351 ns
   * - router violations after the change stage, besides the notch
     - 28
     - 14
   * - shorts, sign-off's trace
     - 6, VDD to tile_inject_flit at the west wall
     - 0
   * - routing markers against the hand-off abstracts, sign-off
     - thousands (10,819 M5 shorts among them)
     - 14,952, every one at a partition edge
   * - drop, VDD
     - 11.8% (sign-off)
     - 1.97% (OpenROAD, all power)
   * - cells, without taps and fill
     - 22,772
     - 19,417
   * - fillers
     - about 40,000
     - 2,443,907

The sign-off run took 65 minutes, 3,902 s of it in the routing check. The
drop figures rest on the SRAMs' typical power and are estimates. Not run:
drc and lvs, which the lead runs on the top.
