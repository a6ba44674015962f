ring_lane-19: spare flops on the clock port's net, and a whole sign-off run
==========================================================================

The command's equivalence check had left 22 spare flops undecided in run
ring_lane-18. Every one of them hung on a gated clock leaf (``u_delay_gate``
and the head gates), while every spare of the top, which passed, hung on
``clk`` or ``reg_clk``. A spare behind a gate holds its own state while the
gate is off and matches no register, so its next state cannot be decided.
Commit 13b223c clocks each spare like the nearest flop on the clock port's
net, and still splices it into the chain ahead of its nearest flop. The
lane was rebuilt with ``make views-ring_lane`` and signed off whole with
``signoff run signoff/ring_lane.toml --out build/signoff/ring_lane -j 4``::

  PASS  equiv        6 of 6 items passed
  FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 1 pins over; worst port_buffer_ring_in_flit_407/A 0.3234 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
  PASS  slack        36 of 36 items passed
  SIGNOFF FAIL ring_lane (not signed off): 28 passed; failed: electrical

Equivalence passes, so the pending row of the command's fault was removed.
The two electrical misses have these causes:

- Chain 1 started at a flop whose scan input met the port directly. In run
  ring_lane-18 a hold buffer had stood there by chance. ``stitch_chain``
  now puts a held buffer at each scan input's pin (commit 9164c7d).
- The buffer of ``ring_in_flit[407]`` stands 97 um from its west pin, beside
  its logic. The eco stage relays an input whose slew reads over 250 ps,
  and read 218 ps here at the route stage, but its rounds rerouted the wire
  on thinner layers, and sign-off read 345 ps on the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - This run
   * - setup WNS at SS, hold WNS at FF, sign-off (ns)
     - +0.0387, +0.0055
     - +0.0315, +0.0049
   * - equivalence of the command
     - 22 spare flops undecided
     - passes
   * - cells, cell area (um2)
     - 13,781, 1,923
     - 14,142, 1,915
