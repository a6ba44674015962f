Hartland-RS interface
=====================

Hartland-RS is the ring stop that joins one compute tile to four parallel
unidirectional rings. Every ring runs from west to east through the stop and
carries at most one 540-bit flit per cycle. This page states what you see at
the ports and in the registers. It is the reference for the testbench and the
reference model.

Flit format
-----------

A flit is 540 bits. Bits 27:0 are the header and bits 539:28 are the data,
which the stop never reads or changes.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - destination
     - 5:0
     - stop number, 0 to 63
   * - class
     - 7:6
     - inject class chosen by the source tile, carried unchanged. The inject
       port, not this field, selects the class queue, and the stop never
       reads it
   * - loop count
     - 11:8
     - times the flit has left its destination without ejecting, saturating at 15
   * - source
     - 17:12
     - stop that injected the flit
   * - tag
     - 27:18
     - the source's sequence number

The stop changes only the loop count. Source and tag together are the key of
a reservation, so a source must not reuse a tag while a flit with that tag is
still on the ring.

Ports
-----

Every port except the register port is synchronous to ``clk``. The register
port is synchronous to ``reg_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``ring_in_valid_N``, ``ring_in_flit_N``
     - in
     - 1, 540
     - flit arriving on ring N (N = 0 to 3) from the western neighbour
   * - ``ring_out_valid_N``, ``ring_out_flit_N``
     - out
     - 1, 540
     - flit leaving on ring N toward the eastern neighbour
   * - ``throttle_in_valid``, ``throttle_in_stop``, ``throttle_in_hops``
     - in
     - 1, 6, 6
     - throttle token from the western neighbour
   * - ``throttle_out_valid``, ``throttle_out_stop``, ``throttle_out_hops``
     - out
     - 1, 6, 6
     - throttle token toward the eastern neighbour
   * - ``tile_inject_valid``, ``tile_inject_ready``
     - in, out
     - C, C
     - one valid/ready pair for each inject class (C = 2)
   * - ``tile_inject_flit``
     - in
     - 540 x C
     - flit of class c in bits 540c+539 to 540c
   * - ``tile_eject_valid``, ``tile_eject_ready``, ``tile_eject_flit``
     - out, in, out
     - 1, 1, 540
     - flit delivered to the tile
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase request and acknowledge
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - access kind, word address and write data, held while ``reg_req`` is high
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - scan chains; ``scan_out`` is low in functional mode until scan is stitched

Valid/ready ports transfer a flit in every cycle in which valid and ready are
both high. A valid flit is held until it is taken, and ready may depend on
nothing that the tile drives in the same cycle.

Ring ports have no flow control. A flit presented on ``ring_in_valid_N`` is
taken in that cycle.

Routing
-------

Every destination has a home ring, equal to its stop number modulo 4. A flit
can eject only from its home ring, so this stop ejects only from ring
``stop`` modulo 4. In every cycle each arriving flit gets one outcome.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Leaves on
   * - eject
     - on its home ring, destination is this stop, an eject credit is free for it
     - ``tile_eject``
   * - exchange
     - off its home ring, and the flit on the adjacent ring toward home wants this ring
     - the adjacent ring, three cycles later
   * - swap
     - off its home ring, and the adjacent ring's swap buffer accepts it
     - the adjacent ring, through its buffer or straight through
   * - deflect
     - destination is this stop but no other outcome applies
     - its own ring, loop count incremented
   * - pass
     - every other case
     - its own ring, three cycles later

The home ring is reached one ring at a time. Rings 0 and 3 are not adjacent,
so a flit on ring 0 for home ring 3 swaps up through rings 1 and 2. A flit
that is off its home ring tries to swap at every stop, its destination
included, until it reaches home.

The loop count is incremented, saturating at 15, whenever a flit leaves its
destination stop without ejecting, whichever way it leaves.

An exchange moves two flits at once: the flit on ring r that wants ring r+1
and the flit on ring r+1 that wants ring r trade rings in the same cycle,
whatever their swap buffers hold. This keeps two adjacent rings moving when
both of their buffers are full.

Swap buffers
~~~~~~~~~~~~

Each ring has a swap buffer of 66 entries (64 in memory and two in a head
register) that feeds that ring. Ring 0's buffer is fed only from ring 1, ring
3's only from ring 2, and rings 1 and 2 are fed from both sides. The buffer
takes at most one flit per cycle. When both neighbours want to write the
same buffer in one cycle, revision A0 gives the write to the flit from the
lower-numbered ring, and the other flit fails to swap at this stop.

