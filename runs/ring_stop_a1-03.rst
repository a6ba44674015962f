ring_stop_a1-03: revision A1 on the top of run ring_stop-16
===========================================================

Revision A1 was made again with ``make handoff-ring_stop_a1`` on the final
database of run ring_stop-16, and its own checks and a sign-off run were
taken on it. The change found its spares by query beside the nets it
changes, rewired them and routed the 27 touched nets with every other wire
held::

  eco: 10 spares taken, 27 nets to route
  eco: 3252 router violations after the change (A0 3252), 0 on the touched nets
  eco_spares: PASS, each part within 30 spares, 10 in all
  gds_xor: PASS, 17 layers compared, every XOR empty
  EQUIVALENT (exit 0) ... (make equivalence-ring_stop_a1-final)

The 3,252 router violations are those that the router counts against the
notch in A0 as well. Sign-off of A1 (``signoff run
signoff/ring_stop_a1.toml --out build/signoff/ring_stop_a1 -j 2``)::

  PASS  frozen       4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.066664 ns (at least 0), u_lane2/arrival_valid to u_allocator.event_swaps[1]$_SDFF_PP0_/D; 10 of 10877 endpoints miss, by 0.487 ns in all
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.98 % (at most 2.25), 20.9 mV at inject_repeater_1_357 (113.967, 146.07)

Equivalence and size, which first found no synthesized A1 netlist, pass
on their own (``--only size,equiv``), as do frozen, LVS, routing, clocks,
electrical, the bench, coverage and mutants. The A1 DRC had not finished
when this record was written.

The setup miss is the A1 grant path. The spares that rebuild buffer 1's
grant add about 190 ps to the bids from lane 2, and A0's layout of run
ring_stop-16 keeps only 180 ps there (``make a1-margin``: 180.0 ps against
the 220 ps that the design-in reserves), where run ring_stop-11 had kept
235.8 ps. The A1 change cannot make the path faster with metal alone, so
the cure lies in A0: its top must hold the margin on the grant paths, for
example by a tighter constraint on them in its flow, and A1 is then made
again. The drop is A0's own (run ring_stop-16).

Spare coverage after the change fails: with the 10 spares used, the nearest
NAND2, NOR2 and MUX2 lie up to 33.1 um from points beside the allocator and
the nearest AOI21 and flop up to 30.5 um beside the register file, against
25 um. A0 had every type within 22.1 um.
