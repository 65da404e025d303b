-- SIZES
const
  SLOTS : 3;
  BEATS : 2;
  REQUEST_DEPTH : 2;
  RETURN_DEPTH : 2;
  MAX_OUTSTANDING : 3;                  -- bursts, fewer than two split windows need
  LANES : 2;
  LANES_CLEARED_AT_LOSS : false;        -- true gives release 1.1

type
  slot_t : scalarset(SLOTS);
  beat_t : 0..BEATS-1;
  count_t : 0..BEATS;
  -- STARTED is an engine before its lookup, LOOKED after it, and REPORTED
  -- a failed landing whose error result went out before its lookup
  state_t : enum { FREE, ALLOC, READ, LANDED, STARTED, LOOKED, WAIT, REPORTED };
  kind_t : enum { NEW, REPLAY };
  mem_mode_t : enum { MEM_RUN, MEM_DRAIN, MEM_RESET };
  mem_reset_t : enum { MR_NONE, MR_ASSERTED, MR_SEEN, MR_LOST };

  slot_record_t : record
    state : state_t;
    kind : kind_t;
    count : count_t;
    failed : boolean;
    staged : array [beat_t] of boolean;   -- ghost, beat of the current window
    lane : boolean;                     -- comparator lane held, its items and context read left out
    compared : boolean;                 -- ghost, lane taken by this window, lookup not made
    lost : boolean;                     -- ghost, ended by a mem reset
  end;

  -- stale is a ghost bit set once the window that sent the message has ended
  request_t : record
    slot : slot_t;
    stale : boolean;
  end;

  burst_t : record
    slot : slot_t;
    next : beat_t;
    left : count_t;
    stale : boolean;
  end;

  beat_message_t : record
    slot : slot_t;
    index : beat_t;
    failed : boolean;
    stale : boolean;
  end;

  fabric_id_t : record
    count : 0..2;
    burst : array [0..1] of burst_t;
  end;

var
  slot : array [slot_t] of slot_record_t;
  core_reset : boolean;                 -- held until the mem side acknowledges
  resets_allowed : boolean;             -- cleared once, so progress is checked without resets
  mem_reset : mem_reset_t;

  request_queue : array [0..REQUEST_DEPTH-1] of request_t;
  request_count : 0..REQUEST_DEPTH;
  return_queue : array [0..RETURN_DEPTH-1] of beat_message_t;
  return_count : 0..RETURN_DEPTH;
  beat_held : boolean;                  -- popped, written next
  held : beat_message_t;

  mem_mode : mem_mode_t;
  issue_busy : boolean;
  issue : request_t;
  issue_split : boolean;
  issue_second : boolean;               -- next burst is the second of a split window
  ar_valid : boolean;
  ar : burst_t;
  outstanding : 0..MAX_OUTSTANDING;

  fabric : array [slot_t] of fabric_id_t;

-- HELPERS
function core_open() : boolean;
begin
  return !core_reset & (mem_reset = MR_NONE | mem_reset = MR_ASSERTED);
end;

function fabric_bursts() : 0..2*SLOTS;
var
  total : 0..2*SLOTS;
begin
  total := 0;
  for s : slot_t do
    total := total + fabric[s].count;
  end;
  return total;
end;

function lanes_used() : 0..SLOTS;
var
  total : 0..SLOTS;
begin
  total := 0;
  for s : slot_t do
    if slot[s].lane then
      total := total + 1;
    end;
  end;
  return total;
end;

-- The lane is left alone, so that a slot freed with its lane still held
-- shows up in the checks.
procedure clear_slot(s : slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].kind;
  undefine slot[s].count;
  undefine slot[s].failed;
  undefine slot[s].staged;
  slot[s].lost := false;
end;

procedure open_window(s : slot_t; k : kind_t);
begin
  slot[s].kind := k;
  slot[s].state := ALLOC;
  slot[s].count := 0;
  slot[s].failed := false;
  for b : beat_t do
    slot[s].staged[b] := false;
  end;
end;

