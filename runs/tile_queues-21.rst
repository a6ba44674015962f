tile_queues-21: spare sets moved into free rows of the routed layout
====================================================================

tile_queues' final layout had the nearest spares of each type 26.0 to
28.9 um from the middle of its south edge (96.0, 0.0), against 25 um
(runs tile_queues-17 and tile_queues-19). Four trials held sets from
placement on (runs tile_queues-17 and tile_queues-20). They moved the
placement of everything else, and with it flat timing, whose margin on
``tile_inject_valid`` into the ready flags is a few picoseconds at most.

Cause
-----

Read on the final DEF of run tile_queues-19: the point lies in the 6.5 um
gap between two header SRAMs, class 1's bank 0 header (75.28 to 89.91 um)
and bank 1 header (from 96.39 um). The rows of that gap run from 91.1 to
95.2 um, and from 0 to 2.97 um in height they hold no cell but taps and
fill. The nearest set, number 67, had been planned beside the gap and sat
at (69.0, 4.8), west of the bank 0 header, after the repairs, the clock
tree and the global route had moved it. The set's flop is on clock leaf
``clknet_leaf_29_clk``, and its scan input and output are the prefetch
registers of class 0 (``prefetch_count[0]`` and ``prefetch_head[0]``).
Those registers, their scan enable net and five more sinks of that leaf
stand in the gap itself, at x = 91.1 um. In the gap, the set's flop is
nearer to its clock leaf's other sinks and to its chain neighbours than at
its old spot. Summed from the two final DEFs, the leaf's routed wire went
from about 42 to 34 um and the two chain nets from 49 and 25 um to 34 and
7 um. The scan enable net, whose other sinks lie on both sides, grew from
about 45 to 52 um.

Change
------

``mend_spare_reach`` (``flow/lib/spare_reach.tcl``) runs in tile_queues'
change stage after the routed repairs, where nothing else moves any more.
Each round samples the core outside the macros on a 1 um grid, as
``place_spares`` does, finds the point farthest from every set's middle,
finds the free pair of rows nearest to that point (rows split by the
macros, with every cell, macro halo and hard blockage taken out), and
moves there the nearest of six sets whose move brings every point within
22 um, the reach less 3 um for the spread of a set's cells. The stage
then takes up the wires of every net on the moved cells and routes them
again (commit c1b3104). The log of the change stage::

  mend_spare_reach: round 1, the farthest point (95.61, 0.00) lies 27.02 um from a set's middle, aim 22.00 um
  mend_spare_reach: set 67 moved from (69.02, 4.78) to (94.23, 0.27), the farthest point now 20.74 um from a set's middle
  mend_spare_reach: round 2, the farthest point (72.71, 0.00) lies 20.74 um from a set's middle, aim 22.00 um

The route of the five nets left no violation (``check_wiring: 0
faults``, no marker round). The stages before the change stage are those
of run tile_queues-19, since their inputs did not change. The rest of the
hand-off, the top and revision A1 were built again on the result in a
separate work tree (``make -j 3 handoff``, 4 threads a stage).

Results
-------

``make spare-coverage SPARE_STAGE=final``::

  type       count   worst um  at (um)
  nand2        136      20.95  (72.50, 0.00)
  nor2         136      20.91  (73.00, 0.00)
  aoi21        136      21.18  (73.00, 0.00)
  mux2         136      21.00  (73.75, 0.00)
  inverter     136      20.26  (73.25, 0.00)
  buffer       136      20.47  (73.25, 0.00)
  flop         136      21.03  (73.50, 0.00)
  spare_coverage: 128.9 um2 of spare gates in 5992.4 um2 of cells, 2.15% (least 2.0%)
  spare_coverage: pass, reach 25.0 um

The whole sign-off, ``signoff run signoff/tile_queues.toml --record -j 6
--out build/signoff/tile_queues``, passed::

  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.007637 ns (at least 0), tile_inject_valid[1] to g_class[1].u_inject.g_flow_control.ready_flag$_SDFF_PP0_/D
          hold/func/FF: 0.004525 ns (at least 0), tile_inject_flit[618] to g_class[1].u_inject.g_hold[0].stored[78]$_DFF_P_/D
  PASS  electrical   13 of 13 items passed
          slew/func/SS: 0 pins over; worst _29796_/A1 0.2969 ns (at most 0.32)
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.70314 % (at most 0.75), 4.92 mV at clkbuf_g_class_1__u_inject_g_bank_0__u_memory_u_data_low (34.641, 100.17)
          drop/VSS: 0.733 % (at most 0.75), 5.13 mV at clkbuf_4_6__f_clk (72.63, 5.4)
  SIGNOFF PASS tile_queues: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flat timing of the top built on it (``make flat-timing``)::

  flat-timing: func slow setup 0.0033 ns (TNS 0.0000), hold 0.0207 ns (TNS 0.0000)
  flat-timing: func fast setup 0.2513 ns (TNS 0.0000), hold 0.0062 ns (TNS 0.0000)
  flat-timing: shift slow setup 0.8971 ns (TNS 0.0000), hold 0.0228 ns (TNS 0.0000)
  flat-timing: shift fast setup 1.0467 ns (TNS 0.0000), hold 0.0083 ns (TNS 0.0000)

Every other check of ``make signoff-own`` passed on that build as well.
The top and revision A1 were then signed off from an empty build folder
(run clean-build-02).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_queues-19
     - tile_queues-21
   * - spare reach at the final layout (um), limit 25
     - 28.9
     - 21.2
   * - flow setup at the change stage's end, slow corner (ps)
     - -30.40
     - -30.40
   * - flow setup at the final stage, slow corner (ps)
     - -27.92
     - -27.91
   * - sign-off setup at SS (ns)
     - +0.006004
     - +0.007637
   * - sign-off hold at FF (ns)
     - +0.004525
     - +0.004525
   * - sign-off drop, VDD and VSS (%)
     - 0.70314, 0.73371
     - 0.70314, 0.733
   * - flat timing, setup at SS (ns)
     - +0.0001
     - +0.0033
   * - flat timing, hold at FF (ns)
     - +0.0047
     - +0.0062

The move is done on the routed layout, so it reaches only points that a
free pair of rows lies near. Had no pair of rows been free within 22 um of
the farthest point, the stage would have said so in its log and moved
nothing; the coverage check then still fails on the final layout.
