clean-build-01: every level from an empty build folder, with the release bars
=============================================================================

Commit 60d459c was checked out with nothing uncommitted, its ``build/``
pointed at an empty folder, and built and signed off with::

  make -j 3 signoff SIGNOFF_FLAGS="--release --record" SIGNOFF_FULL_CORES=6
  make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_FULL_CORES=6

The first command built every level and revision A1 to their hand-off
from the empty folder in about 25 minutes, and its sign-off runs then
stopped at once, because the command takes ``--record`` only in a run of
its own::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second command found every stage up to date, rebuilt nothing, and
signed off each level in turn with the release bars in 110 minutes::

  SIGNOFF PASS ring_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile_queues: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ring_stop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ring_stop_a1: 31 passed; not applicable: antenna, rebuilt, faults

Every ``report.json`` has ``release`` set, and the record check of each
level passed against ``runs/signoff.csv``. The sign-off figures are those
of the runs in the README's table, to the last digit that the command
prints:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup WNS at SS (ns)
     - Hold WNS at FF (ns)
     - Cell area (um2)
   * - ring_lane
     - ring_lane-24
     - +0.040335
     - +0.004699
     - 1,954.3
   * - tile_queues
     - tile_queues-19
     - +0.006004
     - +0.004525
     - 5,992.4
   * - ring_stop
     - ring_stop-21
     - +0.013910
     - +0.005343
     - 1,996.9
   * - ring_stop_a1
     - ring_stop_a1-06
     - +0.012632
     - +0.005774
     - 1,996.9

The project's own checks (``make signoff-own``) then gave::

  reset-check: PASS
  flat-timing: func slow setup 0.0001 ns (TNS 0.0000), hold 0.0207 ns (TNS 0.0000)
  flat-timing: func fast setup 0.2450 ns (TNS 0.0000), hold 0.0062 ns (TNS 0.0000)
  flat-timing: shift slow setup 0.9007 ns (TNS 0.0000), hold 0.0228 ns (TNS 0.0000)
  flat-timing: shift fast setup 1.0501 ns (TNS 0.0000), hold 0.0047 ns (TNS 0.0000)
  flat-timing: PASS
  a1_margin: PASS, every grant path keeps 220.0 ps      (257.6 ps at the worst)
  spare_coverage: FAIL, reach 25.0 um                   (tile_queues at its final layout)
  check_floorplan: ring_lane, 0 failed; tile_queues, 0 failed; ring_stop, 0 failed
  slvt_share: SLVT 4.7% of cells against a cap of 28%: pass
  eco_spares: PASS, each part within 30 spares, 10 in all
  gds_xor: PASS, 17 layers compared, every XOR empty
  spare_coverage: pass, reach 25.0 um                   (A1 with its used spares left out)
  scan-check: PASS                                      (each of the three levels)

The equivalence proofs of the four final netlists
(``make equivalence-NAME-final``) each ended equivalent. Spare coverage of
ring_lane and the top passed, and tile_queues' failed as listed in
``signoff/pending``::

  nand2        136      27.55  (96.00, 0.00)  FAIL
  aoi21        136      28.55  (96.00, 0.00)  FAIL
  inverter     136      28.86  (96.00, 0.00)  FAIL
  flop         136      26.01  (96.00, 0.00)  FAIL

so ``make signoff`` ended with exit status 2 after the four passes. The
design is therefore not signed off as a whole.

Grant paths of revision A1
--------------------------

``make a1-grant-paths`` on this run's A1 parasitics read, at SS, 139.7 ps
of setup slack through buffer 1's new grant (``a1_grant_south_1``),
154.9 ps through buffer 2's and 153.2 ps through the flag's next state,
and at FF 116.9 ps and 133.3 ps of hold through the two grants and 55.4 ps
through the flag. Run ring_stop_a1-05 read 227.4 ps of setup through
buffer 1's grant. The grants lost 88 ps since then, while A0's margin in
the same paths fell from 303.5 ps to 257.6 ps, and every path still meets
timing. The cause of the difference between the two was not looked into.

The record of ring_lane
-----------------------

``runs/signoff.csv`` held ring_lane's figures of run ring_lane-18, with
the power of run ring_lane-24, which the record check accepts within its
bounds. They were written again from run ring_lane-24's layout, as built
here, with ``signoff run signoff/ring_lane.toml --record``.
