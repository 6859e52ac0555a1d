-- SIZES
const
  TASKS: 2;
  WAYS: 2;
  ITTS: 2;
  TAGS: 2;
  EDTL: 2;
  UNSOLICITED_END: 1;
  OPERATIONS: 3;
  LATEST: 9;

type
  task_t: scalarset(TASKS);
  way_t: 0..WAYS-1;
  itt_t: scalarset(ITTS);
  tag_t: 0..TAGS-1;
  offset_t: 0..EDTL;
  stage_t: 1..7;
  age_t: 0..LATEST+1;

  kind_t: enum { SOLICITED, UNSOLICITED, SETUP, ABORT, GRANT };
  result_t: enum { DROPPED, ACCEPTED, GAP, UNSOLICITED_GAP, SET_UP, ABORTED, GRANTED, NOT_GRANTED };

  context_t: record
    live: boolean;
    tag: tag_t;
    unsolicited: boolean;
    recovering: boolean;
    expected: offset_t;
  end;

  way_record_t: record
    valid: boolean;
    itt: itt_t;
    task: task_t;
  end;

  hash_t: array [way_t] of way_record_t;
  table_t: array [task_t] of context_t;

  -- hash_write: the way this operation inserts (SETUP) or removes
  operation_t: record
    valid: boolean;
    kind: kind_t;
    task: task_t;
    tag: tag_t;
    itt: itt_t;
    offset: offset_t;
    wants_unsolicited: boolean;
    age: age_t;

    read_ways: hash_t;
    found: boolean;
    hash_write: boolean;
    hash_way: way_t;

    read_context: context_t;
    completes: boolean;
    result: result_t;
    context_write: boolean;
    new_context: context_t;
  end;

var
  context: table_t;
  ways: hash_t;
  stage: array [stage_t] of operation_t;

  -- ways freed by the end of an unsolicited sequence in the last operation
  -- through S6, and the cycles since then
  just_freed: array [way_t] of boolean;
  since_freed: 0..4;

  -- command processor
  slot_free: array [task_t] of boolean;
  slot_tag: array [task_t] of tag_t;
  slot_itt: array [task_t] of itt_t;
  abort_sent: array [task_t] of boolean;
  used: array [task_t] of boolean;

-- SEQUENTIAL STEP
-- One operation applied alone to a context table and a hash table.

procedure step(o: operation_t; var c: table_t; var h: hash_t;
               var r: result_t; var t: task_t; var has_task: boolean;
               var hash_write: boolean; var hash_way: way_t);
