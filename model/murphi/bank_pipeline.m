-- Ingham-RLP bank pipeline

const
  LIMITERS: 3;
  TOKEN_MAX: 1;
  GENERATIONS: 2;
  WAIT_LIMIT: 1;
  STAGES: 3;

type
  limiter_t: 0..LIMITERS - 1;
  macro_t: 0..1;
  token_t: 0..TOKEN_MAX;
  rate_t: 0..1;
  generation_t: 0..GENERATIONS - 1;
  stage_t: 1..STAGES;
  slot_t: 0..LIMITERS - 1;
  depth_t: 0..LIMITERS;

  state_t: record
    tokens: token_t;
    rate: rate_t;
    generation: generation_t;
  end;

  op_kind_t: enum { QUERY, FUSED, CLAIM, RELEASE, UPDATE };

  op_t: record
    kind: op_kind_t;
    limiter: limiter_t;
    generation: generation_t;
    rate: rate_t;
    data: state_t;
    expect: state_t;
    eligible: boolean;
  end;

  lane_t: enum { QUERY_LANE, CONTROL_LANE };
  pipe_t: array[stage_t] of op_t;

  step_t: enum { READ_TOP, READ_OWNER, WRITE_OWNER, READ_SLOT, WRITE_SLOT };

  word_t: record
    entry: limiter_t;
    owned: boolean;
  end;

var
  -- queue heads
  query_head: op_t;
  query_waiting: boolean;
  control_head: op_t;
  control_waiting: boolean;
  control_wait: 0..WAIT_LIMIT;
  query_wait: 0..1;

  -- issue lanes
  pipe: array[lane_t] of pipe_t;
  busy: array[lane_t] of array[stage_t] of boolean;

  -- token macros and the sequential reference
  token_state: array[limiter_t] of state_t;
  shadow: array[limiter_t] of state_t;

  -- free list
  words: array[slot_t] of word_t;
  stack_pointer: depth_t;
  top_valid: boolean;
  top: limiter_t;
  job: array[0..3] of step_t;
  job_length: 0..4;
  job_limiter: limiter_t;
  job_claim: boolean;
  read_data: word_t;

  -- map as the top sees it
  mapped: array[limiter_t] of boolean;
  allocator_free: depth_t;
  map_generation: array[limiter_t] of generation_t;

function macro_of(l: limiter_t): macro_t;
begin
  return l % 2;
end;

function saturate(value: 0..TOKEN_MAX + 1): token_t;
begin
  if value > TOKEN_MAX then return TOKEN_MAX; endif;
  return value;
end;

-- Apply one op to a limiter in issue order
procedure apply(var s: state_t; var o: op_t);
begin
  switch o.kind
  case QUERY, FUSED:
    if s.generation != o.generation then
      o.eligible := true;
    else
      s.tokens := saturate(s.tokens + s.rate);
      if s.tokens >= 1 then
        o.eligible := true;
        s.tokens := s.tokens - 1;
      else
        o.eligible := false;
      endif;
      if o.kind = FUSED then
        s.rate := o.rate;
      endif;
    endif;
  case UPDATE:
    if s.generation != o.generation then
      error "rate update with a stale generation";
    endif;
    s.rate := o.rate;
  case CLAIM:
    s.tokens := 0;
    s.rate := o.rate;
    s.generation := (s.generation + 1) % GENERATIONS;
  case RELEASE:
    if s.generation != o.generation then
      error "release with a stale generation";
    endif;
    s.generation := (s.generation + 1) % GENERATIONS;
  endswitch;
end;

-- Put one access on the free-list port
procedure port_access(step: step_t);
begin
  switch step
  case READ_TOP:
    read_data := words[stack_pointer - 1];
    top := read_data.entry;
    top_valid := true;
    stack_pointer := stack_pointer - 1;
  case READ_OWNER:
    read_data := words[job_limiter];
    if read_data.owned = job_claim then
      error "free list owner does not match the op";
    endif;
  case WRITE_OWNER:
    words[job_limiter].entry := read_data.entry;
    words[job_limiter].owned := job_claim;
    if !job_claim & !top_valid & job_length = 1 then
      top := job_limiter;
      top_valid := true;
    endif;
  case READ_SLOT:
    read_data := words[stack_pointer];
  case WRITE_SLOT:
    words[stack_pointer].entry := top;
    words[stack_pointer].owned := read_data.owned;
    stack_pointer := stack_pointer + 1;
    top := job_limiter;
  endswitch;
