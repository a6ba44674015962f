tile_queues-08: whole sign-off run of tile_queues
=================================================

The layout of run tile_queues-06 (commit b564227) was signed off whole with
``signoff run signoff/tile_queues.toml --out build/signoff/tile_queues -j
4``. It passed 22 checks, DRC, LVS, gate-level simulation, parasitics,
clocks and coverage among them, and failed two::

  ERROR equiv        5 of 6 items passed
          error registers: 131 of 9973 registers' next states are undecided: spare_flop_0, ...
  OPEN  electrical   fail port_buffers: 8 ports meet logic with no buffer or pad between
  OPEN  slack        fail output_setup/func/SS: -0.044639 ns, prefetch_count[2] to inject_head_header[63]
  OPEN  routing      6 M4 spacings and 2 M4 shorts at 100.2 um, where the eject row abuts class 1
  FAIL  ir           drop/VDD: 2.897 % (at most 0.75) at g_class[0].u_inject.g_bank[1].u_memory.u_header
                     drop/VSS: 2.8053 % (at most 0.75)
  SIGNOFF FAIL tile_queues (not signed off): 22 passed; failed: equiv, ir; open: routing, slack, electrical, record

The equivalence item is the spare flops again, as on the lane (run
ring_lane-16), and the project's own proof of the final netlist is
equivalent (``make equivalence-tile_queues-final``). The drop is the
lane's old fault: the header SRAMs stand in the south band on the
partition grid's 10.8 um M5 pitch, with one strap pair over each, and the
worst point is the middle of a header SRAM. The lane's cure (pairs at most
3.6 um apart over the header SRAMs and an M6 pair of supply pins across
them, run ring_lane-13) was not yet applied here. Hold passes at
+0.0031 ns. The scan shift through both chains passes on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup WNS, TNS, slow corner
     - -0.0446 ns, -1.475 ns
   * - hold WNS, fast corner
     - +0.0031 ns
   * - static IR drop, VDD and VSS
     - 2.897% and 2.805%, against 0.75%
   * - cell area, die area
     - 5,644.4 um2, 28,301 um2
   * - cells, without taps and fill
     - 28,668 (13.9% SLVT)
   * - power at the typical corner
     - 100.15 mW, an estimate, since the SRAMs have typical views only
