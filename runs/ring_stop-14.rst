ring_stop-14: no repeater at lane 0, and repeaters sized on the routed wires
============================================================================

Run ring_stop-13 lost 43 ps of setup on the inject bus against run
ring_stop-11. Two causes were the top's own. Each bit's repeater beside
lane 0 drove only lane 0's pin, 5 um away, and added a stage of 21 ps to
the bus's longest path. And the change stage held the repeaters as the
global route had sized them, some at BUFx2 for estimated wires, so bit 60
took 368 ps on extracted ones.

Lane 0's pin now hangs on the wire of the repeater above lane 1, and the
repeaters are freed after the global route: the global route and the change
stage size them and take out no buffer (``-skip_buffer_removal``, which the
change stage's repair gets through the router's hook). The top was built
again from its floorplan on the same copies of the partitions' hand-offs
and checked with ``signoff run signoff/ring_stop.toml --only
slack,electrical``.

The worst path at the global route gained 17.5 ps::

  u_lane0/inject_flit[21]  ring_stop-13  slack -67.4 ps  buffers 4, 106.2 ps
  u_lane0/inject_flit[21]  ring_stop-14  slack -49.9 ps  buffers 3,  86.4 ps

Sign-off read setup 12 ps better than in run ring_stop-13, and still
27 ps worse than in run ring_stop-11::

  u_queues/clk                  0.3513
  u_queues/inject_flit[21]      1.5094   (1.1581 in tile_queues)
  u_lane0/inject_flit[21]       1.6375   three repeaters and the wire to lane 0, 128 ps
  slack                        -0.0579   (6 of 10876 endpoints miss, by 0.1185 ns in all)

  next: inject_flit[21] to lane 1 -0.0220, inject_flit[8] to lane 0 -0.0189,
        inject_flit[0] to lane 0 -0.0091, ring_in_valid_1 to lane 1 -0.0056

The top's part of the worst path is 128 ps against 114 ps in run
ring_stop-11, and the clock reaches tile_queues 34 ps later than there
(0.351 against 0.318 ns), which the tree of the top's clock stage sets.
Bit 0 took 274 ps from tile_queues to lane 0 with BUFx2 and BUFx3
repeaters that the repair left small, since the flow's extraction read
them as passing. Hold at the fast corner is met by 1.4 ps, against the
flow's 7.9 ps. The slews are those of the lanes' ``flit_out_north[429]``,
as in run ring_stop-13 (0.352 ns at worst).

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-11
     - ring_stop-13
     - ring_stop-14
   * - setup WNS, TNS at the global route (ns)
     - TNS -0.069
     - -0.067, -0.190
     - -0.050, -0.157
   * - setup WNS, TNS, final, the flow's (ns)
     - -0.032, -0.126
     - -0.066, -0.172
     - -0.052, -0.132
   * - setup WNS, sign-off (ns)
     - -0.0272
     - -0.0699
     - -0.0579
   * - hold, fast corner
     - +0.010 (sign-off)
     - +0.0107 (sign-off)
     - +0.0014
   * - router violations after the change stage, besides the notch
     - 28
     - 14
     - 14
   * - cells, without taps and fill
     - 22,772
     - 19,417
     - 19,521

The drop was not analysed again: the grid, the cells' places up to a few
um and the partitions are those of run ring_stop-13. Not run: the routing
and ir checks on this layout, and drc and lvs, which the lead runs on the
top.
