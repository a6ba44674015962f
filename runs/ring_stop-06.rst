ring_stop-06: global route without the crosstalk repair
=======================================================

In ring_stop-05 the repair on the global routes added 20,196 buffers. Most
of them answered the router's repair against switching neighbours, which
sharpens the edges of every net that enters or crosses a partition and
which no limit of the specification asks for. The top's stages now turn
that repair off before they repair anything (``skip_noise_repair`` in the
router's hooks), from placement on, so that the setting is also kept in
every later database.

The comparison was made on one clock tree database, built with the lane's
routed views and a stand-in view of tile_queues written from its global
route, and routed once with the repair and once without. With the repair::

  RSZ-0037 Found 6079 long wires.
  15943 nets into or over blocks taken to need sharper edges
  RSZ-0038 Inserted 28135 buffers in 19855 nets.
  1870 pins among the hardened blocks taken to see switching neighbours

Without it, only the slew limit remains to be met::

  RSZ-0034 Found 11 slew violations.
  RSZ-0038 Inserted 18 buffers in 18 nets.

At placement the same setting cut the repair from 5,802 buffers to 953, and
the slack at placement stayed positive. The remaining setup miss of this run
is the inject valid input of tile_queues, which the stand-in view times
against an estimated tree.

.. list-table::
   :header-rows: 1

   * - Figure, after global route
     - Repair against neighbours
     - Without it
   * - buffers added by the repair
     - 28,135
     - 18
   * - cells, without taps
     - 43,493
     - 21,161
   * - setup WNS, TNS, slow (ns)
     - -0.225, -26.177
     - -0.073, -0.088
   * - overflow of the first global route, total
     - 0
     - 0

Slack is from the flow's estimate, with a stand-in view of tile_queues, so
these figures are estimates. Not checked: whether sign-off's slew check
passes at the partitions' inputs without the repair. Its limits are
Liberty's and the constraints', which the remaining repair meets.