end;

procedure start_job(o: op_t);
begin
  job_limiter := o.limiter;
  job_claim := o.kind = CLAIM;
  job_length := 0;
  if o.kind = CLAIM then
    if stack_pointer > 0 then
      job[job_length] := READ_TOP;
      job_length := job_length + 1;
    endif;
    job[job_length] := READ_OWNER;
    job[job_length + 1] := WRITE_OWNER;
    job_length := job_length + 2;
  else
    job[0] := READ_OWNER;
    job[1] := WRITE_OWNER;
    job_length := 2;
    if top_valid then
      job[2] := READ_SLOT;
      job[3] := WRITE_SLOT;
      job_length := 4;
    endif;
  endif;
end;

-- Issue an op into stage 1 of a lane
procedure issue(lane: lane_t; o: op_t);
var
  op: op_t;
begin
  op := o;
  apply(shadow[op.limiter], op);
  op.expect := shadow[op.limiter];
  undefine op.data;
  pipe[lane][1] := op;
  busy[lane][1] := true;
end;

startstate
begin
  undefine query_head;
  query_waiting := false;
  undefine control_head;
  control_waiting := false;
  control_wait := 0;
  query_wait := 0;

  for lane: lane_t do
    undefine pipe[lane];
    for s: stage_t do
      busy[lane][s] := false;
    endfor;
  endfor;

  -- limiters 0 and 1 owned, limiter 2 free and cached as the top
  for l: limiter_t do
    token_state[l].tokens := 0;
    token_state[l].rate := 0;
    token_state[l].generation := 0;
    mapped[l] := l != 2;
    if l != 2 then
      map_generation[l] := 0;
    else
      undefine map_generation[l];
    endif;
    words[l].entry := 0;
    words[l].owned := l != 2;
  endfor;
  shadow := token_state;
  allocator_free := 1;
  stack_pointer := 0;
  top_valid := true;
  top := 2;
  undefine job;
  job_length := 0;
  undefine job_limiter;
  undefine job_claim;
  undefine read_data;
end;

