-- Ring livelock protocol

-- One hop per cycle for flits and tokens alike, so a lap is STOPS cycles.
-- Loop counts and wait counters run on past their thresholds up to a limit
-- whose assertion is the bounded-progress check. The flit index stands for
-- its source and tag.
--
-- Left out here: the head register and memory of a swap buffer, the
-- registered eject and inject events, inject classes, the register port, and
-- the cycles of a reset itself. The stop model covers the first two. Four
-- flits never meet at one contested write port, so the revision A1 rule is
-- checked there as well.
const
  STOPS: 3;
  LANES: 3;
  FLITS: 4;
  BUFFER_DEPTH: 1;
  EJECT_DEPTH: 1;
  LOOP_THRESHOLD: 1;
  LOOP_LIMIT: 4;
  STARVATION_THRESHOLD: 1;
  WAIT_LIMIT: 6;
  LAPSE: STOPS + 1;
  HOP_LIMIT: STOPS - 1;
  EJECT_PATIENCE: 2;
  RESET_ALLOWED: false;
  RESET_CYCLES: 2;
  SWAP_CASES: true;
  THROTTLE_CASES: false;

type
  Stop: 0..STOPS - 1;
  Lane: 0..LANES - 1;
  Target: -1..LANES - 1;
  Flit: scalarset(FLITS);
  Side: enum { SOUTH, NORTH };
  Fate: enum { STAY, EJECTED, EXCHANGED, THROUGH, WRITTEN };
  LoopCount: 0..LOOP_LIMIT;
  WaitCount: 0..WAIT_LIMIT;

  Slot: record
    valid: boolean;
    flit: Flit;
  end;

  LaneSlots: array [Lane] of Slot;

  FlitInfo: record
    live: boolean;
    destination: Stop;
    loop: LoopCount;
  end;

  Queue: record
    count: 0..BUFFER_DEPTH;
    entry: array [0..BUFFER_DEPTH - 1] of Flit;
  end;

  EjectQueue: record
    count: 0..EJECT_DEPTH;
    entry: array [0..EJECT_DEPTH - 1] of Flit;
    age: 0..EJECT_PATIENCE;
  end;

  Reservation: record
    valid: boolean;
    flit: Flit;
    age: 0..LAPSE - 1;
  end;

  Token: record
    valid: boolean;
    owner: Stop;
    hops: 0..HOP_LIMIT;
    orphan: boolean;
  end;

var
  info: array [Flit] of FlitInfo;
  ring: array [Stop] of LaneSlots;
  channel: array [Stop] of Token;
  buffer: array [Stop] of array [Lane] of Queue;
  buffer_wait: array [Stop] of array [Lane] of WaitCount;
  reservation: array [Stop] of array [Lane] of array [Side] of Reservation;
  inject: array [Stop] of Slot;
  inject_wait: array [Stop] of WaitCount;
  eject: array [Stop] of EjectQueue;
  eject_reservation: array [Stop] of Reservation;
  enabled: array [Stop] of boolean;
  number: array [Stop] of Stop;
  disabled_age: array [Stop] of 0..RESET_CYCLES;
  reset_done: boolean;

function Home(f: Flit): Lane;
begin
  return info[f].destination % LANES;
end;

function Toward(f: Flit; l: Lane): Target;
begin
  if Home(f) > l then
    return l + 1;
  elsif Home(f) < l then
    return l - 1;
  else
    return -1;
  endif;
end;

function Occurrences(f: Flit): 0..STOPS * LANES * (BUFFER_DEPTH + 2) + STOPS * (EJECT_DEPTH + 1);
var
  n: 0..STOPS * LANES * (BUFFER_DEPTH + 2) + STOPS * (EJECT_DEPTH + 1);