procedure free_lane(s : slot_t);
begin
  slot[s].lane := false;
  slot[s].compared := false;
end;

procedure mark_stale(s : slot_t);
begin
  for i := 0 to REQUEST_DEPTH-1 do
    if i < request_count then
      if request_queue[i].slot = s then
        request_queue[i].stale := true;
      end;
    end;
  end;
  if issue_busy then
    if issue.slot = s then
      issue.stale := true;
    end;
  end;
  if ar_valid then
    if ar.slot = s then
      ar.stale := true;
    end;
  end;
  for i := 0 to 1 do
    if i < fabric[s].count then
      fabric[s].burst[i].stale := true;
    end;
  end;
  for i := 0 to RETURN_DEPTH-1 do
    if i < return_count then
      if return_queue[i].slot = s then
        return_queue[i].stale := true;
      end;
    end;
  end;
  if beat_held then
    if held.slot = s then
      held.stale := true;
    end;
  end;
end;

procedure end_slot(s : slot_t);
begin
  mark_stale(s);
  clear_slot(s);
end;

procedure clear_request_queue();
begin
  request_count := 0;
  undefine request_queue;
end;

procedure clear_return_queue();
begin
  return_count := 0;
  undefine return_queue;
end;

procedure clear_issue();
begin
  issue_busy := false;
  undefine issue;
  undefine issue_split;
  undefine issue_second;
end;

-- CORE SIDE
ruleset s : slot_t do
  rule "accept candidate"
    slot[s].state = FREE & core_open()
  ==>
  begin
    open_window(s, NEW);
  end;

  rule "push request"
    slot[s].state = ALLOC & core_open() & request_count < REQUEST_DEPTH
  ==>
  begin
    request_queue[request_count].slot := s;
    request_queue[request_count].stale := false;
    request_count := request_count + 1;
    slot[s].state := READ;
  end;

  rule "engine start"
    slot[s].state = LANDED
  ==>
  begin
    slot[s].state := STARTED;
  end;

  -- The lookup comes a fixed time after the start, and a failed landing's
  -- error result may go out before it. The slot is then freed at the lookup,
  -- so that no free slot holds a lane.
  rule "lookup"
    slot[s].state = STARTED | slot[s].state = REPORTED
  ==>
  begin
    free_lane(s);
    if slot[s].state = REPORTED then
      end_slot(s);
    else
      slot[s].state := LOOKED;
    end;
  end;

  rule "error result"
    (slot[s].state = STARTED | slot[s].state = LOOKED) & slot[s].failed
  ==>
  begin
    if slot[s].state = LOOKED then
      end_slot(s);
    else
      slot[s].state := REPORTED;
    end;
  end;

  rule "engine finishes"
    slot[s].state = LOOKED & !slot[s].failed
  ==>
  begin
    end_slot(s);
  end;

  rule "engine parks"
    slot[s].state = LOOKED & !slot[s].failed
  ==>
  begin
    mark_stale(s);
    open_window(s, REPLAY);
  end;

  rule "engine waits on stream"
    slot[s].state = LOOKED & !slot[s].failed
  ==>
  begin
    slot[s].state := WAIT;
  end;

  rule "stream arrives"
    slot[s].state = WAIT
  ==>
  begin
    slot[s].state := LANDED;
  end;
end;

-- STAGE WRITER
rule "pop beat"
  return_count > 0 & !beat_held & core_open()
==>
begin
  held := return_queue[0];
  beat_held := true;
  for i := 0 to RETURN_DEPTH-2 do
    return_queue[i] := return_queue[i+1];
  end;
  undefine return_queue[RETURN_DEPTH-1];
  return_count := return_count - 1;
end;

rule "write beat"
  beat_held
==>
var
  message : beat_message_t;
  s : slot_t;
