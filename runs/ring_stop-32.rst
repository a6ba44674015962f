ring_stop-32: the top with the repairs of the CONTROL write, the threshold write and the register read
======================================================================================================

The three RTL defects of the design review's cases RD-1 to RD-3 are mended
in the top's RTL alone (``register_file``, ``starvation_counter``,
``throttle_control`` and the wiring in ``ring_stop``). The lanes' and
tile_queues' RTL is unchanged, so their layouts stand (the lane of run
ring_lane-27, rebuilt from an empty build folder with the same figures, and
tile_queues as in run tile_queues-24). The top was synthesized and laid out
again with ``make views-ring_stop``, and revision A1 derived again on it with
``make a1``.

Cause
-----

The first layout of the repaired RTL (scripts at commit 285e58d) read at
1.111 ns::

  -0.0474  u_register_file.config_starvation_threshold[2] to u_throttle.g_buffer_counter[2].u_counter.nearly_reached
  -0.0279  u_queues/inject_flit[196] to u_lane0
  -0.0252  u_queues/scan_out[3] to scan_out[7]

and +0.0176 ns at 1.176 ns on the first of these. Synthesis had built each
counter's ``count + 2 >= threshold`` as a chain of 13 full-adder carries
(0.75 ns), since with ideal clocks the path kept 2 ps. The routed top clocks
the threshold register 95 ps after the counters, as they stand on other
branches of the tree.

Change
------

``constraints/ring_stop_900.synth.sdc`` gives synthesis alone a maximum
delay of 800 ps from the threshold registers. The compares then come back
as lookahead logic (60 full adders in the top instead of 84), and the
estimate puts their latest arrival at 702 ps. Sign-off keeps the functional
constraints.

Results
-------

Sign-off timing (``--only timing``) of the second layout, with the
partitions' views of runs ring_lane-27 and tile_queues-24:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1-build-01
     - first layout
     - ring_stop-32
   * - setup at SS, 1.176 ns (ns)
     - +0.0473
     - +0.0176
     - +0.0026
   * - setup at SS, 1.111 ns (ns)
     - -0.0177
     - -0.0474
     - -0.0624
   * - endpoints that miss at 1.111 ns
     - 1
     - 15
     - 1
   * - hold at FF (ns)
     - +0.0127
     - +0.0131
     - +0.0083
   * - routed cells
     - 19,043
     -
     - 19,257

The one endpoint that misses at 1.111 ns, and the worst one at 1.176 ns,
is ``tile_inject_valid[0]`` into tile_queues, which the view of run
tile_queues-24 times late at its first gate. It depends on that partition's
layout, which is open.

Revision A1 on this A0 uses 8 spares (1 AOI21, 1 flop, 3 MUX2, 3 NAND2;
``make a1-spares``), its XOR against A0 is empty on all 17 layers (``make
a1-xor``), and the final netlists of A0 and A1 are EQUIVALENT to their RTL
(``make equivalence-ring_stop-final``, ``make
equivalence-ring_stop_a1-final``). Spares cover 11.56% of A1's own cell
area within 25 um (``make spare-coverage-ring_stop_a1``).

Function checks of the repaired RTL (``signoff run signoff/ring_stop.toml
--only lock,design,bench,coverage,mutants``): every check passes, lines and
branches 99.31% and 99.37%, and the mutants 30 of 30 and 20 of 20 with the
test ``held_access``, which catches the register bridge's survivor of the
first run.

Whole sign-off at 850 MHz
-------------------------

``signoff run signoff/ring_stop.toml --record`` on this layout::

  SIGNOFF FAIL ring_stop (not signed off): 27 passed; failed: lvs; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  lvs          6 of 7 items passed
        fail shorts: 3 shorts: _00761_ to _00977_, _01001_ to _01341_, _01003_ to _01324_
  OPEN  levels       0 of 2 items passed

Every other check passes, among them bench, mutants, gatesim, equiv,
crossings, slack, clocks, electrical, ir (1.05% drop) and drc. The three
shorts join pins of tile_queues: ``inject_flit[7]`` to ``inject_flit[223]``,
``inject_flit[247]`` to ``inject_head_header[47]`` and ``inject_flit[249]``
to ``inject_head_header[30]``. Each is a router violation inside
tile_queues' layout of run tile_queues-24, whose own report lists the first
pair as a short, so the top's wiring is not at fault. ``levels`` fails
because tile_queues has no whole run of its own on that layout, and because
the lanes' whole runs were made before the repaired RTL, which their
testbench runs, was merged. The power figure (102.9 mW) counts each lane
at its own run's 21.3 mW, but tile_queues only by its SRAMs, since that
partition has no run of its own, so it and the drop figure are estimates
that leave out tile_queues' logic.

Not run: the whole sign-off at 1.111 ns and of A1, and flat timing on this
top.

The lanes' whole runs on the repaired RTL
-----------------------------------------

The lanes' configurations run the testbench on the lane's netlist inside
the top's RTL, so they were run again after the repairs were merged
(``signoff run signoff/ring_lane.toml`` and ``ring_lane_900.toml``). Both
pass 28 checks and fail gatesim, every run from the all-ones start::

  fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR 38000 cycle 31: reg_ack high during register reset

From all ones, the clk side's acknowledge, which no longer takes the core
reset, stays high until the request level falls, so the bridge no longer
releases ``reg_ack`` early through the acknowledge. The register reset then
clears it at the fourth ``reg_clk`` edge, one edge after the testbench's
bound, because in simulation the reset synchronizer's clear sees no falling
edge at time zero and acts only at the first edge. The top's own netlist
passes the same runs. The mend is not made yet.
