ring_lane-24: relays at 200 ps and stronger output drivers
==========================================================

This run keeps the placement of run ring_lane-18, with the spare flops on
the clock port's net and the held scan input buffers, and makes two
changes (commits bc8990d and a817d01):

- The eco stage relays an input whose slew reads over 200 ps on the routed
  wires, below the 218 ps at which ``ring_in_flit[407]`` came out at 0.345 ns
  at sign-off after the stage's rounds had rerouted it. 38 inputs were
  relayed, and the stage ended with no router violation.
- The place stage gives every output that the netlist drives through its
  own inverter or buffer at least an INVx4 or a BUFx4, 536 drivers in all.
  The top had read 0.352 ns of slew at the lanes' ``flit_out_north[429]``,
  which an INVx1 drove from 35 um inside the lane (run ring_stop-14).

The lane was built with ``make views-ring_lane`` and signed off whole with
``signoff run signoff/ring_lane.toml --out build/signoff/ring_lane -j 4``.
Every check passed but record, whose power figure moved from the 20.4 mW of
run ring_lane-18 to 21.1 mW with the stronger drivers::

  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  FAIL  record       17 of 18 items passed
          fail power_mw: 21.112, recorded as 20.379 (within 0.408)
  SIGNOFF FAIL ring_lane (not signed off): 28 passed; failed: record

The power figure was renewed with ``--only power --record`` (commit
7b68764). The views were written again with the static timer (commit
dd44f47) from the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
     - This run
   * - setup WNS at SS, hold WNS at FF, sign-off (ns)
     - +0.0387, +0.0055
     - +0.0315, +0.0049
     - +0.0403, +0.0047
   * - slews over 0.32 ns, bare ports
     - 0, 0
     - 1, 1
     - 0, 0
   * - cell area (um2), power at TT (mW, an estimate)
     - 1,923, 20.4
     - 1,915
     - 1,954, 21.1
