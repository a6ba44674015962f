ring_lane-17: relays at the far ring-in pins
=============================================

Run ring_lane-14 left seven slews over the limit at the slow corner, four at
the typical and fast corners, in both modes::

  slew/func/SS: 7 pins over; worst port_buffer_ring_in_flit_519/A 0.4242 ns (at most 0.32)

Cause
-----

Every one of them is at the input of a ring-in port buffer that the placer
set beside its register, across the lane from its pin. ring_in_flit[519]
enters at x = 0 and its buffer stands at x = 96.6 um, so the outside driver
(BUFx4 and 4 fF, the specification's port load) drives the whole width of
the lane. Moving the buffers back to their pins before the route fixed the
slews but stalled the detailed route (run ring_lane-15).

Fix
---

The change stage now relays the slow ports on the routed database. After
extraction it takes every input port whose loads see a slew over 0.25 ns,
inserts a BUFx6f beside the pin, named ``port_relay_<port>`` on a net
``port_relay_net_<port>``, and keeps it from the repair. Every other cell is
locked while the relays are legalized, so that only the relays move (5.6 um at
most). The wires of the port nets are taken up, and the global and detailed
routes are run again on them alone. The stage's repair round and its rounds
on the nets at violations follow as before.

The threshold lies below the limit because the flow's extraction reads these
slews about 5% above sign-off (0.446 against 0.424 ns on ring_in_flit[519]),
and a relay on a port just under the limit costs little. It took 19 ports,
all of them ring_in_flit bits from 394 to 539. The placement, the outline and the pins are those
of run ring_lane-14.

Result
------

Sign-off ran ``--only electrical,slack,routing,drc,lvs`` on this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_lane-14
     - This run
   * - input ports relayed
     - 0
     - 19
   * - slew over the limit, slow corner
     - 7 pins, 0.424 ns
     - 0 pins, 0.318 ns
   * - slew over the limit, typical corner
     - 4 pins, 0.400 ns
     - 0 pins, 0.281 ns
   * - slew over the limit, fast corner
     - 4 pins, 0.387 ns
     - 0 pins, 0.275 ns
   * - router violations after the change stage
     - 0
     - 0
   * - setup slack, sign-off (ns)
     - +0.039
     - +0.039
   * - hold slack at the fast corner, sign-off (ns)
     - +0.0014
     - +0.0055
   * - cells, SLVT share
     - 13,752, 2.6%
     - 13,781, 2.8%
   * - design area (um2)
     - 5,146
     - 5,150

::

  PASS  routing      6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  slew/func/SS: 0 pins over; worst _12636_/A 0.3175 ns (at most 0.32)
  slew/func/TT: 0 pins over; worst port_buffer_ring_in_flit_522/A 0.2809 ns (at most 0.32)
  figures: wire_length_um=2.4888e+05 period_ns=1.176 setup_slack_ns=0.038668 hold_slack_ns=0.005502

The route after the relays left one violation, which the repair round's
route cleared, so the rounds on violating nets had nothing to do. Unlike run
ring_lane-14, that repair round was kept. It added six slew buffers, resized
one cell and added four hold buffers, which raised the fast corner's hold from
3.1 to 6.2 ps in the flow's own timing. The electrical check failed only
because the pending row for these slews no longer matched anything, and that
row is removed.

The relayed nets still carry a long wire from the relay to the port buffer,
whose resistance sets the far-end slew (0.281 ns at ring_in_flit[522] at the
typical corner). The worst slew at the slow corner is now elsewhere. The
router took the net of flit_out_north[429] round the relayed wires, from 46 to
91 um, and the BUFx2 that it feeds at (88.8, 26.5) um sees 0.3175 ns, 2.5 ps
under the limit. A later change on the lane can move that net.

Not checked
-----------

Only the five checks above ran. IR drop, the grid, antennas, gate-level
simulation, equivalence, placement and the frozen and clock checks were not
run on this database. The deck ran on 36 of the die's 77 windows. The top was
not rebuilt on the new views, whose pins are unchanged but whose arcs from
the 19 relayed ports now pass through two buffers.
