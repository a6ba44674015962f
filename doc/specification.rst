Hartland-RS specification
=========================

Hartland-RS joins one compute tile of a training accelerator to four parallel
unidirectional rings of 64 stops each, in ASAP7 at 850 MHz. What the ports and
registers do is in the interface page. This page is the plan of the
implementation: its units, pipeline, partitions, memories, clocks, floorplan
and power.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``ring_stop`` (top)
     - 1
     - allocator, throttle control, register port and registers, reset
       synchronizers, eject chain, ties for the missing neighbours of lanes 0
       and 3
   * - ``ring_lane``
     - ``u_lane0`` to ``u_lane3``
     - ring-in, delay and ring-out registers, ring-out mux, swap buffer with its
       head register, swap write mux
   * - ``tile_queues``
     - ``u_queues``
     - one inject queue for each class, the eject queue, tile valid/ready ports,
       inject class mux

``ring_lane`` takes no parameter. ``tile_queues`` has the parameter
``CLASSES``, whose default is ``ring_stop_pkg::INJECT_CLASSES``. The top
instantiates both without an override.

Size and inject classes
-----------------------

The plan's estimates are 20,000 cells for each lane, 19,000 for tile_queues
and 11,000 for the top's own logic, about 110,000 placed cells in all. The
design comes out well below the first two at synthesis, because a lane is
mostly its 2,725 flit registers and their muxes, and the queue's flit storage
is in SRAM. The clock trees, hold repair, port buffers and the top's bus
repeaters bring it to 106,564 routed cells, 3% under the estimate. No logic
was added to reach it.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Routed, with spares
     - Run
   * - ring_lane, each of four
     - 8,295
     - 13,781
     - ring_lane-18
   * - tile_queues, two classes
     - 19,485
     - 28,668
     - tile_queues-08
   * - ring_stop, own logic
     - 4,592
     - 22,772
     - ring_stop-11
   * - whole design
     - 57,257
     - 106,564
     -

Cells leave out taps and fill. Hold repair added 1,994 buffers in each lane,
2,892 in tile_queues and 3,754 at the top, far fewer than the design
review's five buffers for every SRAM input, because the SRAMs are clocked
from the register tree. Three classes would add about 6,900 cells at synthesis and
six SRAMs, 36 in all. The requirements name 30 SRAM macros, which only two
classes give, so the class count is set at two. At three classes the
queue's class select also missed the clock by 7 ps at synthesis.

Pipeline
--------

A flit that passes takes three cycles from ``ring_in`` to ``ring_out``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lane
     - Top
     - Queues
   * - 1
     - ring-in register holds the flit, with its destination compared to the
       stop number and its loop count to the threshold at the port; header
       and flags go to the allocator
     - allocator decides for all four lanes and the inject queues; its selects
       are registered
     - the two oldest headers of each class are presented
   * - 2
     - delay register holds the flit; the registered selects drive the
       ring-out mux, the swap write mux and the head register; the outgoing
       flit, with its loop count incremented if selected, goes to both
       neighbours and to the eject chain
     - eject chain (AND-OR through the channels) carries the ejected flit
     - the selected class's oldest flit drives the inject bus; the ejected
       flit is captured
   * - 3
     - ring-out register drives ``ring_out``
     -
     -

The allocator's decision stays one cycle, because its own state (buffer
occupancy, reservations, eject credits, inject pops in flight) feeds the next
decision. That state is kept in the top, so the loop never crosses a
partition edge.

Lane interface
~~~~~~~~~~~~~~

