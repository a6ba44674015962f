ring_stop_a1-05: revision A1 on the top of run ring_stop-18, signed off
========================================================================

Revision A1 was made with ``make views-ring_stop_a1`` on the final database
of run ring_stop-18, whose spare sets are planned to reach 15 um. The
change found its spares by query, 2 to 17 um from the nets that it changes,
and routed 28 nets with every other wire held::

  eco: spare spare_nor2_68, 2.2 um from the change
  eco: spare spare_nor2_41, 16.7 um from the change
  eco: spare spare_flop_66, 14.0 um from the change
  eco: 10 spares taken, 28 nets to route
  eco: 3252 router violations after the change (A0 3252), 0 on the touched nets

The project's checks of the change (``make signoff-own``)::

  eco_spares: PASS, each part within 30 spares, 10 in all
  gds_xor: PASS, 17 layers compared, every XOR empty
  spare_coverage: pass, reach 25.0 um        (make spare-coverage-ring_stop_a1, worst 23.92 um)
  EQUIVALENT (exit 0) ...                    (make equivalence-ring_stop_a1-final)

The whole sign-off, ``signoff run signoff/ring_stop_a1.toml --record -j 3
--out build/signoff/ring_stop_a1``, passed and wrote its figures to
``runs/signoff.csv``::

  PASS  frozen       4 of 4 items passed
          placement, base_layers, pins, outline: 0 changes
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.033343 ns (at least 0), tile_inject_flit[333] to u_queues/tile_inject_flit[333]
  PASS  ir           2 of 2 items passed
          drop/VDD: 1.022 % (at most 2.25); drop/VSS: 1.1083 % (at most 2.25)
  PASS  mutants      2 of 2 items passed
          all 93.333 %, 28 of 30 caught; control 100 %, 20 of 20 caught
  PASS  drc          3 of 3 items passed
  PASS  levels       2 of 2 items passed
  figures: ... cell_area_um2=2048.1 wire_length_um=6.9542e+05 power_mw=204.16 period_ns=1.176 setup_slack_ns=0.033343 hold_slack_ns=0.005681 timed_endpoints=27514 exceptions=14 excepted_endpoints=272 max_delays_ns=1.176
  SIGNOFF PASS ring_stop_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

The grant paths, which missed setup by 67 ps in run ring_stop_a1-03, are no
longer the worst paths: A0 kept 303.5 ps in them (``make a1-margin
A1_STAGE=final`` on run ring_stop-18), and A1's worst setup path is the
tile input of run ring_stop-18.

``make a1-grant-paths`` on this sign-off's parasitics reads, at SS, 227.4 ps
of setup slack through buffer 1's new grant (``a1_grant_south_1``),
169.3 ps through buffer 2's and 174.4 ps through the flag's next state, and
at FF 109.6 ps and 141.3 ps of hold through the two grants.
