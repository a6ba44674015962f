tile_queues-22: late tile inputs at the last gate, at the 900 MHz grade
=======================================================================

tile_queues is rebuilt at the 900 MHz grade (1.111 ns) from new RTL
(commit 81849c2) and a synthesis constraint file that times its late
inputs later than their budgets (commits 371fd4f and 7fb49f6). The layout
scripts are those of run tile_queues-21. The layout was built with
``make views-tile_queues`` (4 threads a stage) and signed off for timing
at both grades.

Cause
-----

The release layout (run tile_queues-21) read at 1.111 ns by the grade's
sign-off::

  -0.0574  tile_inject_valid[1] to g_class[1].u_inject.g_flow_control.ready_flag$_SDFF_PP0_/D
  -0.0498  tile_inject_valid[0] to g_class[0].u_inject.g_flow_control.ready_flag$_SDFF_PP0_/D
  -0.0421  ctl_inject_class[1] to inject_flit[524]

The valid ran through the port buffer, the push AND (valid and ready),
seven FAx1 carries of ``queue_count + push - pop`` and the compare to
``QUEUE_DEPTH``. The same netlist and parasitics, timed against the
grade's constraints with the static timer, also missed by 45 ps from the
valid into the hold entries' clock gate enables (whose clock arrives
about 150 ps before the registers behind them), by 40 ps from
``prefetch_head`` through the head select to ``inject_head_header``, and
by 28 ps from ``tile_eject_ready`` into the eject queue's prefetch count.

The same flow on the unchanged RTL at the grade (trial, not kept) closed
the input paths by repair, but sign-off then read -52.4 ps from
``prefetch_head`` to ``inject_head_header[37]``, a port register 72 ps
after the mean clock (limit 55.5 ps), a clock pin slew of 72 ps at the
typical corner (limit 60 ps) and a hold buffer input slewing at 452 ps
(limit 320 ps).

Change
------

In ``tile_queue`` the queue count and ready flag, the hold count and
tail, and the prefetch count are computed for both values of the push
or pop from registered state, and the push or pop selects between them.
The hold clock gate enables take the valid at their last AND. The head
valid bits and the oldest and second selects of the head mux are
registered from their next values, so the head outputs and the inject
and eject flit muxes are driven from flops.

Synthesized against the budgets alone, the new RTL came back with the
valid through the shared push AND and a twelve-gate chain into the count,
since with ideal clocks that path kept 139 ps. The synthesis constraints
(``constraints/tile_queues_900.synth.sdc``) therefore time the valid and
the eject ready 380 ps late and the inject selects 100 ps late. The valid
then meets the count through four gates and the clock gate enables through
an inverter and a NOR2, and the selects reach ``inject_flit`` through one OAI22 after their
tree.

The old RTL's reference against the new synthesized netlist is
EQUIVALENT under the equivalence checker in reset mode (registers free,
``rst`` held for two cycles, ``scan_en`` at 0). The same job on a
netlist whose ready flag compares with ``QUEUE_DEPTH - 1`` reads
NOT-EQUIVALENT. The project's proofs of the placed and final netlists
against the new RTL (``make equivalence-tile_queues-place`` with
``PLACED_NETLIST_tile_queues=build/tile_queues/place/tile_queues.v``,
and ``make equivalence-tile_queues-final``) are EQUIVALENT. Without that
variable the placed proof has no netlist and is refused.

The function checks (``--only lock,design,bench,coverage,mutants``) pass,
with three mutant survivors within the bars. One of them, ``push_ready`` stuck at 1 in the
hold enable, changes nothing at the ports, because the tail entry is
always free or being drained when it loads.

Results
-------

Sign-off timing at 1.111 ns (``signoff run signoff/tile_queues_900.toml
--only timing --out build/signoff/t-new1-900``, run on the final DEF before
the views were written from it)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  figures: period_ns=1.111 setup_slack_ns=0.04879 hold_slack_ns=0.008244 ... clock_skew_ns=0.0614 port_skew_ns=0.0323 clock_slew_ps=32.7

At 1.176 ns (``signoff run signoff/tile_queues.toml --only timing --out
build/signoff/t-tq850``)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  figures: period_ns=1.176 setup_slack_ns=0.11379 hold_slack_ns=0.008244 ...

The flow's own timing at the final stage read +0.7 ps of setup at the
slow corner and 6.1 ps of hold at the fast one. For the output ports it
reads about 50 ps less than sign-off: its reports count the output
budget from 287.6 ps, the reference register's early clock arrival,
where the static timer on the same layout counts from 340.7 ps. The change stage trimmed no
hold chain, since no input path was under its 40 ps target.

.. list-table::
   :header-rows: 1

   * - Figure
     - release layout (tile_queues-21)
     - unchanged RTL at the grade
     - tile_queues-22
   * - sign-off setup at SS at 1.111 ns (ns)
     - -0.0574
     - -0.0524
     - +0.0488
   * - sign-off hold at FF at 1.111 ns (ns)
     - +0.0045
     - +0.0060
     - +0.0082
   * - port skew at 1.111 ns (ns), limit 0.0556
     -
     - 0.0717
     - 0.0323
   * - flow setup at the final stage at 1.111 ns (ps)
     -
     - -77.05
     - +0.74
   * - routed cells
     - 32,604
     - 29,402
     - 31,223
   * - sign-off setup at SS at 1.176 ns (ns)
     - +0.0076
     -
     - +0.1138
   * - outline (um)
     - 186.246 x 151.470
     - 186.786 x 151.470
     - 187.866 x 151.470

Failed or unchecked
-------------------

The outline is 187.866 um wide, because the synthesized cells grew to
4,810.0 um2 of scan cells at 52% utilization. The die's width of
193.968 um holds tile_queues and its two spare margins of 3.456 um only
up to 187.056 um, so the top cannot take this block without a wider die,
which would move the top's east pins. Most of the growth (about 90 um2)
comes from the inject bus mux in its select-last form. A trial without
the select tightening (valid and eject ready at 870 ps) came to
186.624 um, but it read -81.7 ps on the static timer, with the head
outputs worst (run tile_queues-23). Within the same die, the margins
beside tile_queues would shrink from 3.456 and 3.672 um to 3.024 and
3.078 um, and the top's spare reach would have to be checked again,
since margins of 2.16 um once left rows narrower than a spare set. This
is left to the top's rebuild at the grade.

Flat timing of the die and the top's sign-off were not run on this
block. Neither were the whole sign-off (IR drop, DRC, LVS, equivalence
of the final netlist in sign-off) nor the flow changes for SLVT, port
drivers and hold chains, which the timing did not need.