North is the next higher lane. Lane 3's north inputs and lane 0's south
inputs are tied to zero at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Cycle
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     -
     - core clock; synchronous reset, active high, from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 1, 1
     -
     - scan
   * - ``ring_in_valid``, ``ring_in_flit``
     - in
     - 1, 540
     - 0
     - the ring port
   * - ``ring_out_valid``, ``ring_out_flit``
     - out
     - 1, 540
     - 3
     - the ring port, from the ring-out register
   * - ``stop_id``, ``loop_threshold``
     - in
     - 6, 4
     - 0
     - from the registers, compared with each flit as the lane samples it; the
       allocator decides for that flit with a copy one cycle later
   * - ``arrival_valid``, ``arrival_header``
     - out
     - 1, 28
     - 1
     - the flit in the ring-in register
   * - ``arrival_here``, ``arrival_at_threshold``
     - out
     - 1, 1
     - 1
     - destination equals ``stop_id``; loop count at or above
       ``loop_threshold``; both computed before the ring-in register
   * - ``ctl_out_own``, ``ctl_out_north``, ``ctl_out_south``, ``ctl_out_buffer``, ``ctl_out_inject``
     - in
     - 1 each
     - 2
     - source of the ring-out register; at most one is high, none means no flit
   * - ``ctl_loop_increment``
     - in
     - 1
     - 2
     - increment the outgoing flit's loop count, saturating
   * - ``ctl_buffer_write_head``, ``ctl_buffer_write_memory``, ``ctl_buffer_write_from_north``
     - in
     - 1 each
     - 2
     - write the flit from the north (else south) neighbour into the head
       register or the memory's tail
   * - ``ctl_buffer_read``
     - in
     - 1
     - 2
     - read the memory's oldest entry; it joins the head register at the end
       of the next cycle
   * - ``flit_out_north``, ``flit_out_south``
     - out
     - 540 each
     - 2
     - the outgoing flit, one copy for each edge
   * - ``swap_in_north``, ``swap_in_south``
     - in
     - 540 each
     - 2
     - the neighbours' outgoing flits
   * - ``inject_flit``
     - in
     - 540
     - 2
     - the inject bus

``ctl_out_buffer`` sends the head register's oldest entry and removes it. The
allocator never overfills the head register or the memory, and never reads an
empty memory.

Queue interface
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Cycle
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 7, 7
     -
     - as for the lane
   * - ``tile_inject_*``, ``tile_eject_*``
     -
     -
     -
     - the top's tile ports
   * - ``inject_head_valid``
     - out
     - 2C
     - 1
     - bit 2c: class c has a flit; bit 2c+1: it has a second
   * - ``inject_head_header``
     - out
     - 56C
     - 1
     - headers of the two oldest flits of each class, oldest in the lower 28
       bits
   * - ``ctl_inject_pop``, ``ctl_inject_class``
     - in
     - 1, 2
     - 2
     - pop the oldest flit of the class onto ``inject_flit``
   * - ``inject_flit``
     - out
     - 540
     - 2
     - the popped flit
   * - ``inject_popped``
     - out
     - C
     - 3
     - registered pop event of each class
   * - ``eject_write``, ``eject_flit``
     - in
     - 1, 540
     - 2
     - a flit from the eject chain
   * - ``eject_freed``
     - out
     - 1
     -
     - registered event: the tile took a flit from the eject queue

A pop changes the presented headers one cycle after ``ctl_inject_pop``, in the
same cycle as ``inject_popped``. The allocator counts its own pops until they
show, and then uses the second oldest header. Each queue holds 128 flits and
sustains one write and one read in every cycle, in any bank order, so one
class can be injected in every cycle.

Allocator
---------

The decision for the four arriving flits, the swap buffers and the inject
queues is made in one cycle from the arrival flags, the allocator's state and
the presented inject headers. In order of precedence:

1. Eject. The flit on lane ``stop_id`` modulo 4 at its destination ejects if
   a credit is free for it (interface page, eject reservation).
2. Exchange. Lanes r and r+1 exchange when each flit wants the other's ring.
3. Swap. Every other flit that is off its home ring bids for the buffer of the
   adjacent lane toward home. Buffers 1 and 2 can get two bids; the lower lane
   wins in revision A0. In revision A1 a flit at the loop threshold wins over
   one below it, and the lower lane wins otherwise. The winner goes straight
   through when the buffer is empty (memory, head and read in flight) and the
   target lane's arriving flit is absent or ejects. Otherwise it is written
   if there is room after reservations. A swap into a buffer whose memory is
   empty and has no read in flight writes the head register directly.
