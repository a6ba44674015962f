ring_lane-02: SRAMs clocked a tree stage early
==============================================

To save hold buffers, each SRAM's own clock buffer was fed from two levels
above its leaf, so that the SRAM would be clocked one stage before the
registers. Instead the SRAMs came out late and the tree lost its balance::

  report_macro_clocks: slow u_memory.u_data_high/clk at 277.9, registers' mean 215.5
  clkbuf_1_0_0_clk/Y (BUFx2_ASAP7_75t_R)  slew 137.1  delay 102.5
  worst path  arrival_valid$_DFF_P_/CLK to arrival_valid, slack -16.7 ps

The net two levels up is driven by a small balancing buffer (BUFx2), and
the three SRAM buffers at the SRAMs' edges added their pins and about 30 um
of wire to it. Its slew went to 137 ps, which delayed both the SRAMs and
every register below it.

Freeing the hold delay cells (``HB*``, which the platform bars with ``*xp*``)
for hold repair alone brought the hold buffers from over 5,000 (stopped at
the limit) to 2,883 with hold met, so that stays.

The next run fed the SRAM buffers at the level of the leaf and evened the
tree out again with the SRAMs on it (``repair_clock_tree -max_skew``). The
SRAMs then sit 10 to 36 ps after the registers' mean, and no leaf is slow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two levels up
     - Leaf level, tree evened out
   * - latest register (ps, slow)
     - 317
     - 240
   * - setup WNS, slow (ns)
     - -0.017
     - +0.019
   * - cells after hold repair
     - 12,331
     - 11,843
