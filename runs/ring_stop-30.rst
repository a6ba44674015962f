ring_stop-30: flat timing with whole parasitics, and the partitions' views
==========================================================================

The layout is that of run ring_stop-11, with the lane of run ring_lane-18
and tile_queues of run tile_queues-08. Nothing was placed or routed again.
Flat timing ran with ``make flat-timing``, and the views of every level were
written again from the final databases by the views stage, at the commit
of this record.

Hold at the ring inputs
-----------------------

The hold misses that flat timing showed at FF were not in the design. The
timer looks up a driver's parasitics on the top's net, while ``read_spef
-path`` files a partition's wire under the partition's own net. The
partition's part of each of the 14,610 nets that cross an edge was lost,
among them every ring input and the lanes' clock pins. At
``ring_in_flit_3[482]`` the lane's wire from its west edge to its port
buffer is 34 fF over 5.2 kohm, and without it the port buffer took 12 ps::

  0.441   5.647  15.056  358.587 v load_slew24634/Y (BUFx5_ASAP7_75t_L)
          5.647   0.000  358.587 v u_lane3/port_buffer_ring_in_flit_482/A (BUFx2_ASAP7_75t_R)
  0.728   5.188  11.879  370.466 v u_lane3/port_buffer_ring_in_flit_482/Y (BUFx2_ASAP7_75t_R)
                          -34.078   slack (VIOLATED)

With the wire it takes 99 ps, as the lane alone shows::

                 22.153  379.798 v load_slew24634/Y (BUFx5_ASAP7_75t_L)
                 99.079  478.877 v u_lane3/port_buffer_ring_in_flit_482/Y (BUFx2_ASAP7_75t_R)
                           53.444   slack (MET)

The lane's fast view is right at this pin. It was written in a session of
its own with the FF libraries alone, from constraints without a driving
cell on any port, the clock included. Its hold arc at ``ring_in_flit[482]``
is 45.2 ps from the lane's clock pin, which is the register's clock latency
of 128.7 ps and hold time of 6.8 ps less the 89.0 ps from the pin through
the wire and the port buffer, as the lane alone reads them. The top by the
views reads +33.2 ps on the same path.

``scripts/stitch_spef.py`` now joins each partition's port wire to the
top's wire at the instance pin, one file a corner, and names the 684 nets
that the top leaves without wire by the top's netlist. The flat run reads
that file, and fails on any loaded driver without parasitics or any net
annotated in part. On the old reading it failed as it should::

  flat-timing: annotation incomplete, 0 loaded drivers without parasitics and 14610 partly annotated

With the stitched file every loaded driver is annotated. The 3,198 drivers
without parasitics are outputs without a load (spare cells, nets kept for
the respin, and adder outputs that nothing reads).

Flat timing against the views
-----------------------------

On the inputs, where the views and flat timing still differ, it is the
budgets' origin. The SDC counts the port budgets from the mean clock
arrival of the registers that the session sees. The top by the views
sees only its own 787 registers, and flat timing sees the partitions'
20,000 as well, which the top's tree clocks later than its own at both
corners.

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean clock arrival at SS (ps)
     - At FF (ps)
   * - the top's own
     - 609.5
     - 342.8
   * - u_lane0, u_lane2, u_lane3
     - 618.2 to 621.5
     - 369.9 to 372.4
   * - u_lane1
     - 632.8
     - 373.4
   * - u_queues
     - 614.7
     - 368.1
   * - all, as flat timing counts them
     - 619.0
     - 369.2

The worst setup path of flat timing shows it, from ``ring_in_valid_2`` into
lane 2's arrival clock gate::

  665.9365  665.9365   clock network delay (propagated)
  590.0000 1255.9365 v input external delay
  ...
                       -19.8073   slack (VIOLATED)

The same path by the views starts at 650.4 ps and has +0.4 ps. Of the
20 ps, 15.6 ps is the origin. The rest is the lane's clock pin, whose
buffer sees the lane's 25 fF of clock wire as a lumped pin load in the view
and drives it 5 ps later than flat timing does. On the ring input above the
origin moves by 22 ps at FF, and the two readings agree within 2 ps once
that is taken out. The lane's arcs themselves agree with flat timing
within 1 ps (the setup arc into the arrival gate is 140.4 ps in the view
and 139.4 ps flat).

The lanes' and tile_queues' registers see their clock 1.67 times later at
SS than at FF, and the top's own registers 1.78 times, so one shift of the
lanes' branch can not bring both corners to the top's mean. Moving the
lanes 9 ps earlier at SS leaves them 22 ps late at FF, and costs 9 ps of
setup on the paths from the top into the lanes, the top's worst path among
them. ``flow/ring_stop/clock.tcl`` is unchanged.

