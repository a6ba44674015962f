grade-baseline: the released layouts timed at 900 MHz
=====================================================

Release 1.0's layouts (run clean-build-02, commit 103c95d) were timed at the
900 MHz grade's 1.111 ns with nothing else changed. This table is the
starting point of every figure of release 1.1.

Each level's sign-off timing ran with ``--only timing`` and its own
``--out`` on the grade's configurations (``signoff/ring_lane_900.toml`` and
its siblings, commit 2987b94). The top and A1 read the partitions' timing
views written again from the release netlists and parasitics with the
grade's constraints (``scripts/timing_view.tcl`` and
``scripts/slew_views.py``, as the hand-off writes them). Flat timing ran
``scripts/flat_timing.tcl`` on the release netlists and stitched parasitics
with ``constraints/ring_stop_900.func.sdc`` and ``ring_stop_900.shift.sdc``;
its table of the worst slack by class came from commit 7cc8b6e.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ns)
     - Worst path
     - Hold at FF (ns)
     - At 850 MHz (setup)
   * - ring_lane
     - -0.0247
     - ``arrival_flit[7]`` to the output ``arrival_header[7]`` (38
       endpoints miss); internal +0.0022
     - +0.0047
     - +0.0403
   * - tile_queues
     - -0.0574
     - ``tile_inject_valid[1]`` to class 1's ``ready_flag``; then
       ``ctl_inject_class[1]`` to ``inject_flit[524]`` at -0.0421
     - +0.0045
     - +0.0076
   * - ring_stop
     - -0.0590
     - ``tile_inject_valid[0]`` into u_queues; ``tile_inject_flit[458]``
       into u_queues at -0.0542
     - +0.0083
     - +0.0060
   * - ring_stop, A1
     - -0.0632
     - ``tile_inject_valid[0]`` into u_queues
     - +0.0085
     - +0.0018
   * - flat, func
     - -0.0617
     - ``tile_inject_valid[0]`` to class 0's ``ready_flag``
     - +0.0062
     - +0.0033
   * - flat, shift
     - +0.8321
     -
     - +0.0083
     - +0.8971

Every level's hold, electrical, clock and constraint checks passed at the
grade. Only ``slack`` failed.

Worst setup by class
--------------------

From the flat func session at the slow corner (start region to end region,
over the worst path to each endpoint within 100 ps)::

  class                            slack ps  missing  worst path
  tile_inject -> u_queues             -61.7       67  tile_inject_valid[0] to u_queues/g_class[0].u_inject.g_flow_control.ready_flag$_SDFF_PP0_/D
  ring_in -> u_lane0                  -58.1        3  ring_in_valid_0 to u_lane0/u_arrival_gate.u_cell/ENA
  ring_in -> u_lane2                  -57.5        3  ring_in_flit_2[9] to u_lane2/arrival_at_threshold$_DFF_P_/D
  ring_in -> u_lane1                  -53.7        3  ring_in_flit_1[9] to u_lane1/arrival_at_threshold$_DFF_P_/D
  ring_in -> u_lane3                  -52.0        3  ring_in_flit_3[9] to u_lane3/arrival_at_threshold$_DFF_P_/D
  top -> top                          -41.1        1  u_register_file.config_starvation_threshold[2]$_SDFF_PP0_/QN to u_throttle.g_buffer_counter[0].u_counter.nearly_reached$_DFF_P_/D
  u_queues -> u_lane0                 -23.2        6  u_queues/g_class[1].u_inject.prefetch_count[1]$_SDFF_PP0_/QN to u_lane0/ring_out_flit[38]$_DFF_P_/D
  tile_eject -> u_queues                0.6        0  tile_eject_ready to u_queues/u_eject.prefetch_count[2]$_SDFF_PP0_/D
  u_queues -> u_lane1                   4.4        0  u_queues/g_class[1].u_inject.prefetch_count[1]$_SDFF_PP0_/QN to u_lane1/ring_out_flit[65]$_DFF_P_/D
  u_queues -> u_queues                  9.8        0  u_queues/g_class[0].u_inject.hold_head$_SDFF_PP0_/QN to u_queues/g_class[0].u_inject.g_bank[1].u_memory.u_data_high/wd_in[67]
  u_lane3 -> top                       10.3        0  u_lane3/arrival_flit[25]$_DFF_P_/QN to u_allocator.ctl_out_inject[3]$_SDFF_PP0_/D

Every other class had more than 30 ps. The worst hold by class at the fast
corner was +6.2 ps inside the lanes and tile_queues; the ring inputs into the
lanes had +23.6 to +30.5 ps.

What the paths show
-------------------

- ``tile_inject_valid`` into the ready flags: after tile_queues' port
  buffer, ``push`` passes an AND2, a ripple of seven FAx1 carries
  (``queue_count + push - pop``) and the compare to the queue depth
  (AND5, NOR2), 364 ps in all. The late input should meet only the last
  gate.
- ``ring_in_valid`` into the lane's arrival clock gate: the gate's clock pin
  is 209 ps before the top's mean, and the net carries 83 ps of the top's
  hold buffers (``hold18209``, ``hold16181``) ahead of the lane's pin. The
  top adds them because the lane's view asks for hold on ``ring_in`` from the
  top's mean, about 30 ps before the lanes' registers, while flat timing at
  the fast corner leaves those inputs 24 to 31 ps of hold.
- ``arrival_*`` out of the lane: the 990 ps output budget leaves the lane
  86 ps at 1.111 ns, less than its ring-in register's clock-to-output and
  port buffer. The flat path into the allocator has +10.3 ps, so the budget,
  not the path, fails.
- ``ctl_inject_class`` into tile_queues' inject mux: the 540-bit fan-out of
  the select, inside a 240 ps input and a 540 ps output budget.
- A1 reads 4.2 ps less than A0 on the same path. The cause is traced in run
  ring_stop_a1-08.

Not run
-------

No layout was changed. The partitions' timing views at the grade were
written from the release netlists into a separate folder, and the function,
layout, power and deck checks were not run at the grade on these layouts.