begin
  message := held;
  beat_held := false;
  undefine held;

  s := message.slot;
  assert !message.stale "beat of an ended window reached staging";
  assert slot[s].state = READ "beat for a slot that expects none";
  assert message.index = slot[s].count "beats of one ID out of order";

  -- lane at the first beat
  if message.index = 0 then
    assert !slot[s].lane "first beat found the lane of an earlier window";
    if lanes_used() < LANES then
      slot[s].lane := true;
      slot[s].compared := true;
    end;
  end;

  slot[s].staged[message.index] := true;
  slot[s].count := slot[s].count + 1;
  if message.failed then
    slot[s].failed := true;
  end;

  -- landing
  if slot[s].count = BEATS then
    for b : beat_t do
      assert slot[s].staged[b] "landed window holds a beat of another window";
    end;
    slot[s].state := LANDED;
    undefine slot[s].count;
    undefine slot[s].staged;
  end;
end;

-- MEM SIDE
ruleset split : boolean do
  rule "pop request"
    mem_mode = MEM_RUN & !issue_busy & request_count > 0
  ==>
  begin
    issue := request_queue[0];
    for i := 0 to REQUEST_DEPTH-2 do
      request_queue[i] := request_queue[i+1];
    end;
    undefine request_queue[REQUEST_DEPTH-1];
    request_count := request_count - 1;
    issue_busy := true;
    issue_split := split;
    issue_second := false;
  end;
end;

rule "present AR"
  mem_mode = MEM_RUN & issue_busy & !ar_valid & outstanding < MAX_OUTSTANDING
==>
begin
  ar_valid := true;
  ar.slot := issue.slot;
  ar.stale := issue.stale;
  if !issue_split then
    ar.next := 0;
    ar.left := BEATS;
    clear_issue();
  elsif !issue_second then
    ar.next := 0;
    ar.left := 1;
    issue_second := true;
  else
    ar.next := 1;
    ar.left := 1;
    clear_issue();
  end;
end;

rule "fabric accepts AR"
  ar_valid
==>
var
  s : slot_t;
begin
  s := ar.slot;
  for i := 0 to 1 do
    if i < fabric[s].count then
      assert fabric[s].burst[i].stale = ar.stale "ARID reused while a read is outstanding";
    end;
  end;
  assert fabric[s].count < 2 "more than one window outstanding on an ID";
  fabric[s].burst[fabric[s].count] := ar;
  fabric[s].count := fabric[s].count + 1;
  outstanding := outstanding + 1;
  ar_valid := false;
  undefine ar;
end;

-- interleaving across IDs, order within an ID
ruleset s : slot_t; slverr : boolean do
  rule "fabric returns beat"
    fabric[s].count > 0 & mem_mode != MEM_RESET
    & (mem_mode = MEM_DRAIN | return_count < RETURN_DEPTH)
  ==>
  var
    message : beat_message_t;
  begin
    message.slot := s;
    message.index := fabric[s].burst[0].next;
    message.failed := slverr;
    message.stale := fabric[s].burst[0].stale;

    if fabric[s].burst[0].left = 1 then
      fabric[s].burst[0] := fabric[s].burst[1];
      undefine fabric[s].burst[1];
      fabric[s].count := fabric[s].count - 1;
      outstanding := outstanding - 1;
    else
      fabric[s].burst[0].left := fabric[s].burst[0].left - 1;
      fabric[s].burst[0].next := fabric[s].burst[0].next + 1;
    end;

    if mem_mode = MEM_DRAIN then
      assert message.stale "drain discarded a live read";
    else
      return_queue[return_count] := message;
      return_count := return_count + 1;
    end;
  end;
end;

-- CORE RESET
rule "core reset"
  resets_allowed & !core_reset
==>
begin
  for s : slot_t do
    end_slot(s);
    free_lane(s);
  end;
  beat_held := false;
  undefine held;
  core_reset := true;
end;

-- An AR already presented stays until accepted, as AXI requires, and is drained
-- like any other; the second burst of a split window is dropped.
rule "mem side sees core reset"
  core_reset & mem_mode = MEM_RUN
==>
begin
  clear_request_queue();
  clear_return_queue();
  clear_issue();
  mem_mode := MEM_DRAIN;
end;