var found: boolean;
begin
  hash_write := false;
  has_task := false;
  switch o.kind
  case SOLICITED:
    t := o.task;
    has_task := true;
    r := DROPPED;
    alias x: c[t] do
      if x.live & x.tag = o.tag & !x.unsolicited then
        if x.recovering then
          if o.offset = x.expected then
            x.recovering := false;
            r := ACCEPTED;
          endif;
        elsif o.offset = x.expected then
          r := ACCEPTED;
        elsif o.offset > x.expected then
          x.recovering := true;
          r := GAP;
        endif;
        if r = ACCEPTED then
          x.expected := x.expected + 1;
          if x.expected = EDTL then
            undefine x;
            x.live := false;
          endif;
        endif;
      endif;
    endalias;

  case UNSOLICITED:
    r := DROPPED;
    found := false;
    for w: way_t do
      if !found & h[w].valid & h[w].itt = o.itt then
        found := true;
        t := h[w].task;
        hash_way := w;
      endif;
    endfor;
    if found then
      has_task := true;
      alias x: c[t] do
        if x.live & x.unsolicited then
          if o.offset = x.expected then
            r := ACCEPTED;
            x.expected := x.expected + 1;
            if x.expected = UNSOLICITED_END then
              x.unsolicited := false;
              hash_write := true;
            endif;
          elsif o.offset > x.expected then
            r := UNSOLICITED_GAP;
            x.unsolicited := false;
            hash_write := true;
          endif;
        endif;
      endalias;
      if hash_write then
        undefine h[hash_way];
        h[hash_way].valid := false;
      endif;
    endif;

  case SETUP:
    t := o.task;
    has_task := true;
    r := SET_UP;
    c[t].live := true;
    c[t].tag := o.tag;
    c[t].recovering := false;
    c[t].expected := 0;
    c[t].unsolicited := false;
    if o.wants_unsolicited then
      for w: way_t do
        if !hash_write & !h[w].valid then
          hash_write := true;
          hash_way := w;
        endif;
      endfor;
    endif;
    if hash_write then
      c[t].unsolicited := true;
      h[hash_way].valid := true;
      h[hash_way].itt := o.itt;
      h[hash_way].task := t;
    endif;

  case ABORT:
    t := o.task;
    has_task := true;
    r := ABORTED;
    undefine c[t];
    c[t].live := false;
    for w: way_t do
      if !hash_write & h[w].valid & h[w].itt = o.itt & h[w].task = t then
        hash_write := true;
        hash_way := w;
      endif;
    endfor;
    if hash_write then
      undefine h[hash_way];
      h[hash_way].valid := false;
    endif;

  case GRANT:
    t := o.task;
    has_task := true;
    if c[t].live & !c[t].unsolicited then r := GRANTED; else r := NOT_GRANTED; endif;
  endswitch;
end;

function same_ways(a: hash_t; b: hash_t): boolean;
begin
  return forall w: way_t do
    a[w].valid = b[w].valid & (a[w].valid -> (a[w].itt = b[w].itt & a[w].task = b[w].task))
  endforall;
end;

-- S2 HASH VIEW
-- The set as read in S1, with the inserts and removals of the operations in
-- S3 to S6 laid over it, oldest first.

function in_flight_view(o: operation_t): hash_t;
var h: hash_t;
begin
  h := o.read_ways;
  for s: stage_t do
    if s >= 3 & s <= 6 then
      alias p: stage[9 - s] do
        if p.valid & p.hash_write then
          if p.kind = SETUP then
            h[p.hash_way].valid := true;
            h[p.hash_way].itt := p.itt;
            h[p.hash_way].task := p.task;
          else
            undefine h[p.hash_way];
            h[p.hash_way].valid := false;
          endif;
        endif;
      endalias;
    endif;
  endfor;
  return h;
end;

procedure stage2(var o: operation_t);
var h: hash_t;
begin
  h := in_flight_view(o);
  if !same_ways(h, o.read_ways) then
    cover "S2 view differs from the S1 read" true;
    if o.kind = UNSOLICITED then cover "lookup meets a hash write in flight" true; endif;
    if o.kind = SETUP then cover "setup meets a hash write in flight" true; endif;
    if o.kind = ABORT then cover "abort meets a hash write in flight" true; endif;
  endif;
  undefine o.read_ways;
  o.found := false;
  o.hash_write := false;
  switch o.kind
  case UNSOLICITED:
    for w: way_t do
      if !o.found & h[w].valid & h[w].itt = o.itt then
        o.found := true;
        o.task := h[w].task;
        o.hash_way := w;
      endif;
    endfor;
  case SETUP:
    o.found := true;
    if o.wants_unsolicited then
      for w: way_t do
        if !o.hash_write & !h[w].valid then
          o.hash_write := true;
          o.hash_way := w;
        endif;
      endfor;
    endif;
  case ABORT:
    o.found := true;
    for w: way_t do
      if !o.hash_write & h[w].valid & h[w].itt = o.itt & h[w].task = o.task then
        o.hash_write := true;
        o.hash_way := w;
      endif;
    endfor;
  else
    o.found := true;
  endswitch;
end;

-- S5 FORWARDING AND UPDATE