The output arcs do not agree. The top's worst path by the views, which
sign-off reads at -0.027 ns, runs from tile_queues' ``inject_flit[21]``
into lane 0, and flat timing reads +0.308 ns on it::

  views: 1155.296 1465.453 v u_queues/inject_flit[21] (tile_queues)
                            -32.430   slack (VIOLATED)
  flat:    84.440 1070.182 v u_queues/remap10131/Y (AO22x1_ASAP7_75t_SL)
                            308.497   slack (MET)

tile_queues' slow view gives ``inject_flit[21]`` a late clock-to-output
arc of 959 to 1,202 ps, while its own netlist reaches that port at most
812 ps after the clock from a register and 889 ps on the port-to-port path
from ``ctl_inject_pop``. OpenSTA's ``write_timing_model`` on the same
netlist and parasitics gives 731 to 763 ps. Of the 1,204 clock-to-output
arcs of tile_queues, the two writers agree within 3 ps at the median, but
28 inject_flit bits are 217 to 323 ps longer in the hand-off view. Of the
lane's 1,654, 579 are more than 50 ps longer, up to 276 ps on the
flit_out_south bits. The input budgets do not move these arcs (a view
written with the ``-max`` budget of the ports from the top at 0 was the
same), and their cause was not found. The views are therefore pessimistic
on those outputs, and the top's setup misses there rest on them.

Views
-----

The lane's and tile_queues' hand-off LEFs are now clipped to their
outlines when they are written (12 shapes on the lane, 20 on tile_queues,
among them tile_queues' supply pin shapes at its rail ends), and the top
names them in place of its edited copies. ``scripts/check_lef_outline.py``
runs on every LEF that the views stage writes::

  check-lef-outline: FAIL build/ring_lane/final/ring_lane.lef: 12 of 3870 shapes lie outside the outline
  check-lef-outline: PASS build/ring_lane/final/ring_lane.lef: 3870 shapes, all inside the outline

The timing views and parasitics of both partitions came out byte for byte
as before. The top's typical view had 196 timing groups against 12,144 at
the other corners, because its session read no partition views and the
lanes and tile_queues were black boxes there. The make rules now give it
the partitions' typical views, and a view session stops on a block without
a view (``views: u_lane0 has no timing view of ring_lane at the typical
corner`` on the old rules). It now has 12,144 groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ring_stop-11)
     - After
   * - flat setup WNS, TNS at SS (ns)
     - -0.0216, -0.0460
     - -0.0198, -0.0909
   * - flat hold WNS at SS (ns)
     - -0.0261
     - +0.0255
   * - flat hold WNS, TNS at FF (ns)
     - -0.0341, -7.3508
     - +0.0062, 0
   * - flat shift mode, setup and hold at SS and FF (ns)
     - +0.9125, +0.0255, +1.0556, +0.0093
     - the same
   * - drivers partly annotated, loaded drivers without parasitics
     - 14,610, 0
     - 0, 0
   * - ``ring_in_flit_3[482]`` hold at FF, flat and by the views (ns)
     - -0.0341, +0.0332
     - +0.0534, +0.0332
   * - ``ring_in_valid_2`` setup at SS, flat and by the views (ns)
     - not reported
     - -0.0198, +0.0004
   * - hand-off LEF shapes outside the outline (lane, tile_queues)
     - 12, 20
     - 0, 0
   * - timing groups of the top's typical view
     - 196
     - 12,144
   * - sign-off routing markers on the ring_stop-11 layout
     - 10,819 M5 and 2,160 M3 shorts, 671 M5 spacings and more, and 6
       supply shorts
     - 19 at the west notch wall, and the same 6 supply shorts

Flat hold is now met at both corners, the worst at +6.2 ps inside the
lanes, where the lane alone has +5.5 ps. Flat setup still misses by
19.8 ps at SS on the lanes' ring-valid inputs, from the clock balance
above. The top was not routed again. Its layout of run ring_stop-11, routed
against the copies, was checked against the clipped hand-off LEFs with
``signoff run signoff/ring_stop.toml --only routing,macros``. The macros
check passed, and of the routing markers only those at the west notch wall
are left, where the M6 strap meets the tile_inject_flit ports::

  fail rules/Short/M6: 12 ... VDD and tile_inject_flit[172] at 67.731 497.616 um, ...
  fail shorts: 6 shorts: VDD to tile_inject_flit[466] on M6 at 67.734 465.360 um, ...

In ring_stop-11 the same check read 10,819 M5 shorts, 2,160 M3 shorts and
671 M5 spacings at the partitions' edges besides. The clipped LEFs no
longer carry the partitions' rail ends and strap vias that stand up to
23 nm outside the outlines, so a top routed against them may come closer
to those shapes than the copies allowed, which only the top's DRC of the
merged GDS can show. DRC and LVS of the top were not run.