Revision A1 gives a contested write port first to a flit whose loop count,
as it arrives, has reached ``LOOP_THRESHOLD``, and then to the flit from the
lower-numbered ring. The two revisions differ only when the upper ring's flit
has reached the threshold and the lower ring's has not.

.. list-table:: Winner of a contested write port
   :header-rows: 1

   * - Lower ring's flit
     - Upper ring's flit
     - Revision A0
     - Revision A1
   * - below the threshold
     - at or above it
     - lower
     - upper
   * - at or above it
     - at or above it
     - lower
     - lower
   * - below the threshold
     - below the threshold
     - lower
     - lower
   * - at or above it
     - below the threshold
     - lower
     - lower

The loser fails to swap and makes a reservation by the usual rule, so in
revision A1 a contest loser at the threshold is always the upper ring's flit,
and only when both flits have reached it.

A swapped flit goes straight through to the target ring's output, three
cycles after it arrived, when the target buffer is empty and no flit arrives
on the target ring in that cycle, or the one that arrives ejects. Otherwise it
is written to the buffer, if the buffer has room for it. A flit that finds no
room passes, or deflects at its destination, and tries again at the next stop.

Room is judged at the start of the cycle, so a flit that leaves a buffer makes
room for the next cycle, not for its own. A write needs a free entry in the
part of the buffer that it goes to: the head register while the memory is
empty, no read is in flight and the head register has a free entry, the
memory otherwise. A write into a memory that holds flits is refused while the
head register is empty, because the buffer's single port must then refill the
head register.

A buffer's oldest flit leaves on its own ring in every cycle in which no flit
passes there and the head register holds a flit. A refill from memory takes
two cycles, so a buffer that drains from memory can leave a free output idle
for one cycle. Buffers are first in, first out.

On a contested port the winner is chosen before room is checked. If the
winner then finds no room, both flits fail to swap. A reservation also ends
when its owner goes straight through. Straight-through needs the target
ring's arriving flit to be absent or to eject; one that swaps away does not
free the output for it.

Output priority
~~~~~~~~~~~~~~~

Each ring's output in a cycle goes to the first of these that applies:

1. the ring's own arriving flit, passing or deflecting;
2. a flit exchanged from the adjacent ring;
3. a flit swapped straight through;
4. the oldest flit of the ring's swap buffer;
5. a flit injected from the tile.

Injection
~~~~~~~~~

The stop injects at most one flit per cycle, into an output that is free after
rules 1 to 4. It takes the classes in round-robin order among those with a
flit waiting. The flit goes to the home ring of its destination if that ring's
output is free, otherwise to the lowest-numbered free ring. Within one class,
flits leave in the order the tile presented them.

Ejection
~~~~~~~~

The eject queue holds 128 flits and delivers them to the tile in the order
they ejected. A flit ejects only if the queue has a free entry for it after
all earlier ejects, so no flit is ever lost or duplicated at the eject port.

Latency
~~~~~~~

A flit that passes, deflects, is exchanged or swaps straight through appears
on ``ring_out`` three cycles after it appeared on ``ring_in``. A flit that
waits in a swap buffer leaves when its ring has a free output.

Livelock control
----------------

The scheme follows Design and Evaluation of Hierarchical Rings with Deflection
Routing, section 3 (the injection and transfer guarantees), with the loop
count standing in for that paper's global-ring traversal count.

Swap reservation
~~~~~~~~~~~~~~~~

A flit whose loop count is at or above the loop threshold and that fails to
swap at this stop reserves an entry in the target swap buffer, for the side
it came from, keyed by its source and tag. A buffer holds at most one
reservation for each side, and a side that already holds one makes no new
one. While reservations are held, a flit that does not own one is written
only if the buffer has more free entries than there are reservations. The
owner is written whenever one entry is free, and its reservation then ends.
A reservation that is not taken is held in the 320 cycles after the one in
which it was made, and then lapses. That is longer than one lap of 64 stops at
four cycles. An owner that loses a contested write port fails to swap at this
stop and keeps its reservation.

Eject reservation
~~~~~~~~~~~~~~~~~

A flit on its home ring at its destination that finds no free eject credit,
and whose loop count is at or above the loop threshold, reserves the next
free credit, keyed by its source and tag, if no eject reservation is held.
While it is held, other flits eject only if two or more credits are free. The
owner ejects when one is free, and the reservation ends. It lapses as a swap
reservation does.

Injection throttle
~~~~~~~~~~~~~~~~~~

