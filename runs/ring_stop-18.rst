ring_stop-18: denser spare sets; the top signed off
===================================================

Revision A1 on run ring_stop-17 (run ring_stop_a1-04) took the spare sets
beside the allocator and left points there 34.2 um from a NAND2, against
25 um. The top's spare sets are now planned to reach 15 um of every point
(``spare_margin`` of 10 um, commit c9ee003), and nothing else changed. The
top was rebuilt with ``make views-ring_stop`` from its placement on the
hand-offs of runs ring_lane-24 and tile_queues-17::

  place_spares: 241 sets (39 for the share): 242 on a 19.40 x 21.15 um grid, 0 in its gaps, 1 dropped, 0 of 75315 core points out of reach
  eco: 0 violations and 3252 at the notch in build/ring_stop/eco/markers_0.rpt

A trial build of the same scripts in a second work tree gave the same
layout and, after the A1 change, every spare type within 23.9 um.

The whole sign-off, ``signoff run signoff/ring_stop.toml --record -j 4
--out build/signoff/ring_stop``, passed and wrote its figures to
``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.033272 ns (at least 0), tile_inject_flit[333] to u_queues/tile_inject_flit[333]
          hold/func/SS: 0.037158 ns (at least 0), u_allocator.ctl_inject_class[1]$_DFF_P_/QN to spare_flop_118/SI
  PASS  ir           2 of 2 items passed
          drop/VDD: 1.022 % (at most 2.25), 7.15 mV at eject_link_3_180 (80.217, 289.17)
          drop/VSS: 1.1083 % (at most 2.25), 7.76 mV at inject_repeater_2_263 (95.985, 218.16)
  PASS  drc          3 of 3 items passed
  PASS  levels       2 of 2 items passed
  PASS  mutants      2 of 2 items passed
          all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
  figures: ... cell_area_um2=2048.1 wire_length_um=6.9517e+05 power_mw=204.16 period_ns=1.176 setup_slack_ns=0.033272 hold_slack_ns=0.005889 timed_endpoints=27512 exceptions=14 excepted_endpoints=272 max_delays_ns=1.176
  SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DRC deck ran on 308 of the die's 1,540 windows, as every run of the
command does; the three corner spacings of run ring_stop-16 are gone with
the edge guards. The power of 204.2 mW counts tile_queues with the
102.45 mW of its own recorded run (run tile_queues-17), which the partial
run of ring_stop-17 did not have (102.3 mW), so the drop rose from 0.96%
and 1.04% to 1.02% and 1.11%.

.. image:: ../doc/images/ring_stop-18_drop.png
   :width: 97

The picture is this sign-off's VDD drop, the worst on each 2 um square,
from blue for none to red at 2.25%, drawn by ``scripts/drop_map.py`` from
``ir/VDD.voltage.csv``; the partitions are white, since each counts as one
load at its pins.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ring_stop-16
     - ring_stop-18
   * - setup WNS at SS (ns)
     - +0.0104
     - +0.0333
   * - hold WNS (ns)
     - +0.0136
     - +0.0059
   * - IR drop, VDD and VSS
     - 2.98%, 2.51%
     - 1.02%, 1.11%
   * - DRC rules failed
     - 2 (M2.S.6, M3.S.6)
     - 0
   * - spare sets, share, worst distance on the final layout
     - 130, 6.24%, 22.1 um
     - 241, 11.17%, 16.5 um
   * - ``make a1-margin A1_STAGE=final`` (ps)
     - 180.0
     - 303.5 (buffer 2; buffer 1 332.4)
   * - routed cells
     - 19,442
     - 20,081

The project's own checks on this build (``make signoff-own``): reset-check,
a1-margin, check-floorplan, slvt-share (4.7% of the placed cells), every
scan chain of the three levels, the equivalence proofs of the final
netlists, a1-spares, a1-xor and A1's spare coverage pass; flat timing
misses setup by 0.0546 ns at SS on the tile input paths into tile_queues'
class 0 hold registers, and tile_queues' final spare coverage misses, both
listed in ``signoff/pending``.
