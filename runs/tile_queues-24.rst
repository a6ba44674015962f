tile_queues-24: the grade's tile_queues at release 1.0's width
==============================================================

Run tile_queues-22 closed tile_queues' own timing at 1.111 ns (+48.8 ps of
setup) on an outline 187.866 um wide, sized from its netlist at 52%
utilization. The die holds 187.056 um, and a wider block moves its pins,
and with them the top's notch-floor pins, which release 1.1 keeps where
release 1.0 has them. This run built the same RTL and synthesis constraints
on release 1.0's width of 186.246 um, with the seven scan chains of run
scan-01 and the edge rows of run outline-01 taken out (``make
views-tile_queues`` on commit 9a56fbf and after).

Results
-------

The floorplan log::

  floorplan: 186.246 x 151.470 um, scan cells 4816.8 um2, SRAMs 19199.9 um2, utilization 0.535

The flow's figures by stage, setup at the slow corner and hold at the fast
one, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Router violations
   * - global route
     - -181.36
     - +19.01
     -
   * - detailed route
     - -163.69
     - +17.99
     -
   * - final
     - -127.52
     - +2.00
     - 16

The worst paths at the final stage run from the inject selects and the
registered head selects into ``inject_flit`` and ``inject_head_header``::

  -127.5 ctl_inject_class[0] to inject_flit[24]
  -124.3 g_class[0].u_inject.second_select[1] to inject_head_header[53]
  -113.4 g_class[0].u_inject.oldest_select[0] to inject_flit[323]

The layout has 34,073 cells against 31,223 in run tile_queues-22.

Cause
-----

The grade's netlist starts at 53.5% of the free area at this width,
against the specification's 52% (``make check-floorplan`` allows 51.5 to
53%). The same RTL synthesized for area alone comes to 123 um2 less, which
would start at about 52.1%, so the excess is the timing-driven sizing of
the inject mux and the head selects. At this density the placer spreads
the mux farther from its selects, and the repairs add 2,850 cells.

Not done
--------

The views of this layout were written, and the top was built on them, so
that the whole flow runs on the grade's partitions. This layout is not a
candidate: its setup misses, its route keeps 16 violations, and its start
utilization is over the floorplan check's bound. Holding the pins of
release 1.0 on a block 0.81 um wider (pins placed over release 1.0's span,
the extra width on the east side beside the die's margin), or a cheaper
inject mux with its selects kept in the south band, are the next trials.
