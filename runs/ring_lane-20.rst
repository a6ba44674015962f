ring_lane-20 to -23: four tries at the slew of far input buffers
=================================================================

Each run rebuilt the lane of run ring_lane-19 with the held scan input
buffers and one change aimed at the inputs whose buffer stands far from
the pin. None was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - ring_lane-20
     - the eco stage also relays an input whose load stands over 60 um from
       its pin
     - 255 ports relayed and 630 router violations left after the relays'
       route, stopped
   * - ring_lane-21
     - relays above 200 ps or with a load over 90 um away
     - 154 ports relayed and routed clean, but sign-off read 0.4112 ns at
       ``port_buffer_ring_in_flit_523/A``: the relay stood at the west pin
       and drove 135 um to the buffer, so the wire only moved behind a
       stronger driver
   * - ring_lane-22
     - the place stage sets every input buffer more than 40 um from a pin
       with rows beside it at the pin, before the repair
     - 369 buffers moved to the west edge, and the detailed route stopped at
       915 violations, stopped
   * - ring_lane-23
     - the place stage pulls buffers more than 80 um away to 30 um from the
       pin
     - 172 buffers moved, and the detailed route stopped at 2,163
       violations, stopped

The west edge carries 540 ring inputs beside the swap inputs, and any
scheme that stacks buffers along it crowds its tracks. Run ring_lane-24
keeps the placement of run ring_lane-18 and relays at 200 ps, below the
218 ps at which ``ring_in_flit[407]`` came out at 0.345 ns.
