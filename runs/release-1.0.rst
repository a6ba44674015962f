release-1.0: every level from an empty build folder, with the release bars
===========================================================================

A clean clone of commit 327273b was made in a folder of its own, its
``build/`` pointed at an empty folder, and built with::

  make handoff
  make signoff SIGNOFF_FLAGS=--release

The commits that record the figures of runs ring_stop-18 and
ring_stop_a1-05 (596e0e4 and 973cef5, records and documents only) were
pulled into the clone before the sign-off command reached those levels, so
that each level's run compared its figures with ``runs/signoff.csv``.

The final DEF of every level and of revision A1 is the same as that of
runs ring_lane-24, tile_queues-17, ring_stop-18 and ring_stop_a1-05, byte
for byte (``sha256sum``); the GDS files differ only in the time stamps that
each write puts in them. The sign-off command gave::

  SIGNOFF PASS ring_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile_queues: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ring_stop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ring_stop_a1: 31 passed; not applicable: antenna, rebuilt, faults

and every ``report.json`` has ``release`` set. The project's own checks
then gave::

  reset-check: PASS
  flat-timing: func slow setup -0.0546 ns (TNS -0.9005), hold 0.0207 ns (TNS 0.0000)
  flat-timing: FAIL
  a1_margin: PASS, every grant path keeps 220.0 ps
  spare_coverage: FAIL, reach 25.0 um            (tile_queues at its final layout)
  check_floorplan: ring_lane, 0 failed; tile_queues, 0 failed; ring_stop, 0 failed
  slvt_share: SLVT 4.7% of cells against a cap of 28%: pass
  EQUIVALENT (exit 0) ...                        (each of the four final netlists)
  eco_spares: PASS, each part within 30 spares, 10 in all
  gds_xor: PASS, 17 layers compared, every XOR empty
  spare_coverage: pass, reach 25.0 um            (A1 with its used spares left out)
  scan-check: PASS                               (each of the three levels)

so ``make signoff`` ended with exit status 2 after the four passes. The two
misses are the rows of ``signoff/pending``.