4. Buffer port. A buffer whose memory holds flits and whose head register has
   room (counting a read in flight) reads, unless a swap writes its memory and
   the head register still holds a flit. A swap into memory is refused when the
   read is needed because the head register is empty.
5. Ring-out. Own flit, exchange, straight through, buffer head, inject, in
   that order.
6. Inject. One class in round-robin order, into the home ring of its
   destination if that output is free, otherwise the lowest free one, unless
   the stop is throttled.

The contested write ports of buffers 1 and 2 keep each contender's
``arrival_at_threshold`` as a named net beside the grant, for the revision A1
rule, which the section on revision A1 gives.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Source
   * - ``clk``
     - 1.176 ns
     - func
     - port ``clk``, south edge
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - func
     - port ``reg_clk``, south edge
   * - ``clk`` and ``reg_clk``
     - 10 ns
     - shift
     - the same ports

Each domain has a reset synchronizer whose flops clear asynchronously and
release through two stages. Its output then passes through two ordinary
flops of the same domain, so that both assertion and release reach every
register synchronously and are timed. Registers use this reset synchronously,
because ASAP7's scan flops have no asynchronous reset.

The register port crosses with level signals. The request level, raised by
the ``reg_clk`` side on the edge that captures address and data, crosses into
``clk`` through a two-flop synchronizer. Address, data and access kind are held
in registers that no reset clears, so that they stay stable while the ``clk``
side may still see the request. The acknowledge level and a core-ready level
cross back the same way. The acknowledge level also marks the request as
performed. The ``clk`` side sets it when it performs the access and clears it
when it sees the request level low, and neither it nor the request
synchronizer takes the core reset, so a core reset never repeats a performed
access. The read data is written only when an access is performed and holds
until the next one. The ``reg_clk`` side accepts a request only while it sees
the core ready. The register reset masks ``reg_ack`` as soon as it reaches
the ``reg_clk`` registers, a cycle before the flop behind it clears, because
the acknowledge level, which outlives a core reset, no longer lowers
``reg_ack`` first.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``clock_gate``
wrapper, with ``scan_en`` on their test enable. They gate the 540-bit flit
registers, whose loads follow a valid bit.

Scan chains
-----------

The stop shifts twelve chains at once through its twelve scan port pairs,
so the longest chain sets the shift cycles of every load. The chains are
cut to make that chain as short as the partitions allow. A lane is a
hardened block placed four times, so each lane holds one chain of its own
flops, and that chain is the longest (2,772 flops in run scan-01).
tile_queues and the top's ``clk`` flops share the seven chains left on
``clk``. Each of these chains enters at a top scan input, runs through a segment of the
top's ``clk`` flops, and continues through one chain of tile_queues to the
top scan output. The ``reg_clk`` flops keep a chain of their own, because
the two shift clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Domain
     - Flops in order
   * - 0 to 3
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - lane k's chain
   * - 4 to 10
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - a segment of the top's ``clk`` flops, then tile_queues' chain
       k - 4
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``reg_clk``
     - the register port's flops

No chain is longer than 2,800 flops, so a load takes at most 2,800 shift
cycles (28 us at 100 MHz). The top's ``clk`` flops and tile_queues' flops
are cut into seven parts each by location after the first global
placement, and each top segment is turned so that it ends near the
tile_queues scan input that it feeds. The RTL has the partitions' scan
ports at these widths, with ``scan_out`` tied low, and connects
``scan_in[10:4]`` straight to tile_queues. Layout stitches the chains and
moves tile_queues' scan inputs onto the segments.

Timing budgets
--------------

