-- SIZES
const
  SLOTS : 3;                            -- one more than engines, so a landed slot can queue
  ENGINES : 2;
  BEATS : 2;
  WORDS : 3;                            -- stream length in 16-byte words
  HELD : 2;                             -- words the stream buffer holds

type
  slot_t : 0..SLOTS-1;
  engine_t : 0..ENGINES-1;
  count_t : 0..BEATS;
  word_t : 0..WORDS;
  bank_t : 0..1;

  slot_state_t : enum { FREE, CONTEXT, REQUEST, READ, QUEUED, ENGINE, WAIT };
  engine_state_t : enum { IDLE, LOAD, RUN, WRITE_BACK, DONE };
  write_back_t : enum { PARK, STALL };

  context_t : record
    backward_done : boolean;
    position : word_t;                  -- next stream word to compare
    line : count_t;                     -- next window line, BEATS at the window end
  end;

  slot_record_t : record
    state : slot_state_t;
    replay : boolean;
    written : count_t;
    failed : boolean;
    need : word_t;
    engine : engine_t;
  end;

  engine_record_t : record
    state : engine_state_t;
    slot : slot_t;
    context : context_t;
    write_back : write_back_t;
    need : word_t;
  end;

var
  slot : array [slot_t] of slot_record_t;
  table : array [slot_t] of context_t;
  table_ok : array [slot_t] of boolean; -- ghost, entry holds the latest context
  engine : array [engine_t] of engine_record_t;
  dispatch_next : slot_t;

  intake_busy : boolean;
  intake_slot : slot_t;
  intake_context : context_t;

  accepted : word_t;
  write_pending : boolean;
  stream_end : boolean;

  core_open : boolean;
  mem_lost : boolean;
  drain : boolean;                      -- inputs stop, memory and stream never stall

-- HELPERS
function written_words() : word_t;
begin
  if write_pending then
    return accepted - 1;
  end;
  return accepted;
end;

function context_floor(c : context_t) : word_t;
begin
  if !c.backward_done & c.position > 0 then
    return c.position - 1;
  end;
  return c.position;
end;

function slot_floor(s : slot_t) : word_t;
begin
  if slot[s].state = CONTEXT then
    return context_floor(intake_context);
  end;
  if slot[s].state = ENGINE then
    if engine[slot[s].engine].state != LOAD then
      return context_floor(engine[slot[s].engine].context);
    end;
  end;
  return context_floor(table[s]);
end;

function holds_floor(s : slot_t) : boolean;
begin
  if slot[s].state = FREE then
    return false;
  end;
  if slot[s].state = ENGINE then
    return engine[slot[s].engine].state != DONE;
  end;
  return true;
end;

function all_free() : boolean;
begin
  return !intake_busy & forall s : slot_t do slot[s].state = FREE end;
end;

function first_read() : 0..SLOTS;
begin
  for s : slot_t do
    if slot[s].state = READ then
      return s;
    end;
  end;
  return SLOTS;
end;

-- The word accepted now is written next cycle over word accepted - HELD.
function stream_ready() : boolean;
begin
  if accepted = WORDS then
    return false;
  end;
  if accepted < HELD then
    return true;
  end;
  for s : slot_t do
    if holds_floor(s) then
      if slot_floor(s) <= accepted - HELD then
        return false;
      end;
    end;
  end;
  return true;
end;

function age_ok(anchor : word_t) : boolean;
var
  low : word_t;
begin
  if anchor > 0 then
    low := anchor - 1;
  else
    low := 0;
  end;
  return accepted < HELD | low >= accepted - HELD + 1;
end;

procedure free_slot(s : slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].replay;
  undefine slot[s].written;
  undefine slot[s].failed;
  undefine slot[s].need;
  undefine slot[s].engine;
  undefine table[s];
  table_ok[s] := false;
end;

procedure open_window(s : slot_t);
begin
  slot[s].state := REQUEST;
  slot[s].written := 0;
  slot[s].failed := false;
end;

procedure idle_engine(e : engine_t);
begin
  engine[e].state := IDLE;
  undefine engine[e].slot;
  undefine engine[e].context;
  undefine engine[e].write_back;
  undefine engine[e].need;
end;

procedure check_stream_word(w : word_t);
begin
  assert w < written_words() "engine read a stream word not yet written";
  assert w + HELD >= written_words() "engine read an overwritten stream word";
end;

-- CYCLE
ruleset anchor : 0..WORDS; pop : 0..SLOTS; pop_error : boolean;
        offer_word : boolean; miss0 : boolean; miss1 : boolean do
