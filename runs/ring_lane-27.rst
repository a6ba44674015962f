ring_lane-27: the lane at the 900 MHz grade, release 1.0's pins, rows inside the outline
=======================================================================================

This run builds the lane of release 1.1 in the main build, at the grade's
constraints, with every change of that release together: one scan chain
(run scan-01), rows one row inside the outline (run outline-01), release
1.0's width and pins, the arrival clock gate freed of the reset (run
ring_lane-25) and the budgets of the specification's section on timing
budgets. The layout was made with ``make views-ring_lane`` at commit
3a3aab9 and signed off for timing with ``--only timing`` at both grades
(``build/signoff/t-lane900`` and ``t-lane850``).

Budgets
-------

Runs ring_lane-25 and ring_lane-26 had set every budget from ``make
partition-budgets``, which reads an input where it reaches the lane's first
cell. Where that cell stands far from the pin, the lane's own wire counts as
outside time: the ring data bits read 858 ps, about 200 ps of it inside
the lane, and their 830 ps budget left the lane 246 ps, so the placer drew
the ring-in flops to the west edge. With those budgets, before the edge
rows were taken out, this build's route left 1,966 violations and -65.6 ps
on ``ring_in_flit[400]``. The budgets are
now release 1.0's except the arrival outputs (940 ps), the ring header's
minimum (-30 ps) and the loop increment's through path (190 and 728 ps),
each derived in the specification.

Route
-----

With the edge rows out, the band above the SRAMs has 51 rows, and the
route crowds at the data SRAMs' upper pin corners (x = 15 to 20 and 80 to
90 um, y = 35 to 50 um). The strip without cells beside their pin edges
was widened, each trial a full run on the same netlist:

.. list-table::
   :header-rows: 1

   * - Pin strip
     - After detailed route
     - After the change stage
   * - 2.5 um
     - 1,670
     - 1,101 and rising in the mending round
   * - 2.75 um
     - 0
     - 1 to 25 over its rounds; stopped before the end
   * - 3.0 um
     - 0
     - 0

The 3.0 um strip is kept. The layout has 13,961 cells after the route and
14,004 at the end.

Slew
----

The first sign-off of this layout failed on slew: an INVx1 of the scan
enable tree drove nine inverters at 0.401 ns against 0.32 ns. The change
stage's split of slow enable nets followed buffers only. It now follows
inverters too, moves half of every load, buffers and inverters included,
to a second buffer and gives the net a driver of four times the unit drive.
The log::

  eco: scan enable net net197 split, 4 of 9 pins moved, 414 ps before

With the split alone the slew was 0.331 ns, and with the stronger driver
the electrical check passes.

Results
-------

``signoff run signoff/ring_lane_900.toml --only timing``::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  figures: period_ns=1.111 setup_slack_ns=0.022039 hold_slack_ns=0.004267 timed_endpoints=15439

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-baseline (release 1.0's lane)
     - this run
   * - setup at SS, 1.111 ns (ns)
     - -0.0247
     - +0.0220
   * - hold at FF, 1.111 ns (ns)
     - +0.0047
     - +0.0043
   * - setup at SS, 1.176 ns (ns)
     - +0.0403
     - +0.0870
   * - router violations at the end
     - 0
     - 0
   * - start utilization
     - 46.0%
     - 46.0%

Not run
-------

The whole sign-off, the equivalence proof of this final netlist and flat
timing with it were not run in this run; the top's build on it follows.
