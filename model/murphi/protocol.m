-- Ingham-RLP claim and release protocol

const
  EVENT_DEPTH: 2;
  CONTROL_DEPTH: 2;
  RESULT_DEPTH: 2;
  GENERATIONS: 4;

type
  qp_t: 0..1;
  limiter_t: 0..1;
  generation_t: 0..GENERATIONS - 1;
  lap_t: 0..GENERATIONS - 1;
  count_t: 0..2;

  entry_t: record
    valid: boolean;
    limiter: limiter_t;
    generation: generation_t;
  end;

  word_t: array[qp_t] of entry_t;

  event_t: record
    qp: qp_t;
    limited: boolean;
  end;

  op_kind_t: enum { CLAIM, RELEASE, UPDATE };

  control_t: record
    kind: op_kind_t;
    qp: qp_t;
    limiter: limiter_t;
    generation: generation_t;
    ahead: count_t;
  end;

  result_t: record
    qp: qp_t;
    limiter: limiter_t;
    generation: generation_t;
  end;

  query_t: record
    qp: qp_t;
    entry: entry_t;
    laps: lap_t;
  end;

  query_state_t: enum { QUERY_IDLE, QUERY_ACCEPTED, QUERY_AT_BANK };

  owner_t: record
    valid: boolean;
    qp: qp_t;
  end;

var
  -- map copies
  event_copy: word_t;
  query_copy: word_t;
  query_copy_pending: boolean;
  query_copy_data: word_t;

  -- event unit
  event_queue: array[0..EVENT_DEPTH - 1] of event_t;
  event_count: 0..EVENT_DEPTH;
  read_valid: boolean;
  read_event: event_t;
  read_word: word_t;
  table_valid: boolean;
  table_word: word_t;
  claim_pending: array[qp_t] of boolean;

  -- allocator
  free_count: count_t;

  -- bank
  control_queue: array[0..CONTROL_DEPTH - 1] of control_t;
  control_count: 0..CONTROL_DEPTH;
  result_queue: array[0..RESULT_DEPTH - 1] of result_t;
  result_count: 0..RESULT_DEPTH;
  generation: array[limiter_t] of generation_t;
  owner: array[limiter_t] of owner_t;
  stack: array[0..1] of limiter_t;
  stack_count: count_t;

  -- query in flight
  query_state: query_state_t;
  query: query_t;

  -- order ghost
  in_flight: array[qp_t] of count_t;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.limiter = b.limiter & a.generation = b.generation;
end;

function current_word(): word_t;
begin
  if table_valid then return table_word; endif;
  return read_word;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.limiter;
  undefine e.generation;
end;

procedure push_control(kind: op_kind_t; qp: qp_t; limiter: limiter_t; gen: generation_t);
begin
  assert control_count < CONTROL_DEPTH "control queue overflow";
  control_queue[control_count].kind := kind;
  control_queue[control_count].qp := qp;
  control_queue[control_count].ahead := in_flight[qp];
  if kind = CLAIM then
    undefine control_queue[control_count].limiter;
    undefine control_queue[control_count].generation;
  else
    control_queue[control_count].limiter := limiter;
    control_queue[control_count].generation := gen;
  endif;
  control_count := control_count + 1;
  in_flight[qp] := in_flight[qp] + 1;
end;

procedure pop_control();
begin
  for i: 0..CONTROL_DEPTH - 2 do
    control_queue[i] := control_queue[i + 1];
  endfor;
  undefine control_queue[CONTROL_DEPTH - 1];
  control_count := control_count - 1;
end;

-- Write the event copy now and the query copy one cycle later.
procedure write_map(w: word_t);
begin
  assert !query_copy_pending "event copy written in the query copy's cycle";
  event_copy := w;
  query_copy_pending := true;
  query_copy_data := w;

  -- Refresh the word held by an event in the read stage. Without this it can
  -- decode after the table entry is freed and act on the old word.
  if read_valid then
    read_word := w;
  endif;
end;

-- Count a generation step against the query in flight.
procedure bump_generation(l: limiter_t);
begin
  generation[l] := (generation[l] + 1) % GENERATIONS;
  if query_state = QUERY_AT_BANK then
    if query.entry.limiter = l then
      query.laps := query.laps + 1;
    endif;
  endif;
end;

function laps_full(l: limiter_t): boolean;
begin
  if query_state != QUERY_AT_BANK then return false; endif;
  return query.entry.limiter = l & query.laps = GENERATIONS - 1;
end;

