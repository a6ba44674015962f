tile_queues 12: pin shapes moved with the header straps
=======================================================

This run is run tile_queues-11 with the grid's pin shapes at the south edge
moved with the header straps. Placement, clock tree and global route gave
the same figures as run 11. The detailed route closed with no violation,
and the change stage kept none. The block was read with ``signoff run
signoff/tile_queues.toml --only slack,electrical`` and ``--only ir``.

Setup and hold pass at sign-off, and every slew passes: the repair at the
global route now keeps a fifth of each slew limit in hand, and the two tile
inputs of run 09 are under the limit.

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row tile_queues:slack: remove the row
   figures: period_ns=1.176 setup_slack_ns=0.00114 hold_slack_ns=0.008351
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 18 ports meet logic with no buffer or pad between: ctl_inject_class[0], ctl_inject_class[1], ctl_inject_pop, inject_flit[152], inject_flit[285] and 13 more
   OPEN  ir           0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: a loop with no delay oscillates (see sim.delay_ps): %Error-DIDNOTCONVERGE

Port buffers. The port nets were held only once the global route's repairs
were done, and its setup repair had already taken out 18 port buffers,
among them those of the three inject selects. The slack above is bought
with those buffers. The next run holds the port nets behind the global
route's limit repair and ahead of its setup repair.

IR check. The check could not run. Verilator, on the flattened netlist that
sign-off builds for the workload, reported circular logic at
``tile_inject_ready[0]``: ``assign n_so2834 = ~n_so2834;  // port_copy_57``
beside ``assign n_so2834 = ~n_so2840;  // rebuffer3597``. The global route
had given the port's copy a net of a new name and left the port's old name
on the net of the inner loads, and sign-off joins a port to the net of its
name, so the copy's input and output became one net. The netlist itself has
no loop (``port_copy_57`` reads the net that ``rebuffer3597`` drives). Run 09
had the same naming on its 58 copies and its IR check ran. The port's net
now keeps the port's name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - This run
   * - flow WNS, TNS at the final stage (ns)
     - -0.067, -27.37
     - -0.050, -17.88
   * - sign-off setup WNS (ns)
     - -0.0149
     - +0.0011
   * - sign-off hold WNS (ns)
     - +0.0065
     - +0.0084
   * - slews over the limit
     - 3
     - 0
   * - ports without a buffer
     - 0
     - 18
   * - router violations after the change stage
     - 11
     - 0
   * - cells
     - 30,106
     - 29,938

Only the slack and electrical checks gave figures. Routing, DRC, LVS and the
other checks were not run on this layout.