rule "clock"
  (anchor = WORDS
   | (!drain & core_open & !intake_busy & exists t : slot_t do slot[t].state = FREE end
      & age_ok(anchor) & !(stream_end & anchor >= accepted)))
  & (pop = SLOTS | (slot[pop].state = READ & !mem_lost))
  & (pop_error -> (pop != SLOTS & slot[pop].written = BEATS - 1))
  & (offer_word -> accepted < WORDS)
  & (drain -> (pop = first_read() & offer_word = (accepted < WORDS) & !pop_error))
  & (miss0 -> engine[0].state = RUN | engine[0].state = LOAD)
  & (miss1 -> engine[1].state = RUN | engine[1].state = LOAD)
==>
var
  cw : word_t;
  ready : boolean;
  staging_busy : array [bank_t] of boolean;
  stream_busy : array [bank_t] of boolean;
  miss : array [engine_t] of boolean;
  start_state : array [engine_t] of engine_state_t;
  c : context_t;
  s : slot_t;
  w : word_t;
  bank : bank_t;
  line_bank : bank_t;
  port_used : boolean;
  result_used : boolean;
  pushed : boolean;
  found : boolean;
  free_engine : engine_t;
  pick : slot_t;
begin
  cw := written_words();
  ready := stream_ready();
  miss[0] := miss0;
  miss[1] := miss1;
  for e : engine_t do
    start_state[e] := engine[e].state;
  end;

  -- write ports take the banks first
  for b : bank_t do
    staging_busy[b] := false;
    stream_busy[b] := false;
  end;
  if pop != SLOTS then
    staging_busy[slot[pop].written % 2] := true;
  end;
  if write_pending then
    stream_busy[cw % 2] := true;
  end;

  -- ENGINES
  for e : engine_t do
    if engine[e].state = LOAD then
      s := engine[e].slot;
      if slot[s].failed then
        -- failed window, no compare
        if slot[s].replay then
          engine[e].state := DONE;
        else
          free_slot(s);
          idle_engine(e);
        end;
      else
        engine[e].context := table[s];
        engine[e].state := RUN;
      end;
      undefine table[s];
    end;

    if engine[e].state = RUN then
      s := engine[e].slot;
      c := engine[e].context;
      if !c.backward_done then
        if c.position = 0 then
          c.backward_done := true;
        else
          w := c.position - 1;
          bank := w % 2;
          if w >= cw then
            if stream_end then
              c.backward_done := true;
            else
              engine[e].state := WRITE_BACK;
              engine[e].write_back := STALL;
              engine[e].need := w;
            end;
          elsif !staging_busy[0] & !stream_busy[bank] then
            staging_busy[0] := true;
            stream_busy[bank] := true;
            assert 0 < slot[s].written "engine read a line not written for its window";
            check_stream_word(w);
            c.backward_done := true;
          end;
        end;
      else
        w := c.position;
        bank := w % 2;
        line_bank := c.line % 2;
        if w >= cw then
          if stream_end then
            engine[e].state := DONE;
          else
            engine[e].state := WRITE_BACK;
            engine[e].write_back := STALL;
            engine[e].need := w;
          end;
        elsif !staging_busy[line_bank] & !stream_busy[bank] then
          staging_busy[line_bank] := true;
          stream_busy[bank] := true;
          assert c.line < slot[s].written "engine read a line not written for its window";
          check_stream_word(w);
          if miss[e] then
            engine[e].state := DONE;
          else
            c.position := c.position + 1;
            c.line := c.line + 1;
            if c.line = BEATS then
              engine[e].state := WRITE_BACK;
              engine[e].write_back := PARK;
            end;
          end;
        end;
      end;
      engine[e].context := c;
    end;

    if engine[e].state = DONE then
      undefine engine[e].context;
    end;
  end;

  -- RESULT PORT
  result_used := false;
  for e : engine_t do
    if start_state[e] = DONE & !result_used then
      result_used := true;
      free_slot(engine[e].slot);
      idle_engine(e);
    end;
  end;

  -- STAGE WRITE
  if pop != SLOTS then
    slot[pop].written := slot[pop].written + 1;
    if pop_error then
      slot[pop].failed := true;
    end;
    if slot[pop].written = BEATS then
      slot[pop].state := QUEUED;
    end;
  end;

  -- MEM RESET LOSSES
  -- Every slot whose request went out lands as failed, so the usual dispatch
  -- ends it and no slot needs a second result in one cycle.
  if mem_lost then
    for t : slot_t do
      if slot[t].state = READ then
        slot[t].failed := true;
        slot[t].state := QUEUED;
      end;
    end;
    core_open := false;
    mem_lost := false;
  end;

  -- PENDING TABLE PORT
  port_used := false;
  for e : engine_t do
    if start_state[e] = WRITE_BACK & !port_used then
      port_used := true;
      s := engine[e].slot;
      table[s] := engine[e].context;
      table_ok[s] := true;
      if engine[e].write_back = PARK then
        table[s].line := 0;
        slot[s].replay := true;
        open_window(s);
      else
        slot[s].state := WAIT;
        slot[s].need := engine[e].need;
      end;
      undefine slot[s].engine;
      idle_engine(e);
    end;
  end;

  -- dispatch, landed queue bypassed
  if !port_used then
    found := false;
    for e : engine_t do
      if start_state[e] = IDLE & !found then
        found := true;
        free_engine := e;
      end;
    end;
    if found then
      found := false;
      for i := 0 to SLOTS-1 do
        if !found then
          if slot[(dispatch_next + i) % SLOTS].state = QUEUED then
            found := true;
            pick := (dispatch_next + i) % SLOTS;
          end;
        end;
      end;
      if found then
        port_used := true;
        assert table_ok[pick] "dispatch read a context not yet written";
        table_ok[pick] := false;
        slot[pick].state := ENGINE;
        slot[pick].engine := free_engine;
        engine[free_engine].state := LOAD;
        engine[free_engine].slot := pick;
        dispatch_next := (pick + 1) % SLOTS;
      end;
    end;
  end;

  if !port_used & intake_busy then
    port_used := true;
    table[intake_slot] := intake_context;
    table_ok[intake_slot] := true;
    open_window(intake_slot);
    slot[intake_slot].replay := false;
    intake_busy := false;
    undefine intake_slot;
    undefine intake_context;
  end;

  -- REQUEST PUSH
  pushed := false;
  for t : slot_t do
    if slot[t].state = REQUEST & core_open & !pushed then
      pushed := true;
      slot[t].state := READ;
    end;
  end;

  -- STREAM WAKE
  for t : slot_t do
    if slot[t].state = WAIT then
      if slot[t].need < cw | stream_end then
        slot[t].state := QUEUED;
        undefine slot[t].need;
      end;
    end;
  end;

  -- INTAKE
  if anchor != WORDS & !intake_busy then
    found := false;
    for t : slot_t do
      if slot[t].state = FREE & !found then
        found := true;
        pick := t;
      end;
    end;
    if found then
      intake_busy := true;
      intake_slot := pick;
      intake_context.backward_done := false;
      intake_context.position := anchor;
      intake_context.line := 1;
      slot[pick].state := CONTEXT;
    end;
  end;

  -- STREAM PORT
  write_pending := false;
  if offer_word & ready then
    accepted := accepted + 1;
    write_pending := true;
  end;

  -- drain inputs
  if drain then
    if !core_open then
      core_open := true;
    end;
    if accepted = WORDS & !write_pending then
      stream_end := true;
    end;
  end;