-- Clock one cycle with the given arrivals
ruleset query_in: 0..LIMITERS; control_in: 0..3; target: limiter_t do
  rule "cycle"
    (query_in = LIMITERS | mapped[query_in])
    & (control_in = 0 | !control_waiting)
    & (control_in = 0 -> target = 0)
    & (control_in = 1 -> (target = 0 & allocator_free > 0))
    & (control_in = 2 -> mapped[target])
    & (control_in = 3 -> mapped[target])
  ==>
  var
    reads: array[macro_t] of 0..2;
    writes: array[macro_t] of 0..2;
    o: op_t;
    result: state_t;
    control_issued: boolean;
    query_issued: boolean;
    fuse: boolean;
    eligible: boolean;
    ready: boolean;
  begin
    for m: macro_t do
      reads[m] := 0;
      writes[m] := 0;
    endfor;

    -- Write back the last stage and forward the result
    for lane: lane_t do
      if busy[lane][STAGES] then
        o := pipe[lane][STAGES];
        result := o.data;
        if o.kind = QUERY | o.kind = FUSED then
          eligible := o.eligible;
        endif;
        apply(result, o);
        if (o.kind = QUERY | o.kind = FUSED) & o.eligible != eligible then
          error "verdict differs from the sequential model";
        endif;
        if !(result.tokens = o.expect.tokens & result.rate = o.expect.rate
             & result.generation = o.expect.generation) then
          error "token state differs from the sequential model";
        endif;
        writes[macro_of(o.limiter)] := writes[macro_of(o.limiter)] + 1;
        token_state[o.limiter] := result;
        for other: lane_t do
          for s: 1..STAGES - 1 do
            if busy[other][s] then
              if pipe[other][s].limiter = o.limiter then
                pipe[other][s].data := result;
              endif;
            endif;
          endfor;
        endfor;
        if o.kind = CLAIM then
          mapped[o.limiter] := true;
          map_generation[o.limiter] := result.generation;
        endif;
        busy[lane][STAGES] := false;
        undefine pipe[lane][STAGES];
      endif;
    endfor;
    for m: macro_t do
      if writes[m] > 1 then
        error "two writes to one token macro in a cycle";
      endif;
    endfor;

    -- Advance the lanes
    for lane: lane_t do
      for s := STAGES to 2 by -1 do
        if busy[lane][s - 1] then
          pipe[lane][s] := pipe[lane][s - 1];
          busy[lane][s] := true;
          busy[lane][s - 1] := false;
          undefine pipe[lane][s - 1];
        endif;
      endfor;
    endfor;

    -- Run one free-list step
    if job_length > 0 then
      port_access(job[0]);
      for i: 0..2 do
        if i + 1 < job_length then
          job[i] := job[i + 1];
        else
          undefine job[i];
        endif;
      endfor;
      undefine job[3];
      job_length := job_length - 1;
      if job_length = 0 then
        undefine job;
        undefine job_limiter;
        undefine job_claim;
        undefine read_data;
      endif;
    endif;

    -- Arbitrate
    query_issued := false;
    control_issued := false;
    fuse := false;
    ready := false;
    if control_waiting then
      if control_head.kind = CLAIM then
        if !top_valid & stack_pointer = 0 & job_length = 0 then
          error "claim on an empty free list";
        endif;
        ready := top_valid & job_length = 0;
        if ready then
          control_head.limiter := top;
        endif;
      elsif control_head.kind = RELEASE then
        ready := job_length = 0;
      else
        ready := true;
      endif;
    endif;
    if ready then
      if control_wait = WAIT_LIMIT | !query_waiting then
        control_issued := true;
      elsif macro_of(control_head.limiter) != macro_of(query_head.limiter) then
        control_issued := true;
      elsif control_head.kind = UPDATE & control_head.limiter = query_head.limiter then
        fuse := true;
      endif;
    endif;
    if query_waiting then
      query_issued := true;
      if control_issued then
        if macro_of(control_head.limiter) = macro_of(query_head.limiter) then
          query_issued := false;
        endif;
      endif;
    endif;

    -- Issue
    if query_issued then
      o := query_head;
      if fuse then
        o.kind := FUSED;
        o.rate := control_head.rate;
      endif;
      issue(QUERY_LANE, o);
      query_waiting := false;
      undefine query_head;
      query_wait := 0;
    elsif query_waiting then
      -- A query that waits twice in a row is out of range, so the check fails.
      query_wait := query_wait + 1;
    endif;
    if control_issued then
      o := control_head;
      if o.kind = CLAIM then
        top_valid := false;
        undefine top;
      endif;
      if o.kind = CLAIM | o.kind = RELEASE then
        start_job(o);
      endif;
      issue(CONTROL_LANE, o);
    endif;
    if control_issued | fuse then
      control_waiting := false;
      undefine control_head;
      control_wait := 0;
    elsif ready then
      control_wait := control_wait + 1;
    endif;

    -- Read the token macros for stage 1
    for lane: lane_t do
      if busy[lane][1] then
        reads[macro_of(pipe[lane][1].limiter)] := reads[macro_of(pipe[lane][1].limiter)] + 1;
        pipe[lane][1].data := token_state[pipe[lane][1].limiter];
      endif;
    endfor;
    for m: macro_t do
      if reads[m] > 1 then
        error "two reads of one token macro in a cycle";
      endif;
    endfor;

    -- Take the arrivals into the queue heads
    -- A query offered while the head still waits is refused, which is the same step as no arrival.
    if query_in < LIMITERS & !query_waiting then
      query_head.kind := QUERY;
      query_head.limiter := query_in;
      query_head.generation := map_generation[query_in];
      undefine query_head.rate;
      undefine query_head.data;
      undefine query_head.expect;
      undefine query_head.eligible;
      query_waiting := true;
    endif;
    if control_in != 0 then
      undefine control_head;
      control_waiting := true;
    endif;
    if control_in = 1 then
      control_head.kind := CLAIM;
      control_head.rate := 1;
      allocator_free := allocator_free - 1;
    elsif control_in = 2 then
      control_head.kind := RELEASE;
      allocator_free := allocator_free + 1;
      control_head.limiter := target;
      control_head.generation := map_generation[target];
      mapped[target] := false;
      undefine map_generation[target];
    elsif control_in = 3 then
      control_head.kind := UPDATE;
      control_head.limiter := target;
      control_head.generation := map_generation[target];
      control_head.rate := 1 - shadow[target].rate;
    endif;
  end;
endruleset;

