tile_queues-17: the strongest buffers on the repeated clock branches
=====================================================================

Run tile_queues-16 failed sign-off's clocks check alone: 33 of the class 0
hold registers of ``g_class[0].u_inject.g_hold[1]`` were clocked 73 ps after
the mean arrival at the slow corner, against the port skew limit of
58.8 ps::

  fail port_skew/func/SS/clk: 0.072603 ns (at most 0.0588), g_class[0].u_inject.g_hold[1].stored[293]$_DFF_P_/CLK at 0.3989, mean 0.3263; 33 of 9837 port registers over

Cause
-----

The late registers hang under the four branches of ``clknet_1_0_0__13087_``
that the change stage repeats. OpenSTA on the routed netlist and the
slow-corner SPEF of run 16 gave these clock arrivals (rise, ps):

.. list-table::
   :header-rows: 1

   * - Branch
     - Path below the net's BUFx12f
     - Latest leaf
   * - ``clkbuf_3_5__f__13087_``
     - BUFx4 repeater (43.6), BUFx3 into 25 fF with a 112 ps slew (60.1),
       17.5 of wire, BUFx4f leaf (47.1)
     - 429.1
   * - ``clkbuf_3_3__f__13087_``
     - BUFx4 repeater, BUFx3
     - 417.6
   * - ``clkbuf_3_0__f__13087_``
     - BUFx4 repeater, BUFx2
     - 398.6
   * - unrepeated branches of the same net
     - BUFx3 or BUFx4
     - 347 to 354

The registers' mean was 354 ps in that session. Resizing in the same
session (``replace_cell`` on the SPEF of run 16) gave the latest leaf at
425.7 ps with BUFx8 repeaters, 397.8 with the branch buffers at BUFx6f
too, 386.1 with them at BUFx12f, and 377.3 with repeaters and branch
buffers at BUFx12f. A routed rebalancing of the tree (``repair_clock_tree
-max_skew 30`` after the repeaters, in a trial session) undid its own round:
the routed skew stayed at 167 ps and setup fell to -119 ps.

Fix
---

``flow/tile_queues/eco.tcl`` makes each clock repeater a BUFx12f and swaps
the tree buffer that it feeds to BUFx12f, taking up the wire of that
buffer's output net, before the incremental route. The hold chains are then
trimmed and repaired as in run 16. Only the change stage and the stages
after it ran again (``make views-tile_queues`` at commit 63319fc).

Results
-------

The flow read -28.5 ps of setup after the final stage (run 16: -29.0 ps)
and 14.5 ps of hold. The whole sign-off, ``signoff run
signoff/tile_queues.toml --record -j 4 --out build/signoff/tile_queues``,
passed and wrote its figures to ``runs/signoff.csv``::

  PASS  clocks       10 of 10 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... cell_area_um2=5996.5 wire_length_um=6.4825e+05 power_mw=102.45 period_ns=1.176 setup_slack_ns=0.004653 hold_slack_ns=0.004524 timed_endpoints=48832 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS tile_queues: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - tile_queues-16
     - tile_queues-17
   * - port skew at SS (ns), limit 0.0588
     - 0.0726
     - 0.0239
   * - setup WNS at SS (ns)
     - +0.0045
     - +0.0047
   * - hold WNS at FF (ns)
     - +0.0062
     - +0.0045
   * - IR drop, VDD and VSS
     - 0.70%, 0.73%
     - 0.70%, 0.73%
   * - mutants caught, all and control
     - 28/30, 19/20
     - 28/30, 19/20

A trial that also fixed the spare cells on their placed spots at the start
of the clock stage, to keep the set nearest the middle of the south edge
within reach (24.6 um placed, 28.9 um final), built another tree with no
branch over the repeat limit, and the flow's final setup fell to -49.2 ps
(TNS -18.2 ns). It was taken back, so tile_queues' final spare coverage
still misses 25 um by 3.9 um at that point (``make spare-coverage
SPARE_STAGE=final``).

A second trial, in a separate work tree, planned tile_queues' spare sets
to reach 20 um in place of 22 um (``place_spares 0.025 25.0 5.0``). The
sets are governed by the share there (136 sets on a 9.31 x 9.47 um grid),
and the set nearest (96.0, 0.0) came out 24.8 um from it after the
placement stage and 29.5 um at the final layout, as before, with the
flow's final setup at -28.8 ps. The planned spot is within reach; the
placement's own repairs and legalization move the set 4.8 um in the
crowded band between the class 0 SRAMs, and the clock stage and global
route move it further. The trial was not kept.

A third trial, in the same work tree, legalized the spares right after
``place_spares`` and then held them on their spots for the rest of the
flow. The nearest set then stays 24.2 um from (96.0, 0.0) from placement to
the final layout, within the 25 um reach, but the flow's final setup fell
to -42.4 ps (TNS larger, hold +9.7 ps), 14 ps worse than run 17, so it was
not taken into the signed-off hand-off either.
