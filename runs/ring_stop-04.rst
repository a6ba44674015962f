ring_stop-04: eject selects in groups, on the reshaped partitions
=================================================================

The lanes (now 105.246 x 61.02 um) and tile_queues (177.012 x 151.47 um)
were placed again, and the top followed them: the die is 181.440 x
761.400 um with 10.98 um channels. The placement met timing but for 4 ps,
and the trial global route had one track of overflow, yet its timing fell
apart::

  u_allocator.ctl_eject[2] -> eject_select_2 (CKINVDCx20, 540 loads, 345 fF)
  eject_link_2_503/Y (AO21x2)   delay 907.1 ps
  u_queues/eject_flit[503]      slack -199.6 ps, TNS -13,745 ps

Each lane's eject select was one net to its 540 links along the channel.
The repair at placement judged it by the M4 and M5 estimate, found no
limit broken, and sized its driver up instead of building a tree. On the
global routes, which keep such a net on the lower layers, the far links saw
900 ps of wire.

The select now reaches the links through one buffer for every 45 of them,
each at the middle of its group and held there with the links during
global placement. No select wire then spans more than about 9 um of the
channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - One select net a lane
     - A buffer for every 45 links
   * - WNS, TNS at placement (ns)
     - -0.004, -0.004
     - -0.004, -0.009
   * - trial route overflow, total and M7
     - 1 and 1
     - 1 and 1
   * - worst slack on the trial route (ps)
     - -199.6
     - -8.9
   * - worst ``u_queues/eject_flit`` slack on the trial route (ps)
     - -199.6
     - +267.9
   * - M7 over lanes 1 to 3 (nets on 1,644 tracks)
     - 913 to 944
     - 935 to 941

Both misses that remain at placement are 4 ps: ``scan_out[9]``, whose launch
inside tile_queues takes 282 ps, and a register file traffic counter
(``traffic_count[63]``, 9 ps on the trial route).