The stop keeps five starvation counters: one for the tile's inject queues and
one for each swap buffer. A counter counts the cycles in which its flit waits
for an output and is not placed. A swap buffer's flit waits while its head
register holds a flit. A counter returns to zero when its flit is placed or
when nothing waits, and it stays at zero, and is never starved, while the stop
is disabled or in reset. The inject counter also stays still in cycles in
which the stop is throttled. A counter is starved while its flit waits and its count has reached
the starvation threshold. In every cycle all five counters compare with the
same threshold, and a new ``STARVATION_THRESHOLD`` reaches them in the cycle
in which the flits sampled two cycles after the write are decided (section
Configuration changes).

The throttle channel carries at most one token per cycle. Each token holds a
stop number and a hop count. The stop handles the token on ``throttle_in``
as follows:

- a token with another stop's number and a hop count below 63 is forwarded on
  ``throttle_out`` with its hop count incremented;
- a token with this stop's number, or with a hop count of 63, is removed;
- when the slot is empty after that, and any counter is starved, the stop
  inserts its own token with a hop count of 0.

A token that reaches ``throttle_out`` does so two cycles after it arrived on
``throttle_in``. A disabled stop forwards and removes tokens but inserts none.

In each cycle in which a token with another stop's number arrives, even one
removed at a hop count of 63, the stop is throttled and injects nothing from the tile, unless its own inject counter is
starved. So two starved stops never lock each other out.

Registers
---------

The register port addresses 32-bit registers by word address. Unmapped
addresses read zero, and writes to them have no effect. Fields not listed read
zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CONTROL``
     - 0
     - RW
     - 0
     - enable
   * - 0x000
     - ``CONTROL``
     - 13:8
     - RW
     - 0
     - stop number
   * - 0x001
     - ``LOOP_THRESHOLD``
     - 3:0
     - RW
     - 8
     - loop count at which a flit reserves
   * - 0x002
     - ``STARVATION_THRESHOLD``
     - 15:0
     - RW
     - 256
     - cycles of waiting that make a counter starved
   * - 0x003
     - ``STATUS``
     - 0
     - RO
     - 0
     - some starvation counter is starved
   * - 0x003
     - ``STATUS``
     - 1
     - RO
     - 0
     - throttled by another stop's token in the last cycle
   * - 0x003
     - ``STATUS``
     - 2
     - RO
     - 0
     - revision A0: reserved, reads zero
   * - 0x003
     - ``STATUS``
     - 2
     - write one to clear
     - 0
     - revision A1: throttle raised, set when this stop inserts its own token
   * - 0x003
     - ``STATUS``
     - 3
     - RO
     - 0
     - an eject reservation is held
   * - 0x003
     - ``STATUS``
     - 7:4
     - RO
     - 0
     - a swap reservation is held in buffer 3 to 0
   * - 0x004
     - ``INJECT_COUNT``
     - 31:0
     - RW
     - 0
     - flits injected; any write clears it
   * - 0x005
     - ``EJECT_COUNT``
     - 31:0
     - RW
     - 0
     - flits ejected; any write clears it
   * - 0x006
     - ``SWAP_COUNT``
     - 31:0
     - RW
     - 0
     - flits that left on another ring (exchange, straight through or buffer write); any write clears it
   * - 0x007
     - ``DEFLECT_COUNT``
     - 31:0
     - RW
     - 0
     - flits that left this stop as their destination without ejecting; any write clears it

Counters wrap at 2\ :sup:`32`. A write that clears a counter in the same cycle
as an event leaves the counter at zero.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

While ``CONTROL.enable`` is 0, the stop passes every arriving flit unchanged on
its own ring, neither injects nor ejects, makes no swap or reservation, and
lets its swap buffers drain into free outputs. The tile's queues still accept
flits.

The stop handles everything that it samples at one ``clk`` edge t under one
setting of ``CONTROL`` and ``STARVATION_THRESHOLD``:

- the flits sampled at t on ``ring_in_flit_N``, whose destination is compared
  with the stop number at t and whose outcome is decided in the next cycle;
- the token sampled at t on ``throttle_in``, which is removed or forwarded,
  and the stop's own token if one is inserted into that slot, with the stop
  number of the same setting;
- the inject into the ring outputs that those flits leave on;
- the starvation counting of the cycle after t, in which those flits are
  decided, both the enable that lets a counter count and the threshold that it
  compares with.

