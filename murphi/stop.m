-- Ring stop allocator pipeline

-- Time is the allocator's cycle. The lane datapath runs the registered
-- selects one cycle later, so every buffer effect lands at the end of the
-- decision cycle here, and a memory read joins the head register at the end
-- of the following one.
--
-- The swap buffers and the tile tables meet only through the arrivals, which
-- are free, so each configuration checks one side. With SWAPS the arriving
-- flit at its destination ejects or not as the arrival says, and the tile
-- queues stay idle. With TILE no flit wants another ring.
--
-- Left out here: the throttle and starvation counters, loop counts (an
-- arrival is qualified or not), a second inject class, and the memory depth
-- beyond two entries. An owner may come back in the next cycle, which the
-- ring never allows.
const
  LANES: 3;
  EJECT_LANE: 0;
  HEAD_DEPTH: 2;
  MEMORY_DEPTH: 2;
  EJECT_DEPTH: 2;
  INJECT_DEPTH: 2;
  LAPSE: 2;
  REVISION_A1: false;
  SWAPS: true;
  TILE: false;

type
  Lane: 0..LANES - 1;
  Target: -1..LANES - 1;
  Choice: 0..7;
  LastChoice: 0..4;
  Side: enum { SOUTH, NORTH };
  Kind: enum { NONE, PASS, HERE, UP, DOWN };
  Fate: enum { STAY, EJECTED, EXCHANGED, THROUGH, WRITTEN };

  -- A qualified flit either owns the reservation that it would use or is
  -- another flit. Flits do not change lane while a reservation waits for
  -- them, so owners on different lanes never meet.
  Arrival: record
    kind: Kind;
    qualified: boolean;
    owner: boolean;
  end;

  -- Entries hold an alternating tag, which catches a lost, repeated or
  -- overtaking flit.
  Buffer: record
    head: array [0..HEAD_DEPTH - 1] of boolean;
    head_count: 0..HEAD_DEPTH;
    memory: array [0..MEMORY_DEPTH - 1] of boolean;
    memory_count: 0..MEMORY_DEPTH;
    reading: boolean;
    read_tag: boolean;
    write_tag: boolean;
    leave_tag: boolean;
  end;

  Reservation: record
    valid: boolean;
    age: 0..LAPSE - 1;
  end;

  Entry: record
    home: Lane;
    tag: boolean;
  end;

var
  buffer: array [Lane] of Buffer;
  reservation: array [Lane] of array [Side] of Reservation;
  eject_reservation: Reservation;

  -- allocator counts
  credits: 0..EJECT_DEPTH;
  unseen_pops: 0..2;

  -- registered selects and events in flight
  eject_write: boolean;
  eject_freed: boolean;
  inject_pop: boolean;
  inject_pop_tag: boolean;
  inject_popped: boolean;

  -- tile side queues
  eject_count: 0..EJECT_DEPTH;
  inject_queue: array [0..INJECT_DEPTH - 1] of Entry;
  inject_count: 0..INJECT_DEPTH;
  push_tag: boolean;

-- Choice 0 is no flit and 1 a flit that passes. Choices 2 to 4 and 5 to 7
-- are the two moves that the lane allows (here or up on the eject lane, up or
-- down in the middle, down on the top lane), each unqualified, qualified, or
-- qualified and the owner.
function Decode(l: Lane; c: Choice): Arrival;
var
  a: Arrival;
begin
  a.qualified := c = 3 | c = 4 | c = 6 | c = 7;
  a.owner := c = 4 | c = 7;
  if c = 0 then
    a.kind := NONE;
  elsif c = 1 then
    a.kind := PASS;
  elsif c <= 4 then
    if l = EJECT_LANE then
      a.kind := HERE;
    elsif l = LANES - 1 then
      a.kind := DOWN;
    else
      a.kind := UP;
    endif;
  else
    if l = EJECT_LANE then
      a.kind := UP;
    else
      a.kind := DOWN;
    endif;
  endif;
  return a;
end;

function Stored(t: Lane): 0..HEAD_DEPTH + MEMORY_DEPTH;
begin
  if buffer[t].reading then
    return buffer[t].head_count + buffer[t].memory_count + 1;
  else
    return buffer[t].head_count + buffer[t].memory_count;
  endif;
end;

function Held(t: Lane): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for side: Side do
    if reservation[t][side].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function Owns(r: Reservation; a: Arrival): boolean;
begin
  return r.valid & a.owner;
end;

procedure Age(var r: Reservation);
begin
  if r.valid then
    if r.age = LAPSE - 1 then
      r.valid := false;
      undefine r.age;
    else
      r.age := r.age + 1;
    endif;
  endif;
