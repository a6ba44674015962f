tile_queues-25: inverted flit storage and a kept inject head, at release 1.0's width
==================================================================================

Run tile_queues-24 built the grade's netlist on release 1.0's outline
(186.246 by 151.470 um) and started at 53.5% of the free area, over the
53% that ``make check-floorplan`` allows. This run took the start back
inside the bound with an RTL change that keeps every port's cycle
behaviour, kept the pops at the last gate of the inject bus mux, and moved
the head registers next to the allocator's pins. It reached sign-off
timing at both grades with three misses left, and was not kept as the
candidate (run tile_queues-26 follows from its route).

Cause
-----

Synthesis at the grade's constraints gave 4,816.9 um2 of scan cells. Built
with the inject selects at their budget, the same RTL came to 4,727.0 um2
(52.5%), and for area alone to 4,692.2 um2 (52.1%), so most of the excess
is the form of the inject bus mux. Timed 100 ps late, the pops meet only
its last gate (an ``OAI22`` on each bit), which costs 421 um2 for the 540
bits against 314 um2 for the merged form, where the pops enter the first of
three gates and miss by about 55 ps after layout (run tile_queues-23).

The flops of the kit have only an inverted output. A flit passes two of
them, the hold entry and the prefetch entry, with true data at the SRAM
pins between them, so every bit paid an inverter ahead of the write data
(1,687 ``INVx1``) and another behind the eject head mux (540), and the
head muxes were built from inverted data. A kept head net with the pops at
its last gate, on that polarity, still came to 53.0% for area alone.

Change
------

- RTL (commit 66312fb): the banks and the prefetch entries of
  ``tile_queue`` hold every flit inverted, so each flop stage hands on the
  polarity that the next one stores, and ``inject_head_flit`` in
  ``tile_queues`` is a kept net, so the pops meet only the last gate
  (``AO22``) of the inject bus mux.
- RTL (commit 831db28): the oldest header takes a copy of the oldest
  select of its own (``g_header_select.copy``), four flops a class. With
  the shared select, the header path ran 65.8 um of wire for 5.9 um
  between register and pin at global route, through the 540-bit mux's
  select tree.
- Placement (commit 2d2d621): the head selects, their copies and the head
  valid bits are held in the south band with the prefetch counts.

Synthesis at the grade's constraints::

  Note: [FLOW-040] 17947 cells, 9870 of them registers, area 22595.6; the clock of 1111 ps is missed by 18 ps
  floorplan: 186.246 x 151.470 um, scan cells 4654.7 um2, SRAMs 19199.9 um2, utilization 0.517

The function checks (``--only lock,design,bench,coverage,mutants``) pass on
both RTL changes, with four survivors within the bars: the three of run
tile_queues-22 and a header bit of the second prefetch entry inverted in
``head_header``.

Two trials on the clock tree were not kept. Hanging the head registers
two levels up the tree put them 64 to 127 ps ahead of the mean with clock
pin slews up to 112 ps, and a buffer of their own fed from there put them
50 ps after it at 73 ps of slew. Global route read -88.3 and -125.8 ps
with them, against -79.6 ps without.

Results
-------

The flow's figures by stage, setup at the slow corner and hold at the fast
one, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Router violations
   * - placement
     - 0
     -
     -
   * - clock tree
     - +10.18
     - +7.57
     -
   * - global route
     - -79.62
     - +4.36
     -
   * - detailed route
     - -35.37
     - -0.58
     - 83
   * - final
     - -35.21
     - -5.05
     - 58

Sign-off timing on the final DEF at 1.111 ns (``--out build/signoff/t-900``)::

  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 10 pins over; worst rebuffer5194/A 0.3606 ns (at most 0.32), _24824_/A2 0.3585 ns (at most 0.32)
  OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -0.003187 ns (at least 0), g_class[1].u_inject.g_hold[1].stored[22]$_DFF_P_/QN to g_class[1].u_inject.g_bank[1].u_memory.u_header/wd_in[22]

The worst setup path at SS keeps 0.3 ps, from
``g_class[0].u_inject.g_header_select.copy[2]`` to
``inject_head_header[2]``. Its register is clocked 43 ps after the mean,
behind a ``BUFx2`` of the tree that drives its branch at 116 ps of slew.
At 1.176 ns setup keeps 65.3 ps, with the same hold and slew misses.

``rebuffer5194`` is an inverter 64 um from its pin
(``tile_inject_flit[616]``), the first cell of that tile input. The global
route stage counts an inverter as a port buffer, so the input got none, and
its net is held from then on.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_queues-24
     - tile_queues-25
   * - scan cells at the start (um2)
     - 4,816.8
     - 4,654.7
   * - start utilization (bound 51.5 to 53%)
     - 53.5%
     - 51.7%
   * - synthesized cells
     - 20,271
     - 17,947
   * - flow setup at global route (ps)
     - -181.36
     - -79.62
   * - flow setup at the final stage (ps)
     - -127.52
     - -35.21
   * - sign-off setup at SS at 1.111 ns (ns)
     - -0.0769
     - +0.0003
   * - sign-off setup at SS at 1.176 ns (ns)
     - -0.0119
     - +0.0653
   * - sign-off hold at FF (ns)
     - +0.0035
     - -0.0032
   * - slew over the limit at SS (pins)
     - 4
     - 10
   * - router violations after the change stage
     - 16
     - 58
   * - routed cells
     - 34,073
     - 28,371

Failed or unchecked
-------------------

Every router violation lies in the south band between x = 60 and 80 um,
on M5 and M6, where the low word's bus wires turn toward their pins
between the two header pairs. Of the three marker rounds the third was
taken back (58 to 111). The old RTL was not proved equal to the new one:
the banks' write data differs at the SRAM pins, which the equivalence
checker compares, so the port behaviour rests on the function checks.
The final netlist is EQUIVALENT to the new RTL (``make
equivalence-tile_queues-final``), and every item of the clocks check
passes, so that check fails only on its pending row. The views and the pin
check were not run on this layout.
