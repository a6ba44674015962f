Hartland-RS verification
========================

The design is verified against the interface page by a self-checking
testbench at the top level, by protocol models, and by the sign-off command.
A few checks of the project's own cover what the sign-off command does not
measure. This page lists them, how you run them and how each was seen to fail
on a bad input.

Testbench
---------

``tb/ring_stop_tb.sv`` drives the top level and checks it against the
reference model in ``tb/ring_stop_model.sv``. It closes the four rings on
themselves through a delay line that stands for the other 63 stops, and
drives the tile ports and the register port with their own agents. A
scoreboard follows every flit by source and tag. Idle ring and inject inputs
carry random bits, so that a flit taken without its valid bit shows on the
outputs. Each run ends in ``BENCH PASS`` or ``BENCH FAIL``, and the sign-off
command runs it on the RTL, on the netlists and under mutation.

Every level's design description lists the same twelve runs, because the
partitions are tested where they stand in the top. A run can hold several
tests one after the other, and only the first powers the stop on.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - four full rings, one eject and one inject in every cycle; prints the
       throughput figures and gives the activity for power
   * - ``swaps``
     - swaps up and down, straight through into an idle lane, exchange with
       full buffers, contested write ports; then every swap buffer filled
       behind a full ring and drained in order, with contests at buffers 1
       and 2, and every buffer churned while its ring is busy part of the
       time
   * - ``reserve``
     - the loop threshold at seven values, each with a flit one below it
       that is refused without a reservation and one at it that reserves,
       and a core reset while a reservation is held; then swap reservations
       taken only by the owner, lapsing after 320 cycles, held for an owner
       that returns after 256 cycles
   * - ``lapse``
     - a reservation in every buffer and on both sides of buffers 1 and 2
       that nobody claims, and a stranger written after the lapse
   * - ``eject``
     - eject credits with the queue one entry from full, eject reservation of
       a looping flit, a one-flit inject queue; then the eject queue filled
       past full with the tile stalled and drained at several take rates,
       with a core reset while it is part full
   * - ``inject``
     - both inject queues filled to 128 while the stop is disabled and
       drained in round-robin order, before and after a core reset; then
       uneven pushes and pops, so that both bank orders occur
   * - ``throttle``
     - token forwarding, removal and the hop limit, insertion when starved,
       a starved stop under foreign tokens, a swap-buffer head behind a full
       lane, a disabled stop; then ``STARVATION_THRESHOLD`` written between 0
       and 54 or 56 under another stop's last-hop token in every cycle, with
       insertion and inject required to agree in every slot
   * - ``registers``
     - reset values, reads and writes, counters and their clear, unmapped
       addresses; then ``CONTROL`` written with a flit on every ring in every
       cycle, from disabled stop 0 to stop 39 and from stop 43 to stop 61
   * - ``core_reset``
     - the core reset alone in mid-traffic, after odd and even numbers of
       accesses, with an access in the first cycle after it; then the core
       reset with every swap buffer and queue loaded, after which each is
       filled and drained from its reset state; then a read met by a core
       reset of eight cycles at 28 offsets around the edge that raises
       ``reg_ack``
   * - ``register_reset``
     - the register reset alone in mid-traffic, after odd and even numbers
       of accesses, with a clear cut short, a reset while ``reg_ack`` is high
       and a request raised during the reset; then, in ``held_access``,
       accesses that a register reset cuts short while a core reset holds
       them, with other fields on the port from the start of the register
       reset (another value, another address, ``reg_write`` inverted), and
       the core released while the clk side still sees the request
   * - ``random``
     - random traffic with two seeds, then mixed traffic with a slow tile at
       stop 22 (seed 1) or 51 (seed 2)

The tests that a run holds after its first can also be run alone, as
``+test=buffer_fill``, ``threshold``, ``eject_fill``, ``inject_fill``,
``inject_banks``, ``loaded_resets``, ``buffer_mix``, ``starvation_change``,
``control_change``, ``read_reset`` and ``held_access``.

Some tests tighten the model's bounds while they run. A swap buffer that
drains with no write competing may leave its ring idle for one cycle at most,
and its head register must leave in the first two free slots. While a class
holds eight or more flits, both its heads are presented, so every free output
whose buffer is empty must take an inject and the classes must alternate.
While the stop is disabled, ``tile_inject_ready`` must follow the queue's
occupancy exactly.