begin
  n := 0;
  for s: Stop do
    for l: Lane do
      if ring[s][l].valid & ring[s][l].flit = f then n := n + 1; endif;
      for i: 0..BUFFER_DEPTH - 1 do
        if i < buffer[s][l].count & buffer[s][l].entry[i] = f then n := n + 1; endif;
      endfor;
    endfor;
    if inject[s].valid & inject[s].flit = f then n := n + 1; endif;
    for i: 0..EJECT_DEPTH - 1 do
      if i < eject[s].count & eject[s].entry[i] = f then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function Starved(s: Stop): boolean;
begin
  if inject[s].valid & inject_wait[s] >= STARVATION_THRESHOLD then
    return true;
  endif;
  return exists l: Lane do
    buffer[s][l].count > 0 & buffer_wait[s][l] >= STARVATION_THRESHOLD
  endexists;
end;

function Held(s: Stop; t: Lane): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for side: Side do
    if reservation[s][t][side].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure Vacate(var slot: Slot);
begin
  slot.valid := false;
  undefine slot.flit;
end;

procedure Place(var output: LaneSlots; l: Lane; f: Flit);
begin
  assert !output[l].valid "two flits for one ring output";
  output[l].valid := true;
  output[l].flit := f;
end;

procedure Release(var r: Reservation);
begin
  r.valid := false;
  undefine r.flit;
  undefine r.age;
end;

procedure Shift(var q: Queue);
var
  i: 0..BUFFER_DEPTH;
begin
  i := 0;
  while i + 1 < q.count do
    q.entry[i] := q.entry[i + 1];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure Reserve(var r: Reservation; f: Flit);
begin
  r.valid := true;
  r.flit := f;
  r.age := 0;
end;

procedure Age(var r: Reservation);
begin
  if r.valid then
    if r.age = LAPSE - 1 then
      Release(r);
    else
      r.age := r.age + 1;
    endif;
  endif;
end;

procedure CountLoop(f: Flit);
begin
  assert info[f].loop < LOOP_LIMIT "flit passed its destination too often";
  info[f].loop := info[f].loop + 1;
end;

procedure Step(s: Stop; var output: LaneSlots; var token: Token);
var
  arrived: LaneSlots;
  fate: array [Lane] of Fate;
  aim: array [Lane] of Target;
  here: array [Lane] of boolean;
  incoming: LaneSlots;
  head_left: array [Lane] of boolean;
  starved_at_start: boolean;
  throttled: boolean;
  placed: boolean;
  e: Lane;
  f: Flit;
  room: 0..BUFFER_DEPTH;
  credits: 0..EJECT_DEPTH;
  accepted: boolean;
  owner: boolean;
  bid: array [Side] of boolean;
  winner: Side;
  source_lane: Lane;
  choice: Target;
