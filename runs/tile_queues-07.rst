tile_queues 07: port buffers kept, port budgets as sign-off reads them (not kept)
=================================================================================

Run 06 left three misses: setup at the slow corner (-0.0446 ns, 254 of 1,204
endpoints, 1.475 ns in all, worst on the inject heads), eight ports without
a buffer, and eight router violations where the class 1 and eject rows abut.
This run started from run 06's clock tree, changed the global route and
change stages, and took each variant through the detailed route, the change
stage, fill and the views (``make views-tile_queues``). Each variant was
read with ``signoff run signoff/tile_queues.toml --only
slack,electrical,routing``.

Port buffers. The repairs on the routed layout took out the buffers of four
inputs (``ctl_inject_pop``, ``tile_eject_ready`` and both
``tile_inject_valid`` bits) and of four inject bus outputs. The global route
stage now has the repairs keep the port buffers while still sizing them, and
once its own repairs are done it marks every port buffer and inverter
dont_touch, so that the change stage leaves them in place. Buffering the 26
ports that the global route repairs had left bare only after those repairs
was tried first. The flow's worst slack at global route was then -0.186 ns,
against -0.093 ns in run 06, on a path through one of those unsized BUFx4,
so it was dropped. Holding every port buffer fixed through the repairs
passed the check too, but left 13.17 ns of negative slack at sign-off.

Inject heads. Each output whose buffer or inverter also feeds the inject bus
mux now gets a copy of that cell of its own (58 outputs). On
``inject_head_header[63]`` the INVx1 at the port then drives 4.7 fF instead
of 12 fF (26 ps against 48 ps). The heads still miss, because the repair
left the logic ahead of the port as it was. On ``inject_head_header[71]`` an
OA22x2 drives 16.7 fF at a slew of 112 ps into an OA331x1.

Port budgets. The constraints count the port budgets from one register's
clock arrival, which the flow takes late where a path starts and early where
it ends, while sign-off takes the mean at both ends. The global route stage
therefore reads every late port budget again, for its repairs, with half
that spread taken off, and then reads the constraints as written:

.. code-block:: text

   budgets: late port budgets read 24.0 ps shorter, from g_class[0].u_inject.g_prefetch[3].stored[242]$_DFF_P_/CLK

The repair ended at -0.059 ns under those budgets, and the stage reports
-0.134 ns as written. Setup repair now also goes on to every end within
reach, not the worst alone. The last variant reads the budgets in the same
way for the repair on the routed layout, which gave 474 missing endpoints
and 4.85 ns in all, against 502 and 6.40 ns, for 2.6 ps more on the worst
path.

.. list-table::
   :header-rows: 1

   * - Variant
     - Flow WNS, final (ns)
     - Flow TNS (ns)
     - Sign-off setup (ns)
     - Endpoints missing
     - Sign-off TNS (ns)
     - Sign-off hold (ns)
     - Bare ports
     - Cells
   * - run 06
     - -0.067
     - -29.13
     - -0.0446
     - 254
     - 1.475
     - +0.0031
     - 8
     - 28,668
   * - port buffers held fixed, head copies, budgets as sign-off reads them
     - -0.100
     - -41.69
     - -0.0469
     - 533
     - 13.17
     - +0.0116
     - 0
     - 29,897
   * - port buffers kept and sized, head copies, budgets as sign-off reads them
     - -0.109
     - -34.83
     - -0.0553
     - 502
     - 6.40
     - +0.0084
     - 0
     - 28,861
   * - and the same budgets for the repair on the routed layout
     - -0.111
     - -33.09
     - -0.0580
     - 474
     - 4.85
     - +0.0084
     - 0
     - 29,117

The last variant is the one committed. Sign-off reads:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   fail output_setup/func/SS: -0.057966 ns (at least 0), ctl_inject_pop to inject_flit[274]; 474 of 1204 endpoints miss, by 4.85 ns in all

Every port now has its buffer and hold passes, but setup is worse than in
run 06. The inject bus runs from ``ctl_inject_pop`` and ``ctl_inject_class``
to ``inject_flit``, with 301 ps between the 300 ps input budget, the 540 ps
output budget and the 35 ps uncertainty. The two port buffers on the worst
path take 43 ps of that. In run 06 the repairs had taken such buffers out,
and these paths were not among the worst. No variant met both the budgets of
these ports and a buffer at every port.

Abutted rows. The router violations are the same four nets in every variant,
each on the ``rd_out[0]`` pin of an eject data SRAM (for example ``_12566_``
on ``u_eject.g_bank[0].u_memory.u_data_low``). That pin lies 0.048 um above
the SRAM's lower edge. Where the eject row abuts the class 1 row, the pin is
therefore 0.048 um from the class 1 SRAM's M4 obstruction, against the 0.072
um that wide M4 needs. Where the router reaches the pin on M4 from the
channel (``_12026_`` at x = 60.17 um), the wire that overlaps the pin is
flagged against the class 1 SRAM. Where it drops a via onto the pin
(``_12566_`` at x = 33.23 um), the via's M4 pad, 0.046 um wide on a pin
0.036 um wide, also shorts the eject SRAM's obstruction and comes within
0.051 um of its VSS pin. V4 needs 0.011 um of M4 on two opposite sides of
the cut, so no via fits inside the pin. Every way into the pin breaks the
rule as the router and sign-off check it, so no routing setting, blockage or
halo can clear them. They need the eject row at least 0.096 um above the
class 1 row (the next position on the M4 grid beyond 0.072 um), which is a
change to the macro plan. Run 06 tried that and its new placement crowded
the east channel.

.. code-block:: text

   fail rules/Metal_Spacing/M4: 7 in .../routing/violations.txt: VSS and _12282_ at 153.661 100.236 um, VSS and _12566_ at 33.180 100.236 um, VSS and _12822_ at 126.580 100.236 um and 4 more
   fail rules/Short/M4: 3 in .../routing/violations.txt: _12282_ and inst:u_eject.g_bank[1].u_memory.u_data_high at 153.630 100.236 um, _12566_ and inst:u_eject.g_bank[0].u_memory.u_data_low at 33.209 100.236 um, _12822_ and inst:u_eject.g_bank[0].u_memory.u_data_high at 126.610 100.236 um

The change stage ends with 11 router violations (8 in run 06), all on those
four nets, because the router now drops a via onto the pin at x = 126.6 um
too, which adds a short and two spacings against VSS.

From global route to the views a variant took about five minutes. Only the
slack, electrical and routing checks were run. Antennas, DRC, LVS, IR drop,
clocks and the other checks were not, and neither was the top against the
new views.

The variant was not committed. It buffers every port, but its setup at
sign-off is 13 ps worse than run 06's, and the routing misses stay, so the
flow of run 06 stands. The two remedies that it points to are a budget
change for the inject bus path, which loses 43 ps to its two port buffers,
and an eject row at least 0.096 um above class 1, which run 06 saw crowd
the east channel.
