ring_stop-36: synthesis aims the allocator at 960 ps (not kept)
===============================================================

Run ring_stop-35 missed 1.111 ns by 35 ps on lane 3's arrival header into
the allocator's pop count, a path that synthesis had estimated with 2 ps to
spare. This trial added to the top's synthesis constraints a maximum delay
of 960 ps into every allocator register, on the layout inputs of run
ring_stop-35.

Synthesis estimated the worst allocator path about 150 ps faster, for 110
more cells (4,757 against 4,647)::

  before: Path from u_lane1/arrival_header[21] to u_allocator.pops_pending[1]$_SDFF_PP0_/D: starts at 223.859, arrives at 1054.267, is needed at 1055.952, slack 1.685
  after:  Path from u_allocator.g_buffer[0].g_north.u_north_reservation.held$_SDFFE_PP0P_/QN to u_allocator.pops_pending[2]$_SDFF_PP0_/D: starts at 0.000, arrives at 896.149, is needed at 904.197, slack 8.048

The layout came out worse. Sign-off timing at 1.111 ns::

  fail setup/func/SS: -0.047795 ns (at least 0), u_allocator.g_buffer[0].u_occupancy.head_count[0]$_SDFF_PP0_/QN to u_allocator.ctl_inject_pop$_SDFF_PP0_/D; 5 of 11012 endpoints miss, by 0.09804 ns in all
  fail output_setup/func/SS: -0.03935 ns (at least 0), u_lane3/scan_out[0] to scan_out[3]; 8 of 2765 endpoints miss, by 0.157 ns in all

The new worst path lies inside the allocator, and its capturing register
is clocked 67 ps before the launching one. The lanes' outputs to the ring
ports lost about 40 ps to the same shift of the top's clock tree, which
counts the port budgets from the mean of the top's registers. The misses
at 1.111 ns therefore follow how the tree builder balances the allocator's
registers against each other and against the lanes' clock trunk, more than
the allocator's logic depth. That is the next work at this grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_stop-35
     - ring_stop-36
   * - flow setup at the final stage, 1.111 ns (ps)
     - -62.9
     - -95.6
   * - sign-off setup at SS, 1.111 ns (ns)
     - -0.0354
     - -0.0478
   * - sign-off output setup at SS, 1.111 ns (ns)
     - -0.0048
     - -0.0394
   * - routed cells
     - 18,128
     - 19,682

The constraint was taken back and the layout of run ring_stop-35 restored
from the build cache. A1 was not derived on this layout, and the timing run
was stopped after its slack check.
