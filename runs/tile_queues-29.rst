tile_queues-29: an M5 strap pair at each end of the west channel's rows
=======================================================================

This run laid out run tile_queues-25's netlist again from the floorplan,
with the scripts of commit 6fb830b, on 8 threads. It adds a pair of M5
supply straps at each end of the west channel's rows, which took the
supply drop from 1.02% to 0.47%. The route holds no violation, and setup,
hold and the electrical limits pass at sign-off at both grades. It is the
candidate of release 1.1 for tile_queues.

Cause
-----

The whole sign-off of run tile_queues-28 read 1.02% of drop on VSS and
0.81% on VDD against 0.75%, on the buffers at the south-east corner of the
west channel and at its row at y = 100.17 um. The channel's rows run from
x = 34.33 to 58.79 um, between the SRAMs' keep-outs. The core straps stand
5.376 um apart, so the first pair lies 3.5 um inside the west end of those
rows and the last pair 4.5 um inside the east end, where the rails are fed
from one side only. The east channel's rows end 1.8 and 0.8 um from their
straps. Moving the core straps would have moved the pins, because the
tracks free for pins at the edges follow the straps that reach them.

Change
------

The floorplan copies the nearest core strap pair, with its vias and pads,
to within 0.5 um of each end of a channel's rows where the rows run more
than 3 um past the last pair (commit 6fb830b). The copies span the SRAM
rows' height and stop short of the band rows, so that no pin's track
changes. The floorplan log::

  floorplan: VSS M5 strap at 34.908 um by the west end of rows that ran 3.54 um past the core straps, 1058 shapes
  floorplan: VDD M5 strap at 35.100 um by the west end of rows that ran 3.54 um past the core straps, 1058 shapes
  floorplan: VSS M5 strap at 57.996 um by the east end of rows that ran 4.48 um past the core straps, 1058 shapes
  floorplan: VDD M5 strap at 58.188 um by the east end of rows that ran 4.48 um past the core straps, 1062 shapes

Every pin of the new floorplan stands where that of run tile_queues-28
stood. The new grid moves every later stage, so the layout was placed,
built and routed again.

Results
-------

Global route::

  [INFO GRT-9011] Tightest area (123.1, 145.9) (125.4, 148.2) um: 121% of what detailed routing can fill; 11.8% of the die is above 100%.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 1947. Rerouting them with the nets around the congestion, in up to 50 passes.

The flow read -123.5 ps at global route on one tile input,
``tile_inject_flit[655]``, whose estimated wire the detailed route did not
bear out: the route stage read -10.3 ps, on ``ctl_inject_class[1]`` to
``inject_flit[420]``. The detailed route ended with no violation, and the
change stage found no slew over the limit and had nothing to repair::

  eco: 0 router violations left
  eco: 0 slews over the limit and 5.9 ps of hold after the marker rounds

The hold figure there is read with the inputs timed 10 ps early. Supply
drop on the final layout (``signoff run signoff/tile_queues.toml --only
power,ir --out build/signoff/ir-850-29``)::

  PASS  ir           2 of 2 items passed, 317 s
  drop/VDD: 0.47343 % (at most 0.75), 3.31 mV at g_class[1].u_inject.g_bank[0].u_memory.u_header (82.595, 3.12)
  drop/VSS: 0.47357 % (at most 0.75), 3.31 mV at g_class[1].u_inject.g_bank[0].u_memory.u_header (82.595, 2.736)

Sign-off timing (``--only timing``, ``--out build/signoff/t-900-29`` and
``t-850-29``) passed all eight checks at both grades. Setup keeps 41.2 ps at
1.111 ns, on ``g_class[0].u_inject.g_header_select.copy[3]`` to
``inject_head_header[7]``, and 106.2 ps at 1.176 ns. Hold keeps 7.9 ps at
the fast corner, and the worst slew is 0.268 ns against 0.32.

The whole sign-off at each grade (``signoff run signoff/tile_queues.toml
--out build/signoff/tile_queues`` and the same with
``tile_queues_900.toml``, one after the other)::

  SIGNOFF OPEN tile_queues (not signed off): 27 passed; open: gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tile_queues_900 (not signed off): 27 passed; open: gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes at both grades, routing, drc, lvs, equiv, grid,
ir, bench, coverage and mutants among them. The drop at 900 MHz is 0.50%
on each rail against 1.0%, and power reads 101.97 mW at 850 MHz and
107.67 mW at 900 MHz. Gate-level simulation fails from the all-ones start
alone, as in run tile_queues-28. The record check fails on the figures of
release 1.0 that ``runs/signoff.csv`` holds (``cell_area_um2`` 5704.9
against 5992.4 at 850 MHz), and the 900 MHz configuration has no row there
yet. Since gatesim does not pass, the figures were not recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_queues-26
     - tile_queues-28
     - tile_queues-29
   * - router violations
     - 83
     - 0
     - 0
   * - sign-off setup at SS at 1.111 ns (ns)
     - +0.0178
     - +0.0442
     - +0.0412
   * - sign-off setup at SS at 1.176 ns (ns)
     - +0.0828
     - +0.1092
     - +0.1062
   * - sign-off hold at FF (ns)
     - -0.00055
     - +0.0105
     - +0.0079
   * - slew over the limit at SS (pins), worst (ns)
     - 9, 0.3533
     - 0, 0.277
     - 0, 0.268
   * - supply drop at 850 MHz, VSS and VDD
     -
     - 1.02%, 0.81%
     - 0.47%, 0.47%
   * - global route overflow after repair (tracks)
     - 3,118
     - 2,252
     - 1,947
   * - routed cells
     - 28,371
     - 31,173
     - 29,008
   * - SLVT share of the cells
     - 11.8%
     - 10.1%
     - 8.9%

The starting utilization is 51.7% and the placed one 57.9% (``make
check-floorplan-tile_queues``, every item passes). The final netlist is
EQUIVALENT to the RTL (``make equivalence-tile_queues-final``). The views
were written (``make views-tile_queues``), the pins stand where release 1.0
has them (``make pin-check-tile_queues``: 2832 pins where they were, 14
left out by ``scan_in*`` and ``scan_out*``), and every shape of the GDS
lies inside the outline (``make gds-extent-tile_queues``).

Whole sign-off on the repaired register bridge
----------------------------------------------

Once the register bridge's mend (``reg_ack`` masked by the register reset)
was merged, the same layout was signed off whole from the main build
folder, at both grades, with ``--record`` (``signoff run
signoff/tile_queues.toml`` and ``tile_queues_900.toml``)::

  SIGNOFF PASS tile_queues: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tile_queues_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +0.1062 ns at 1.176 ns and +0.0412 ns at 1.111 ns, hold +0.0079
ns, power 101.97 mW and 107.67 mW, and gatesim passes from the all-ones
start. The figures are in ``runs/signoff.csv``. Four mutants survive (28 of
30 and 18 of 20, above the limits): numbers 27 and 29 in class 0's inject
head, 102 in class 1's hold register and 105 in the eject queue's bypass.

Failed or unchecked
-------------------

In this run's own folder, gate-level simulation from the all-ones start
failed at both grades in the top's register bridge, before its mend was
merged. The top built on this layout is run ring_stop-35. The four
surviving mutants have no test that catches them yet. The SRAM views are typical only, so the slack and drop figures that
rest on them are estimates.
