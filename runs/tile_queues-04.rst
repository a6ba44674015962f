tile_queues 04: north band
==========================

After run 03 the overflow that was left after repair at global route lay at
the north ends of both channels, on both sides of the inner SRAM columns'
pin edges. There the eject queue's outputs leave the channels for the
eject port over the inner columns, the tile port bits of the other class
cross on M6, and the eject row's write pins take every M4 track of the
channel, so M6 is the only free horizontal layer. A band of rows 4.32 um
deep was added along the north edge, which gives those wires M2 and M4 and
room for cells beside the pins. The area stays at 52%, so the block became
177.012 x 151.47 um and the channels 22.006 um.

.. code-block:: text

   trial route   Total  1754125  1145750  65.32%  10 /  7 /  5183

The global router judged 14% of the die over what detailed routing can
fill, up to 136% near (143.6, 21.7) um, with 811 tracks over 115% and no
gcell edge short of free tracks, which it rates as likely to close.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the band
     - With the band
   * - trial route overflow (tracks)
     - 13,919
     - 5,183
   * - WNS at placement (ns)
     - +0.014
     - +0.006
   * - WNS after the tree (ns)
     - +0.002
     - -0.015
   * - cells after hold repair at the tree
     - 23,937
     - 24,974
   * - overflow after repair at global route (tracks)
     - 15,254
     - 11,712
   * - gcell edges short of free tracks after repair
     - 6
     - 3
   * - WNS, TNS at global route (ns)
     - -0.126, -4.5
     - -0.098, -13.1

The band was kept for the routing. The narrower channels cost the class
select path into the inject bus about 25 ps: it is a path from port to port
whose budget is 301 ps, and it now misses by 44 ps on some 300 outputs at
global route. Its worst end is a header bit (inject_flit[13], -0.098 ns),
whose mux joins the header registers of both classes from the south band
to a pin at the west end of the edge. The route is still not clean, so the
detailed route was not started.
