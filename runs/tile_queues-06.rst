tile_queues 06: SRAM row gaps, LVT clock tree, port buffers
===========================================================

Run 05 left four kinds of fault: router violations that routing cannot
mend, a clock tree deeper than it needs to be, slews on the scan enable's
tree and ports without a buffer. Each change below was judged at global
route, and the set was taken to the views with ``make views-tile_queues``
and read with ``signoff run signoff/tile_queues.toml --only
slack,electrical``.

SRAM rows. Eight of run 05's last 20 router violations lay between the
flipped class 0 row and the class 1 row, whose M4 obstructions stood
0.024 um apart against the 0.072 um that wide M4 needs. Rows that do not
abut now stand at least 0.072 um apart, which moves the class 1 and eject
rows up by 0.048 um. The outline does not change: the eject row ends at
146.976 um, and with the 4.32 um north band the height rounds up to 561
rows of 0.27 um, 151.47 um, as before. The width stays at
(4,728.8 / 0.52 + 19,199.9) / 151.47 = 186.80 um, rounded up to whole sites
at 186.84 um.

Clock tree. The tree builder took RVT buffers and reached 426 to 441 ps of
insertion. The flow times the port budgets from a register whose late and
early arrivals it derates apart, and on the class select path that cost
64 ps, which sign-off does not charge. With LVT buffers alone the
insertion is 299 to 315 ps, and the same charge 52 ps.

.. code-block:: text

   RVT and LVT buffers   latency 425.6 to 440.9 ps, skew 15.2 ps, largest slew 37.8 ps, wire 27,746 um
   LVT buffers only      latency 299.0 to 314.8 ps, skew 15.8 ps, largest slew 40.1 ps, wire 26,397 um

Scan enable. Sign-off reads slew in both modes, and at least 12 of its 40
slews over 0.32 ns at SS lay on the scan enable's buffer tree, where one
INVx4 drives 22 inverters (``rebuffer806/A`` 0.423 ns), and on the clock
gates' SE pins. The flow left that tree alone because the constraints hold
the enable at 0. The clock tree and global route stages now run their first
limit repair with the enable free.

Port buffers. Sign-off found 199 ports that meet logic with no buffer.
Buffering every port that met logic at the clock tree (1,647 of them) cost
28 ps at global route (WNS -0.110 against -0.082 ns), so the global route
stage buffers, ahead of its own repair, only the ports that still meet logic
after the tree's repairs. Sign-off judges an output by its driver alone. A
first version that judged outputs by every pin on their net also buffered
58 outputs whose driver was already an inverter or buffer but whose net
feeds logic inside as well, such as the inject heads, which feed the
inject bus mux. One of those buffers took 42 ps of the worst path at
sign-off (``inject_head_header[59]``, -0.049 ns). The final stage now counts the bare ports in the same way, and
its count agrees with sign-off's.

Change stage. Run 05's single round of repair was taken back in whole, and
the slews on detoured nets stayed. Three rounds are now allowed, and the
first is kept with no pin over a limit:

.. code-block:: text

   repair round 1 kept: setup slack -66.884 ps, total -29,210.950 ps, hold slack 9.311 ps, no pin over a limit

.. list-table::
   :header-rows: 1

   * - Variant at global route
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow after repair
     - Cells
   * - run 05
     - -0.124
     - -44.57
     - +0.006
     - 9,146
     - 29,479
   * - rows 0.072 um apart where they did not abut, LVT tree
     - -0.082
     - -30.41
     - +0.008
     - 1,718
     - 28,910
   * - and every port that met logic buffered at the tree
     - -0.110
     - -47.19
     - +0.005
     - 1,784
     - 29,625
   * - and instead 304 ports buffered at global route, scan enable repaired
     - -0.103
     - -38.05
     - +0.007
     - 1,399
     - 28,504
   * - and outputs judged by their driver, 246 ports buffered
     - -0.093
     - -39.67
     - +0.009
     - 1,323
     - 28,516

The fall in overflow came with a new placement: moving two rows by 0.048 um
placed the block anew (WNS -0.093 ns at placement against -0.057), and the
drop cannot be given to either change. The last variant routed in detail
in 23 s to 8 violations, which the change stage did not reduce. All 8
stand where the class 1 and eject rows abut, at the SRAM corners beside
the channels (x = 33.2, 60.2, 126.6 and 153.6 um, y = 100.18 to
100.25 um), the same places as in run 05, while the boundary that now has
a gap has none.

Tried and dropped. The abutted class 1 and eject rows were set 0.096 um
apart as well, which again placed the block anew. That placement crowded
the foot of the east channel (up to 141% near (151.6, 27.4) um and 10,032
tracks of overflow after repair), and the detailed route stopped after
514 s with 1,362 violations, 1,275 of them at x = 120 to 160 um and
y = 20 to 40 um, and none at the row boundary. The gap is kept out until
the placement of that channel is under control.

The setup repair at global route was also run with no derate on the clock
paths, so that it would read the port paths as sign-off does, and with the
input port buffers held from the repairs. Sign-off then found 521
endpoints missing by 5.195 ns in all and 31 ports without a buffer, against
240 by 1.616 ns and 4, so both were taken out again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
     - Cells
     - Other
   * - placement
     - -0.093
     - -22.37
     -
     -
     -
   * - clock tree and hold repair
     - -0.062
     - -23.12
     - +0.007
     - 27,914
     - insertion 299 to 315 ps
   * - global route
     - -0.093
     - -39.67
     - +0.009
     - 28,516
     - 1,323 tracks of overflow, all within the 25% reserve
   * - detailed route, extracted
     - -0.077
     - -31.64
     - +0.009
     - 28,516
     - 8 router violations
   * - change stage and fill
     - -0.067
     - -29.13
     - +0.009
     - 28,668
     - 8 router violations, 24,917 um2, SLVT 13.9%
   * - sign-off, slack and electrical
     - -0.045
     - -1.475
     - +0.003
     -
     - 8 ports without a buffer

The design area includes the SRAMs, so the cells take 5,717 um2, 62.8% of
the 9,100.8 um2 that the SRAMs leave of the core. The SRAMs sit 21 to
63 ps ahead of the registers' mean at the slow corner. Two runs of the
scripts before the last change gave the same figures at every stage.
Sign-off reads:

.. code-block:: text

   fail port_buffers: 8 ports meet logic with no buffer or pad between: ctl_inject_pop, inject_flit[156], inject_flit[309], inject_flit[448], inject_flit[526] and 3 more
   fail output_setup/func/SS: -0.044639 ns (at least 0), g_class[1].u_inject.prefetch_count[2]$_SDFF_PP0_/QN to inject_head_header[63]; 254 of 1204 endpoints miss, by 1.475 ns in all

Every slew now passes, and hold passes at +0.003 ns. Four inputs
(``ctl_inject_pop``, ``tile_eject_ready`` and ``tile_inject_valid``) and
four inject bus outputs lost their buffers in the later repairs. The worst
path runs from the class 1 prefetch count through the head select to an
inject head output, whose INVx1 drives 12 fF (48 ps) into the port and the
inject bus mux. The flow reads the heads 13 ps worse than sign-off and
charges the inject bus 52 ps that sign-off does not, so its repair works
on the bus and leaves the heads. Only the slack and electrical checks were
run. Routing, antennas, DRC, LVS, IR drop, clocks and the other checks
were not, and the 8 router violations at the abutted rows will fail the
routing check.