Each partition is closed on its own against port budgets, so that the top
can be closed against the partitions' timing views. A budget is the time
outside the partition, counted from the mean clock arrival at its registers,
as at the top. An input delay is the time at which the signal reaches the
pin. An output with delay D must leave the partition within
1,176 - 35 - D ps of the clock, where 35 ps is the setup uncertainty
(1,111 - 35 - D ps at the 900 MHz grade). Minimum delays are 0, except
where a lane budget below says otherwise.

The budgets follow the pipeline above. The allocator's decision takes most
of cycle 1, so the partitions hand it their headers early. The flit paths of
cycle 2 cross the top twice: the inject path runs from the allocator's select
registers through the queues' class mux and down the lane stack, and the eject
path runs from a lane's outgoing flit through the eject chain into the
queues.

The lane's budgets are measured on the flat die at the 900 MHz grade
(``make partition-budgets``, run ring_lane-25). For each port of each lane
copy, the script takes the time at which an input reaches the lane's first
cells, or by which an output must leave its driver, against the mean clock
arrival at that copy's registers, at SS for the maximum and at FF for the
minimum. A lane's own session launches a port path from its reference
register's late edge and captures on its registers' early ones, which
spreads its clock by 36 ps at SS and 20.5 ps at FF, so those amounts are
taken off the measured maximum and added to the measured minimum. The top's
hold buffers ahead of a lane pin are left out of the measurement, because
the lane's own minimum delays take their place. Each budget then keeps up to
10 ps of margin on the top's side of the worst copy.