startstate
begin
  for q: qp_t do
    clear_entry(event_copy[q]);
    clear_entry(query_copy[q]);
    claim_pending[q] := false;
    in_flight[q] := 0;
  endfor;
  query_copy_pending := false;
  undefine query_copy_data;

  undefine event_queue;
  event_count := 0;
  read_valid := false;
  undefine read_event;
  undefine read_word;
  table_valid := false;
  undefine table_word;

  free_count := 2;
  undefine control_queue;
  control_count := 0;
  undefine result_queue;
  result_count := 0;
  for l: limiter_t do
    generation[l] := 0;
    owner[l].valid := false;
    undefine owner[l].qp;
    stack[l] := l;
  endfor;
  stack_count := 2;

  query_state := QUERY_IDLE;
  undefine query;
end;

-- Accept an event
ruleset q: qp_t; limited: boolean do
  rule "accept event"
    event_count < EVENT_DEPTH
  ==>
  begin
    event_queue[event_count].qp := q;
    event_queue[event_count].limited := limited;
    event_count := event_count + 1;
  end;
endruleset;

-- Read the event copy
rule "read event copy"
  event_count > 0 & !read_valid & !query_copy_pending
==>
begin
  read_valid := true;
  read_event := event_queue[0];
  read_word := event_copy;
  for i: 0..EVENT_DEPTH - 2 do
    event_queue[i] := event_queue[i + 1];
  endfor;
  undefine event_queue[EVENT_DEPTH - 1];
  event_count := event_count - 1;
end;

-- Decode the event
rule "decode event"
  read_valid
  & !(table_valid & claim_pending[read_event.qp])
  & !query_copy_pending
  & control_count < CONTROL_DEPTH
==>
var
  w: word_t;
  e: event_t;
  mapped: boolean;
begin
  w := current_word();
  e := read_event;
  mapped := w[e.qp].valid;

  if e.limited & !mapped then
    if free_count > 0 then
      free_count := free_count - 1;
      push_control(CLAIM, e.qp, 0, 0);
      if !table_valid then
        table_valid := true;
        table_word := w;
      endif;
      claim_pending[e.qp] := true;
    endif;
  elsif e.limited & mapped then
    push_control(UPDATE, e.qp, w[e.qp].limiter, w[e.qp].generation);
  elsif mapped then
    push_control(RELEASE, e.qp, w[e.qp].limiter, w[e.qp].generation);
    free_count := free_count + 1;
    clear_entry(w[e.qp]);
    table_valid := true;
    table_word := w;
    write_map(w);
  endif;

  read_valid := false;
  undefine read_event;
  undefine read_word;
end;

-- Write the claim result into the map
rule "claim result"
  result_count > 0 & !query_copy_pending
==>
var
  r: result_t;
  w: word_t;
begin
  r := result_queue[0];
  if !table_valid | !claim_pending[r.qp] then
    error "claim result for a QP with no claim in flight";
  endif;
  if table_word[r.qp].valid then
    error "claim result for a mapped QP";
  endif;

  w := table_word;
  w[r.qp].valid := true;
  w[r.qp].limiter := r.limiter;
  w[r.qp].generation := r.generation;
  table_word := w;
  claim_pending[r.qp] := false;
  write_map(w);

  for i: 0..RESULT_DEPTH - 2 do
    result_queue[i] := result_queue[i + 1];
  endfor;
  undefine result_queue[RESULT_DEPTH - 1];
  result_count := result_count - 1;
end;

-- Write the query copy
rule "write query copy"
  query_copy_pending
==>
begin
  query_copy := query_copy_data;
  query_copy_pending := false;
  undefine query_copy_data;
  if table_valid & !claim_pending[0] & !claim_pending[1] then
    table_valid := false;
    undefine table_word;
  endif;
end;

-- Apply the head control op in the bank
rule "bank control op"
  control_count > 0
  & (control_queue[0].kind = CLAIM
     | !laps_full(control_queue[0].limiter))
  & (control_queue[0].kind != CLAIM
     | stack_count = 0
     | !laps_full(stack[stack_count - 1]))
  & (control_queue[0].kind != CLAIM | result_count < RESULT_DEPTH)
==>
var
  c: control_t;
  l: limiter_t;