procedure stage5(var o: operation_t);
var x: context_t;
begin
  o.context_write := false;
  if !o.found then
    o.result := DROPPED;
    return;
  endif;
  x := o.read_context;
  undefine o.read_context;
  if stage[7].valid & stage[7].context_write & stage[7].task = o.task then
    cover "S7 bypass selected" true;
    x := stage[7].new_context;
  endif;
  if stage[6].valid & stage[6].context_write & stage[6].task = o.task then
    x := stage[6].new_context;
  endif;

  switch o.kind
  case SOLICITED:
    o.result := DROPPED;
    if x.live & x.tag = o.tag & !x.unsolicited then
      if x.recovering then
        if o.offset = x.expected then
          x.recovering := false;
          o.result := ACCEPTED;
        endif;
      elsif o.offset = x.expected then
        o.result := ACCEPTED;
      elsif o.offset > x.expected then
        x.recovering := true;
        o.result := GAP;
        o.context_write := true;
      endif;
      if o.result = ACCEPTED then
        o.context_write := true;
        x.expected := x.expected + 1;
        if x.expected = EDTL then
          undefine x;
          x.live := false;
        endif;
      endif;
    endif;

  case UNSOLICITED:
    o.result := DROPPED;
    if x.live & x.unsolicited then
      if o.offset = x.expected then
        o.result := ACCEPTED;
        o.context_write := true;
        x.expected := x.expected + 1;
        if x.expected = UNSOLICITED_END then
          x.unsolicited := false;
          o.hash_write := true;
        endif;
      elsif o.offset > x.expected then
        o.result := UNSOLICITED_GAP;
        o.context_write := true;
        x.unsolicited := false;
        o.hash_write := true;
      endif;
    endif;

  case SETUP:
    o.result := SET_UP;
    o.context_write := true;
    x.live := true;
    x.tag := o.tag;
    x.recovering := false;
    x.expected := 0;
    x.unsolicited := o.hash_write;

  case ABORT:
    o.result := ABORTED;
    o.context_write := true;
    undefine x;
    x.live := false;

  case GRANT:
    if x.live & !x.unsolicited then o.result := GRANTED; else o.result := NOT_GRANTED; endif;
  endswitch;
  if o.context_write then
    o.new_context := x;
  endif;
  if !o.hash_write then
    undefine o.hash_way;
  endif;
end;

-- S6 WRITE-BACK
-- The operation is first applied alone to the tables as S6 finds them, which
-- hold exactly the operations ahead of it, and the pipeline must agree.

function same_context(a: context_t; b: context_t): boolean;
begin
  if a.live != b.live then return false; endif;
  if !a.live then return true; endif;
  return a.tag = b.tag & a.unsolicited = b.unsolicited & a.recovering = b.recovering
       & a.expected = b.expected;
end;

function same_ways_after(o: operation_t; h: hash_t): boolean;
var x: hash_t;
begin
  x := ways;
  if o.hash_write then
    x[o.hash_way].valid := true;
    x[o.hash_way].itt := o.itt;
    x[o.hash_way].task := o.task;
  endif;
  return same_ways(x, h);
end;

-- A setup decides its way in S2, before the operation just ahead of it has
-- decided in S5 whether it ends its unsolicited sequence. Such a way may
-- therefore still be seen as taken.
procedure stage6(var o: operation_t);
var c: table_t;
    h: hash_t;
    r: result_t;
    t: task_t;
    has_task: boolean;
    hash_write: boolean;
    hash_way: way_t;
    c_late: table_t;
    h_late: hash_t;