end;

procedure Reserve(var r: Reservation);
begin
  r.valid := true;
  r.age := 0;
end;

procedure Release(var r: Reservation);
begin
  r.valid := false;
  undefine r.age;
end;

procedure PopHead(var b: Buffer);
var
  i: 0..HEAD_DEPTH;
begin
  i := 0;
  while i + 1 < b.head_count do
    b.head[i] := b.head[i + 1];
    i := i + 1;
  end;
  undefine b.head[b.head_count - 1];
  b.head_count := b.head_count - 1;
end;

procedure PopMemory(var b: Buffer);
var
  i: 0..MEMORY_DEPTH;
begin
  i := 0;
  while i + 1 < b.memory_count do
    b.memory[i] := b.memory[i + 1];
    i := i + 1;
  end;
  undefine b.memory[b.memory_count - 1];
  b.memory_count := b.memory_count - 1;
end;

procedure PopInject();
var
  i: 0..INJECT_DEPTH;
begin
  i := 0;
  while i + 1 < inject_count do
    inject_queue[i] := inject_queue[i + 1];
    i := i + 1;
  end;
  undefine inject_queue[inject_count - 1];
  inject_count := inject_count - 1;
end;

procedure Drive(var taken: array [Lane] of boolean; l: Lane);
begin
  assert !taken[l] "two flits for one ring output";
  taken[l] := true;
end;

startstate "idle stop"
begin
  for t: Lane do
    undefine buffer[t].head;
    buffer[t].head_count := 0;
    undefine buffer[t].memory;
    buffer[t].memory_count := 0;
    buffer[t].reading := false;
    undefine buffer[t].read_tag;
    buffer[t].write_tag := false;
    buffer[t].leave_tag := false;
    for side: Side do
      Release(reservation[t][side]);
    endfor;
  endfor;
  Release(eject_reservation);
  credits := EJECT_DEPTH;
  unseen_pops := 0;
  eject_write := false;
  eject_freed := false;
  inject_pop := false;
  undefine inject_pop_tag;
  inject_popped := false;
  eject_count := 0;
  undefine inject_queue;
  inject_count := 0;
  push_tag := false;
end;