begin
  c := control_queue[0];
  if c.ahead != 0 then
    error "control op overtook an earlier event of its QP";
  endif;
  for i: 0..CONTROL_DEPTH - 1 do
    if i < control_count then
      if control_queue[i].qp = c.qp & control_queue[i].ahead > 0 then
        control_queue[i].ahead := control_queue[i].ahead - 1;
      endif;
    endif;
  endfor;
  in_flight[c.qp] := in_flight[c.qp] - 1;

  switch c.kind
  case CLAIM:
    if stack_count = 0 then
      error "claim on an empty free list";
    endif;
    l := stack[stack_count - 1];
    stack_count := stack_count - 1;
    if owner[l].valid then
      error "claim popped an owned limiter";
    endif;
    owner[l].valid := true;
    owner[l].qp := c.qp;
    bump_generation(l);
    result_queue[result_count].qp := c.qp;
    result_queue[result_count].limiter := l;
    result_queue[result_count].generation := generation[l];
    result_count := result_count + 1;
  case RELEASE:
    l := c.limiter;
    if !owner[l].valid then
      error "release of a free limiter";
    endif;
    if owner[l].qp != c.qp | generation[l] != c.generation then
      error "release with a wrong owner or generation";
    endif;
    owner[l].valid := false;
    undefine owner[l].qp;
    bump_generation(l);
    stack[stack_count] := l;
    stack_count := stack_count + 1;
  case UPDATE:
    l := c.limiter;
    if !owner[l].valid then
      error "rate update of a free limiter";
    endif;
    if owner[l].qp != c.qp | generation[l] != c.generation then
      error "rate update with a wrong owner or generation";
    endif;
  endswitch;

  pop_control();
end;

-- Accept a query
ruleset q: qp_t do
  rule "accept query"
    query_state = QUERY_IDLE
  ==>
  begin
    query_state := QUERY_ACCEPTED;
    query.qp := q;
  end;
endruleset;

-- Read the query copy, or the event copy in the cycle the query copy is written
ruleset from_event_copy: boolean do
  rule "read map for query"
    query_state = QUERY_ACCEPTED
    & (!from_event_copy | query_copy_pending)
  ==>
  var
    e: entry_t;
  begin
    if from_event_copy then
      e := event_copy[query.qp];
    else
      e := query_copy[query.qp];
    endif;
    if e.valid then
      query_state := QUERY_AT_BANK;
      query.entry := e;
      query.laps := (generation[e.limiter] + GENERATIONS - e.generation) % GENERATIONS;
    else
      query_state := QUERY_IDLE;
      undefine query;
    endif;
  end;
endruleset;

-- Serve the query in the bank
rule "bank query"
  query_state = QUERY_AT_BANK
==>
var
  l: limiter_t;
begin
  l := query.entry.limiter;
  if generation[l] = query.entry.generation then
    if query.laps != 0 then
      error "stale query debits a limiter";
    endif;
    if !owner[l].valid | owner[l].qp != query.qp then
      error "query debits a limiter that its QP does not own";
    endif;
  endif;
  query_state := QUERY_IDLE;
  undefine query;
end;

-- Ownership
invariant "one owner per limiter"
  forall l: limiter_t do
    owner[l].valid
    -> forall i: 0..1 do i < stack_count -> stack[i] != l endforall
  endforall
  & forall l: limiter_t do
    !owner[l].valid
    -> exists i: 0..1 do i < stack_count & stack[i] = l endexists
  endforall;

invariant "no limiter mapped to both QPs"
  forall l: limiter_t do
    !(event_copy[0].valid & event_copy[1].valid
      & event_copy[0].limiter = l & event_copy[1].limiter = l)
    & !(query_copy[0].valid & query_copy[1].valid
        & query_copy[0].limiter = l & query_copy[1].limiter = l)
  endforall;

-- Map and free list agree when quiescent
invariant "quiescent map matches the bank"
  (event_count = 0 & !read_valid & control_count = 0 & result_count = 0
   & !query_copy_pending & !table_valid)
  ->
  (free_count = stack_count
   & forall q: qp_t do
       same_entry(event_copy[q], query_copy[q])
       & (event_copy[q].valid
          -> (owner[event_copy[q].limiter].valid
              & owner[event_copy[q].limiter].qp = q
              & generation[event_copy[q].limiter] = event_copy[q].generation))
     endforall
   & forall l: limiter_t do
       owner[l].valid
       -> (event_copy[owner[l].qp].valid
           & event_copy[owner[l].qp].limiter = l)
     endforall);

liveness "quiescent state reachable"
  event_count = 0 & !read_valid & control_count = 0 & result_count = 0
  & !query_copy_pending & !table_valid & query_state = QUERY_IDLE;
