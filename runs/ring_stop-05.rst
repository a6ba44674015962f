ring_stop-05: clock tree and global route trial
===============================================

The clock tree and global route of the top were tried on the placement of
ring_stop-04, with the lane's views from its routed database and the placed
abstract of tile_queues, whose views with a clock tree do not exist yet.
The make rules of the top's later stages still read the placed abstracts,
so this run was made by hand into a scratch folder, with the same scripts
(``flow/ring_stop/clock.tcl`` and ``global_route.tcl``).

The tree builder read the lane's insertion delay (185 to 239 ps) from its
view and fed the lanes' clock pins that much ahead of the top's registers::

  tree latency 253.4 to 452.5 ps, skew 199.1 ps, largest slew at a register 489.8 ps
  report_macro_clocks: slow u_lane0/clk at 249.7, registers' mean 443.1
  report_macro_clocks: slow u_queues/clk at 414.5, registers' mean 443.1

The 490 ps slew and the early clock of tile_queues both come from its
placed view, whose clock pin carries the whole unbuffered clock net of the
block and no insertion delay. Until its routed views exist, every path into
or out of tile_queues is timed against the wrong clock.

After the tree, setup missed at three groups of paths::

  scan_out[9]                  -57.3 ps   launch in tile_queues 278 ps
  u_lane2/swap_in_north[311]   -31.4 ps   lane's clock to flit_out_south 814 ps, setup 326 ps
  u_queues/tile_inject_valid   -24.4 ps   skew -87.6 ps against tile_queues' clock pin

The swap path uses 1,140 ps of the 1,141 ps cycle inside the two lanes,
which leaves nothing for the 11 um channel between them. That budget has to
come from the lane. Hold was met at both corners after 413 hold buffers.

On the global routes the repair then added 20,196 buffers. It reported
4,705 long wires and 13,005 nets over or into blocks that need sharper
edges against switching neighbours, which no limit asks for. The same stage without
``repair_design`` kept 21,588 cells but left 133 slew violations at the
lanes' swap inputs, so the repair is needed for slew alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - setup WNS, TNS, slow (ns)
     - -0.004, -0.009
     - -0.057, -0.190
     - -0.047, -0.073
   * - hold WNS, slow and fast (ns)
     - not timed
     - +0.025, +0.009
     - +0.029, +0.012
   * - overflow, total and M7
     - 1 and 1 (trial)
     - not routed
     - 1 and 1
   * - cells, without taps
     - 20,629
     - 21,106
     - 37,032

Not run: detailed routing, extraction and any sign-off check. The functional
constraints were given ``reg_wdata[15:0]`` in place of ``reg_wdata`` for this
run, because bits 31 to 16 drive nothing and the stage check stops on them
as unconstrained endpoints once the port delays count from the tree.
