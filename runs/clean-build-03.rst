clean-build-03: the repaired design from an empty build folder, whole sign-off at 850 MHz
=========================================================================================

What was run
------------

A clean clone of main at commit 1e40306, with ``build/`` pointing at an
empty folder and nothing uncommitted, was started with::

  make -j 3 signoff SIGNOFF_FULL_CORES=8

It built every level and revision A1 to their hand-off in 61 minutes
(synthesis, layout, GDS, LEF, the timing views of both grades and the
constraints of each mode), and the first whole sign-off run, ring_lane's,
gave::

  SIGNOFF PASS ring_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That ``make`` was then stopped, in ring_lane_900's run. At 20 to 85
minutes a configuration, the eight whole runs one at a time would have
ended about six and a half hours after the hand-off, past the time a
session leaves. Commit 1b4343f changes only the order and choice of the
sign-off runs: the 850 MHz configurations come first, and
``SIGNOFF_GRADES`` picks the grades of a run, with the own checks that time
a grade (flat timing, the A1 margin) following it. On the same build
folder, at that commit::

  make -j 3 signoff SIGNOFF_GRADES=850 SIGNOFF_FULL_CORES=8

found every stage of the hand-off up to date, since no input of a stage
had changed, so nothing was built again. It ran the sign-off command on
ring_lane, tile_queues, ring_stop and ring_stop_a1 in turn, and then the
project's own checks at 850 MHz (``make signoff-own CHECK_GRADES=850``).
The 900 MHz configurations were not run on this build; the items that
``signoff/pending`` lists for them stay open.

Between the two, a dry run of the new target (``make -n``, which still
runs a recipe that calls make) ran ring_lane's sign-off once more and was
stopped in tile_queues'; its reports were overwritten without being read.

Each level's layout came out of its scripts again rather than being
copied. ring_lane's differs from run ring_lane-27 in detail (252,379 um of
wire against 252,370, setup +0.0872 ns against +0.0870), tile_queues'
figures equal those of run tile_queues-29 to the last digit, and the top's
layout is not run ring_stop-35's (18,197 cells at the final stage against
18,128), since that run's top was built on a copy of tile_queues' folder.

Sign-off at 850 MHz
-------------------

The result lines of the second ``make``::

  SIGNOFF PASS ring_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile_queues: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL ring_stop (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL ring_stop_a1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The top and A1 fail on the record alone::

  FAIL  record       18 of 19 items passed, 0 s
          fail power_mw: 204.11, recorded as 214.25 (within 4.28)

and A1's the same (204.11 against 214.25). A1's ``frozen`` check passes
against A0's placement, base layers, pins and outline.

Every other figure of the top lies within 2% of the row of run
ring_stop-35. The whole-stop power counts each partition at its own whole
run's figure (21.33 mW a lane, 101.97 mW for tile_queues, the same as in
``runs/signoff.csv``), so the top's own logic draws 16.8 mW here against
the 27.0 mW that the recorded figure implies. Run ring_stop-35's 900 MHz
whole run put the top's own logic at 17.5 mW (215.14 mW less four lanes at
22.50 mW and tile_queues at 107.67 mW), in line with this run and not
with its own 850 MHz figure. The likeliest cause is that run
ring_stop-35's 850 MHz run counted a partition at a figure other than its
final run's; its build folder is gone, so that was not confirmed. Both
power rows of ``runs/signoff.csv`` were then renewed from this build,
with the power check alone::

  signoff run signoff/ring_stop.toml --only power --record --out build/signoff/ring_stop_power -j 4
  signoff run signoff/ring_stop_a1.toml --only power --record --out build/signoff/ring_stop_a1_power -j 4

which wrote 204.11 and 204.111 mW. No whole run of either has passed
since, so ``ring_stop:record`` and ``ring_stop_a1:record`` are listed in
``signoff/pending``, and the repaired design is not signed off at 850 MHz
by one run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ns)
     - Hold at FF (ns)
     - Power (mW)
     - IR drop, VDD and VSS (%)
     - Placed cells
   * - ring_lane
     - +0.087173
     - +0.004153
     - 21.33
     - 0.613, 0.591
     - 14,052
   * - tile_queues
     - +0.106242
     - +0.00788
     - 101.97
     - 0.473, 0.474
     - 29,145
   * - ring_stop
     - +0.044233
     - +0.002999
     - 204.11
     - 0.897, 1.051
     - 19,527
   * - ring_stop_a1
     - +0.044981
     - +0.003003
     - 204.11
     - 0.897, 1.051
     - 19,527

