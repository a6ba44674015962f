tile_queues-19: input hold chains trimmed to 40 ps of setup
===========================================================

Run tile_queues-18 trimmed the hold chains of the tile inputs until each
kept 60 ps of setup, and failed the drop check by 0.02 mV. Here the change
stage's target is 40 ps (``flow/tile_queues/eco.tcl``, commit 792506b);
the stages up to the global route are those of run tile_queues-17. The
trim gave up 138 hold buffers on 62 input paths, and the layout was built
twice (``make views-tile_queues``) with the same DEF. The views are
written at six input slews with the derated checks (run ring_stop-19).

Results
-------

The flow's final timing read -27.9 ps of setup (run 17: -28.5 ps), as its
extraction does against sign-off's, and 6.3 ps of hold at the fast corner.
On the flow's final parasitics the worst tile input path kept 36.3 ps of
setup. The whole sign-off, ``signoff run signoff/tile_queues.toml
--record -j 6 --out build/signoff/tile_queues``, passed and wrote its
figures to ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.006004 ns (at least 0), tile_inject_valid[1] to g_class[1].u_inject.g_flow_control.ready_flag$_SDFF_PP0_/D
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.70314 % (at most 0.75), 4.92 mV at clkbuf_g_class_1__u_inject_g_bank_0__u_memory_u_data_low (34.641, 100.17)
          drop/VSS: 0.73371 % (at most 0.75), 5.14 mV at clkbuf_4_6__f_clk (72.63, 5.4)
  PASS  clocks       10 of 10 items passed
          0.023876 ns (at most 0.0588), g_class[1].u_inject.prefetch_head[0]$_SDFFE_PP1P_/CLK at 0.3495, mean 0.3256; 0 of 9837 port registers over
  PASS  mutants      2 of 2 items passed
  figures: ... cell_area_um2=5992.4 wire_length_um=6.4814e+05 power_mw=102.44 period_ns=1.176 setup_slack_ns=0.006004 hold_slack_ns=0.004525 ...
  SIGNOFF PASS tile_queues: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - tile_queues-17
     - tile_queues-19
   * - setup WNS at SS (ns)
     - +0.0047
     - +0.0060
   * - hold WNS at FF (ns)
     - +0.0045
     - +0.0045
   * - port skew at SS (ns), limit 0.0588
     - 0.0239
     - 0.0239
   * - IR drop, VDD and VSS
     - 0.70%, 0.73%
     - 0.70%, 0.73%
   * - routed cells
     - 32,653
     - 32,604

The final layout still has the nearest spares of each type 26.0 to
28.9 um from the middle of the south edge (96.0, 0.0), against 25 um
(``make spare-coverage-tile_queues SPARE_STAGE=final``).