-- One allocator cycle with the arrivals on the three lanes as parameters
ruleset c0: Choice; c1: Choice; c2: LastChoice do
  rule "clock"
    (SWAPS | (c0 <= 4 & c1 <= 1 & c2 <= 1)) & (TILE | c0 != 4)
  ==>
  var
    a: array [Lane] of Arrival;
    fate: array [Lane] of Fate;
    aim: array [Lane] of Target;
    taken: array [Lane] of boolean;
    sent: array [Lane] of boolean;
    to_head: array [Lane] of boolean;
    to_memory: array [Lane] of boolean;
    read: array [Lane] of boolean;
    bid: array [Side] of boolean;
    winner: Side;
    source_lane: Lane;
    accepted: boolean;
    owner: boolean;
    choice: Target;
    placed: boolean;
    chosen_tag: boolean;
    race: boolean;
    exchange_full: boolean;
    contest: boolean;
    second_qualified: boolean;
    owner_write: boolean;
    idle_output: boolean;
  begin
    a[0] := Decode(0, c0);
    a[1] := Decode(1, c1);
    a[2] := Decode(2, c2);

    race := false;
    exchange_full := false;
    contest := false;
    second_qualified := false;
    owner_write := false;
    idle_output := false;

    -- take registered events
    if eject_freed then
      credits := credits + 1;
      eject_freed := false;
    endif;
    if inject_popped then
      unseen_pops := unseen_pops - 1;
    endif;

    -- age reservations
    for t: Lane do
      for side: Side do
        Age(reservation[t][side]);
      endfor;
    endfor;
    Age(eject_reservation);

    for l: Lane do
      fate[l] := STAY;
      taken[l] := false;
      sent[l] := false;
      to_head[l] := false;
      to_memory[l] := false;
      read[l] := false;
      if a[l].kind = UP then
        aim[l] := l + 1;
      elsif a[l].kind = DOWN then
        aim[l] := l - 1;
      else
        aim[l] := -1;
      endif;
    endfor;

    -- eject the flit on the home lane
    if !TILE then
      if a[EJECT_LANE].kind = HERE & !a[EJECT_LANE].qualified then
        fate[EJECT_LANE] := EJECTED;
      endif;
    elsif a[EJECT_LANE].kind = HERE then
      owner := Owns(eject_reservation, a[EJECT_LANE]);
      if owner | !eject_reservation.valid then
        accepted := credits >= 1;
      else
        accepted := credits >= 2;
      endif;
      if accepted then
        fate[EJECT_LANE] := EJECTED;
        credits := credits - 1;
        race := eject_write;
        if owner then
          Release(eject_reservation);
        endif;
      elsif a[EJECT_LANE].qualified & !eject_reservation.valid then
        Reserve(eject_reservation);
      endif;
    endif;

    -- exchange flits that want each other's ring
    for r: Lane do
      if r < LANES - 1 then
        if a[r].kind = UP & a[r + 1].kind = DOWN then
          fate[r] := EXCHANGED;
          fate[r + 1] := EXCHANGED;
          exchange_full := exchange_full
            | (Stored(r) = HEAD_DEPTH + MEMORY_DEPTH & Stored(r + 1) = HEAD_DEPTH + MEMORY_DEPTH);
        endif;
      endif;
    endfor;

    -- pick swap winners and grant each buffer port
    for t: Lane do
      bid[SOUTH] := false;
      bid[NORTH] := false;
      if t > 0 then
        bid[SOUTH] := a[t - 1].kind = UP & fate[t - 1] = STAY;
      endif;
      if t < LANES - 1 then
        bid[NORTH] := a[t + 1].kind = DOWN & fate[t + 1] = STAY;
      endif;
      contest := contest | (bid[SOUTH] & bid[NORTH]);

      if bid[SOUTH] | bid[NORTH] then
        if bid[SOUTH] then
          winner := SOUTH;
        else
          winner := NORTH;
        endif;
        if REVISION_A1 & bid[SOUTH] & bid[NORTH] then
          if a[t + 1].qualified & !a[t - 1].qualified then
            winner := NORTH;
          endif;
        endif;
        if winner = SOUTH then
          source_lane := t - 1;
        else
          source_lane := t + 1;
        endif;

        second_qualified := second_qualified
          | (bid[SOUTH] & a[t - 1].qualified & reservation[t][SOUTH].valid
           & !Owns(reservation[t][SOUTH], a[t - 1]))
          | (bid[NORTH] & a[t + 1].qualified & reservation[t][NORTH].valid
             & !Owns(reservation[t][NORTH], a[t + 1]));

        owner := Owns(reservation[t][winner], a[source_lane]);
        if Stored(t) = 0 & (a[t].kind = NONE | fate[t] = EJECTED) then
          fate[source_lane] := THROUGH;
          if owner then
            Release(reservation[t][winner]);
          endif;
        else
          -- Count free entries in the memory alone. The head register's
          -- room is reached only by reads, which a stream of writes starves.
          if owner then
            accepted := buffer[t].memory_count < MEMORY_DEPTH;
          else
            accepted := MEMORY_DEPTH - buffer[t].memory_count > Held(t);
          endif;
          if accepted then
            -- A full head register takes no direct write even with the
            -- memory empty, because its head may not leave this cycle.
            if buffer[t].memory_count = 0 & !buffer[t].reading
               & buffer[t].head_count < HEAD_DEPTH then
              to_head[t] := true;
            elsif buffer[t].memory_count > 0 & buffer[t].head_count = 0 then
              -- the refill read needs the port
              accepted := false;
            else
              to_memory[t] := true;
            endif;
          endif;
          if accepted then
            fate[source_lane] := WRITTEN;
            if owner then
              Release(reservation[t][winner]);
              owner_write := true;
            elsif to_memory[t] then
              assert MEMORY_DEPTH - buffer[t].memory_count - 1 >= Held(t)
                "write took a reserved entry";
            endif;
          endif;
        endif;

        -- reserve on failure
        for side: Side do
          if bid[side] then
            if side = SOUTH then
              source_lane := t - 1;
            else
              source_lane := t + 1;
            endif;
            if fate[source_lane] = STAY & a[source_lane].qualified
               & !reservation[t][side].valid then
              Reserve(reservation[t][side]);
            endif;
          endif;
        endfor;
      endif;

      read[t] := buffer[t].memory_count > 0 & !to_memory[t]
        & buffer[t].head_count + (buffer[t].reading ? 1 : 0) < HEAD_DEPTH;
    endfor;

    -- drive ring outputs in priority order
    for l: Lane do
      if a[l].kind != NONE & fate[l] = STAY then
        Drive(taken, l);
      endif;
    endfor;
    for l: Lane do
      if fate[l] = EXCHANGED | fate[l] = THROUGH then
        Drive(taken, aim[l]);
      endif;
    endfor;
    for l: Lane do
      if !taken[l] then
        if buffer[l].head_count > 0 then
          Drive(taken, l);
          sent[l] := true;
        elsif Stored(l) > 0 then
          idle_output := true;
        endif;
      endif;
    endfor;

    -- inject from the presented headers, skipping pops not yet seen
    placed := false;
    if inject_count > unseen_pops then
      choice := -1;
      if !taken[inject_queue[unseen_pops].home] then
        choice := inject_queue[unseen_pops].home;
      else
        for l: Lane do
          if choice = -1 & !taken[l] then
            choice := l;
          endif;
        endfor;
      endif;
      if choice != -1 then
        Drive(taken, choice);
        placed := true;
        chosen_tag := inject_queue[unseen_pops].tag;
        unseen_pops := unseen_pops + 1;
      endif;
    endif;

    -- pop the inject queue for the last decision
    inject_popped := inject_pop;
    if inject_pop then
      assert inject_count > 0 "inject queue popped while empty";
      assert inject_queue[0].tag = inject_pop_tag "inject queue popped the wrong flit";
      PopInject();
    endif;
    inject_pop := placed;
    if placed then
      inject_pop_tag := chosen_tag;
    else
      undefine inject_pop_tag;
    endif;

    -- write the eject queue for the last decision
    if eject_write then
      assert eject_count < EJECT_DEPTH "eject queue overflow";
      eject_count := eject_count + 1;
    endif;
    eject_write := TILE & fate[EJECT_LANE] = EJECTED;

    -- update buffers at the end of the cycle
    for t: Lane do
      assert !(read[t] & to_memory[t]) "swap buffer port used twice";
      if sent[t] then
        assert buffer[t].head[0] = buffer[t].leave_tag "swap buffer left out of order";
        buffer[t].leave_tag := !buffer[t].leave_tag;
        PopHead(buffer[t]);
      endif;
      if buffer[t].reading then
        assert buffer[t].head_count < HEAD_DEPTH "head register overfilled by a read";
        buffer[t].head[buffer[t].head_count] := buffer[t].read_tag;
        buffer[t].head_count := buffer[t].head_count + 1;
        buffer[t].reading := false;
        undefine buffer[t].read_tag;
      endif;
      if read[t] then
        assert buffer[t].memory_count > 0 "read from an empty memory";
        buffer[t].reading := true;
        buffer[t].read_tag := buffer[t].memory[0];
        PopMemory(buffer[t]);
      endif;
      if to_head[t] then
        assert buffer[t].head_count < HEAD_DEPTH "head register overfilled by a swap";
        buffer[t].head[buffer[t].head_count] := buffer[t].write_tag;
        buffer[t].head_count := buffer[t].head_count + 1;
        buffer[t].write_tag := !buffer[t].write_tag;
      endif;
      if to_memory[t] then
        assert buffer[t].memory_count < MEMORY_DEPTH "swap buffer memory overflow";
        buffer[t].memory[buffer[t].memory_count] := buffer[t].write_tag;
        buffer[t].memory_count := buffer[t].memory_count + 1;
        buffer[t].write_tag := !buffer[t].write_tag;
      endif;
    endfor;

    -- Required cases. Each configuration reaches only its own, so the
    -- others pass trivially there.
    cover "a flit ejects while the last eject is in flight" !TILE | race;
    cover "adjacent rings exchange with both swap buffers full" !SWAPS | exchange_full;
    cover "both neighbours bid for one buffer" !SWAPS | contest;
    cover "a second qualified flit bids on a side held by another" !SWAPS | second_qualified;
    cover "an owner takes its reserved entry" !SWAPS | owner_write;
    cover "a buffer holds flits while its free output stays idle" !SWAPS | idle_output;
  end;
endruleset;

-- Tile side
ruleset home: Lane do
  rule "tile presents a flit"
    TILE & inject_count < INJECT_DEPTH
  ==>
  begin
    inject_queue[inject_count].home := home;
    inject_queue[inject_count].tag := push_tag;
    inject_count := inject_count + 1;
    push_tag := !push_tag;
  end;
endruleset;

rule "tile takes a flit"
  eject_count > 0 & !eject_freed
==>
begin
  eject_count := eject_count - 1;
  eject_freed := true;
end;

-- Safety
invariant "eject credits match the queue"
  credits + eject_count + (eject_write ? 1 : 0) + (eject_freed ? 1 : 0) = EJECT_DEPTH;

invariant "unseen pops match the pops in flight"
  unseen_pops = (inject_pop ? 1 : 0) + (inject_popped ? 1 : 0);
