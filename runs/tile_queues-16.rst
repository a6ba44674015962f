tile_queues-16: a repeated clock branch and shorter hold chains in the change stage
===================================================================================

The rebuild of tile_queues passed every sign-off check but two. The input
of the tree buffer ``clkbuf_3_3__f__13087_`` slewed at 0.354 ns against the
library's 0.32 ns, and three tile input paths into the class 0 hold
registers missed setup by up to 4.9 ps::

  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1 pins over; worst clkbuf_3_3__f__13087_/A 0.3538 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.004895 ns (at least 0), tile_inject_flit[328] to g_class[0].u_inject.g_hold[1].stored[328]$_DFF_P_/D; 3 of 23212 endpoints miss, by 0.008577 ns in all

Both misses have one cause. The net ``clknet_1_0_0__13087_``, one level
below the clock gate of ``g_class[0].u_inject.g_hold[1]``, is driven by a
BUFx12f at (58, 123) and routed as 490 um of wire to eight tree buffers,
one of them 86 um away at (129, 138). The tree was built to a 50 ps sink
slew on estimated wires, and on the extracted wire its far loads slewed at
147 to 367 ps. An upsized driver (BUFx24) still left 352 ps, because the
wire's own resistance sets the slew. Every failing endpoint was clocked
through that buffer, whose delay had grown to 170 ps. The tile input bits
under it carry chains of 13 to 14 hold buffers, which kept 163 to 188 ps of
hold at the fast corner once the branch was mended, so the chains, and not
the budget of ``tile_inject_flit``, used up the setup slack.

The change stage (``flow/tile_queues/eco.tcl``) now takes two steps on the
routed database before its repair rounds. Every clock load that slews over
150 ps on the extracted wires gets a BUFx4 of its own halfway from the
net's driver, and the new cells are legalized and routed incrementally.
Four loads of ``clknet_1_0_0__13087_`` were repeated (192, 170, 367 and
275 ps). Then every input path that the flow reads under 10 ps of setup
gives up hold buffers from the end of its chain, about one for each 30 ps
it is short, as long as it keeps 25 ps of fast-corner hold for each buffer
taken and 20 ps more. Fifteen input paths gave up 22 buffers. The floorplan,
placement, clock and route stages were not run again, and the LEF pins are
those of the main build.

The build was made with ``make views-tile_queues`` at commit 330c5bc from
the main build's route stage, and judged with ``signoff run
signoff/tile_queues.toml --only slack,electrical``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=1.176 setup_slack_ns=0.004535 hold_slack_ns=0.006175

.. list-table::
   :header-rows: 1

   * - Figure
     - Main build
     - This run
   * - worst slew at SS, sign-off (ns)
     - 0.3538 (``clkbuf_3_3__f__13087_/A``)
     - 0.2964 (``_29796_/A1``)
   * - setup WNS at SS, sign-off (ns)
     - -0.0049
     - +0.0045
   * - hold WNS at FF, sign-off (ns)
     - +0.0067
     - +0.0062
   * - setup WNS at slow, flow after final (ns)
     - -0.0297
     - -0.0290
   * - cells, design area (um2)
     - 32,741, 25,278
     - 32,710, 25,272

A first build with the repeated branch alone passed the electrical check
and missed setup by 15.1 ps at 17 endpoints of the same registers, since
their clock then came 100 ps earlier through the mended branch. That
showed the surplus in the hold chains, which the second step takes.

The layout was then signed off whole, with ``signoff run
signoff/tile_queues.toml --record --out build/signoff/tile_queues -j 3``,
which also wrote its figures to ``runs/signoff.csv``. The main build's
change stage gave the same DEF and netlist (compared by checksum)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  clocks       9 of 10 items passed
          fail port_skew/func/SS/clk: 0.072603 ns (at most 0.0588), g_class[0].u_inject.g_hold[1].stored[293]$_DFF_P_/CLK at 0.3989, mean 0.3263; 33 of 9837 port registers over
  SIGNOFF FAIL tile_queues (not signed off): 27 passed; failed: clocks, record

The record item failed only on the pending row of the figures, which are
now recorded. The repeated branch still clocks 33 of the class 0 hold
registers 73 ps after the mean arrival, against the port skew limit of
59 ps, where it was 120 ps before. The top has been built on these views
(run ring_stop-16).