end;
end;

-- ENVIRONMENT
rule "software sets STREAM_END"
  !drain & !stream_end & accepted = WORDS & !write_pending
==>
begin
  stream_end := true;
end;

rule "mem reset"
  !drain & core_open & !mem_lost
==>
begin
  mem_lost := true;
end;

rule "ports reopen"
  !drain & !core_open
==>
begin
  core_open := true;
end;

-- A stuck drain leaves only clock firings that change nothing, which the
-- stuttering deadlock check reports.
rule "drain"
  !drain & !mem_lost
==>
begin
  drain := true;
end;

rule "drained"
  drain & all_free()
==>
begin
  drain := false;
end;

-- START
startstate
begin
  for s : slot_t do
    free_slot(s);
  end;
  for e : engine_t do
    idle_engine(e);
  end;
  dispatch_next := 0;
  intake_busy := false;
  undefine intake_slot;
  undefine intake_context;
  accepted := 0;
  write_pending := false;
  stream_end := false;
  core_open := true;
  mem_lost := false;
  drain := false;
end;

-- PROPERTIES
invariant "a slot in an engine has exactly that engine"
  forall s : slot_t do
    slot[s].state = ENGINE
    -> (engine[slot[s].engine].state != IDLE & engine[slot[s].engine].slot = s)
  end;

invariant "an engine holds a slot that names it"
  forall e : engine_t do
    engine[e].state != IDLE
    -> (slot[engine[e].slot].state = ENGINE & slot[engine[e].slot].engine = e)
  end;

invariant "two engines never share a slot"
  forall e : engine_t do
    forall f : engine_t do
      (e != f & engine[e].state != IDLE & engine[f].state != IDLE)
      -> engine[e].slot != engine[f].slot
    end
  end;
