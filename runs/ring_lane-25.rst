ring_lane-25: budgets from the flat die at 1.111 ns
===================================================

The release layouts, timed at the 900 MHz grade, miss in two places that
concern the lane. The lane's own sign-off misses its arrival outputs, and
the flat die misses the ring inputs into every lane::

  ring_lane_900, release layout, func SS
    output setup -0.0247 ns, arrival_flit[7] to arrival_header[7]; 38 endpoints miss
    setup        +0.0022 ns, inject_flit[297] to ring_out_flit[297]
  flat, release layouts, func slow, 1.111 ns
    ring_in -> u_lane0     -58.1 ps  ring_in_valid_0 to u_lane0/u_arrival_gate.u_cell/ENA
    ring_in -> u_lane2     -57.5 ps  ring_in_flit_2[9] to u_lane2/arrival_at_threshold
    u_queues -> u_lane0    -23.2 ps  inject path into ring_out_flit[38]
    u_lane3 -> top         +10.3 ps  arrival_flit into the allocator's selects

Cause
-----

The lane's budgets were set from the plan, not from the die. Timed flat,
the ring input reaches the arrival clock gate through 83 ps of the top's
hold buffers (``hold18209``, ``hold16181``) and the lane's OR2 of the valid
with the reset (63 ps), against a gate clock 209 ps ahead of the top's
mean. The top's buffers are there because the lane's view asks for hold at
``ring_in``, since the lane counts its minimum input delay 0 from its own
mean, while the real inputs arrive up to 24 ps before it. The arrival
outputs have more time at the allocator (931 ps outside) than the budget of
990 ps gave them.

Fix
---

``make partition-budgets`` measures every lane copy on the stitched release
parasitics (``constraints/ring_stop_900.func.sdc``). The budgets in the
specification's section "Timing budgets" follow from it with up to 10 ps of
margin for the top (commit 6c3f1eb). The main changes are a minimum of
-30 ps on the ring input, reset, configuration, selects and scan input,
which moves the hold delay onto the lane's own flop branches, the ring
input split into header (710 ps) and data bits (830 ps), and 940 ps on the
arrival outputs. The arrival gate now takes ``ring_in_valid`` alone on its
enable, with the reset on its test enable beside ``scan_en`` (commit
afa39ce). The synthesized netlist is proved equal to the RTL before
the change (``make equivalence-ring_lane-previous``, EQUIVALENT, and
NOT-EQUIVALENT against a reference with the reset left out of the gate),
and the testbench passes unchanged (``--only design,bench``, 15 of 15).
The floorplan holds release 1.0's width, so every pin stays in place
(commit 85e7c53).

The lane was rebuilt with ``make views-ring_lane`` (laypnr at 4 threads)
and timed with ``signoff run signoff/ring_lane_900.toml --only timing``
and the same with ``signoff/ring_lane.toml``.

.. list-table::
   :header-rows: 1

   * - Figure, func (ns)
     - Release at 1.111 ns
     - This run at 1.111 ns
   * - arrival outputs, SS
     - -0.0247
     - +0.0254
   * - arrival gate enable, SS
     - at least +0.0022
     - +0.0256
   * - threshold compare, SS
     - at least +0.0022
     - +0.0465
   * - inject into ring_out, SS
     - +0.0022 (800 ps budget)
     - -0.0041 (830 ps budget)
   * - ``ctl_loop_increment`` to ``flit_out_*``, SS
     - among the 38 misses
     - -0.0376
   * - ring data bits into arrival_flit, SS
     - met
     - -0.0288 (47 endpoints)
   * - setup WNS, SS
     - -0.0247
     - -0.0376
   * - hold WNS, FF
     - +0.0047
     - -0.0005 (one endpoint)
   * - cells
     - 14,142
     - 14,617

What failed
-----------

The target of +10 ps at SS is not reached. Three paths miss at 1.111 ns.
The loop increment's through path to ``flit_out_*`` has 86 ps between its
budgets of 220 and 770 ps, less the lane's own clock spread of 36 ps, for
about 108 ps of logic. The data bits of the ring input now carry hold
delay for -30 ps at FF inside an 830 ps budget. The inject path gained
the 30 ps that the lane took from the inject budget but for 4 ps.
At FF one data bit misses hold by 0.5 ps, and 18 scan enable pins of
ring-out flops slew at 0.351 ns against 0.32 ns at SS in both modes, which
the release layout met. The 850 MHz sign-off timing meets setup
(+0.0274 ns at SS) but shows the same hold and slew misses, so it fails too.

A first try with 320 ps on the allocator's selects, as measured (308 ps),
grew the netlist by 1.5% and missed by 63 ps on the selects into
``ring_out_flit`` after global route, so the selects kept 220 ps.

What was not checked
--------------------

The top was not rebuilt on the new views, so the top's hold buffers on the
ring inputs are still in its layout. Without them the flat paths gain
their delay: 83 ps at the arrival gate (-58.1 ps becomes about +25 ps,
with the OR2's 63 ps more) and 40 to 110 ps at the threshold compare. Four
budgets stay short of the flat measurement (header bits 781 against 710,
selects 308 against 220, inject bus 905 against 830, ``flit_out_*`` 836
against 770), as the specification says. ``make equivalence-ring_lane-place``
and ``-final``, flat timing with the new lane, and the whole sign-off were
not run.