Call w the ``clk`` edge at which a write stores its value, which lies between
``reg_req`` rising and ``reg_ack`` rising. Everything sampled at w + 1 or
earlier is handled under the old value, and everything sampled at w + 2 or
later under the new one. A change therefore takes effect for flits and tokens
that arrive two cycles after the write, or later, and for the starvation
counters one cycle after those flits arrive, in the cycle in which they are
decided. For example, after a write of ``CONTROL`` that enables a disabled
stop as stop 39, a flit for stop 39 on ring 3 that is sampled at w + 1 passes
unchanged, and one sampled at w + 2 ejects if a credit is free for it.

Throttle flag (revision A1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 2 of revision A1 is a sticky flag that tells you this stop has
raised the throttle since you last cleared it. It is set in every cycle in
which the stop inserts its own token, and it reads one from the cycle in
which that token appears on ``throttle_out``. Tokens of other stops, whether
forwarded or removed, leave it unchanged.

.. list-table:: Events of the throttle flag
   :header-rows: 1

   * - Event
     - Flag afterwards
   * - own token inserted
     - 1
   * - write of one to ``STATUS`` bit 2
     - 0
   * - write of one to ``STATUS`` bit 2 in the cycle in which a token is
       inserted
     - 1
   * - write of zero to ``STATUS`` bit 2
     - unchanged
   * - core reset (``rst_n``)
     - 0
   * - register reset (``reg_rst_n``) alone
     - unchanged

The other bits of a write to ``STATUS`` have no effect. Because a write takes
effect in an unspecified cycle between ``reg_req`` rising and ``reg_ack``
rising, you can be sure that a write of one has cleared the flag only if the
stop inserted no token while the access was in flight.

Register access
~~~~~~~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds them until ``reg_ack`` is high.
2. The stop performs the access in the ``clk`` domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The stop lowers ``reg_ack``. The host starts the next access only after
   ``reg_ack`` is low.

Every access takes effect exactly once. With ``clk`` at 850 MHz and a host
that answers on the next edge, an access takes eight ``reg_clk`` cycles:
``reg_ack`` rises three cycles after ``reg_req`` is first sampled high, and
falls at the earliest three cycles after that.

Resets
------

``rst_n`` resets the ``clk`` domain, and ``reg_rst_n`` resets the ``reg_clk``
domain. Each is asserted asynchronously and takes effect within three cycles
of its clock. Both clocks must run while their reset is asserted, for at
least eight cycles.

At power-up, keep ``rst_n`` asserted until ``reg_rst_n`` has been asserted for
at least eight ``reg_clk`` cycles. Until the register side has been reset, its
request level is unknown, and a core that leaves reset first could perform a
spurious access.

A core reset (``rst_n``) drops every flit held in the stop, its buffers and
its queues, and every token and reservation, and returns every register to
its reset value. While it lasts and for four ``clk`` cycles after
``rst_n`` rises, ``ring_out_valid_N``, ``throttle_out_valid``,
``tile_inject_ready`` and ``tile_eject_valid`` are low, and flits and tokens
that arrive are dropped. ``tile_inject_ready`` rises only when a flit would be
taken in that cycle.

A register reset (``reg_rst_n``) lowers ``reg_ack`` and ends the handshake.
Core registers keep their values.

The outcome of an access that meets a reset:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - request raised while the core is in reset
     - not acknowledged until the core has left reset, then performed once
   * - core reset while an access is in flight, before the stop has
       performed it
     - the access is performed once after the core leaves reset, against the
       reset values, and only then acknowledged
   * - core reset after the stop has performed the access, before
       ``reg_ack`` rises
     - the access is acknowledged and not performed again. A read returns the
       value from before the reset, and a write does not stand, because the
       reset returns the register to its reset value
   * - core reset after ``reg_ack`` has risen
     - the registers return to their reset values, and nothing is repeated
   * - register reset while an access is in flight
     - the access takes effect once or not at all, and is not acknowledged;
       the next access starts after the reset ends and is performed once
   * - access started in the first ``reg_clk`` cycle after either reset ends
     - performed once

The host sees when ``reg_ack`` rises, not when the stop performs the access.
The stop performs it at a ``clk`` edge, and the acknowledge then passes the
two stages of a ``reg_clk`` synchronizer before the ``reg_clk`` edge that
raises ``reg_ack``. The access is therefore performed more than two and at
most three ``reg_clk`` cycles before ``reg_ack`` rises. A core reset takes
effect within three ``clk`` cycles, so the stop performs no access later than
three ``clk`` cycles after ``rst_n`` falls. Counted from ``rst_n`` falling, a
core reset less than two ``reg_clk`` cycles before ``reg_ack`` rises always
meets a performed access, and one more than three ``reg_clk`` cycles and three
``clk`` cycles before ``reg_ack`` rises always meets an access that is not yet
performed. Between these bounds either can occur.
