ring_stop-34: the top on tile_queues' layout of run tile_queues-28
==================================================================

tile_queues' run tile_queues-28 routed with no violation and met sign-off
timing at both grades, so the top of run ring_stop-33 was laid out again on
its views, with the same scripts and RTL (``make views-ring_stop`` and
``make a1``, commit 4a57c5a).

Results
-------

Sign-off timing (``--only timing``) meets at 1.176 ns, and misses at
1.111 ns on two scan outputs in the functional mode::

  FAIL  slack        35 of 36 items passed
          fail output_setup/func/SS: -0.012063 ns (at least 0), u_queues/scan_out[6] to scan_out[10]; 2 of 2765 endpoints miss, by 0.01324 ns in all

The path::

  0.3589 ^ u_queues/clk (tile_queues)
  1.0349 ^ u_queues/scan_out[6] (tile_queues)
  1.1907 ^ scan_out[10] (out)
  1.1786   data required time

tile_queues' view takes 676 ps from its clock pin to ``scan_out[6]``, of
which its own tree is about 324 ps. The chain's last flop therefore lies
about 300 ps of wire from its pin. tile_queues orders each chain by clock
branch, and the chain ends on whichever flop its last branch's serpentine
ends on, wherever that is. The top then needs 156 ps of buffers and wire
across 330 um to the south edge, and the port keeps 590 ps outside. So
tile_queues' own budget for the port (650 ps outside) is short of what its
chains that end at a top port meet at the top (590 ps, plus the top's
wire). The same arc in the views of runs tile_queues-26, -28 and -29 is
about 600, 640 and 667 ps at 10 fF, so it varies by layout, and only the
first left the top enough at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-33 (tile_queues-26)
     - ring_stop-34 (tile_queues-28)
   * - flow setup at the final stage, 1.111 ns (ps)
     - -34.4, on ``scan_out[9]``
     - -56.4, on ``scan_out[10]``
   * - sign-off setup at SS, 1.111 ns (ns)
     - +0.0152
     - -0.0121
   * - sign-off hold at FF (ns)
     - +0.0131
     - +0.0097
   * - routed cells
     - 18,906
     - 18,531

Revision A1 on this A0 takes 8 spares, its XOR against A0 is empty on all
17 layers, and both final netlists are EQUIVALENT to their RTL.

Failed or unchecked
-------------------

The sign-off timing runs were stopped after their slack checks, since the
top was laid out again on tile_queues' next run (tile_queues-29). No whole
run was made of this layout.
