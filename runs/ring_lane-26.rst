ring_lane-26: the through path's window and the ring data bits' hold
======================================================================

Run ring_lane-25 left the lane's own sign-off at 1.111 ns with four misses::

  ring_lane_900, run ring_lane-25, func
    output_setup SS  -0.0376 ns  ctl_loop_increment to flit_out_north[10]; 8 endpoints
    setup SS         -0.0288 ns  ring_in_flit[449] to arrival_flit[449]; 47 endpoints
    setup SS         -0.0041 ns  inject_flit[174] to ring_out_flit[174]
    hold FF          -0.0005 ns  ring_in_flit[269] to arrival_flit[269]
    slew SS          0.3509 ns   ring_out_flit[190]/SE, 18 pins over 0.32 ns

Its change stage also left 4,469 router violations (7,045 after the detailed
route), which that record did not give. The layout was not routable as
built.

Cause
-----

The loop increment's through path had 1,111 - 35 - 220 - 770 = 86 ps
inside the lane, for an input buffer, an inverter, the AO22 of the loop
count mux with three loads and the port buffer (124 ps). Each of the two
budgets was the worst over every copy and every bit of its port, so their
sum was much tighter than the path on the die. ``make partition-budgets``
now counts the loop count bits apart and reports the window between the
increment's arrival and the bits' required time in each copy. On the
release layouts it is 210.7 ps in ``u_lane0`` and 308 to 530 ps in the
others, and the loop count bits are measured at 718 ps against 836 ps for
the other bits.

The ring data bits that missed setup were those whose flops the placer set
far from the west edge. Their paths carry a relay at the pin, the port
buffer at the flop's end of a wire of up to 147 ps, and a hold buffer. Timed
at FF, the four worst of them keep 62 to 68 ps of hold slack with that
buffer (13 to 16 ps) in place, so the hold repair that put it there, before
the relays and the routed wires, was not needed. The -30 ps minimum on 512
data bits also asked 6 ps more hold delay than the die does (-24 ps
measured).

The scan enable net ``net203`` drove 19 ring-out flops from one BUFx3. Its
routed slew reads 362 ps in the change stage once the enable's case
analysis is lifted, and nothing at all while it holds, so no repair of the
flow saw it.

Fix
---

- Budgets (commit 32fdbbc): ``ctl_loop_increment`` 190 ps (measured 181),
  the loop count bits of ``flit_out_*`` 728 ps (measured 718), which
  gives the through path 158 ps in the lane's own sign-off against the
  die's 210.7. The ring data bits' minimum is -24 ps, as measured.
- Change stage (commit e71f830): a scan enable net whose routed slew reads
  over 250 ps, with the case analysis lifted, gets half its pins, the
  western half, onto a new buffer beside them, and both nets are routed
  again with the relays. On run ring_lane-25's routed lane it found exactly
  ``net203`` (9 of 19 pins moved).
- A first try split the enable tree at placement into groups of 16 pins.
  No net of the tree had more than 16 pins there, so it changed nothing and
  was taken out. The crowded net is made by the later repairs.

The function checks ran on the RTL of commit afa39ce
(``--only lock,design,bench,coverage,mutants``): every check passed, the
bench 15 of 15. ``make equivalence-ring_lane-previous PREVIOUS_RTL=a6d9c67``
and ``make equivalence-ring_lane-place`` both gave EQUIVALENT.

Results
-------

The lane was rebuilt with ``make views-ring_lane`` (laypnr at 4 threads)
on commit 32fdbbc. The flow's own figures at SS and the router's count:

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-baseline (release)
     - ring_lane-25
     - This run
   * - lane window of the through path (ps)
     -
     - 86
     - 158
   * - hold buffers inserted at the clock tree
     -
     - 2,251
     - 2,160
   * - hold buffers inserted at global route
     -
     - 582
     - 356
   * - setup WNS at global route, flow (ns)
     -
     - -0.0824
     - -0.0118
   * - router violations after the detailed route
     - 0 (change stage)
     - 7,045
     - about 1,000 while it ran
   * - setup WNS at SS, sign-off (ns)
     - -0.0247
     - -0.0376
     - not reached
   * - hold WNS at FF, sign-off (ns)
     - +0.0047
     - -0.0005
     - not reached

What failed or went unchecked
-----------------------------

The run had not left the detailed route when this record was written, so
the change stage with the scan enable split, the final layout, the views,
``make equivalence-ring_lane-final`` and both sign-off timing runs
(``signoff/ring_lane_900.toml`` and ``signoff/ring_lane.toml``) have no
result here. The +10 ps target at SS is therefore unproven.

The router's violations remain the largest open item. They lie in the band
above the SRAMs at the west end and in a column near x = 85 um, where the
hold buffers of the ring inputs and of the SRAM inputs crowd. The minimum
of -24 ps took only 91 hold buffers off the clock tree stage. The cost of
the flow's hold margin (3 ps at the clock tree and global route, 6 ps in
the change stage) was not measured.

The other bits of ``flit_out_*`` keep their 770 ps budget against 836 ps
measured. On run ring_lane-25's layout the lane's register paths to them
kept +32.9 ps at 770 ps, so they cannot bear the measured figure without a
change to the outgoing flit's placement or logic. The inject path into
``ring_out_flit`` (830 ps) was not changed.
