ring_lane-01: SRAM clocks on the register leaves
=================================================

The first clock tree stage took the three SRAMs' clock pins off the net,
built the tree on the 2,725 registers and then connected each SRAM clock pin
to the leaf net of its nearest register. The tree itself was balanced (219.5
to 225.6 ps at the slow corner, 6 ps of skew), but the registers that shared a
leaf with an SRAM were clocked about 100 ps late::

  report_macro... arrival_valid$_DFF_P_/CLK 321.5 (mean of the registers 225)
  worst path    arrival_valid$_DFF_P_/CLK to arrival_valid, slack -35.8 ps
  hold          u_memory.u_header/we_in, slack -172 ps
  RSZ-0508      hold repair stopped after 1,958 buffers

The SRAM clock pin is 25 fF, which is more than the rest of a leaf, so the
leaf buffer slowed down and with it the arrival flags and ``ring_out_valid``,
which sit beside the SRAMs. The late SRAMs also made hold into every SRAM
input worse by the same amount.

The fix gives each SRAM a clock buffer of its own, fed from the net above the
chosen leaf, so that the SRAM is clocked at the level of that leaf and the
leaf keeps its load. Run ring_lane-02 tried a feed one level higher still.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (SRAMs on leaves)
     - After (own buffer, ring_lane-03)
   * - setup WNS, slow (ns)
     - -0.036
     - +0.019
   * - hold WNS, fast (ns)
     - -0.172
     - +0.005
   * - hold buffers
     - 1,958, stopped
     - 2,501

The figures come from the clock tree stage (``flow/ring_lane/clock.tcl``) on estimated wires.
Nothing was routed in this run.
