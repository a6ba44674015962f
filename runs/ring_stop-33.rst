ring_stop-33: the top with the register bridge's reset mend, on tile_queues' layout of run tile_queues-26
=========================================================================================================

Run ring_stop-32 left the lanes' gate-level runs failing from all-ones
flops, because ``reg_ack`` fell one ``reg_clk`` edge after the testbench's
bound in a register reset. This run takes the mend of that into the top and
lays the top out again, for the first time on tile_queues' layout of run
tile_queues-26. The top was synthesized and laid out with ``make
views-ring_stop`` at commit 4a57c5a, and revision A1 derived again with
``make a1``.

Cause
-----

The acknowledge level of the ``clk`` side no longer takes the core reset
(case RD-3 of the design review), so from all-ones flops it stays high until
the request level falls, and the bridge no longer lowers ``reg_ack`` early
through it. The register reset cleared ``reg_ack`` only on the edge after it
reached the bridge. In simulation the reset synchronizer's asynchronous
clear sees no falling edge at time zero, so that edge was the fourth of the
reset::

  fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR 38000 cycle 31: reg_ack high during register reset

Change
------

``register_bridge`` drives ``reg_ack`` as its acknowledge flop masked by the
register reset, so the port is low from the edge at which the reset
reaches the bridge, one edge earlier than before. The handshake logic reads
the flop itself. The lane's gate-level runs then pass
(``signoff run signoff/ring_lane.toml --only gatesim``, 25 of 25 items),
and so do the top's bench, coverage and mutants (30 of 30 and 20 of 20).

tile_queues' views under the top are those of run tile_queues-26, built in
a folder of its own from the scripts that main holds. They were copied into
the main build folder, and make was told to take them as they are
(``make -o`` on each view), since that folder's tile_queues stages were of
an older run.

Results
-------

The flow's final stage reads -34.4 ps at 1.111 ns, on
``u_queues/scan_out`` to ``scan_out[9]``, a path that sign-off times in the
shift mode alone. Sign-off timing (``--only timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-32 (tile_queues-24)
     - ring_stop-33 (tile_queues-26)
   * - setup at SS, 1.176 ns (ns)
     - +0.0026
     - +0.0802
   * - setup at SS, 1.111 ns (ns)
     - -0.0624
     - +0.0152
   * - hold at FF (ns)
     - +0.0083
     - +0.0131
   * - A1 setup at SS, 1.176 ns and 1.111 ns (ns)
     - +0.0024, -0.0626
     - +0.0803, +0.0153
   * - routed cells
     - 19,257
     - 18,906

Every other timing check (clocks, exceptions, constrained, sdc, electrical,
corners) passes at both grades. The endpoint that missed in run
ring_stop-32, ``tile_inject_valid[0]``, depended on tile_queues-24's view,
which timed that input late at its first gate.

Revision A1 on this A0 takes 8 spares (``make a1-spares``: allocator rule
2 MUX2 and 2 NAND2, sticky flag 1 AOI21, 1 flop, 1 MUX2 and 1 NAND2), its
XOR against A0 is empty on all 17 layers (``make a1-xor``), and the final
netlists of A0 and A1 are EQUIVALENT to their RTL (``make
equivalence-ring_stop-final``, ``make equivalence-ring_stop_a1-final``).

The lanes' whole runs on this RTL (``signoff run signoff/ring_lane.toml
--record`` and ``ring_lane_900.toml``) give ``SIGNOFF PASS`` with 28 checks
each, with the figures of run ring_lane-27 (+0.0870 ns and +0.0220 ns of
setup, +0.0043 ns of hold).

The top's whole sign-off was started on this layout and stopped after its
lock check, since tile_queues' run tile_queues-28 had by then routed with
no violation and met timing, and the top was laid out again on it (run
ring_stop-34).

Failed or unchecked
-------------------

tile_queues' layout of run tile_queues-26 keeps 83 router violations, one
hold endpoint and nine slews over the limit, so the top cannot sign off on
it. Flat timing was not run on this top.
