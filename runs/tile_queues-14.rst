tile_queues-14: inject selects at 240 ps, and a whole sign-off run
=================================================================

Run tile_queues-13 missed setup by 20.6 ps, and its bus paths by 11.9 ps,
because each bus bit has 301 ps to go from the select pins up to the class
mux at the class boundary and back down to its south pin. The top of run
ring_stop-11 delivered ``ctl_inject_pop`` 133 ps and ``ctl_inject_class``
63 to 67 ps after the queues' mean clock, against the 300 ps that the
selects' budget gave the top. The budget was derived again as a top
register and 180 ps of wire (240 ps, the specification's section on timing
budgets), which gives the mux and its select tree 60 ps more, while
``rst`` and ``eject_write`` keep 300 ps.

The constraints are an input of synthesis, so the queues were synthesized
again, with 4,681.9 um2 of scan cells against 4,728.8. Held at the frozen
width, that started at 51.4% utilization against 52%, so the floorplan
takes the derived width of 186.246 um (28,211 um2, within the locked
28,310 um2), and the top holds its frozen width. The build also carries the
spare flops on the clock port's net and the held scan input buffers
(commits 13b223c and 9164c7d). It was made with ``make views-tile_queues``
at commit 3e92dac and signed off whole with ``signoff run
signoff/tile_queues.toml --out build/signoff/tile_queues -j 4``::

  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.78986 % (at most 0.75), 5.53 mV at clkbuf_g_class_1__u_inject_g_bank_0__u_memory_u_header (72.603, 5.13)
          fail drop/VSS: 0.833 % (at most 0.75), 5.83 mV at clkbuf_g_class_1__u_inject_g_bank_0__u_memory_u_header (72.603, 5.4)
  SIGNOFF FAIL tile_queues (not signed off): 27 passed; failed: ir; open: record

Equivalence now passes: every spare flop is clocked from the clock port's
net, where its next state is decided. Routing, DRC, LVS, gate-level
simulation, mutants and coverage pass. The flow's own timing read -34 ps
after the change stage, against +6.0 ps at sign-off.

The drop is worst at the class 1 header's clock buffer, 3 um west of the
M6 pair that ends at the header SRAM's edge, in the south band between the
class 0 and class 1 header pairs. Run tile_queues-15 lets each header pair
reach 6 um past its SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - This run
   * - setup WNS at SS, sign-off (ns)
     - -0.0206
     - +0.0060
   * - hold WNS at FF, sign-off (ns)
     - +0.0047
     - +0.0045
   * - IR drop, VDD and VSS
     - 0.709% and 0.715%
     - 0.790% and 0.833%
   * - die (um), area (um2)
     - 186.840 x 151.470, 28,301
     - 186.246 x 151.470, 28,211
   * - cell area (um2), power at TT (mW, an estimate)
     - 5,644 (run 08), 100.2 (run 08)
     - 5,760, 102.3
