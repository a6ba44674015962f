ring_lane-14: straps over the band, and the scan enable tree
=============================================================

Run ring_lane-13 brought the drop to 0.733% on VDD and 0.845% on VSS, worst
in the band's bottom rows, and left 21 slews over the limit and 2 ports
without a buffer.

Cause
-----

The band's rails are fed by M5 pairs 10.8 um apart, and its bottom rows lie
7 um below the next M6 pin. The M5 pairs over the SRAMs also carry the SRAMs'
own current, so the band's bottom rows sit on the most loaded stretch of
them. Denser core straps had failed to route (run ring_lane-11) because they
took the M5 tracks of the flit pins that cross the SRAMs, but the band holds
rows and has M3 for its vertical wires.

The slews over the limit are all on the scan enable tree, at the clock
gates' SE pins and at inverters that an INVx1 drives twelve of::

  slew/func/SS: 21 pins over; worst u_delay_gate.u_cell/SE 0.3407 ns (at most 0.32)

The flow's constraints hold scan_en at 0, and the repair leaves the nets of
such a port alone unless told otherwise.

The two ports without a buffer had one in the synthesized netlist, which the
repair then merged into the logic behind it.

Fix
---

- An M5 pair is copied into the middle of each gap wider than 8.1 um between
  full-height pairs. These start at the SRAMs' top edge, so they cross the
  band only.
- An M6 pair of supply pins runs just above the SRAMs' halo (y = 47.59 to
  48.26 um), 1 um short of the west and east edges.
- The placement, clock tree and global route stages repair every net,
  those behind scan_en included (``repair_all_nets``).
- Buffers and inverters that the synthesized netlist already has at a port
  are kept from the repair, as the added port buffers are.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_lane-13
     - This run
   * - drop estimate on the global route (VDD, VSS)
     - 0.90%, 1.04%
     - 0.59%, 0.59%
   * - global route overflow (tracks)
     - 1,360
     - 1,431
   * - router violations after the route
     - 0
     - 46
   * - after the change stage
     - 0
     - 0
   * - sign-off routing, drc, lvs, grid
     - pass
     - pass
   * - drop on VDD, sign-off
     - 0.733%
     - 0.586%
   * - drop on VSS, sign-off
     - 0.845%
     - 0.591%
   * - ports without a buffer
     - 2
     - 0
   * - slew over the limit, slow corner
     - 21 pins, 0.341 ns
     - 7 pins, 0.424 ns
   * - setup and hold slack, sign-off (ns)
     - +0.052, +0.006
     - +0.039, +0.001
   * - cells, area
     - 13,529, 5,139 um2
     - 13,752, 5,146 um2

::

  drop/VDD: 0.58614 % (at most 0.75), 4.1 mV at u_memory.u_data_high (69.207, 23.352)
  drop/VSS: 0.59114 % (at most 0.75), 4.14 mV at u_memory.u_data_high (69.207, 23.736)
  port_buffers: 0 ports meet logic with no buffer or pad between
  slew/func/SS: 7 pins over; worst port_buffer_ring_in_flit_519/A 0.4242 ns (at most 0.32)

The route stopped at 46 violations with the router's note that most lie over
u_memory.u_data_high. They stood at the SRAM's upper east side (x = 80 to
90 um, y = 35 to 50 um), 13 of them on M5 beside the new band pair at
x = 82.8 um, 3 um inside the SRAM's pin edge, where its read data climbs into
the band. The change stage's first round took up 51 nets and cleared all of
them. Moving that pair 5 um from the pin edge left the cluster where it was
(run ring_lane-15), so the pair stays.

The scan enable tree now meets the limit. The slews that remain are at port
buffers that the placer put beside their logic across the lane from their
pins: ring_in_flit[519] enters at (0, 58.4) um and its buffer and its one
register stand at (96.6, 8.4) um, so the outside driver sees over 140 um of
wire. Run ring_lane-15 tried to mend them. Hold at the fast corner is
1.4 ps, on a scan path from ring_out_flit[236] to arrival_flit[460].

Sign-off ran ``--only routing,drc,lvs,grid,ir,electrical,slack`` on this run.
