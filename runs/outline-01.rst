outline-01: rows one row inside every outline, abstracts without clipping
=========================================================================

Every level's GDS of release 1.0 had shapes past its outline. The rows
began at the die's edges, and a cell draws its rails (9 nm), gate cuts
(22 nm) and some VSS labels on layer 3/251 (up to 55 nm) past its own
outline, while the grid's via pads on a rail stand 23 nm either side of
it. The top's M9 straps reached 9 nm past the south and north edges. The hand-off LEFs were
clipped to the outlines and did not show any of this, and the top carried
2,272 guard strips on M2 and M3 along the partitions' edges to keep its
wires off these shapes.

Before
------

``make gds-extent`` on the release build (the final GDS of every level,
equal to release 1.0's) fails on every level::

  gds-extent: FAIL build/ring_lane/final/ring_lane.gds: 13 of 39 layers reach past the outline, up to 23 nm on 50/0 M5 drawing
  gds-extent: FAIL build/tile_queues/final/tile_queues.gds: 16 of 37 layers reach past the outline, up to 55 nm on 3/251 P_SUB pin
  gds-extent: FAIL build/ring_stop/final/ring_stop.gds: 18 of 53 layers reach past the outline, up to 33 nm on 3/251 P_SUB pin
  gds-extent: FAIL build/ring_stop_a1/final/ring_stop.gds: 18 of 53 layers reach past the outline, up to 33 nm on 3/251 P_SUB pin

The top's table shows where, in nm past the south and north edges and past
the notched outline (a part of it)::

    layer  name                       west    south     east    north  outline  area um2
    10/0   GCut drawing                  0       22        0       22       22    7.2539
    19/0   M1 drawing                    0        9        0        9        9    2.9675
    30/0   M3 drawing                  -36       17      -54       17       17    0.0933
    50/0   M5 drawing                  -48       23      -72       23       23    0.1684
    90/0   M9 drawing                -5600        9    -1993        9        9    1.8000

Change
------

The floorplan of each level is built as before, with rows on the edges,
and ``remove_edge_rows`` takes them out once the pins are placed, with the
taps on them, the rails, via stacks and supply pin pieces on the edge
lines, and it clips the straps and the top's M9 supply pins to the die.
Taking the rows out before the grid was tried first. The grid then ended
the M5 straps at other rails, which freed other edge tracks and moved most
of the flit pins of the lane and tile_queues. Done after the pins, the
PINS sections of the three floorplan DEFs differ from release 1.0's only
in the supply pins: the M1 and M2 pieces at the edges are gone, and the
top's M9 pins are 9 nm shorter at each end. Every signal pin of every
level stands where it stood.

The partitions' LEFs are now written as the router gives them, and the
top lays no guard strips. ``scripts/check_lef_outline.py`` passes on them
without clipping::

  check-lef-outline: PASS build/ring_lane/final/ring_lane.lef: 3870 shapes, all inside the outline
  check-lef-outline: PASS build/tile_queues/final/tile_queues.lef: 3144 shapes, all inside the outline
  check-lef-outline: PASS build/ring_stop/final/ring_stop.lef: 18854 shapes, all inside the outline

After
-----

Every level was rebuilt from its synthesized netlist (commit 9bec11c), and
revision A1 from the new A0. ``make gds-extent`` passes on all four::

  gds-extent: PASS build/ring_lane/final/ring_lane.gds: 39 layers, every shape inside the outline
  gds-extent: PASS build/tile_queues/final/tile_queues.gds: 37 layers, every shape inside the outline
  gds-extent: PASS build/ring_stop/final/ring_stop.gds: 53 layers, every shape inside the outline
  gds-extent: PASS build/ring_stop_a1/final/ring_stop.gds: 53 layers, every shape inside the outline

``make check-floorplan`` passes on every level, with the start utilization
at 46.0% and 52.0% of the outline less the SRAMs. Counted against the area
left for rows (the outline less the SRAMs and the two edge strips) it is
46.5% and 52.4%.

The lane no longer routes clean. Its detailed route left 2,538 violations
and its change stage 1,773, almost all at the upper corners of the data
SRAMs' pin columns (x = 10 to 30 um and 80 to 90 um, y = 35 to 50 um),
where release 1.0's route left about 80 for the change stage to mend.
The band above the SRAMs has lost one of its 52 rows. The lane's route has
been this close to the edge before (runs ring_lane-22 and ring_lane-23
stopped with 915 and 2,163), so no single cause was shown. Trials on copies
of the flow, none committed, gave these counts. A wider strip without cells
beside the data SRAMs' pin edges helped most, and every trial kept the
lane's pins where they were, but none closed:

.. list-table::
   :header-rows: 1

   * - Trial
     - After the route
     - At the end of the change stage
   * - as committed (pin strip 1.5 um, density 0.62)
     - 2,538
     - 1,773
   * - density 0.58, and 0.55 (the same layout)
     - 1,796
     - not run
   * - pin strip 2.0 um
     - 1,654
     - 1,197
   * - pin strip 2.5 um
     - 848
     - 22
   * - pin strip 2.5 um, density 0.58
     - 1,737
     - not run
   * - pin strip 2.75 um
     - 982
     - 19
   * - pin strip 3.0 um
     - 763
     - 258 after the first mend, not finished

Sign-off with ``--only routing,drc,placement,macros,grid,lvs``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed
   * - ring_lane
     - FAIL, 3 passed
     - routing (corner, cut and end-of-line spacing on M2 to V5), drc
       (M3.S.6, M4.S.2, M5.S.2, M6.S.2, V4.S.1-2-3, V5.S.1-2-3), lvs (178
       shorts)
   * - tile_queues
     - PARTIAL, 6 passed
     -
   * - ring_stop
     - FAIL, 4 passed
     - drc (M4.S.2, M5.S.2, M6.S.2, V4 and V5 spacing, all inside the
       lanes), lvs (203 shorts, through the lanes' shorted pins such as
       ``u_lane3/flit_out_north[266]``)

No marker of the top lies at a partition edge, and M2.S.6 and M3.S.6, for
which the guards were laid, are not among them (308 of 1,540 windows
drawn). Revision A1 was not signed off.

Timing moved with the new layouts. The flow's figures at the final stage,
setup at the slow corner and hold at the fast one, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_lane before
     - ring_lane after
     - tile_queues before
     - tile_queues after
     - ring_stop before
     - ring_stop after
   * - wns, tns
     - 0, 0
     - 0, 0
     - -27.91, -7,566
     - -30.10, -5,344
     - 0, 0
     - -44.68, -63.42
   * - setup at SS, hold at FF
     - +7.19, +6.08
     - +7.89, +4.38
     - -27.91, +6.30
     - -30.10, +6.15
     -
     -
   * - routed cells
     - 13,825
     - 13,816
     - 32,604
     - 31,037
     - 19,043
     - 17,515
   * - reach past the outline (nm)
     - 23
     - none
     - 55
     - none
     - 33
     - none

The top misses on ``tile_inject_valid[0]`` (-44.7 ps) and ``[1]``
(-18.7 ps) into tile_queues. Its tree put ``u_queues/clk`` at 299.9 ps
against a mean of 695.6 ps at its own registers, and the partitions'
views now have longer trees (tile_queues 251 ps against 222 ps, the lane
154 ps against 110 ps). The top's clock stage on the release views with
the new top flow gave -31.2 ps (release 1.0: -20.1 ps), so both the new
views and the top's own rows moved it.

Not checked
-----------

Sign-off timing, IR drop, flat timing, spare coverage, the scan chains and
the equivalence proofs were not run on these layouts, and revision A1 was
not signed off. ``make a1-xor`` on the new A0 and A1 passed::

  gds_xor: PASS, 17 layers compared, every XOR empty

The lane's route must close before the sign-off of the lane and the top can
pass, and the top's setup on the tile inputs must be closed again.
