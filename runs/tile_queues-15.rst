tile_queues-15: header M6 pairs 6 um past the SRAMs
===================================================

Run tile_queues-14 dropped 0.79% on VDD and 0.83% on VSS at the class 1
header's clock buffer, 3 um west of the M6 pair that ended at the header
SRAM's edge. Each header pair now reaches 6 um past its SRAMs (commit
11ed8d4), over the clock and port buffers beside the SRAMs' pins. The
queues were rebuilt from the floorplan with ``make views-tile_queues`` and
signed off whole::

  PASS  ir           2 of 2 items passed
          drop/VDD: 0.70286 % (at most 0.75), 4.92 mV at clkbuf_g_class_1__u_inject_g_bank_0__u_memory_u_data_low (34.641, 100.17)
          drop/VSS: 0.73886 % (at most 0.75), 5.17 mV at clkbuf_4_6__f_clk (72.63, 5.4)
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1 pins over; worst clkbuf_3_3__f__13087_/A 0.3538 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.004895 ns (at least 0), tile_inject_flit[328] to g_class[0].u_inject.g_hold[1].stored[328]$_DFF_P_/D; 3 of 23212 endpoints miss, by 0.008577 ns in all
  FAIL  clocks       7 of 10 items passed
          fail port_skew/func/SS/clk: 0.12034 ns (at most 0.0588), g_class[0].u_inject.g_hold[1].stored[302]$_DFF_P_/CLK at 0.4471, mean 0.3267; 80 of 9837 port registers over
  SIGNOFF FAIL tile_queues (not signed off): 25 passed; failed: slack, clocks, electrical; open: record

The drop passes. The new placement gave the clock tree one branch behind
the gate of clock net ``_13087_`` whose routed wire slews at 0.354 ns into
the buffer ``clkbuf_3_3__f__13087_``, built for 50 ps on estimated wires.
That branch clocks 80 of the inject hold registers 120 ps after the mean,
which breaks the port skew limit, and the same registers catch the
setup miss of 4.9 ps on the tile inject inputs. The three misses have the
one cause, which the change stage has to mend on the routed tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - This run
   * - IR drop, VDD and VSS
     - 0.790% and 0.833%
     - 0.703% and 0.739%
   * - setup WNS at SS, hold WNS at FF, sign-off (ns)
     - +0.0060, +0.0045
     - -0.0049, +0.0067
   * - worst clock slew, port skew at SS (ns)
     - within the limits
     - 0.354, 0.120
   * - cell area (um2), power at TT (mW, an estimate)
     - 5,760, 102.3
     - 6,006, 102.5
