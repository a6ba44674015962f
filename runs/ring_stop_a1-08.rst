ring_stop_a1-08: A1's wires kept off the tracks beside clock wires
==================================================================

Revision A1 of release 1.0 (run ring_stop_a1-07) read the top's worst setup
path, ``tile_inject_valid[0]`` into u_queues, at +1.8 ps, and A0 (run
ring_stop-31) at +6.0 ps. At the 900 MHz grade the same path reads -63.2
and -59.0 ps (run grade-baseline), so A1 would bind the grade.

Cause
-----

The data path is the same in both sign-off reports, gate for gate. The
difference is the reference register of the port budget, which the sign-off
command takes as the register nearest the mean clock arrival: A0 took
``spare_flop_188`` at 684.1 ps, A1 ``spare_flop_50`` at 688.3 ps.

The arrivals of the top's 897 clk registers, read in sta from each
revision's netlist and parasitics at the three corners, show that the mean
itself moved: 629.3 ps in A0 and 633.5 ps in A1 at the slow corner (358.3
and 361.3 ps at the fast one). The clock tree's wires are the same in both
DEFs, and only two clock nets gained load in the parasitics:
``clknet_leaf_0_clk`` by 3.3 fF and ``clknet_leaf_132_clk`` by 0.4 fF. The
first is the net from the top's leaf inverter ``clkbuf_leaf_0_clk`` to
``lane_clock_root``, the root of every lane's clock. Its slew went from
28.3 to 33.1 ps and ``lane_clock_root`` from 53.6 to 57.9 ps, so every lane's
clock and the allocator's captures behind it came about 4.3 ps later.

The load came from A1's own wires. Read from the two final DEFs, the changed
net ``net11310`` runs 52.7 um on the M7 track beside ``clknet_leaf_0_clk``
(64 nm apart) and ``_03616_`` 23.1 um two tracks away. In all, 62.6 um of
A1's routed wire lay on a track beside a clock wire.

Change
------

A1's route stage (``flow/ring_stop_a1/route.tcl``) now places a routing
blockage over every clock wire on M4 to M7, one track wider on each side,
before it routes the change, and removes the blockages once the change is
routed. Clock nets are also left out of the rounds that free held
neighbours at a violation, so that no clock wire is ever routed again. M2
and M3 are left open, since the spare cells' pins are reached there.

The stage was run on release 1.0's A0 and A1 change (the inputs of run
ring_stop_a1-07) in a separate build folder::

  eco: 29192 nets held, 27 to route
  eco: 3101 clock wires kept clear by one track
  eco: 29192 held wires unchanged, 0 neighbours routed again
  eco: 3252 router violations after the change (A0 3252), 0 on the touched nets

.. list-table::
   :header-rows: 1

   * - A1 route
     - Change wire on a track beside a clock wire
   * - ring_stop_a1-07
     - 62.6 um
   * - this run
     - 4.3 um, on M2 and M3

Not checked
-----------

This trial's parasitics and sign-off timing were not written, so the 4.2 ps
is shown closed only by the wires. The sign-off of A1 on release 1.1's A0 is
the check of this change.