begin
  c := context;
  h := ways;
  step(o, c, h, r, t, has_task, hash_write, hash_way);
  if o.kind = SETUP & !same_ways_after(o, h) & since_freed <= 3 then
    c_late := context;
    h_late := ways;
    for w: way_t do
      if just_freed[w] then
        h_late[w].valid := true;
        h_late[w].itt := o.itt;
        h_late[w].task := o.task;
      endif;
    endfor;
    step(o, c_late, h_late, r, t, has_task, hash_write, hash_way);
    for w: way_t do
      if just_freed[w] then
        undefine h_late[w];
        h_late[w].valid := false;
      endif;
    endfor;
    cover "setup sees a way freed just ahead as taken" true;
    c := c_late;
    h := h_late;
  endif;
  assert r = o.result "operation result differs from one at a time";
  if o.context_write then
    assert has_task & t = o.task "context written for the wrong task";
  endif;
  for u: task_t do
    if o.context_write & u = o.task then
      assert same_context(c[u], o.new_context) "context written differs from one at a time";
    else
      assert same_context(c[u], context[u]) "context left unchanged differs from one at a time";
    endif;
  endfor;
  if o.hash_write & o.kind = SETUP then
    assert !ways[o.hash_way].valid "setup claims a way that is taken";
  endif;

  if o.context_write then
    context[o.task] := o.new_context;
  endif;
  if o.hash_write then
    if o.kind = SETUP then
      ways[o.hash_way].valid := true;
      ways[o.hash_way].itt := o.itt;
      ways[o.hash_way].task := o.task;
    else
      undefine ways[o.hash_way];
      ways[o.hash_way].valid := false;
    endif;
  endif;
  assert same_ways(ways, h) "hash set differs from one at a time";
  if o.kind = UNSOLICITED & o.hash_write then
    since_freed := 0;
  endif;
  for w: way_t do
    just_freed[w] := o.kind = UNSOLICITED & o.hash_write & o.hash_way = w;
  endfor;
  o.completes := o.kind = SOLICITED & o.result = ACCEPTED & o.offset + 1 = EDTL;
  undefine o.tag;
  undefine o.itt;
  undefine o.offset;
  undefine o.wants_unsolicited;
  undefine o.found;
  undefine o.hash_write;
  undefine o.hash_way;
end;

-- S7 COMMAND AT THE FIFO HEAD
-- The command FIFO is taken as always draining, so setup_abort_done and
-- place_last are seen as the operation leaves S7.

procedure stage7(o: operation_t);
begin
  assert o.age <= LATEST "operation held more than two cycles";
  if o.kind = ABORT then
    slot_free[o.task] := true;
    abort_sent[o.task] := false;
    undefine slot_itt[o.task];
  endif;
  if o.completes & !abort_sent[o.task] then
    slot_free[o.task] := true;
    undefine slot_itt[o.task];
  endif;
end;

-- CLOCK

function reads_context(o: operation_t): boolean;
begin
  return o.found & (o.kind = SOLICITED | o.kind = UNSOLICITED | o.kind = GRANT);
end;

function s3_hold(): boolean;
begin
  return stage[3].valid & reads_context(stage[3])
       & stage[6].valid & stage[6].context_write;
end;

function s1_hold(): boolean;
begin
  return stage[1].valid & stage[6].valid & stage[6].hash_write;
end;

