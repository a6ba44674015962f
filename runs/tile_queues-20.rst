tile_queues-20: spare sets held where the reach is tightest (trial, not kept)
===========================================================================

tile_queues' final layout has the nearest spares of each type 26.0 to
28.9 um from the middle of its south edge (96.0, 0.0), against 25 um
(runs tile_queues-17 and tile_queues-19). Holding every set from its first
legalization kept that point within 24.2 um but cost 14 ps of flow setup
(run tile_queues-17, third trial). This fourth trial holds only the sets
that need it.

Change
------

``place_spares`` takes a fourth argument, a distance. After planning, every
sampled core point is given its nearest set, and a set that is the nearest
to a point more than that distance away is listed. The placement stage
legalizes right after ``place_spares`` and fixes the listed sets
(``hold_spare_sets``, placement status FIRM). At 17 um, three sets are held,
the nearest to 72 core points, against 136 sets in all::

  place_spares: 3 sets are the nearest to 72 core points more than 17.0 um away, and are to be held
  hold_spare_sets: 3 sets, 27 cells fixed

The stages from placement on ran again in a separate work tree, with the
other levels rebuilt on the result (``make handoff``, 4 threads a stage).
The scripts are commit 504e092 on the branch ``spare-hold``, which did not
land on main.

First variant
-------------

With only the hold, every type lies within 24.62 um of every point of the
final layout (``make spare-coverage-tile_queues SPARE_STAGE=final``), and
the flow's final setup read -29.6 ps (run 19: -27.9 ps). The whole
sign-off of tile_queues, run without ``--record``, met setup by +8.2 ps and
hold by +5.1 ps, and failed two groups::

  fail slew/func/SS: 7 pins over; worst rebuffer477/A 0.3303 ns (at most 0.32), rebuffer520/A 0.3299 ns (at most 0.32)
  fail cell_area_um2: 5717.4, recorded as 5992.4 (within 120)
  SIGNOFF FAIL tile_queues (not signed off): 27 passed; failed: electrical, record

The record check fails for any layout other than run 19's, which is
expected of a trial. The seven pins are inputs of the scan enable tree's
inverters. The constraints hold ``scan_en`` at 0, and the routed repairs of
the change stage pass a held net by, so nothing mended these nets after
the global route, whose repair releases the enable.

Flat timing of the top rebuilt on this layout missed setup by 13.1 ps at
the slow corner, on one path::

  scan_in[9] (in)                         1330.9
  input6224/Y (BUFx12f), six inverters    1444.0   at the partition pin
  u_queues/scan_in_1__buffer/Y (BUFx4)    1492.0
  u_queues/load_slew4618/Y (BUFx3)        1575.8
  u_queues/load_slew5130/Y (BUFx2)        1721.6
  .../g_prefetch[3].stored[305]/SI        1737.8   required 1724.7

The head of chain 1 lies in the east half, 200 um from the chain's pin on
the west edge. Run 19 drives it through one BUFx10. Here the placement's
repairs left a BUFx3 and a BUFx2 (146 ps), because tile_queues' own budget
for ``scan_in`` (650 ps) leaves that path over 100 ps of slack. The die's
scan ports sit on its south edge, 305 um below the partition's pins, and
tile_queues is clocked about 100 ps before the top, so the input really
arrives 814 ps after the block's registers are clocked.

Second variant
--------------

The second variant adds two fixes to the hold:

- ``scan_in`` is budgeted at 830 ps in tile_queues' functional constraints.
  The synthesized netlist is the same, byte for byte.
- The change stage releases ``scan_en`` and repairs slews with a tenth of
  the limit in hand, then routes the result, before its setup and hold
  rounds. It found three slew violations, resized three cells and inserted
  three buffers.

Every type then lies within 24.81 um of every point of the final layout.
The flow's final setup read -35.0 ps, and hold +6.4 ps. The views of
tile_queues stopped at the join of their input-slew copies::

  slew-views: 1064 lines differ between the copies outside the tables joined here, by up to 4.792, over the 2.0 allowed

These are the clock-to-output arcs of the inject bus (``inject_flit[284]``
and its neighbours). Their paths share the mux with the class select from
``ctl_inject_class``, and the timer carries the worse slew of the two
inputs on, so the port's slew reaches a clock arc. Run 19 had those lines
within 0.78 ps. To see the rest of the trial, the views were joined with
the limit at 5 ps in the work tree only. That edit was taken back and is not
in the branch. On those views tile_queues passed the slack and electrical
groups of the sign-off command (a partial run, ``--only
electrical,slack``), and flat timing missed setup by 0.1 ps::

  flat-timing: func slow setup -0.0001 ns (TNS -0.0001), hold 0.0201 ns (TNS 0.0000)

That path is the one that holds the signed-off hand-off's flat margin of
+0.1 ps: ``tile_inject_valid[0]``, through tile_queues' port buffer (a
BUFx4 of 55 ps), an AND2 and a chain of seven full adders, into class 0's
ready flag. The trial was therefore not kept, and the hand-off is still
that of run tile_queues-19.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_queues-19
     - first variant
     - second variant
   * - spare reach at the final layout (um), limit 25
     - 28.9
     - 24.6
     - 24.8
   * - flow setup, slow corner (ps)
     - -27.9
     - -29.6
     - -35.0
   * - sign-off setup at SS (ns)
     - +0.0060
     - +0.0082
     - passed (partial run)
   * - sign-off slew at SS (ns), limit 0.32
     - passed
     - 0.3303
     - passed (partial run)
   * - flat timing setup at SS (ns)
     - +0.0001
     - -0.0131
     - -0.0001

What limits the reach is not the spares but the flat margin of the tile
inputs: any change to tile_queues' placement moves that path by a few
picoseconds either way. A next attempt should first win margin on
``tile_inject_valid`` into the ready flags (the port buffer's size and the
adder chain's placement against the pins), and then take the hold of
this run with it. The view join's limit was not changed on main.