While a ``CONTROL`` write is in flight in ``control_change``, a token with
the stop number being written arrives in every cycle. The old setting
forwards it and the new one removes it, so the model judges the flits of
each slot under the setting that the throttle channel shows for that slot,
and fails a slot under the old setting after one under the new. Other
configuration writes leave their slots unsure, and the bench sends only
flits that no setting changes while they are in flight.

The host settles an access that met a core reset by the rows of the reset
table, from the time between the fall of ``rst_n`` and the rise of
``reg_ack``. ``read_reset`` also checks each read by its own assertion. The
stability of the read data at the capturing ``reg_clk`` edge is checked
only through ``reg_rdata``, by the fine offsets of that test, because the
testbench also runs on netlists and does not reach inside the stop.

Elsewhere the model allows what the interface leaves free. A swap buffer may
leave its ring idle for three cycles while its head refills. A buffer one
entry short of full may refuse a swap while its head register waits for a
refill that writes in every slot hold off, until three slots without a write
have passed since its last departure.

Revision A1
~~~~~~~~~~~

The A1 testbench is the patched copy of the testbench and the model in
``build/a1/src``, which ``make a1-src`` makes (specification, section
Revision A1). The model takes the revision from ``+revision=A0`` or
``+revision=A1``, and A1 is the default. Under A1 it applies the A1 rule to
every contested write port and follows the throttle flag from the tokens on
``throttle_out``, so every ``STATUS`` read of every run checks bit 2. The
contests of the buffer fill in ``swaps`` expect the loser by the same rule.
One A0 run changes: in ``reserve`` the lower flit of the contest for buffer 1
is at the loop threshold under A1, so that the upper flit still loses and
reserves.

The A1 description lists the A0 runs and ``+test=a1``. It leaves out
``lapse`` to stay within the sign-off command's twelve runs, because A1 does
not change the reservation slots and ``reserve`` still lets a reservation
lapse. ``make a1-bench`` runs the description's runs and each A1 case alone.

``+test=a1`` runs the cases below in turn after one start, and
``+test=a1 +case=NAME`` runs one of them. The loop threshold is 6 and the
starvation threshold 24. Each case checks its outcome by its own assertion,
on the ring that each contender leaves on or on ``STATUS`` bit 2 as read, and
against the model.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``grant_upper``
     - loop counts 5 against 6 and 0 against 15 from the lower and the upper
       ring, at buffers 1 and 2, straight through and into the buffer: the
       upper flit wins
   * - ``grant_both``
     - 6 against 6 and 15 against 9: the lower flit wins, and the upper one
       reserves
   * - ``grant_neither``
     - 0 against 5 and 5 against 0: the lower flit wins
   * - ``flag_raise``
     - another stop's tokens leave the flag clear, a starved inject sets it,
       and it stays set after the starvation ends and after the own tokens
       come back and are removed
   * - ``flag_write_one``
     - writes of 0x4 and of 0xffffffff clear it
   * - ``flag_write_zero``
     - writes of 0 and of 0xfffffffb leave it clear or set
   * - ``flag_same_cycle``
     - a write of one while the stop inserts a token in every cycle leaves it
       set
   * - ``flag_core_reset``
     - a core reset in mid-traffic clears it, read in the first access after
       the reset and again later
   * - ``flag_register_reset``
     - a register reset in mid-traffic leaves it set, with a starvation
       threshold high enough that no token is inserted around the reset

These figures come from the commit that brings the A1 patch onto the merged
testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make a1-bench``, A1 RTL, with the simulator of the tools page
     - 21 of 21 runs pass: the 12 of the A1 description and the 9 cases
       alone
     - 12.7 s, each run compiled on its own
   * - ``signoff run --only design,bench`` on a configuration with the
       top's limits and macros and the A1 description
     - design and bench pass, 12 runs
     - 126 s, of which the 12 runs take 0.81 s and the rest is compilation
   * - ``make a1-bench A1_DESIGN=ring_stop A1_RUNS=cases``, A0 RTL
     - 7 of 9 fail: ``grant_upper`` and every flag case, each by the model
       and by its own assertion
     - 2.7 s

