ring_stop-19: partition views tabled over the input slew, with the derates
==========================================================================

Flat timing of run ring_stop-18 missed setup by 54.6 ps on tile input
paths into tile_queues, which the top's sign-off met by 33 ps through
tile_queues' timing view. This run rebuilt the partitions' views and the
top on them, on tile_queues of run tile_queues-18.

Cause
-----

Two faults of the views, each measured on ``tile_inject_flit[333]`` in
OpenSTA sessions of tile_queues' routed netlist and parasitics:

- A view's check is one number, written at the session's input slew. The
  top drove that pin from a BUFx2 at a 145 ps slew, and the HB3 behind the
  pin's 20 fF wire took 170 ps in the flat session against 110 ps in
  tile_queues' own. Written with the inputs at 80 ps, the setup check rose
  from 155 to 184 ps.
- The timer writes the checks without the derates. At a 140 ps input slew
  the session with the derates read the setup check of that pin as 244 ps,
  and ``write_timing_model`` wrote 203 ps, the value of the same session
  with every derate at 1.0 (202.77 against 202.77 ps). The top applies the
  derates to a view's arcs but not to its checks.

A design-wide slew limit of 80 ps at the top, so that one slew could stand
for every pin, was tried first and taken back at the global route: the
repair added 23,000 buffers (47,001 cells at the global route against
20,081 routed in run 18) and left setup at -119 ps.

Change
------

``scripts/timing_view.tcl`` writes each partition's view at input slews of
5, 20, 40, 80, 160 and 320 ps, one session a corner, and a file of every
data input's checks from the required times at the inputs with the
derates. ``scripts/slew_views.py`` joins the copies into one view whose
input checks are tables over ``constrained_pin_transition`` and whose
feedthrough arcs are tables over ``input_net_transition`` and the load,
with the derated checks in place of the timer's. Without the derates the
computed checks equalled the timer's on all 1,630 checked inputs of
tile_queues (0.0005 ps at most). The derates add 17.0 ps to a lane check
on average and up to 46 ps, and 22.9 ps (up to 54 ps) to a tile_queues
check, at the slow corner.

Results
-------

Read with the old top layout and parasitics, the tabled views alone took
the top's worst setup from +33 ps (sign-off of run 18) to -15 ps on the
lanes' ring inputs in an OpenSTA session. The top was then rebuilt from its
floorplan on the new views (``make views-ring_stop``): the flow's final
setup was -16.6 ps on one endpoint, ``tile_inject_valid[0]`` into
tile_queues, and ``make flat-timing`` read::

  flat-timing: func slow setup -0.0106 ns (TNS -0.0120), hold 0.0196 ns (TNS 0.0000)
  flat-timing: func fast setup 0.1979 ns (TNS 0.0000), hold 0.0062 ns (TNS 0.0000)
  flat-timing: shift slow setup 0.8943 ns (TNS 0.0000), hold 0.0228 ns (TNS 0.0000)
  flat-timing: shift fast setup 1.0473 ns (TNS 0.0000), hold 0.0057 ns (TNS 0.0000)

The tile_inject_flit paths into the class 0 hold registers met; the miss
was ``tile_inject_valid[0]`` into tile_queues' class 0 ready flag
(-10.6 ps), a register clocked 47 ps before tile_queues' mean, through a
ripple of seven full adders that tile_queues meets by 10.6 ps against its
own budget. The flat session's registers came at 718 (top), 725 to 738
(lanes) and 719 ps (tile_queues), late, at SS. The top was not signed off,
since run tile_queues-18 failed its drop check.
