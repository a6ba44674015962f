clean-build-02: the whole design signed off from an empty build folder
======================================================================

Commit 103c95d (the spare move of run tile_queues-21, with an empty
``signoff/pending``) was checked out with nothing uncommitted. Its
``build/`` pointed at an empty folder, and it was built and signed off
with one command::

  make -j 3 signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_CORES=6

It built every level and revision A1 to their hand-off in about 22 minutes. It
then ran the sign-off command on each level in turn (about 100 minutes),
each run writing its figures to ``runs/signoff.csv``, and then the
project's own checks (``make signoff-own``, about 15 minutes). The log
has no failure and ends with the last scan check's pass::

  SIGNOFF PASS ring_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tile_queues: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ring_stop_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record. With
that record committed (commit de50f5a), the sign-off command was run again
on the same build folder with the release bars, one level at a time::

  signoff run signoff/LEVEL.toml --release --out build/signoff/LEVEL -j 6

Each run exited 0, its ``report.json`` has ``release`` set, and the record
check of each level passed against ``runs/signoff.csv``::

  SIGNOFF PASS ring_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile_queues: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ring_stop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ring_stop_a1: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs of tile_queues, the top and revision A1 are the same, byte
for byte, as those of the work tree build of run tile_queues-21, and
ring_lane's as run clean-build-01's. The sign-off runs of the top and of
revision A1 on this build are runs ring_stop-31 and ring_stop_a1-07.
ring_lane's figures equal those of run ring_lane-24, and tile_queues'
those of run tile_queues-21.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup WNS at SS (ns)
     - Hold WNS at FF (ns)
     - IR drop, VDD and VSS (%)
     - Routed cells
   * - ring_lane
     - ring_lane-24
     - +0.040335
     - +0.004699
     - 0.59
     - 13,825
   * - tile_queues
     - tile_queues-21
     - +0.007637
     - +0.004525
     - 0.70314, 0.733
     - 32,604
   * - ring_stop
     - ring_stop-31
     - +0.006009
     - +0.008304
     - 1.066, 1.1416
     - 19,043
   * - ring_stop_a1
     - ring_stop_a1-07
     - +0.001807
     - +0.008451
     - 1.066, 1.1416
     - 19,043

Excerpts of the top's report (``build/signoff/ring_stop/report.json``)::

  setup/func/SS: 0.006009 ns (at least 0), tile_inject_valid[0] to u_queues/tile_inject_valid[0]
  hold/func/FF: 0.008304 ns (at least 0), ring_in_flit_0[9] to u_lane0/ring_in_flit[9]
  slew/func/SS: 0 pins over; worst hold15983/Y 0.3099 ns (at most 0.32)
  drop/VDD: 1.066 % (at most 2.25), 7.46 mV at eject_link_3_180 (80.055, 289.17)
  drop/VSS: 1.1416 % (at most 2.25), 7.99 mV at inject_repeater_2_291 (101.331, 218.16)

and of revision A1's::

  setup/func/SS: 0.001807 ns (at least 0), tile_inject_valid[0] to u_queues/tile_inject_valid[0]
  hold/func/FF: 0.008451 ns (at least 0), throttle_in_hops[5] to u_throttle.token_hops[5]$_SDFF_PP0_/D

Revision A1 reads the same top input 4.2 ps worse than A0. A1's change is
wired in metal across the allocator, and its reroute moves wires beside
that path. The difference was not traced further.

.. image:: ../doc/images/ring_stop-31_drop.png
   :width: 97

The picture is the top's VDD drop in run ring_stop-31, the worst on each
2 um square, from blue for none to red at 2.25%, drawn by
``scripts/drop_map.py`` from ``ir/VDD.voltage.csv``; the partitions are
white.

Own checks
----------

``make signoff-own``, run by the same command:

- reset-check: PASS.
- flat-timing: PASS; func setup +0.0033 ns at SS and hold +0.0062 ns at
  FF, shift setup +0.8971 ns and hold +0.0083 ns. The worst setup path is
  still a tile input into a ready flag of tile_queues.
- a1-margin: PASS; the worst grant path keeps 331.3 ps (buffer 1) and
  331.9 ps (buffer 2) against 220 ps.
- spare-coverage at the final layouts: PASS; lane within 14.0 um,
  tile_queues within 21.2 um, top within 16.5 um.
- check-floorplan: PASS on all three levels.
- slvt-share: PASS, 4.8% of the placed cells.
- the equivalence proofs of the final netlists of ring_lane, tile_queues,
  ring_stop and ring_stop_a1: EQUIVALENT.
- a1-spares: PASS, 6 and 4 spares.
- a1-xor: PASS, 17 layers, every XOR empty.
- A1's spare coverage with its used spares left out: PASS, within 23.9 um.
- scan-check of ring_lane, tile_queues and ring_stop: PASS, every chain
  shifts.

The A1 grant paths on A1's sign-off parasitics (``make a1-grant-paths``,
run after the command): setup at SS 209.8 ps through grant 1, 134.7 ps
through grant 2 and 247.0 ps through the flag; hold at FF 124.1, 136.6 and
52.2 ps.