.. list-table:: ``ring_lane`` budgets (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - Max
     - Min
     - Derivation
   * - ``ring_in_valid``, ``ring_in_flit[27:0]``
     - in
     - 650
     - -30
     - the top's 590 ps ring budget and 60 ps for the port buffer and the
       wire at the die edge. The top's registers run about 30 ps ahead of
       the lane's, so these bits may change before the lane's mean clock
       (-22 ps measured on the release layouts at the grade). The lane
       holds them on its own flop branches, and the top adds no hold delay
       ahead of the arrival clock gate and the threshold compare
   * - ``ring_in_flit[539:28]``, ``ring_out_*``
     - in, out
     - 650
     - 0
     - as above. A data bit feeds its ring-in flop alone, so its hold delay
       costs the same on either side of the pin, and the top keeps it
   * - ``rst``, ``stop_id``, ``loop_threshold``, ``ctl_*``
     - in
     - 220
     - 0
     - a top register (60 ps) and up to 160 ps of wire from the allocator at
       the west end of the stack to lane 3
   * - ``ctl_loop_increment``
     - in
     - 190
     - 0
     - measured at 181 ps on the release layouts at the grade, set with the
       loop count bits below
   * - ``arrival_*``
     - out
     - 940
     - 0
     - the ring-in register and a port buffer within 136 ps at 1.111 ns. The
       flat paths on the release layouts at the grade leave these outputs
       at 931 ps at the latest, with +10.3 ps into the allocator's selects
   * - ``flit_out_north[11:8]``, ``flit_out_south[11:8]``
     - out
     - 728
     - 0
     - the loop count bits, measured at 718 ps. With ``ctl_loop_increment``
       they leave its through path 158 ps inside the lane, and the flat
       paths give that path 210.7 ps in the worst copy (run ring_lane-26)
   * - other ``flit_out_north``, ``flit_out_south`` bits
     - out
     - 770
     - 0
     - out within 306 ps at 1.111 ns through the port buffers
   * - ``swap_in_north``, ``swap_in_south``
     - in
     - 390
     - 0
     - the neighbour's ``flit_out_*`` and 20 ps across one channel
   * - ``inject_flit``
     - in
     - 800
     - 0
     - the queues' ``inject_flit`` and 200 ps down the stack on M7
   * - ``scan_in``, ``scan_out``
     - in, out
     - 650
     - 0
     - as the ring ports, in functional mode

The budgets are release 1.0's but for three. The arrival outputs moved from
990 to 940 ps, because at 1.111 ns the 990 ps budget left the lane 86 ps,
less than its ring-in register and port buffer take, while the flat path
into the allocator kept +10.3 ps (run grade-baseline). The ring header's
minimum of -30 ps takes the hold delay off the net that the arrival clock
gate and the threshold compare share with the ring-in flops: the top's
hold buffers there cost 83 ps of setup on both paths at the slow corner.
At 1.111 ns the loop increment's through path had 86 ps between 220 and
770 ps, less than its port buffers and mux take, so its two ends take the
budgets that the flat paths measure.

``make partition-budgets`` measures each input where it reaches the lane's
first cell and each output where it must leave its driver, against each
lane copy's mean clock arrival in the flat session. Where the lane's first
cell stands far from its pin, the measurement counts the lane's own wire as
outside time: the ring data bits read 858 ps on the release layouts, of
which about 200 ps is the wire from the lane's pin to its port buffer. The
budgets above therefore keep the planned split, and flat timing at both
grades judges the crossings.

.. list-table:: ``tile_queues`` budgets (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - Delay
     - Derivation
   * - ``tile_*``
     - in, out
     - 570
     - the top's 470 ps tile budget and 100 ps along the flanks
   * - ``rst``, ``eject_write``
     - in
     - 300
     - a top register (60 ps) and 240 ps of wire from the allocator to the
       queues under the notch floor
   * - ``ctl_inject_pop``, ``ctl_inject_class``
     - in
     - 240
     - a top register (60 ps) and 180 ps of wire, since the allocator's
       select registers are placed at the notch floor over the queues' select
       pins (run ring_stop-11 delivered them 63 to 133 ps after the mean
       clock), which gives the class mux and its select tree 60 ps more
   * - ``inject_head_*``, ``inject_popped``, ``eject_freed``
     - out
     - 810
     - out within 331 ps through the head select, so that the allocator has
       them after about 480 ps
   * - ``inject_flit``
     - out
     - 540
     - out within 601 ps: ``ctl_inject_class`` (240 ps) and 361 ps through
       the class mux and its 540-bit select tree
   * - ``eject_flit``
     - in
     - 700
     - a lane's ``flit_out_*`` (371 ps) and 330 ps through the eject chain
       across the four lanes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 650
     - as the lanes' scan ports, in functional mode. Each input is fed by
       the last flop of a top chain segment

In scan shift every port of every level has 4,000 ps on the 10 ns shift
clock. At the top, the scan ports in functional mode take the budget of
their chain's domain: chains 0 to 10 have the ring ports' 590 ps on ``clk``,
and chain 11 has the register port's 4,000 ps on ``reg_clk``.

Every port of every level is driven by ``BUFx4_ASAP7_75t_L`` and loaded with
4 fF. When you write a partition's timing views, set the environment
variable ``NO_PORT_DRIVERS``, so that the constraints leave the drivers out
and the views' arcs do not include them.

The crossings between ``clk`` and ``reg_clk`` and the paths from the
asynchronous resets ``rst_n`` and ``reg_rst_n`` have a maximum delay of one
core period (1,176 ps), counted without clock latency, and no hold check.
The held data settles within that bound, before the synchronized level that
qualifies it can be seen.

RTL freeze
----------

The RTL is frozen at commit 49e9fa8, whose last change arms the lane's
assertions at the first reset and leaves every synthesized netlist as it
was. From the freeze on, a change to the design goes in as an ECO on the
routed databases, with its RTL change as a patch, and CI counts coverage
with the function checks. The freeze rests on the first full pass, in which
every level was routed to GDS and signed off once. Its misses stand in
signoff/pending. They lie in placement, routing and timing closure, and
none has been traced to the RTL.

The outline is that of the frozen netlists at the starting utilizations,
with channels of 10.98 um between the partitions, within the 12 um bound.
The floorplan page derives each figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - From
   * - ring_lane
     - 105.246 x 61.020
     - 46.80 um of SRAM and a 14.04 um band, rounded up to 226 rows, and
       (1,482.0 / 0.46 + 3,200.0) / 61.02 rounded up to 1,949 sites
   * - tile_queues
     - 186.840 x 151.470 at the freeze, 186.246 x 151.470 since the inject
       selects' budget moved to 240 ps
     - three SRAM rows and the 6.48 and 4.32 um bands, rounded up to 561
       rows, and (4,728.8 / 0.52 + 19,199.9) / 151.47 rounded up to 3,460
       sites; the netlist from the new budget has 4,681.9 um2 of scan cells,
       which gives 3,449 sites
   * - ring_stop
     - 193.968 x 761.400, less a notch of 58.212 x 304.560 centred on the
       north edge
     - width: tile_queues and two spare margins of 3.456 um (193.752 um),
       rounded up to 0.432 um, and held at 193.968 um when tile_queues
       narrowed; height: the south strip (10.752 um), four
       lanes at a 72.0 um pitch, tile_queues and the 6.48 um band under the
       floor (456.702 um) as 60% of the height, rounded up to 2,820 rows;
       notch: 30% of the width and 40% of the height

Revision A1
-----------

Revision A1 belongs to the B stepping and carries two changes to the top
level: the allocator rule for contested write ports and a sticky throttle
flag in ``STATUS`` bit 2. The interface page states what you see of both.
They are made by an ECO on the routed A0 top that changes only metal and via
layers and uses at most 30 spare gates for each change. The frozen RTL and
the A0 scripts stay as they are, so that make still rebuilds A0.

The A1 RTL is the frozen RTL with ``eco/rtl.patch`` applied. ``make a1-src``
copies ``rtl/`` and ``tb/`` to ``build/a1/src`` and applies that patch and
``eco/testbench.patch`` to the copy. A patch that does not apply exactly
fails, and the copy is removed. The A1 design description
(``designs/ring_stop_a1.json``) names the patched files. It leaves out
``tie_low.sv``, because A1 no longer instantiates it.

.. list-table:: A1 RTL change
   :header-rows: 1

   * - Module
     - A0
     - A1
   * - ``ring_allocator``, ``g_contested`` of buffers 1 and 2
     - the kept buffer ``u_grant_south`` takes ``south_bid``
     - ``u_grant_south`` takes
       ``south_bid && !(north_bid && north_at_threshold && !south_at_threshold)``,
       and ``grant_north`` stays ``north_bid && !grant_south``
   * - ``register_file``
     - ``STATUS`` bit 2 reads the tie ``u_status_tie``
     - ``STATUS`` bit 2 reads the register ``throttle_raised``, which ``rst``
       clears, ``token_inserted`` sets, and ``status_write && status_write_data``
       clears when no token is inserted
   * - ``ring_stop``
     - ``token_inserted`` is kept but unread
     - ``token_inserted`` drives the new input of ``u_register_file``

Nothing else changes. Reservations still follow the bids, and the flag
takes the core reset ``rst`` like every other register of the ``clk``
domain, so the register reset alone leaves it as it is. The A0 RTL keeps
what the change reads under its RTL names: the kept buffers, the lanes'
``arrival_at_threshold`` ports, ``token_inserted``, ``status_write`` and
``status_write_data``. The placement script holds the last three as
dont-touch nets, and the kept buffers and the status tie as dont-touch
cells, because the timing repair after the clock tree removes buffers.

These targets build and test A1. Each A1 run is judged by its exit and its
last line, and each prints its time.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make a1-src``
     - the patched copy in ``build/a1/src``
   * - ``make a1-bench``
     - every run of the A1 description and each A1 case on its own, on the
       A1 RTL
   * - ``make a1-bench A1_DESIGN=ring_stop A1_RUNS=cases``
     - the A1 cases on the A0 RTL, where those that the two revisions
       decide differently must fail
   * - ``make a1-bench-netlist A1_NETLIST=FILE``
     - the same runs on the top's netlist ``FILE``, with the partitions'
       netlists of ``A1_PARTITION_STAGE`` (``final`` by default)

