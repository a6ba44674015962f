ring_stop-21: the top on tabled views; flat timing met
======================================================

The top was rebuilt from its floorplan (``make views-ring_stop``, scripts
of commit 792506b) on ring_lane-24's layout and tile_queues-19's, both
with the views of run ring_stop-19: each input's checks and feedthrough
arcs are tables over the input slew, with the derated checks of the
partition's own session. The top's scripts are those of run ring_stop-18;
the tile_queues clock buffer of run ring_stop-20 is not in them.

Flow
----

The flow read 0.00 ps of setup (met) and 7.3 ps of hold at FF after the
final stage, with 19,482 routed cells (run 18: 20,081), and 0 router
violations besides the 3,252 that the router counts at the notch.

Flat timing
-----------

``make flat-timing`` passed::

  flat-timing: func slow setup 0.0001 ns (TNS 0.0000), hold 0.0207 ns (TNS 0.0000)
  flat-timing: func fast setup 0.2450 ns (TNS 0.0000), hold 0.0062 ns (TNS 0.0000)
  flat-timing: shift slow setup 0.9007 ns (TNS 0.0000), hold 0.0228 ns (TNS 0.0000)
  flat-timing: shift fast setup 1.0501 ns (TNS 0.0000), hold 0.0047 ns (TNS 0.0000)
  flat-timing: PASS

The worst setup path is ``tile_inject_valid[0]`` into tile_queues' class 0
ready flag (+0.1 ps), then ``ring_in_flit_2[9]`` into lane 2 (+1.0 ps) and
``tile_inject_flit[351]`` into a class 0 hold register (+7.1 ps). The mean
late clock arrivals of the registers in the flat session at SS were 679 ps
(top), 704 to 716 ps (lanes) and 695 ps (tile_queues); the top's sign-off
counts its port budgets from the top's own mean, 30 ps before the die's,
so it reads these inputs 14 ps better than flat timing.

Sign-off
--------

``signoff run signoff/ring_stop.toml --record -j 6 --out
build/signoff/ring_stop`` passed and wrote its figures to
``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.01391 ns (at least 0), tile_inject_valid[0] to u_queues/tile_inject_valid[0]
          hold/func/FF: 0.005343 ns (at least 0), tile_inject_valid[1] to u_queues/tile_inject_valid[1]
  PASS  electrical   13 of 13 items passed
          0 pins over; worst hold14358/Y 0.3122 ns (at most 0.32)
  PASS  ir           2 of 2 items passed
          drop/VDD: 1.0339 % (at most 2.25), 7.24 mV at eject_link_3_180 (80.163, 289.17)
          drop/VSS: 1.1333 % (at most 2.25), 7.93 mV at inject_repeater_2_263 (95.985, 218.16)
  PASS  drc          3 of 3 items passed
  PASS  levels       2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... cell_area_um2=1996.9 wire_length_um=6.9165e+05 power_mw=204.21 period_ns=1.176 setup_slack_ns=0.01391 hold_slack_ns=0.005343 timed_endpoints=27512 exceptions=14 excepted_endpoints=272 max_delays_ns=1.176
  SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: ../doc/images/ring_stop-21_drop.png
   :width: 97

The picture is this sign-off's VDD drop, the worst on each 2 um square,
from blue for none to red at 2.25%, drawn by ``scripts/drop_map.py`` from
``ir/VDD.voltage.csv``; the partitions are white.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-18
     - ring_stop-21
   * - setup WNS at SS (ns), sign-off
     - +0.0333
     - +0.0139
   * - hold WNS at FF (ns), sign-off
     - +0.0059
     - +0.0053
   * - flat timing, setup at SS (ns)
     - -0.0546
     - +0.0001
   * - flat timing, hold at FF (ns)
     - +0.0062
     - +0.0047 (shift), +0.0062 (func)
   * - IR drop, VDD and VSS
     - 1.02%, 1.11%
     - 1.03%, 1.13%
   * - routed cells
     - 20,081
     - 19,482
   * - ``make a1-margin A1_STAGE=final`` (ps)
     - 303.5
     - 257.6 (buffer 1; buffer 2 305.7)
   * - spare sets, worst distance on the final layout
     - 241, 16.5 um
     - 241, 16.5 um

The project's own checks on this build (``make signoff-own``): reset-check,
flat-timing, a1-margin, check-floorplan, slvt-share (4.7% of the placed
cells), every scan chain of the three levels, the equivalence proofs of the
final netlists, a1-spares, a1-xor and A1's spare coverage pass;
tile_queues' final spare coverage fails as before (28.9 um at one point).
