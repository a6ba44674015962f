ring_stop_a1-01: revision A1 as a metal-only change on the rebuilt A0 top
=========================================================================

The first try ran on A0's final top as rebuilt from placement at commit
1cc6be1, and stopped at once: that database had no grant buffers. The
repair after the clock tree removed both kept BUFx2 cells as redundant
(``RSZ-0059 Removed 2635 buffers`` in the clock tree stage), so the routed
A0 top gave the change nothing to rewire. Placement held the two
buffers and the status tie with dont_touch (a change of this branch that
main's commit cae14d2 replaced), and the top
was rebuilt from placement with ``make views-ring_stop`` on the hand-off
copies that A0 is built from. Both buffers and the tie reach the final
database, whose own slack at the flow's extraction is -1.42 ps.

The change (``make a1``) then found the north grant's gates (``_11329_`` and
``_11468_``, OR3 cells that take the south grant), took ten spares and
routed 27 nets. A first route of the whole database took up the wires of
untouched nets at A0's own violations beside the notch wall, where it turned
a spacing of ``tile_inject_flit[466]`` into a short (3,282 violations against
A0's 3,281). The route now runs from the changed DEF with every other net
held as special wires. It then left one end-of-line violation on M2 between
``south_bid`` and the south threshold at the AO22 of buffer 1, which the
route cleared once the nine held nets within 0.3 um of it were freed::

  eco: 33445 nets held, 27 to route
  eco: round 1 freed 9 neighbours (...), 3 violations before, 0 after
  eco: 33436 held wires unchanged, 9 neighbours routed again
  eco: 85941 cells as in A0
  eco: 3281 router violations after the change (A0 3281), 0 on the touched nets

Tapping the core reset from the flop's own output net cost 107 ps on the
path from the reset synchronizer to ``u_queues/rst`` (-108.5 ps at the
flow's extraction), because that net was routed anew. The change now taps
the nearest copy behind the first inverter pair that keeps 150 ps of slack
(``net25117``, 271 ps).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - spares used (``make a1-spares``)
     - allocator rule 6 (2 NOR2, 2 NAND2, 2 AO22), sticky flag 4 (NAND2,
       AOI21, AO22, scan flop), limit 30 each: pass
   * - equivalence with the A1 RTL (``make equivalence-ring_stop_a1-final``)
     - EQUIVALENT (exit 0), mode replace, registers free
   * - sign-off lock, frozen, equiv, slack
     - pass; setup +0.0065 ns, hold +0.0018 ns; frozen placement, base
       layers, pins and outline 0 changes, 33 nets rerouted
   * - XOR of every layer but metal and via (``make a1-xor``)
     - 17 layers, every XOR empty
   * - router violations
     - 3,281, as in A0 (3,252 of them at the notch)
   * - A1 grant paths at SS, sign-off parasitics
     - buffer 1 +25.0 ps (to ``ctl_out_inject[3]``), buffer 2 +16.4 ps (to
       ``pops_pending[1]``); flag setup +238 ps, hold at SS +128 ps
   * - ``make a1-margin A1_STAGE=final`` on A0
     - FAIL: the bid paths keep 207.7 and 206.4 ps against the 220 ps margin

The sign-off run was ``signoff run signoff/ring_stop_a1.toml --only
lock,frozen,equiv,slack --out build/signoff/a1_try -j 4`` with the
partitions' hand-off copies named by ``-D lane=... -D queues=...``. The
grant paths come from an STA session on that run's own database and SS
parasitics. The flow's extraction reads the worst A1 grant path at -12.5 ps
(``pops_pending[1]``), sign-off's at +16.4 ps. The spares add about 190 ps to
the south grant, close to the 220 ps that the margin script allows.

Each check was also seen to fail. The spare count fails on A0's netlist
given as A1 (``the status tie still drives u_register_file.status_reserved
in A1``). The equivalence proof gives NOT-EQUIVALENT (exit 1) against an A1
RTL copy without the ``!south_at_threshold`` term, and gave INCONCLUSIVE
(exit 2) while the job still took A0's synthesis stages as hints. The XOR
fails on a copy of A0's GDS with one NAND2x1 moved by one site.

Not run: drc and lvs of the top, the bench, mutants, coverage, gatesim,
crossings and the other layout checks of A1, and the scan and reset
simulations on A1's netlist. The A1 RTL is a copy in the build folder, made
before the patch of ``eco/`` landed (run ring_stop_a1-02 uses the patch). The hold figure is at the fast corner from
sign-off's slack check. After the change, NAND2, NOR2 and MUX2 spares lie up
to 34.2 um from points near the allocator.
