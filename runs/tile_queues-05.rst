tile_queues 05: SRAM clocks among gated registers, first route to GDS
=====================================================================

The placement with the fourth prefetch entry (spares-01) was taken through
the clock tree and global route as committed, and then, with the changes
below, through the detailed route, the change stage, fill and the views
(``make views-tile_queues``). Sign-off was read with ``signoff run
signoff/tile_queues.toml --only slack,electrical``.

SRAM clocks. The library's walk down the tree stops at a clock gate and
counts the net into the gate as a leaf. Most registers of this block sit
behind the hold and prefetch gates, so an SRAM whose nearest registers are
gated was fed two levels above the net into their gate, near the root. The
SRAMs then spread over 224 ps at the slow corner, and the tree repair that
follows them was taken back:

.. code-block:: text

   report_macro_clocks: slow u_eject.g_bank[1].u_memory.u_data_low/clk at 249.5, registers' mean 434.7
   report_macro_clocks: slow u_eject.g_bank[0].u_memory.u_data_low/clk at 473.7, registers' mean 434.7

The tree's balancing round was taken back at a skew of 241.7 ps, with a
setup slack of -494.6 ps and a hold slack of -501.5 ps.

The clock stage now walks through the clock gates to the leaves of the
gated registers, takes only registers as sinks, climbs through a gate's
clock pin rather than its last input, and steps over any gate above the
feed, so that the SRAMs stay on the free clock. Every SRAM now sits 72 to
132 ps ahead of the registers' mean at the slow corner, and the stage ends
with 846 fewer cells. The slowest output reached 264 ps at global route against the
library's 320 ps, and the constraints set no limit there, so the stages
now give the outputs a limit of 250 ps.

Routing. The route and change stages follow the lane's. The detailed
route stopped itself after 868 s with 75 violations, because the count no
longer fell. The change stage mended 11 on the standing wires, its
bounded route brought the count to 30, and three rounds of routing the
nets at the violations again took it to 20. Eight of those are between
SRAMs, not wires: the flipped class 0 row ends 0.024 um below the class 1
row, and the SRAMs' wide M4 obstructions need 0.072 um (run 06). The
stage's round of timing repair was taken back, so the extracted timing is
that of the route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
     - Cells
     - Other
   * - placement
     - -0.057
     - -12.95
     -
     - 24,856
     -
   * - tree, SRAMs as the library hangs them
     - -0.078
     - -30.14
     - +0.007
     - 29,101
     -
   * - global route, SRAMs as the library hangs them
     - -0.117
     - -47.47
     - +0.004
     - 31,458
     - 8,123 tracks of overflow after repair
   * - tree, SRAMs on the free clock
     - -0.064
     - -25.08
     - +0.006
     - 28,255
     -
   * - global route
     - -0.124
     - -44.57
     - +0.006
     - 29,479
     - 9,146 tracks of overflow after repair, all within the 25% reserve
   * - detailed route, extracted
     - -0.088
     - -36.27
     - +0.006
     - 29,479
     - 75 router violations
   * - change stage and fill
     - -0.088
     - -36.38
     - +0.006
     - 29,479
     - 20 router violations, 25,017 um2, SLVT 13.8%

Sign-off reads the setup miss as 20 ps, not 88. The flow times the port
budgets from a register whose late and early arrivals it derates apart
(503 against 439 ps on the worst path), while sign-off counts both ends at
the same arrival. These fail:

.. code-block:: text

   fail output_setup/func/SS: -0.019797 ns (at least 0), ctl_inject_class[0] to inject_flit[209]; 237 of 1204 endpoints miss, by 1.443 ns in all
   fail slew/func/SS: 40 pins over; worst _29518_/A1 0.4616 ns (at most 0.32), g_class[0].u_inject.g_prefetch[3].stored[88]$_DFF_P_/D 0.4344 ns (at most 0.32)
   fail port_buffers: 199 ports meet logic with no buffer or pad between: ctl_inject_class[0], ctl_inject_class[1], ctl_inject_pop, inject_flit[101], inject_flit[109] and 194 more

Hold passes at +0.006 ns. The slews are on detoured nets that the taken
back repair left, and on the scan enable's tree, which the flow does not
repair because the constraints hold the enable at 0 (run 06). The class
select into the inject bus is the remaining setup path: it runs from the
allocator's pins in the middle of the south edge to the mux in either
channel and back to the bus pins, 211 um for a distance of 53 um on the
worst path after the tree. Nothing else was read: routing, DRC, LVS, IR
drop and the other sign-off checks were not run on this build.