``grant_both`` and ``grant_neither`` pass on A0 as well, because both
revisions give the port to the lower ring there.

The testbench sees the flag only through the register port, and a write
takes effect in a cycle that the port does not show. ``flag_same_cycle``
therefore makes the clear meet a set, but it cannot tell a flag that stays
set from one that is cleared and set again in the next cycle. The cycle in
which the flag rises is likewise checked only to within one register access.

Protocol models
---------------

``make model`` checks two Murphi models with Rumur, outside CI. The message
model has three stops, one-entry swap buffers and a one-entry eject queue,
and checks that no flit is lost or duplicated, that every flit is delivered,
that token hop counts stay true and that no reserved entry is taken by
another flit. The pipeline model follows one stop's allocator cycle by cycle,
with its head registers, memory counts, credits and inject pops. Two
counterexamples of the pipeline model changed the rules for buffer room,
which the interface page now states.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - floorplan and scan targets: utilization, keep-outs, pin sides, macro
       orientation, chains, routing layers
     - ``make check-floorplan``
     - a lane layout with ``ring_in_flit[5]`` moved to the east edge, and the
       release layouts against the chains of run scan-01 (a lane's second
       chain off the targets, tile_queues' chains of 4,987 flops, and the
       top's clk chain of 890 flops on its own port)
   * - constraints that match nothing, unconstrained endpoints, illegal
       macros, unconnected supplies
     - stage checks of ``make place-NAME``
     - lane constraints with a port that does not exist
   * - SLVT share of cells
     - ``make slvt-share``
     - a lane layout with its RVT cells renamed to SLVT (98.3%)
   * - four-state reset: no control output unknown after each reset
     - ``make reset-check``
     - a netlist with the ``reg_ack`` flop fed from ``reg_wdata[0]``
   * - scan shift through every chain
     - ``make scan-check LEVEL=NAME``
     - a lane netlist with one scan enable tied low, and one with a chain cut
   * - the netlist copy that the equivalence proofs read, with ``scan_out``
       made a wire and tile_queues' scan inputs set back to ``scan_in[10:4]``
     - ``scripts/scan_free_netlist.py``, in ``make equivalence-NAME-STAGE``
     - the top's netlist with a misspelled instance (``u_queue``) and a port
       that it lacks (``scan_outs``)
   * - spare coverage and share
     - ``make spare-coverage``
     - a lane layout with the NOR2 spares removed from its east half
   * - slack margin of the A1 grant paths
     - ``make a1-margin``, with ``A1_STAGE=final`` on the routed top
     - a margin above the measured slack, and a misspelled lane pin
   * - spares that each part of revision A1 uses, at most 30
     - ``make a1-spares``
     - A0's final netlist given as A1's
   * - XOR of every layer but metal and via between A0's and A1's GDS
     - ``make a1-xor``
     - a copy of A0's GDS with one NAND2x1 moved by one site
   * - A1's final netlist against the A1 RTL
     - ``make equivalence-ring_stop_a1-final``
     - an A1 RTL copy without the south lane's threshold term
   * - flat timing of the top with every partition's routed netlist and
       parasitics, both modes at both corners
     - ``make flat-timing``
     - the routed top before tile_queues had parasitics of its own (a
       missing file), and the routed top of run ring_stop-11 read with
       ``read_spef -path`` (14,610 drivers partly annotated)
   * - every shape of a LEF that the views stage writes inside its outline
     - ``scripts/check_lef_outline.py``, in ``make views-NAME``
     - the lane's and tile_queues' hand-off LEFs of runs ring_lane-18 and
       tile_queues-08
   * - every shape and label of each level's final GDS, A1's included,
       inside the outline of its final DEF
     - ``make gds-extent``, ``make gds-extent-NAME``
     - the final GDS of every level of release 1.0 (run outline-01), a
       missing GDS and a DEF without a die area
   * - a partition's timing view joined from its copies at six input slews:
       copies alike but for the joined checks and arcs, every check of the
       view found derated and no lighter than the timer's own
     - ``scripts/slew_views.py``, in ``make views-NAME``
     - the lane's slow copies with one input's line taken out of the 80 ps
       checks, with its 80 ps setup check made 20 ps lighter, with
       tile_queues' 80 ps copy in place of the lane's, and with one
       clock-to-output value of the 80 ps copy raised by 5 ps

The reset and scan checks run on the final netlists of every level, as
``make signoff`` calls them, and on the synthesized or placed netlists with
``RESET_STAGE`` and ``SCAN_STAGE``. The reset check leaves ``scan_out`` out
of the control outputs, because once the chains are stitched it shows the
last flop of its chain, which no reset clears.

Flat timing reads one parasitics file a corner, in which
``scripts/stitch_spef.py`` has joined each partition's wires to the top's.
A net that crosses a partition's edge is one net there, named as the top
names it, because the timer looks up a driver's parasitics on the top's
net and would drop a partition's wire read with ``read_spef -path``. The
check fails on any driver with a load that lacks parasitics and on any net
annotated in part. Drivers without a load (spare cells, nets kept for the
respin) are only counted.

Coverage and mutants are measured by the sign-off command (``signoff run
signoff/NAME.toml --only bench,mutants`` and ``--only coverage`` at commit
7851577). The twelve runs take 0.85 s (lane), 0.92 s (tile_queues) and
0.96 s (top) together in Verilator, against the command's bound of 40 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all
     - Mutants caught, control
     - Lines
     - Branches
   * - ``ring_lane``
     - 28 of 30
     - 19 of 20
     - 100% (60 of 60)
     - 100% (23 of 23)
   * - ``tile_queues``
     - 28 of 30
     - 19 of 20
     - 100% (65 of 65)
     - 100% (20 of 20)
   * - ``ring_stop``
     - 28 of 30
     - 20 of 20
     - 99.3% (405 of 408)
     - 99.3% (151 of 152)

The sign-off command's bars are 85% of all mutants and 70% of the control
mutants. Eight mutants survived at that commit. All but the register bridge's
leave unchanged what the interface specifies at the top's ports:

- In the lane, the reset values of the arrival header (bit 27) and of
  ``arrival_here``, and the reset of the second head entry's fill flag. The
  allocator reads the header and ``arrival_here`` only with
  ``arrival_valid``, and the fill flag clears in the first reset cycle,
  because the allocator's read select is low in reset.
- In tile_queues, bit 5 of the next count in the inject queue's ready
  compare, which differs only at counts above 128, and the write bypass of
  an inject queue and of the eject queue. Without a bypass a flit goes
  through the memory and arrives a few cycles later, and the interface
  leaves inject and eject latency free.
- At the top, a register bridge that loads the access kind in every cycle,
  and an arrival clock gate that is always on, which changes power alone.
  The bridge's holding registers must keep an accepted access while the clk
  side can still take it. A core reset can hold the clk side back until
  after a register reset has cut the access short and the host has changed
  the fields, so the bridge mutant then performs an access that the host
  never requested. ``held_access`` in ``register_reset`` drives that case
  and catches it, and the top's mutants check at commit 831a806 catches 30
  of 30 mutants and 20 of 20 control mutants.

tile_queues' RTL of release 1.1, with its flits stored inverted and a kept
inject head, catches 28 of 30 mutants and 18 of 20 control mutants (whole
runs of run tile_queues-29 at commit abb3c49). Each of its four survivors
was applied to a copy of the RTL and passed all twelve runs, as the RTL
does. None changes a rule that the interface states:

- Bit 5 of class 0's head header, inverted. The head headers serve only the
  allocator, which reads their home-ring bits (1:0) and nothing else, and
  the flit leaves through its own path with its header unchanged.
- Class 1's hold register loading while the tile's transfer is refused. The
  entry that it overwrites is empty, or holds the oldest flit, which moves
  to the memory or the prefetch entries at that same edge.
- The write bypass of class 0's inject queue and of the eject queue. Every
  flit then goes through the memory and arrives two cycles later (six
  cycles instead of four), at the same sustained rate, and the interface
  leaves inject and eject latency free.

The last two would be caught once the interface states the queues'
latency. The testbench's model allows 12 cycles before a queued flit is
offered for injection and 16 before an eject delivery.

The three lines that the top leaves uncovered are the default arm of the
allocator's select on the pops in flight of one class, for two pops in
flight (``rtl/ring_allocator.sv``, lines 384 to 386), which no run reaches.