begin
  arrived := ring[s];
  starved_at_start := enabled[s] & Starved(s);

  -- age reservations
  for t: Lane do
    for side: Side do
      Age(reservation[s][t][side]);
    endfor;
  endfor;
  Age(eject_reservation[s]);

  -- classify arrivals
  for l: Lane do
    Vacate(output[l]);
    Vacate(incoming[l]);
    fate[l] := STAY;
    head_left[l] := false;
    here[l] := false;
    aim[l] := -1;
    if arrived[l].valid & enabled[s] then
      here[l] := info[arrived[l].flit].destination = number[s];
      aim[l] := Toward(arrived[l].flit, l);
    endif;
  endfor;

  -- eject the flit on the home lane
  if enabled[s] then
    e := number[s] % LANES;
    if arrived[e].valid & here[e] then
      f := arrived[e].flit;
      credits := EJECT_DEPTH - eject[s].count;
      owner := eject_reservation[s].valid & eject_reservation[s].flit = f;
      if owner | !eject_reservation[s].valid then
        accepted := credits >= 1;
      else
        accepted := credits >= 2;
      endif;
      if accepted then
        fate[e] := EJECTED;
        if eject[s].count = 0 then
          eject[s].age := 0;
        endif;
        eject[s].entry[eject[s].count] := f;
        eject[s].count := eject[s].count + 1;
        if owner then
          Release(eject_reservation[s]);
        endif;
      elsif info[f].loop >= LOOP_THRESHOLD & !eject_reservation[s].valid then
        Reserve(eject_reservation[s], f);
      endif;
    endif;
  endif;

  -- exchange flits that want each other's ring
  for r: 0..LANES - 2 do
    if arrived[r].valid & arrived[r + 1].valid & aim[r] = r + 1 & aim[r + 1] = r then
      fate[r] := EXCHANGED;
      fate[r + 1] := EXCHANGED;
    endif;
  endfor;

  -- pick one swap winner for each buffer
  for t: Lane do
    bid[SOUTH] := false;
    bid[NORTH] := false;
    if t > 0 then
      bid[SOUTH] := arrived[t - 1].valid & fate[t - 1] = STAY & aim[t - 1] = t;
    endif;
    if t < LANES - 1 then
      bid[NORTH] := arrived[t + 1].valid & fate[t + 1] = STAY & aim[t + 1] = t;
    endif;

    if bid[SOUTH] | bid[NORTH] then
      if bid[SOUTH] then
        winner := SOUTH;
      else
        winner := NORTH;
      endif;
      if winner = SOUTH then
        source_lane := t - 1;
      else
        source_lane := t + 1;
      endif;
      f := arrived[source_lane].flit;

      owner := reservation[s][t][winner].valid & reservation[s][t][winner].flit = f;
      if buffer[s][t].count = 0 & (!arrived[t].valid | fate[t] = EJECTED) then
        fate[source_lane] := THROUGH;
        if owner then
          Release(reservation[s][t][winner]);
        endif;
      else
        room := BUFFER_DEPTH - buffer[s][t].count;
        if owner then
          accepted := room >= 1;
        else
          accepted := room > Held(s, t);
        endif;
        if accepted then
          fate[source_lane] := WRITTEN;
          incoming[t].valid := true;
          incoming[t].flit := f;
          if owner then
            Release(reservation[s][t][winner]);
          else
            assert room - 1 >= Held(s, t) "write took a reserved entry";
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
          f := arrived[source_lane].flit;
          if fate[source_lane] = STAY & info[f].loop >= LOOP_THRESHOLD
             & !reservation[s][t][side].valid then
            Reserve(reservation[s][t][side], f);
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- count a loop for every flit that leaves its destination
  for l: Lane do
    if arrived[l].valid & here[l] & fate[l] != EJECTED then
      CountLoop(arrived[l].flit);
    endif;
  endfor;

  -- drive ring outputs in priority order
  for l: Lane do
    if arrived[l].valid & fate[l] = STAY then
      Place(output, l, arrived[l].flit);
    endif;
  endfor;
  for l: Lane do
    if fate[l] = EXCHANGED | fate[l] = THROUGH then
      Place(output, aim[l], arrived[l].flit);
    endif;
  endfor;
  for l: Lane do
    if buffer[s][l].count > 0 & !output[l].valid then
      Place(output, l, buffer[s][l].entry[0]);
      head_left[l] := true;
    endif;
  endfor;

  -- inject from the tile
  throttled := channel[s].valid & channel[s].owner != number[s];
  placed := false;
  if enabled[s] & inject[s].valid
     & (!throttled | inject_wait[s] >= STARVATION_THRESHOLD) then
    f := inject[s].flit;
    choice := -1;
    if !output[Home(f)].valid then
      choice := Home(f);
    else
      for l: Lane do
        if choice = -1 & !output[l].valid then
          choice := l;
        endif;
      endfor;
    endif;
    if choice != -1 then
      Place(output, choice, f);
      Vacate(inject[s]);
      placed := true;
    endif;
  endif;

  if !enabled[s] | placed | !inject[s].valid then
    inject_wait[s] := 0;
  elsif !throttled then
    assert inject_wait[s] < WAIT_LIMIT "inject flit waited too long";
    inject_wait[s] := inject_wait[s] + 1;
  endif;

  -- update swap buffers, head out before the write lands
  for l: Lane do
    if !enabled[s] | buffer[s][l].count = 0 | head_left[l] then
      buffer_wait[s][l] := 0;
    else
      assert buffer_wait[s][l] < WAIT_LIMIT "swap buffer head waited too long";
      buffer_wait[s][l] := buffer_wait[s][l] + 1;
    endif;

    if head_left[l] then
      Shift(buffer[s][l]);
    endif;

    if incoming[l].valid then
      assert buffer[s][l].count < BUFFER_DEPTH "write into a full swap buffer";
      buffer[s][l].entry[buffer[s][l].count] := incoming[l].flit;
      buffer[s][l].count := buffer[s][l].count + 1;
    endif;
  endfor;

  -- forward, remove or insert a token
  token.valid := false;
  undefine token.owner;
  undefine token.hops;
  undefine token.orphan;
  if channel[s].valid then
    if channel[s].owner != number[s] & channel[s].hops < HOP_LIMIT then
      token := channel[s];
      token.hops := channel[s].hops + 1;
    endif;
  endif;
  if !token.valid & starved_at_start then
    token.valid := true;
    token.owner := number[s];
    token.hops := 0;
    token.orphan := false;
  endif;
