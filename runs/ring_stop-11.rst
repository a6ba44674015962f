ring_stop-11: the top on the final hand-offs, and a whole sign-off run
======================================================================

The top was built by ``make views-ring_stop`` from its floorplan on the
final hand-offs of the lane (run ring_lane-17, with its relays) and of
tile_queues (run tile_queues-06), at commit c369066, and signed off whole
with ``signoff run signoff/ring_stop.toml --out build/signoff/ring_stop -j
4``. Flat timing ran with ``make flat-timing`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Cells
     - Other
   * - placement
     - -0.605 TNS
     - 19,091
     -
   * - clock tree and global route
     - -0.069 TNS
     - 22,759
     - 1 track of overflow after repair
   * - detailed route
     - -0.032, -0.126
     - 22,759
     -
   * - change stage
     - -0.032, -0.126
     - 22,772
     - 28 router violations, and 3,252 counted against the notch

The sign-off run passed 20 checks (equivalence, crossings, clocks, gate-level
simulation, the bench, coverage and mutants among them) and failed these::

  FAIL  slack        setup/func/SS: -0.027246 ns, u_queues/inject_flit[21] to u_lane0/inject_flit[21];
                     4 of 10876 endpoints miss, by 0.04423 ns in all
  FAIL  electrical   slew/func/SS: 8 pins over; worst u_lane3/flit_out_north[429] 0.3492 ns (at most 0.32)
  FAIL  lvs          wells: 2291 n-wells reach no tap (fill every row)
                     shorts: 1 shorts: VDD to tile_inject_flit[172] to tile_inject_flit[270] to tile_inject_flit[368]
  FAIL  ir           drop/VDD: 4.3799 % (at most 2.25), 30.7 mV at u_queues (96.876, 365.729)
                     drop/VSS: 4.2911 % (at most 2.25)
  FAIL  routing      Short/M5: 10819, Short/M3: 2160, Metal_Spacing/M5: 671, ... at the partitions' edges;
                     shorts: 6 shorts: VDD to tile_inject_flit[466] on M6 at 67.734 465.360 um, ...
  FAIL  drc          rule/M6.AUX.3: 8 of 'M6 may not bend' at (67.74, 465.34) ...;
                     rule/V5.S.1-2-3: 1 at (68.46, 450.16)
  FAIL  levels       tile_queues FAIL and ring_lane OPEN at their own levels
  SIGNOFF FAIL ring_stop (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack,
                     electrical, levels, record

Hold passed at every corner by the partitions' views, the worst at
+0.010 ns. The DRC markers lie where the M6 strap meets the tile_inject_flit
ports at the west notch wall, with the six shorts below, and the deck ran on
308 of the die's 1,540 windows. Power at the typical corner is 197.5 mW, an
estimate, since the SRAMs have typical views only. The slack and IR figures have these causes:

- The worst setup path is an inject bus bit that tile_queues' view drives
  about 300 ps later than the rest of the bus, so the top's repeaters have
  no time left over the 290 um to lane 0.
- The drop was measured with the M9 straps' whole length as ideal sources,
  since the configuration named no bumps, and is worst over tile_queues,
  whose own drop is 2.9% (run tile_queues-08). With the bumps 50 um apart
  on each rail given as sources, the drop is 11.817% on VDD and 10.581%
  on VSS at the same place (``--only ir`` with the configuration's power
  sources, one point on the M9 strap under each bump's centre). The M8 and
  M9 straps, 1.6 um wide at a 25 um pitch, are too thin for tile_queues'
  current under the notch.

The routing check reads the partitions through their hand-off abstracts,
whose blockages stand 9 to 23 nm past the outlines (run ring_stop-07),
while the top was routed against copies clipped at the outlines, so every
wire to a partition pin meets a blockage. The six supply shorts are the
M6 strap at the west notch wall over tile_inject_flit ports that the
strap clearance did not move. The unfilled rows come from leaving row
stretches longer than 2.16 um empty, which the n-well tap rule does not
allow.

Flat timing reads what the views hide::

  flat-timing: func slow setup -0.0216 ns (TNS -0.0460), hold -0.0261 ns (TNS -1.3407)
  flat-timing: func fast setup 0.2496 ns (TNS 0.0000), hold -0.0341 ns (TNS -7.3508)
  flat-timing: shift slow setup 0.9125 ns, hold 0.0255 ns
  flat-timing: shift fast setup 1.0556 ns, hold 0.0093 ns

The hold misses are on the lanes' ring inputs, such as ring_in_flit_3[482]
to u_lane3/arrival_flit[482], where the input's budget counts from the
top's mean clock arrival (324 ps at the fast corner) and the lane's
register is clocked at 389 ps, 64 ps later, while three buffers give the
data 46 ps. The lane's view puts that register's hold at its clock pin, so
the top's repair did not see it. The flat run also shows 14,610 drivers
whose nets cross a partition edge as partly annotated, and 3,198 drivers of
the top without parasitics, so its figures near the partitions' edges rest
on part of the wire only.

The project's own checks pass on this layout: the reset check and the scan
shift through all 12 chains on the final netlists, spare coverage (5.81% of
the cell area, every type within 22.2 um), the floorplan check, and the A1
grant margin on extracted wires (``make a1-margin A1_STAGE=final``, worst
235.8 ps against 220 ps, from u_lane3/arrival_valid into buffer 2's
grant).
