ring_stop_a1-06: revision A1 on the top of run ring_stop-21, signed off
======================================================================

Revision A1 was made with ``make handoff`` on the final database of run
ring_stop-21 (scripts of commit 792506b). The change took 10 spares,
3.3 to 16.2 um from the nets that it changes, and routed 27 nets with
every other wire held::

  eco: spare spare_nor2_68, 3.7 um from the change
  eco: spare spare_nand2_41, 16.2 um from the change
  eco: spare spare_flop_66, 13.8 um from the change
  eco: 10 spares taken, 27 nets to route

The project's checks of the change (``make signoff-own`` on this build):
a1-spares (6 and 4, 10 in all), a1-xor (17 layers, every XOR empty), A1's
spare coverage (worst 23.92 um against 25 um) and the proof of A1's final
netlist against the A1 RTL pass.

The whole sign-off, ``signoff run signoff/ring_stop_a1.toml --record -j 6
--out build/signoff/ring_stop_a1``, passed and wrote its figures to
``runs/signoff.csv``::

  PASS  frozen       4 of 4 items passed
          0 changes
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.012632 ns (at least 0), tile_inject_valid[0] to u_queues/tile_inject_valid[0]
  PASS  ir           2 of 2 items passed
          drop/VDD: 1.0339 % (at most 2.25); drop/VSS: 1.1333 % (at most 2.25)
  figures: ... power_mw=204.21 ... setup_slack_ns=0.012632 hold_slack_ns=0.005774 ...
  SIGNOFF PASS ring_stop_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

A0 keeps 257.6 ps in the grant paths (``make a1-margin A1_STAGE=final`` on
run ring_stop-21), against the 220 ps that A1's spares add. ``make
a1-grant-paths`` was not run on this sign-off's parasitics.