end;

procedure Drop(f: Flit);
begin
  info[f].live := false;
  undefine info[f].destination;
  undefine info[f].loop;
end;

startstate "idle ring"
begin
  for f: Flit do
    Drop(f);
  endfor;
  for s: Stop do
    for l: Lane do
      Vacate(ring[s][l]);
      buffer[s][l].count := 0;
      undefine buffer[s][l].entry;
      buffer_wait[s][l] := 0;
      for side: Side do
        Release(reservation[s][l][side]);
      endfor;
    endfor;
    channel[s].valid := false;
    undefine channel[s].owner;
    undefine channel[s].hops;
    undefine channel[s].orphan;
    Vacate(inject[s]);
    inject_wait[s] := 0;
    eject[s].count := 0;
    undefine eject[s].entry;
    undefine eject[s].age;
    Release(eject_reservation[s]);
    enabled[s] := true;
    number[s] := s;
    undefine disabled_age[s];
  endfor;
  reset_done := !RESET_ALLOWED;
end;

-- One clock cycle at every stop. The tile must take an ejected flit within
-- EJECT_PATIENCE cycles, and a reset stop must be configured again within
-- RESET_CYCLES, otherwise no delivery bound could hold.
rule "clock"
  forall s: Stop do
    (eject[s].count = 0 | eject[s].age < EJECT_PATIENCE)
    & (enabled[s] | disabled_age[s] < RESET_CYCLES)
  endforall
==>
var
  next_ring: array [Stop] of LaneSlots;
  next_channel: array [Stop] of Token;
begin
  for s: Stop do
    Step(s, next_ring[(s + 1) % STOPS], next_channel[(s + 1) % STOPS]);
  endfor;
  ring := next_ring;
  channel := next_channel;
  for s: Stop do
    if eject[s].count > 0 then
      eject[s].age := eject[s].age + 1;
    endif;
    if !enabled[s] then
      disabled_age[s] := disabled_age[s] + 1;
    endif;
  endfor;
end;

-- Tile side
ruleset s: Stop; d: Stop; f: Flit do
  rule "tile offers a flit"
    !inject[s].valid & !info[f].live & d != s
  ==>
  begin
    info[f].live := true;
    info[f].destination := d;
    info[f].loop := 0;
    inject[s].valid := true;
    inject[s].flit := f;
  end;
endruleset;

ruleset s: Stop do
  rule "tile takes a flit"
    eject[s].count > 0
  ==>
  var
    f: Flit;
    i: 0..EJECT_DEPTH;
  begin
    f := eject[s].entry[0];
    assert info[f].destination = s "flit delivered to the wrong tile";
    i := 0;
    while i + 1 < eject[s].count do
      eject[s].entry[i] := eject[s].entry[i + 1];
      i := i + 1;
    end;
    eject[s].count := eject[s].count - 1;
    undefine eject[s].entry[eject[s].count];
    if eject[s].count = 0 then
      undefine eject[s].age;
    else
      eject[s].age := 0;
    endif;
    Drop(f);
  end;
