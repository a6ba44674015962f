tile_queues 13: port nets held ahead of the setup repair
========================================================

This run is run tile_queues-12 with two changes to the global route stage:
the port's copy keeps the port's net name, and the port nets are held
right behind the stage's limit repair, ahead of its setup repair, so that
no repair takes a port buffer out. It went to the views with ``make
views-tile_queues`` and was read with ``signoff run
signoff/tile_queues.toml`` and ``--only slack,electrical``, ``--only ir``
and ``--only routing,drc,lvs``, each into its own folder.

The IR check ran again and passes. The header SRAMs drop 0.47%, the data
SRAMs 0.39%, the west channel 0.68%, the north band 0.40% and the south
band 0.71%, the worst, between the class 0 and class 1 header pairs, which
no M6 pair of its own crosses. Every port has its buffer, and every slew
passes.

.. code-block:: text

   PASS  drop/VDD: 0.70943 % (at most 0.75), 4.97 mV at load_slew5006 (72.792, 4.59)
   PASS  drop/VSS: 0.71471 % (at most 0.75), 5 mV at clkbuf_0__13081_ (72.576, 4.86)
   electrical   13 of 14 items passed; fail pending/*: nothing fails under the pending row tile_queues:electrical: remove the row
   fail output_setup/func/SS: -0.020586 ns (at least 0), g_class[0].u_inject.prefetch_count[0]$_SDFF_PP0_/QN to inject_head_header[12]; 197 of 1204 endpoints miss, by 0.6911 ns in all

Setup. Holding the port nets ahead of the setup repair kept the 18 buffers
that run 12 lost, and cost 21.7 ps. The endpoints that miss are these:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - From
     - Count
     - Worst (ns)
   * - ``inject_flit``
     - ``ctl_inject_class``
     - 133
     - -0.0119
   * - ``inject_flit``
     - ``ctl_inject_pop``
     - 40
     - -0.0106
   * - ``inject_head_header``
     - prefetch counts
     - 17
     - -0.0206
   * - ``inject_head_header``
     - head pointers
     - 7
     - -0.0109

The worst head runs from the class 0 prefetch count at (91.7, 5.4) um
through the head select at x = 55 to 67 um, and then through its port's
copy, an INVx1 that stands beside the original inverter at (70.1, 3.5) um
and drives 21 um of held port net to the pin at x = 90.9 um (58 ps). The
bus runs from the select pins in the middle of the south edge up to the mux
at the class boundary and back down to its pin, and misses on bits across
both words, by 11.9 ps at most. In run 08, with eight ports bare, it missed
by 14.5 ps.

Tried and dropped. Each port's copy was set beside its pin instead of
beside the original driver, on this run's clock tree, and the global route
then read -0.115 ns and -43.90 ns, against -0.082 ns and -37.20 ns, so the
copies stay where they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 12
     - This run
   * - setup WNS, TNS at sign-off (ns)
     - -0.0446, -1.475
     - +0.0011, 0
     - -0.0206, -0.691
   * - worst inject head, inject bus (ns)
     - -0.0446, -0.0145
     - met, met
     - -0.0206, -0.0119
   * - hold WNS at sign-off (ns)
     - +0.0031
     - +0.0084
     - +0.0047
   * - ports without a buffer
     - 8
     - 18
     - 0
   * - IR drop, VDD and VSS
     - 2.90%, 2.81%
     - not run
     - 0.709%, 0.715%
   * - router violations after the change stage
     - 8
     - 0
     - 0
   * - flow WNS, TNS at the final stage (ns)
     - -0.067, -29.13
     - -0.050, -17.88
     - -0.065, -28.71
   * - cells
     - 28,668
     - 29,938
     - 29,660

Routing, DRC and LVS pass, and the router left no violation. The checks
that read as failed did so only on the pending rows of the misses that are
gone, which are now removed.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row tile_queues:routing: remove the row

The checks other than slack, electrical, IR, routing, DRC and LVS were not
run, and neither was the top against the new views. The equivalence check,
the gate-level simulation and the scan check were not run on this netlist.
