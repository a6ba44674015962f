ring_lane-16: committed lane rebuilt, and a whole sign-off run
==============================================================

The lane's grid rework and port buffers of runs ring_lane-12 to -14 were
committed, and the lane was rebuilt from its floorplan with ``make
views-ring_lane`` and signed off with ``signoff run signoff/ring_lane.toml
--out build/signoff/ring_lane -j 4``. The rebuild repeated run ring_lane-14's
placement, and the router again stopped at 46 violations, which the change
stage cleared in two rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Cells
     - Other
   * - clock tree and hold repair
     - +0.009
     - +0.003
     - 13,268
     -
   * - global route
     - -0.002
     - +0.004
     - 13,752
     - 1,431 tracks of overflow within the reserve
   * - detailed route
     - +0.005
     - +0.003
     - 13,752
     - 46 router violations
   * - change stage
     - +0.005
     - +0.003
     - 13,752
     - 0 router violations
   * - sign-off
     - +0.039
     - +0.0014
     - 13,752
     - 5,146 um2 design area, 1.5% SLVT at placement

Sign-off passed 25 checks, routing, DRC, LVS, IR drop, parasitics, gate-level
simulation and coverage among them, and failed three::

  ERROR equiv        5 of 6 items passed
          error registers: 22 of 2772 registers' next states are undecided:
          spare_flop_0, spare_flop_1, spare_flop_10, spare_flop_13, spare_flop_14 and 17 more
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 7 pins over; worst port_buffer_ring_in_flit_519/A 0.4242 ns (at most 0.32)
  OPEN  record       0 of 1 items passed
  PASS  ir           drop/VDD and drop/VSS under 0.75%
  PASS  slack        36 of 36 items passed

The undecided registers are spare flops, whose D input is tied low and whose
scan input is used only in shift, so their next state is 0 with scan_en held
low. The same 22 rest on random cycles in the command's rtl check, which
passed. The project's own proof of the final netlist against the RTL (``make
equivalence-ring_lane-final``) is equivalent, with the spare flops and fillers
dropped from the candidate, so the equiv item stands in signoff/pending as a
fault of the command. The 7 slews are the far port buffers of run
ring_lane-14. The record waits for a passing run.

The routed lane's picture is ``doc/images/ring_lane_routed.png``.