Excerpts of the top's report (``build/signoff/ring_stop/report.json``)::

  output_setup/func/SS: 0.044233 ns (at least 0), u_queues/scan_out[3] to scan_out[7]
  setup/func/SS: 0.067952 ns (at least 0), u_queues/inject_flit[89] to u_lane0/inject_flit[89]
  hold/func/FF: 0.002999 ns (at least 0), ring_in_flit_3[324] to u_lane3/ring_in_flit[324]
  drop/VDD: 0.89729 % (at most 2.25), 6.28 mV at eject_link_3_152 (74.493, 289.71)
  drop/VSS: 1.051 % (at most 2.25), 7.36 mV at eject_link_2_268 (96.525, 217.62)
  mutants: 100 % (at least 85), 30 of 30 caught; 100 % (at least 70), 20 of 20 caught
  coverage: 99.32 % of lines, 99.383 % of branches (at least 90)

Own checks at 850 MHz
---------------------

``make signoff-own CHECK_GRADES=850``, run by the same ``make``, passed
every check; ``make`` then exited 2 for the two record failures above::

  reset-check: PASS
  flat-timing: func slow setup 0.0621 ns (TNS 0.0000), hold 0.0156 ns (TNS 0.0000)
  flat-timing: func fast setup 0.2422 ns (TNS 0.0000), hold 0.0061 ns (TNS 0.0000)
  flat-timing: shift slow setup 0.8988 ns (TNS 0.0000), hold 0.0290 ns (TNS 0.0000)
  flat-timing: shift fast setup 1.0495 ns (TNS 0.0000), hold 0.0121 ns (TNS 0.0000)
  flat-timing: PASS
  a1_margin: PASS, every grant path keeps 220.0 ps
  spare_coverage: pass, reach 25.0 um      (lane 2.26%, tile_queues 2.26%, top 12.06%)
  check_floorplan: ring_lane, 0 failed; tile_queues, 0 failed; ring_stop, 0 failed
  slvt_share: SLVT 5.2% of cells against a cap of 28%: pass
  lef_pins: pass                           (each level against release 1.0's pins)
  EQUIVALENT (exit 0)                      (final netlists of ring_lane, tile_queues, ring_stop, ring_stop_a1)
  eco_spares: PASS, each part within 30 spares, 8 in all
  gds_xor: PASS, 17 layers compared, every XOR empty
  spare_coverage: pass, reach 25.0 um      (A1, 12.00% with the 8 used left out)
  scan-check: PASS                         (each level; the top's longest chain 2,772 flops)

The 900 MHz grade on this build
-------------------------------

Not part of the ``make`` above. Sign-off timing alone (``--only slack``,
each with its own ``--out``) on the same layouts, and flat timing
(``make flat-timing CHECK_GRADES=900``)::

  ring_lane_900:   setup +0.022173 ns, hold +0.004153 ns
  tile_queues_900: setup +0.041242 ns, hold +0.00788 ns
  ring_stop_900:   fail output_setup/func/SS: -0.020767 ns (at least 0), u_queues/scan_out[3] to scan_out[7]; 2 of 2765 endpoints miss, by 0.03488 ns in all
                   hold +0.002999 ns
  flat-timing: func slow setup -0.0029 ns (TNS -0.0029), hold 0.0156 ns (TNS 0.0000)

Every path inside the top meets at 1.111 ns on this layout, where run
ring_stop-35 missed by 35.4 ps on the allocator's pop count. The two
outputs that miss, scan_out[7] and scan_out[10], come from tile_queues'
scan_out[3] and scan_out[6], whose chains end on flops at (130.9, 99.4)
and (147.8, 111.2) um in tile_queues, against pins at the south end of its
west edge: tile_queues' arc from its clock pin to scan_out[3] is 707 ps,
and the top's six inverters and output buffer add 149 ps over 362 um.
Flat timing misses on the register bridge's held data into the register
file, as in run ring_stop-35. ``signoff/pending`` carries these figures.

A trial that ordered each tile_queues chain's clock branches by their
distance from its scan output pin, the nearest last, was stopped at global
route and not kept: the chains' links then crossed the block, its cells
rose from 28,570 to 35,334 and setup fell to -37.8 ps, and chains 4 to 6
still ended 144 to 155 um from their pins, since the chains are cut from
west to east.