rule "core reset acknowledged"
  core_reset & mem_mode = MEM_DRAIN & outstanding = 0 & !ar_valid
==>
begin
  mem_mode := MEM_RUN;
  core_reset := false;
end;

-- MEM RESET
rule "mem reset"
  resets_allowed & mem_reset = MR_NONE
==>
begin
  undefine fabric;
  for s : slot_t do
    fabric[s].count := 0;
  end;
  outstanding := 0;
  ar_valid := false;
  undefine ar;
  clear_issue();
  mem_mode := MEM_RESET;
  mem_reset := MR_ASSERTED;
end;

-- Pops and pushes stop here, and a beat already popped is still written.
rule "core sees mem reset"
  mem_reset = MR_ASSERTED
==>
begin
  clear_request_queue();
  clear_return_queue();
  mem_reset := MR_SEEN;
end;

-- The lost set is taken only after the popped beat is written, because a
-- window that this beat completes has landed and must not be lost. Only
-- slots whose request was pushed are lost. A slot still waiting to push
-- keeps its request and pushes it once the ports reopen. A lost slot goes to
-- the dispatcher as a failed landing and keeps its lane until its lookup.
rule "lost-slot pulse"
  mem_reset = MR_SEEN & !beat_held
==>
begin
  if LANES_CLEARED_AT_LOSS then
    for s : slot_t do
      slot[s].lane := false;
    end;
  end;
  for s : slot_t do
    if slot[s].state = READ then
      slot[s].state := LANDED;
      slot[s].failed := true;
      slot[s].lost := true;
      undefine slot[s].count;
      undefine slot[s].staged;
    end;
  end;
  mem_reset := MR_LOST;
end;

rule "mem reset released"
  mem_reset = MR_LOST
==>
begin
  mem_mode := MEM_RUN;
  mem_reset := MR_NONE;
end;

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- START
startstate
begin
  for s : slot_t do
    clear_slot(s);
    free_lane(s);
    fabric[s].count := 0;
    undefine fabric[s].burst;
  end;
  core_reset := false;
  resets_allowed := true;
  mem_reset := MR_NONE;
  clear_request_queue();
  clear_return_queue();
  beat_held := false;
  undefine held;
  mem_mode := MEM_RUN;
  clear_issue();
  ar_valid := false;
  undefine ar;
  outstanding := 0;
end;

-- PROPERTIES
invariant "stale messages only during a reset"
  (exists s : slot_t do fabric[s].count > 0 & fabric[s].burst[0].stale end)
  -> (core_reset | mem_mode = MEM_DRAIN);

invariant "outstanding matches the fabric"
  mem_mode = MEM_RESET
  | outstanding = fabric_bursts();

invariant "ports open only with clean crossings"
  (core_open() & mem_mode = MEM_RUN)
  -> forall s : slot_t do
       forall i : 0..1 do
         i >= fabric[s].count | !fabric[s].burst[i].stale
       end
     end;

invariant "a landed slot keeps its lane until its lookup"
  forall s : slot_t do
    (slot[s].compared & !slot[s].lost
     & (slot[s].state = LANDED | slot[s].state = STARTED | slot[s].state = REPORTED))
    -> slot[s].lane
  end;

invariant "a lost slot ends as a read error"
  forall s : slot_t do
    slot[s].lost
    -> (slot[s].failed
        & (slot[s].state = LANDED | slot[s].state = STARTED
           | slot[s].state = LOOKED | slot[s].state = REPORTED))
  end;

invariant "a freed slot holds no lane"
  forall s : slot_t do
    slot[s].state = FREE -> !slot[s].lane
  end;

invariant "a lane is held only by the window that took it"
  forall s : slot_t do
    slot[s].lane -> slot[s].compared
  end;

invariant "lanes in use fit the comparator"
  lanes_used() <= LANES;

liveness "every slot can drain"
  !resets_allowed
  & forall s : slot_t do slot[s].state = FREE & !slot[s].lane end
  & request_count = 0 & return_count = 0 & !beat_held
  & !core_reset & mem_reset = MR_NONE;
