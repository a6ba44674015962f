ring_stop-02: eject chain rebuilt lane by lane
==============================================

Synthesis flattens the eject chain. Each bit comes out as two gates, one
for lanes 2 and 3 and one for lanes 0 and 1 that also takes the first::

  AO32x1  _09758_ (A2 = lane 2 bit 0, B1 = lane 3 bit 0, ...)
  AO221x1 _09759_ (A1 = lane 1 bit 0, B1 = lane 0 bit 0, C = _09758_)

Wherever those gates stand, each bit crosses the middle lanes on M7 two or
three times, against once for a chain. With the inject bus that is up to
2,160 signals over lane 2, more than its 1,770 M7 tracks.

The placement script now rebuilds the chain before global placement. Every
bit gets an AND2 in the channel above lane 0 and an AO21 in each channel
above, fed from the link below and from the eject select of its lane, whose
register drives a new inverter. The 1,080 merged gates and the four select
inverters that fed only them are removed.

The first try held each lane's links in its channel with a region. The
legalizer then kept every other cell out of the channels, and the repair
buffers of the inject bus and of the swap wires went to the lanes' ends::

  u_lane0/inject_flit[269]  slack -337.8 ps, 757 um of wire for 251 um
  rebuffer13718 (BUFx8) at (178.5, 273.8), load_slew24729 at (64.4, 210.9)

The regions are now removed after global placement. The trial global route
(``make congestion-ring_stop``) of that placement still overflowed, with
most of it at the lanes' ends at the height of the channels::

  M2  5400   M3 1632   M4 5264   M5 1561   M6 5203   M7 1759

The global router judged 2% of the die over what detailed routing can fill,
up to 292% near (65.0, 264.5) um.

The repair spaced the buffers of the buses for the platform's wire estimate,
about 30 um apart, so most fell over a lane and were moved to its end.
Each inject bit then ran down the allocator's column and entered every
channel from the west, and the links were pulled to the same end. The
placer's own repair passes left 17,600 to 19,900 such buffers in these runs.
ring_stop-03 gives the buses repeaters of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Merged chain (ring_stop-01)
     - Links held in regions
     - Regions removed
   * - WNS at placement (ns)
     - -0.058
     - -0.338
     - -0.026
   * - trial route overflow, total and M7
     - not run
     - not run
     - 20,819 and 1,759
   * - worst slack on the trial route (ns)
     - not run
     - not run
     - -0.205
