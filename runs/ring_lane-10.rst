ring_lane-10: finer M5 straps for the IR drop
=============================================

Run ring_lane-09 failed the static IR drop at 2.63% on VDD and 2.53% on VSS
against 0.75%, worst at the header SRAM::

  drop/VDD: 2.6307 % (at most 0.75), 18.4 mV at u_memory.u_header

Cause
-----

The SRAMs block M1 to M4, so their M4 supply pins reach the M6 supply pins
only through the core's M5 straps, which are 10.8 um apart. The header SRAM
(``fakeram7_64x28``, 14.6 um wide at x = 2.5 um) is crossed by exactly one
strap pair, at x = 11.2 um. Its 2.9 mW (4 mA) runs along M4 pins 0.096 um wide
for up to 8.6 um to reach that pair. The rows just above it are fed from the
same pair and dropped about 15 mV as well.

Away from the SRAMs, the M2 rails (0.018 um) are fed only every 10.8 um. East
of the data SRAMs this alone dropped 8.1 mV (1.16%), so the header was not the
only fault.

Change
------

``partition_grid`` in ``flow/lib/power.tcl`` now reads two optional settings
from the partition's ``setup.tcl``, and a partition that sets neither, such as
tile_queues, keeps its grid as it was:

.. list-table::
   :header-rows: 1

   * - Setting
     - Lane value
     - Effect
   * - ``rail_strap_pitch``
     - 5.4 um
     - pitch of the core's M5 straps; M6 and its pins stay at 10.8 um
   * - ``sram_strap_pitch``
     - ``fakeram7_64x28`` 1.08 um
     - a macro grid for that master with M5 straps of its own, joined to
       its M4 pins and to the M6 pins that cross it

The data SRAMs keep the core straps, because the south flit pins cross them on
M5. The header's grid takes the halo only at its sides. With the halo above
it as well, the first rail above the SRAM lost its vias to the core straps.

Result
------

The lane's floorplan was rebuilt with the change. The routed database of run
ring_lane-09 then had its supply nets and supply pins replaced by the new
floorplan's, and sign-off's ``grid`` and ``ir`` checks were run on that DEF
(``--only grid,ir --out build/signoff/lane_ir``). The power is that
run's own (19.8 mW), from the workload on the routed netlist.

.. list-table::
   :header-rows: 1

   * - Net
     - ring_lane-09
     - This run
     - Worst point
   * - VDD
     - 2.63% (18.4 mV)
     - 0.50% (3.53 mV)
     - u_memory.u_header
   * - VSS
     - 2.53% (17.7 mV)
     - 0.53% (3.74 mV)
     - u_memory.u_header

::

  PASS  grid         7 of 7 items passed, 14 s
  drop/VDD: 0.504 % (at most 0.75), 3.53 mV at u_memory.u_header (9.857, 3.12)
  drop/VSS: 0.53486 % (at most 0.75), 3.74 mV at u_memory.u_header (9.857, 2.736)

The worst standard cells, above the low data SRAM, now drop 2.8 mV on VDD and
3.2 mV on VSS. The ``ir`` check still reports a failure
because the pending row for it no longer matches a fault, and the row can be
removed.

``make floorplan-ring_lane``, ``make check-floorplan-ring_lane`` (0 failed)
and ``make place-ring_lane`` pass, the placement with a WNS of 0.00 ns. The
early sign-off on the placed DEF (``--early``) gives SIGNOFF PARTIAL with every
check that it runs passed.

Not checked
-----------

The lane was not routed again, so routing, DRC and LVS with the new grid are
unknown. The DEF used above keeps run ring_lane-09's signal wires, which may
cross the new straps. The new M5 straps take about a third of the M5 tracks
over the header SRAM and twice as many as before in the core. The header's
straps also reach the south edge, so each supply net gets 13 or 14 small M5
pin shapes there beside its M6 pins. The last VSS strap over the header lies
past the end of its pins and gets no M4 vias (8 warnings ``PDN-0110``).