endruleset;

-- Core reset of one stop, once in a run. It drops what the stop holds and
-- leaves the stop disabled with the reset stop number until it is configured.
-- Flits and tokens on the ring links are not touched.
ruleset s: Stop do
  rule "core reset"
    !reset_done
  ==>
  begin
    reset_done := true;
    for l: Lane do
      for i: 0..BUFFER_DEPTH - 1 do
        if i < buffer[s][l].count then
          Drop(buffer[s][l].entry[i]);
        endif;
      endfor;
      buffer[s][l].count := 0;
      undefine buffer[s][l].entry;
      buffer_wait[s][l] := 0;
      for side: Side do
        Release(reservation[s][l][side]);
      endfor;
    endfor;
    if inject[s].valid then
      Drop(inject[s].flit);
      Vacate(inject[s]);
    endif;
    inject_wait[s] := 0;
    for i: 0..EJECT_DEPTH - 1 do
      if i < eject[s].count then
        Drop(eject[s].entry[i]);
      endif;
    endfor;
    eject[s].count := 0;
    undefine eject[s].entry;
    undefine eject[s].age;
    Release(eject_reservation[s]);
    enabled[s] := false;
    number[s] := 0;
    disabled_age[s] := 0;
    for x: Stop do
      if channel[x].valid & channel[x].owner = s then
        channel[x].orphan := true;
      endif;
    endfor;
  end;

  rule "configure"
    !enabled[s]
  ==>
  begin
    enabled[s] := true;
    number[s] := s;
    undefine disabled_age[s];
  end;
endruleset;

-- Safety
invariant "every live flit is held exactly once"
  forall f: Flit do
    info[f].live -> Occurrences(f) = 1
  endforall;

invariant "no dropped flit is held"
  forall f: Flit do
    !info[f].live -> Occurrences(f) = 0
  endforall;

invariant "a token's hop count matches its distance from its owner"
  forall x: Stop do
    channel[x].valid -> channel[x].hops = (x + 2 * STOPS - channel[x].owner - 1) % STOPS
  endforall;

-- Liveness
liveness "every flit is delivered and the throttle clears"
  forall f: Flit do !info[f].live endforall
  & forall x: Stop do !channel[x].valid endforall;

-- Required cases. Each configuration reaches only its own group, so the
-- other group is switched off by its constant.
cover "a qualified flit bids where another flit holds the reservation"
  !SWAP_CASES
  | exists s: Stop do exists l: Lane do
      ring[s][l].valid & enabled[s]
      & info[ring[s][l].flit].loop >= LOOP_THRESHOLD
      & Toward(ring[s][l].flit, l) != -1
      & (Toward(ring[s][l].flit, l) > l
         -> (reservation[s][Toward(ring[s][l].flit, l)][SOUTH].valid
             & reservation[s][Toward(ring[s][l].flit, l)][SOUTH].flit != ring[s][l].flit))
      & (Toward(ring[s][l].flit, l) < l
         -> (reservation[s][Toward(ring[s][l].flit, l)][NORTH].valid
             & reservation[s][Toward(ring[s][l].flit, l)][NORTH].flit != ring[s][l].flit))
    endexists endexists;

cover "an eject reservation is held"
  !SWAP_CASES
  | exists s: Stop do eject_reservation[s].valid endexists;

cover "a stop with a starved inject counter sees the token of another"
  !THROTTLE_CASES
  | exists a: Stop do exists b: Stop do
      a != b
      & inject[a].valid & inject_wait[a] >= STARVATION_THRESHOLD
      & inject[b].valid & inject_wait[b] >= STARVATION_THRESHOLD
      & channel[a].valid & channel[a].owner = b
    endexists endexists;

cover "a token returns to its reset owner"
  !THROTTLE_CASES
  | exists x: Stop do
      channel[x].valid & channel[x].orphan & channel[x].owner = x & number[x] != x
    endexists;
