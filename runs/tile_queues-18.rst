tile_queues-18: input hold chains trimmed to 60 ps of setup (not kept)
======================================================================

Flat timing of run ring_stop-18 missed setup by 54.6 ps on
``tile_inject_flit[333]`` into ``g_class[0].u_inject.g_hold[1].stored[333]``,
which tile_queues' own sign-off met by 9.1 ps. In OpenSTA on tile_queues'
final netlist and its sign-off parasitics the path runs through one HB3 and
nine buffers of hold chain (330 ps at SS), put in at the global route
against a clock branch that the change stage then mends, and it kept
154 ps of hold at FF::

  setup SS: tile_inject_flit[333] (570.0 from the mean) ... hold9592/Y (HB3xp67) ... hold15845/Y (BUFx4) ... 9.1 slack (MET)
  hold FF:  ... g_hold[1].stored[333]$_DFF_P_/D ... 154.0 slack (MET)

Change
------

The change stage (``flow/tile_queues/eco.tcl``) trims each input path's
hold chain while its setup is under a target, keeping 20 ps of hold at FF
above the margin. The target went from 10 to 60 ps, and only the change
stage and the stages after it ran again. A trial of the stage in a scratch
folder and the run in the build folder gave the same layout (32,554
cells, 99 fewer than run 17).

Results
-------

On the flow's final parasitics, in OpenSTA with the sign-off constraints,
the worst tile input path went from 6.4 to 55.7 ps of setup at SS, and the
worst hold at FF from 6.2 to 5.2 ps, on another path. The whole sign-off
(``signoff run signoff/tile_queues.toml --record -j 8 --out
build/signoff/tile_queues``) failed on the supply drop alone::

  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 0.75329 % (at most 0.75), 5.27 mV at _21466_ (72.684, 5.67)
  figures: ... setup_slack_ns=0.007087 hold_slack_ns=0.005213 ...
  SIGNOFF FAIL tile_queues (not signed off): 27 passed; failed: ir

The drop check alone again at 4 cores (``--only ir``) gave the same figure.
The cells around (72.7, 5.7), in the south band beside the class 1 header
SRAMs, draw the same power as in run 17 (0.257 against 0.258 mW in a
12 by 8 um window), but the change stage's repairs and legalization moved
them and the new rebuffer cells by a few sites, and the VDD drop rose from
0.70314% there to 0.75329%, 0.02 mV over the limit. The run was not kept;
run tile_queues-19 aims the trim at 40 ps.
