tile_queues-28: the change stage again on the route of run tile_queues-27
=========================================================================

This run took the detailed route of run tile_queues-27 through the change
stage of commit 0f6c3e8 and the final stage. Sign-off timing passed every
item at both grades. The whole sign-off at 850 MHz then failed on the
supply drop in the west channel and on gate-level simulation from the
all-ones start, so the run was not kept. Run tile_queues-29 follows with a
new grid.

Cause
-----

Run tile_queues-27 missed the slew limit on three buffers of the scan enable
tree near the north edge, up to 0.409 ns. The change stage counted and
repaired slews under the scan enable's case analysis, which hides the
tree's nets, although sign-off reads them in every mode. The worst of them
ends a 39.8 fF wire that detours through the crowded rows at the north edge.

Change
------

The change stage's last repair now counts slews with the scan enable
switching and keeps a fifth of the limit in hand, as the global route stage
does, and it repeats while it gains, up to three times. Hold is repaired
there only where it misses the margin: in run tile_queues-27 the full hold
repair padded 2,383 endpoints that met hold narrowly, with 1,416 buffers,
before the trial was taken back. The log::

  eco: 0 router violations left
  eco: 7 slews over the limit and 12.0 ps of hold after the marker rounds
  eco: repair 1 leaves 0 violations and 4 slews over the limit
  eco: repair 2 leaves 0 violations and 3 slews over the limit
  eco: repair 3 leaves 0 violations and 3 slews over the limit

The three slews left are tile outputs over the flow's own limit of 250 ps
on output ports (279.6 ps at most), within the library's 320 ps.

Results
-------

Sign-off timing on the final DEF at 1.111 ns and 1.176 ns (``--only
timing``, ``--out build/signoff/t-900-28`` and ``t-850-28``) passed every
item of slack, electrical, clocks, constrained, exceptions, corners,
parasitics and sdc. Setup keeps 44.2 ps at 1.111 ns, on
``u_eject.oldest_select[2]`` to ``tile_eject_flit[297]``, and 109.2 ps at
1.176 ns, and hold keeps 10.5 ps. The worst slew is 0.277 ns at ``load_slew13494/A``.

The whole sign-off at 850 MHz (``signoff run signoff/tile_queues.toml
--record --out build/signoff/tile_queues``)::

  FAIL  ir           0 of 2 items passed, 1174 s
          fail drop/VDD: 0.80871 % (at most 0.75), 5.66 mV at clkbuf_5_4__f_clk (57.888, 6.75)
          fail drop/VSS: 1.0189 % (at most 0.75), 7.13 mV at rebuffer9162 (58.509, 7.02)
  FAIL  gatesim      0 of 24 items passed, 1386 s
          fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR 38000 cycle 31: reg_ack high during register reset
  SIGNOFF FAIL tile_queues (not signed off): 26 passed; failed: gatesim, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them routing, drc, lvs, equiv, slack,
electrical, bench, coverage and mutants, and power read 102.64 mW. The
figures that ``--record`` wrote were taken back, since the run failed.

Every cell over the drop limit stands in the west channel's two rows at
y = 6.75 and 7.02 um, from x = 54 to 58.7 um, or in its row at
y = 100.17 um near x = 58 um. The channel's rows end at x = 58.79 um, the
SRAMs' keep-out, 4.5 um past the last core strap pair (x = 54.06 and
54.25 um), so the rails there are fed from one side only, and the corner
holds clock buffers of the SRAMs and of the register tree with port
buffers beside them. The last whole run of tile_queues (run
tile_queues-21) read 0.73%, and no whole run of release 1.1 had measured
the drop before.

Every gate-level run fails from the all-ones start alone, with the top's
``reg_ack`` still high in the register reset. The bench is the top's, with
the rest of the stop as RTL, and the lanes' whole runs fail the same way
(see ``signoff/pending``), so the cause lies in the top's register bridge
and not in this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_queues-27
     - tile_queues-28
   * - slew over the limit at SS (pins), worst (ns)
     - 3, 0.4087
     - 0 (worst 0.277)
   * - sign-off setup at SS at 1.111 ns (ns)
     - +0.0436
     - +0.0442
   * - sign-off setup at SS at 1.176 ns (ns)
     - +0.1086
     - +0.1092
   * - sign-off hold at FF (ns)
     - +0.0104
     - +0.0105
   * - router violations
     - 0
     - 0
   * - routed cells
     - 31,155
     - 31,173

Failed or unchecked
-------------------

The supply drop and gate-level simulation failed. The views were written
and the pins stand where release 1.0 has them (``make
pin-check-tile_queues``: 2832 pins where they were, 14 left out by
``scan_in*`` and ``scan_out*``), every GDS shape lies inside the outline,
and the final netlist is EQUIVALENT to the RTL. The whole sign-off at 900 MHz was not run on this layout.
