ring_stop_a1-02: revision A1 on the main build's A0 and the A1 patch
===================================================================

The change ran again, unchanged in its logic, on A0's final top as the main
build wrote it with the grant buffers held (commit cae14d2), and against the
A1 RTL that ``make a1-src`` patches from ``eco/``. The A0 files were held
with ``make -o`` so that only A1 was built.

The first route of this run stopped with 18,201 violations against A0's
3,281. The top's make rules had moved to the partitions' hand-off LEFs, while
this A0 was routed against the clipped copies in ``build/ring_stop/blocks``,
whose blockages end at the outlines. The change now records the block
abstracts of A0's database, the route stops unless the LEFs it reads give
the same, and ``A1_BLOCK_LEFS`` names the LEFs that A0 was routed with::

  eco: 4 partition abstracts as in A0
  eco: 33445 nets held, 27 to route
  eco: round 1 freed 9 neighbours (...), 3 violations before, 0 after
  eco: 3281 router violations after the change (A0 3281), 0 on the touched nets

.. list-table::
   :header-rows: 1

   * - Check
     - ring_stop_a1-01 (A0 rebuilt here)
     - ring_stop_a1-02 (main build's A0)
   * - spares, allocator rule and sticky flag
     - 6 and 4
     - 6 and 4, the same cells
   * - router violations (A0's)
     - 3,281 (3,281)
     - 3,281 (3,281)
   * - equivalence with the A1 RTL
     - EQUIVALENT, on a hand-made copy
     - EQUIVALENT, on the patch of ``eco/``
   * - sign-off lock, frozen, equiv, slack
     - pass, setup +0.0065 ns, hold +0.0018 ns
     - pass, setup +0.0065 ns, hold +0.0018 ns
   * - XOR, 17 layers
     - empty
     - empty
   * - A1 grant paths at SS (``make a1-grant-paths``)
     - +25.0 and +16.4 ps
     - +25.0 and +16.4 ps; hold at FF +157.8 ps
   * - flag at SS, and hold at FF
     - +238 ps
     - +238 ps, +58.3 ps
   * - ``make a1-margin A1_STAGE=final`` on A0
     - 207.7 and 206.4 ps against 220 ps: FAIL
     - 207.7 and 206.4 ps against 220 ps: FAIL

Sign-off's frozen check counts 33 nets rerouted and one cell removed, the
status tie, whose output the change leaves open, so that the netlist
comparison no longer sees it. Its placement is A0's.

The commands were ``make a1 -o ...``, ``make a1-src
equivalence-ring_stop_a1-final synth-ring_stop_a1 a1-spares
spare-coverage-ring_stop_a1 a1-xor``, ``signoff run signoff/ring_stop_a1.toml
--only lock,frozen,equiv,slack --out build/signoff/a1_try -j 4 -D
lane=build/handoff0/ring_lane -D queues=build/handoff0/tile_queues`` and
``make a1-grant-paths A1_SIGNOFF_OUT=build/signoff/a1_try``.

The nine A1 cases of the testbench pass on A1's routed netlist with the
partitions' hand-off netlists (``make a1-bench-netlist A1_RUNS=cases
A1_NETLIST=build/ring_stop_a1/final/ring_stop.v``, 9 of 9 in 320 s). The
other runs of the testbench on that netlist, drc, lvs and the other
sign-off checks of A1 were not run.
