tile_queues-27: class 0's head registers west of the class 1 header pair
=========================================================================

This run laid out run tile_queues-25's netlist again with the scripts of
commit ab8d3fc, on 8 threads. The detailed route ended with no violation,
and sign-off timing met setup and hold at both grades. Three slews on the
scan enable tree missed, which the change stage had not seen, so the run
was not kept. Run tile_queues-28 follows from its route.

Cause
-----

Every router violation of run tile_queues-26 lay at x = 63 to 80 um and
below y = 7.6 um, most of them at the lower edge of class 0's bank 1 low
SRAM (y = 6.5 um). Its global route read the same place as the tightest::

  [INFO GRT-9011] Tightest area (63.8, 0.0) (66.1, 2.3) um: 142% of what detailed routing can fill; 12.6% of the die is above 100%.

The south band there runs between class 0's east header SRAM (ending at
x = 48.9 um) and class 1's west header SRAM (from x = 75.3 um). It held
class 0's header logic (the 112 prefetch flops of the header bits and
their muxes), and its rows were 0.7 full after placement and 0.9 to 1.0
full at global route, when the port buffers and hold buffers came in. The
head window beside the allocator's pins (x = 72.9 to 122.3 um) is mostly
covered by the class 1 header pair, so the placer set class 0's selects,
copies and prefetch pointers in that pair's gap (x = 91 to 93.5 um). Their
nets then crossed the west SRAM of the pair on M5 and M6, together with
class 0's 56 header outputs, over the 89 pins that stand below that SRAM.

The nine slews of run tile_queues-26 were in the flow's own final report
(``rebuffer5194/A`` at 373.6 ps). The change stage's marker rounds had
rerouted those nets after its last repair, and the tile input's inverter
hangs on the port's own net, which no repair can buffer. Its hold miss
came from the port budgets' reference. With both corners loaded, the
budgets count from the register nearest the mean at either corner, which
stood 9.6 ps after the fast corner's own mean, so the flow read
``tile_inject_flit[1]`` at +7.1 ps where sign-off, with one corner, read
-0.55 ps.

A continued detailed route of the change stage's database, tried after
run tile_queues-26 in the build's trial folder and not recorded before,
went from 53 violations to between 157 and 289 and settled at 83 after
20 minutes, and wrote no database.

Change
------

- Placement (commit bd76dc6): class 0's head registers are held in the
  band between its own header pair and the class 1 pair, beside its header
  logic, and class 1's in the class 1 pair's gap and east of it.
- Global route and change stage (commits 621c9fc, 1c73a43): each input
  whose wire reaches a load near the slew limit gets a buffer at its pin,
  and one more repair of slews and hold follows the marker rounds, kept
  only if it leaves no more router violations and fewer slews.
- Change stage (commit ab8d3fc): the inputs' hold is timed 10 ps early
  through the repairs.
- Runs are pinned to 8 threads (commits 6c58766 and 34abfe6).

A trial that held the south band to 40% of its rows during global
placement, with a partial blockage, was not kept: the bus muxes left the
pins, and placement read -94.9 ps on ``ctl_inject_class[0]`` to
``inject_flit[311]``, against -14.2 ps without it.

Results
-------

Global route::

  [INFO GRT-9011] Tightest area (123.1, 147.1) (125.4, 149.3) um: 123% of what detailed routing can fill; 11.0% of the die is above 100%.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 2252. Rerouting them with the nets around the congestion, in up to 50 passes.
  [INFO GRT-9010] 3334 gcell edges exceed the adjusted capacity by 3592 tracks; all have free tracks.

The south band's overflow fell from about 1,770 tracks to 27, and no gcell
edge is short of free tracks (20 in run tile_queues-26). The detailed route
ended with no violation after about 30 seconds, and the change stage had
none to mend.

Sign-off timing on the final DEF at 1.111 ns (``signoff run
signoff/tile_queues_900.toml --only timing --out build/signoff/t-900-27``)::

  OPEN  electrical   9 of 13 items passed, 252 s
          fail slew/func/SS: 3 pins over; worst load_slew13373/A 0.4087 ns (at most 0.32), load_slew13494/A 0.3736 ns (at most 0.32)

The three pins are buffers of the scan enable tree near the north edge.
The worst sits at the end of a 39.8 fF wire from a ``BUFx3`` 27 um away,
which detours through the crowded rows there. The change stage repairs
under the scan enable's case analysis, which hides these nets. Setup and hold passed every item at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_queues-26
     - tile_queues-27
   * - flow setup at global route (ps)
     - -79.62
     - -60.61
   * - global route overflow after repair (tracks)
     - 3,118
     - 2,252
   * - router violations after the detailed route
     - 83
     - 0
   * - router violations after the change stage
     - 83
     - 0
   * - sign-off setup at SS at 1.111 ns (ns)
     - +0.0178
     - +0.0436
   * - sign-off setup at SS at 1.176 ns (ns)
     - +0.0828
     - +0.1086
   * - sign-off hold at FF (ns)
     - -0.00055
     - +0.0104
   * - slew over the limit at SS (pins), worst (ns)
     - 9, 0.3533
     - 3, 0.4087
   * - routed cells
     - 28,371
     - 31,155

The routed cells rose by 2,784, most of them hold buffers: the global
route stage's hold repair put in 1,602, against 559 in run tile_queues-26.

Failed or unchecked
-------------------

The slews of the scan enable tree failed. The sign-off timing runs were
stopped once slack and electrical had reported, so the exceptions,
constrained, clocks and sdc checks did not run on this layout. The views,
the pin check and the whole sign-off were not run.
