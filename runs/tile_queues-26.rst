tile_queues-26: the change stage on the route of run tile_queues-25
===================================================================

This run took the detailed route of run tile_queues-25 through a new
change stage (commit ae03982) and the final stage, and signed the result
off for timing at both grades. Setup now meets at 1.111 ns with 17.8 ps,
and three misses are left: 0.55 ps of hold at the fast corner, nine slews
over the limit, and 83 router violations.

Cause
-----

Run tile_queues-25 missed on three counts at sign-off. Its worst setup
path, into ``inject_head_header[2]``, kept 0.3 ps because a ``BUFx2`` of the
tree (``clkbuf_5_3__f_clk``) drove the head registers' branch at 124 ps on
the extracted wires and clocked them 43 ps after the mean. An SRAM write
data pin missed hold by 3.2 ps, after the marker rounds had moved wires
that the hold repair had aimed 4 ps past its margin. The worst slew was an
inverter 64 um from its tile input (``tile_inject_flit[616]``), which the
global route stage counts as a port buffer, and whose net it holds.

Change
------

The change stage sizes every clock buffer that drives its branch at over
100 ps to ``BUFx12f`` ahead of the branch repeaters, releases the input
port nets that reach no port buffer to the repair, gives the repair's slew
fixes a tenth of the limit in hand, and aims hold 10 ps past the margin.
A marker round that leaves more violations is taken back and tried once
more with twice the time. The log::

  eco: clkbuf_5_3__f_clk drives its branch at 124 ps, sized from BUFx2_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
  eco: clkbuf_g_class[1]_u_inject_g_bank[1]_u_memory_u_header drives its branch at 142 ps, sized from BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
  eco: 1630 input port nets without a port buffer released
  eco: round 1 took up 118 nets, 83 violations before, 153 after
  eco: round 2 took up 118 nets, 83 violations before, 106 after

Results
-------

Sign-off timing on the final DEF at 1.111 ns (``signoff run
signoff/tile_queues_900.toml --only timing --out build/signoff/t-900``)::

  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 9 pins over; worst rebuffer5194/A 0.3533 ns (at most 0.32), _24824_/A2 0.3488 ns (at most 0.32)
  OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -0.00055 ns (at least 0), tile_inject_flit[1] to g_class[0].u_inject.g_hold[0].stored[1]$_DFF_P_/D

Every item of the clocks check passes at both grades (port skew and clock
pin slew included), so it fails only on its pending row, which is removed.
Setup at SS keeps 17.8 ps at 1.111 ns and 82.8 ps at 1.176 ns, where hold
and slew miss as at the grade. The flow's final stage reads -29.4 ps of
setup, on ``ctl_inject_pop`` to ``inject_flit[269]``, and +6.2 ps of hold.

The slews over the limit are the tile input of run tile_queues-25 and the
net of class 0's ``prefetch_head[2]``. That register, an ``SDFHx1`` held in
the gap between the class 1 header SRAMs (x = 91 um), drives five loads at
x = 67 to 68 um. The inverter of the tile input was not buffered: the
flow's extraction reads its slew under the margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_queues-25
     - tile_queues-26
   * - sign-off setup at SS at 1.111 ns (ns)
     - +0.0003
     - +0.0178
   * - sign-off setup at SS at 1.176 ns (ns)
     - +0.0653
     - +0.0828
   * - sign-off hold at FF (ns)
     - -0.0032
     - -0.00055
   * - slew over the limit at SS (pins), worst (ns)
     - 10, 0.3606
     - 9, 0.3533
   * - flow setup at the final stage (ps)
     - -35.21
     - -29.41
   * - flow hold at the final stage (ps)
     - -5.05
     - +6.21
   * - router violations after the change stage
     - 58
     - 83
   * - routed cells
     - 28,371
     - 28,371

The final netlist is EQUIVALENT to the RTL (``make
equivalence-tile_queues-final``), and ``make check-floorplan-tile_queues``
passes with 51.7% at the start. The views were written (``make
views-tile_queues``, 21 minutes), and the pins stand where release 1.0 has
them::

  lef_pins: build/tile_queues/final/tile_queues.lef against flow/pins/tile_queues.pins: 2832 pins where they were, 14 left out by scan_in* scan_out*
  gds-extent: PASS build/tile_queues/final/tile_queues.gds: 37 layers, every shape inside the outline

Failed or unchecked
-------------------

Both marker rounds were taken back, so the route keeps the 83 violations
that the repairs left (73 shorts, on M5 and M6). They lie in the south
band between x = 63 and 157 um and below y = 7.4 um, where the bus wires
turn from the channels toward their pins beside the header SRAMs and the
head registers' logic stands. The next trials are a placement that keeps
the class 0 control logic and the held head registers on one side of the
class 1 header pair, port buffers for tile inputs whose first cell lies
far from the pin, and a lighter repair in the band. ``make check-floorplan`` and ``make pin-check`` for every
level were not run, since this build holds tile_queues alone, and neither
were flat timing and the top on these views.
