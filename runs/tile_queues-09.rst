tile_queues 09: header straps, rows apart, head registers, port copies
======================================================================

Run tile_queues-08 failed four checks on the layout of run 06. This run
changed the floorplan, placement and global route stages together, took the
block to the views with ``make views-tile_queues`` and read it with
``signoff run signoff/tile_queues.toml --only slack,electrical`` and
``--only ir``, each into its own folder.

IR drop. Each header SRAM draws 4.19 mA on each rail, and on the partition
grid one M5 pair crossed it, fed from the M6 pair at its foot. Its M4 pins
carried the current up to 9 um and the strap carried all of it up the
SRAM. Each header SRAM now has five M5 pairs of its own, 2.9 um apart, and
each header pair an M6 pair of supply pins at y = 3.33 um. The floorplan
page gives the derivation. The headers fell from 2.90% to 0.47%, and the
drop that the headers had hidden came out: 1.36% at the west edge of the
west channel, where the rails ran 9 um to the nearest M5 pair, and 1.3% in
the north band, 6 to 10 um above the last M6 pair. These cells read 1.33%
and 1.31% in run 08 as well.

Rows. The eject row stands 0.096 um above class 1 instead of abutting it,
and the router left no violation at that boundary. The new header straps
stood off the M5 tracks, however, so a south pin on the first free track
came 0.044 um from a strap. The route left 12 violations (11 M5 spacings
and one V5 cut spacing), all at south pins beside those straps, and the
change stage could not mend them.

Inject heads. The class 1 prefetch count stood at (57.0, 62.1) um and its
select ran 110 um to the head mux in the south band. The prefetch counts
and head pointers are now held in the south band within 15 um of the
allocator's pins. The inverter at each head port also fed the inject bus
mux of the header bits, so each output whose buffer or inverter also feeds
logic gets a copy of its own (58 outputs). The heads went from -44.6 ps to
-2.3 ps at sign-off.

Bit 21. The top saw ``u_queues/inject_flit[21]`` about 300 ps late (run
ring_stop-11). The header bits of the inject bus are taken behind the head
select, from the inverter that drove the head port, and their pins lie at
the west end of the edge, 107 um from that inverter. In the block's own
timing bit 21 left 797 ps after the clock edge (fall), but the timing view
of run 08 gave 1,086 ps at its smallest load. With 92 fF on the head port
that shares the inverter (``inject_head_header[77]``), the flow's timing
gave 988 ps, so the view charges the bus bit for the head port's load.
With the copies, the view gives bit 21 766 ps, and no header bit more than
the data bits (798 and 800 ps).

Port buffers. Every port net is held once the global route's repairs are
done, and sign-off found no bare port. Two tile inputs whose held nets ran
to their hold buffers were left at 0.441 and 0.415 ns of slew, against
0.32 ns, because the repairs on the routed layout may not touch a held net.

Library. ``attach_macro_clocks`` and ``tree_leaves`` in the library take a
``through_gates`` argument, and tile_queues calls them with it instead of
defining its own. The lane calls them without it. The lane's clock stage,
rerun with these procedures on the lane's placed database of the main
build, wrote a DEF identical to that build's (sha256 fefd2ebb...).
``count_markers`` moved into ``flow/lib/markers.tcl``, an input of the
change stage only.

Tried and taken back. The inject select budget was lowered from 300 to
240 ps in the constraints, from the top's flat path (see below). The
constraints are an input of synthesis, so the netlist was synthesized again
and the floorplan derived a width of 186.246 um, off the locked outline.
The change was taken back before placement.

.. code-block:: text

   fail output_setup/func/SS: -0.014947 ns (at least 0), ctl_inject_class[1] to inject_flit[142]; 154 of 1204 endpoints miss, by 0.7776 ns in all
   fail slew/func/SS: 3 pins over; worst hold12792/A 0.4408 ns (at most 0.32)
   fail drop/VDD: 1.3599 % (at most 0.75), 9.52 mV at clkbuf_g_class_1__u_inject_g_bank_0__u_memory_u_data_low (34.641, 100.17)
   fail drop/VSS: 1.324 % (at most 0.75), 9.27 mV at clkbuf_leaf_3_clk (100.116, 147.96)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - This run
   * - setup WNS, TNS at sign-off (ns)
     - -0.0446, -1.475
     - -0.0149, -0.778
   * - endpoints missing setup
     - 254
     - 154 (153 on the inject bus)
   * - worst inject head (ns)
     - -0.0446
     - -0.0023
   * - hold WNS at sign-off (ns)
     - +0.0031
     - +0.0065
   * - ports without a buffer
     - 8
     - 0
   * - IR drop, VDD and VSS
     - 2.90%, 2.81%
     - 1.36%, 1.32%
   * - header SRAMs' drop
     - 2.11% to 2.90%
     - 0.47%
   * - global route overflow (tracks)
     - 1,323
     - 2,250
   * - router violations after the change stage
     - 8
     - 11
   * - flow WNS, TNS at global route (ns)
     - -0.093, -39.67
     - -0.109, -34.87
   * - cells
     - 28,668
     - 30,106

The inject bus misses on 153 bits spread over both words, by up to 15 ps.
Every path starts at ``ctl_inject_pop`` or ``ctl_inject_class``, crosses
from the pins 53 um up to the class boundary, where the mux joins both
classes' prefetch registers, and comes back down to the south pins. In run
ring_stop-11 the top delivers ``ctl_inject_pop`` 133 ps and
``ctl_inject_class`` 63 to 67 ps after the queues' mean clock, against the
300 ps that the budget gives it.

Only the slack, electrical and IR checks were run. Routing, DRC, LVS and the
other checks were not, and neither was the top against the new views.
