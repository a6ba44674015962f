ring_stop_a1-04: revision A1 on the top of run ring_stop-17
===========================================================

Revision A1 was made again with ``make views-ring_stop_a1`` on the final
database of run ring_stop-17, whose flow holds 220 ps in the grant paths
of swap buffers 1 and 2. The change took ten spares and routed 27 nets::

  eco: spare spare_nor2_28, 13.2 um from the change
  eco: spare spare_nor2_29, 25.9 um from the change
  eco: spare spare_flop_25, 2.9 um from the change
  eco: 10 spares taken, 27 nets to route
  eco: 3252 router violations after the change (A0 3252), 0 on the touched nets

``signoff run signoff/ring_stop_a1.toml --only slack,electrical,frozen -j 2
--out build/signoff/a1_try``::

  PASS  frozen       4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row ring_stop_a1:slack: remove the row
  figures: period_ns=1.176 setup_slack_ns=0.007126 hold_slack_ns=0.012681

Setup is met with +0.0071 ns at SS, where run ring_stop_a1-03 missed it by
0.0667 ns. ``make spare-coverage-ring_stop_a1`` then failed: the change had
taken the sets beside the allocator, and the nearest NAND2, NOR2 and MUX2
lay 34.15, 33.86 and 33.11 um from (43.74, 121.73), the nearest AOI21 and
flop 30.33 and 30.47 um from the south edge at x = 40 um, against 25 um.
That led to the denser spare sets of run ring_stop-18.