-- The port takes an operation only into an empty S1, so two operations are
-- always two stages apart, also after a hold.
function in_flight(): 0..7;
var n: 0..7;
begin
  n := 0;
  for s: stage_t do
    if stage[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function can_enter(): boolean;
begin
  return !stage[1].valid & !s3_hold() & in_flight() < OPERATIONS;
end;

procedure clock(incoming: operation_t);
var freeze: boolean;
    hold1: boolean;
    next: array [stage_t] of operation_t;
begin
  freeze := s3_hold();
  hold1 := s1_hold();
  if freeze then cover "S3 read held by a write-back" true; endif;
  if hold1 then cover "S1 read held by a hash write" true; endif;
  if freeze & hold1 then cover "S1 and S3 held together" true; endif;

  -- work done in this cycle by the operation leaving each stage
  if stage[7].valid then stage7(stage[7]); endif;
  if stage[2].valid & !freeze then stage2(stage[2]); endif;
  if stage[6].valid then stage6(stage[6]); endif;
  if stage[5].valid then stage5(stage[5]); endif;
  if stage[3].valid & !freeze & reads_context(stage[3]) then
    stage[3].read_context := context[stage[3].task];
  endif;
  if stage[1].valid & !freeze & !hold1 then stage[1].read_ways := ways; endif;

  for s: stage_t do
    undefine next[s];
    next[s].valid := false;
  endfor;
  next[7] := stage[6];
  next[6] := stage[5];
  next[5] := stage[4];
  if freeze then
    next[3] := stage[3];
    next[2] := stage[2];
    next[1] := stage[1];
  else
    next[4] := stage[3];
    next[3] := stage[2];
    if hold1 then
      next[1] := stage[1];
    else
      next[2] := stage[1];
      next[1] := incoming;
    endif;
  endif;
  for s: stage_t do
    if next[s].valid then next[s].age := next[s].age + 1; endif;
  endfor;
  stage := next;
  if since_freed < 4 then since_freed := since_freed + 1; endif;
end;

-- STARTSTATE

startstate
begin
  for t: task_t do
    undefine context[t];
    context[t].live := false;
    slot_free[t] := true;
    slot_tag[t] := TAGS - 1;
    undefine slot_itt[t];
    abort_sent[t] := false;
    used[t] := false;
  endfor;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  for s: stage_t do
    undefine stage[s];
    stage[s].valid := false;
  endfor;
  for w: way_t do just_freed[w] := false; endfor;
  since_freed := 4;
end;

-- OPERATIONS AT THE PORT
-- Every rule is one clock edge.

procedure take(var o: operation_t);
begin
  o.valid := true;
  o.age := 0;
  clock(o);
end;

function itt_free(i: itt_t): boolean;
begin
  return forall t: task_t do slot_free[t] | slot_itt[t] != i endforall;
end;

rule "cycle without an operation"
  true
==>
var o: operation_t;
begin
  undefine o;
  o.valid := false;
  clock(o);
end;

ruleset t: task_t; g: tag_t; f: offset_t do
  rule "Data-Out header with a TTT"
    can_enter() & used[t] & f < EDTL
  ==>
  var o: operation_t;
  begin
    undefine o;
    o.kind := SOLICITED;
    o.task := t;
    o.tag := g;
    o.offset := f;
    take(o);
  end;
end;

ruleset i: itt_t; f: offset_t do
  rule "unsolicited Data-Out header"
    can_enter() & f < EDTL
  ==>
  var o: operation_t;
  begin
    undefine o;
    o.kind := UNSOLICITED;
    o.itt := i;
    o.offset := f;
    take(o);
  end;
end;

ruleset t: task_t; i: itt_t; u: boolean do
  rule "setup operation"
    can_enter() & slot_free[t] & itt_free(i)
  ==>
  var o: operation_t;
  begin
    slot_free[t] := false;
    slot_tag[t] := (slot_tag[t] + 1) % TAGS;
    slot_itt[t] := i;
    abort_sent[t] := false;
    used[t] := true;
    undefine o;
    o.kind := SETUP;
    o.task := t;
    o.tag := slot_tag[t];
    o.itt := i;
    o.wants_unsolicited := u;
    take(o);
  end;
end;

ruleset t: task_t do
  rule "abort operation"
    can_enter() & !slot_free[t] & !abort_sent[t]
  ==>
  var o: operation_t;
  begin
    abort_sent[t] := true;
    undefine o;
    o.kind := ABORT;
    o.task := t;
    o.itt := slot_itt[t];
    take(o);
  end;
end;

ruleset t: task_t do
  rule "grant operation"
    can_enter() & !slot_free[t]
  ==>
  var o: operation_t;
  begin
    undefine o;
    o.kind := GRANT;
    o.task := t;
    take(o);
  end;
end;

-- INVARIANTS

invariant "operations stay two stages apart"
  forall s: stage_t do
    (s < 7 & stage[s].valid) -> !stage[s + 1].valid
  endforall;
