-- SIZES
-- offsets, lengths and burst lengths in PDUs of one fixed size
const
  SLOTS: 2;
  ENTRIES: 2;
  WAYS: 1;
  ITTS: 2;
  USES: 2;
  UNITS: 3;
  INGRESS_DEPTH: 2;
  SETUP_DEPTH: 2;
  EVENT_DEPTH: 2;
  COMMAND_DEPTH: 2;
  JOB_DEPTH: 4;
  SETUP_BUDGET: 3;
  FAULT_BUDGET: 2;
  PROFILES: 4;

type
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;
  itt_t: 0..ITTS-1;
  tag_t: 0..USES-1;
  use_t: -1..USES-1;
  offset_t: 0..UNITS;
  length_t: 0..UNITS;
  datasn_t: 0..UNITS;
  r2tsn_t: 0..UNITS;
  profile_t: 0..PROFILES-1;
  count_t: 0..ENTRIES;

  entry_state_t: enum { FREE, NEW, ISSUED, REISSUE };
  event_kind_t: enum { GAP, SNACK };
  packet_kind_t: enum { SETUP, SNACK_REQUEST, ABORT };
  command_kind_t: enum { WRITE, ABORT_MARKER };
  task_state_t: enum { IDLE, ACTIVE, ABORTING };
  loss_t: enum { NO_LOSS, SOLICITED_LOSS, UNSOLICITED_LOSS };

  context_t: record
    live: boolean;
    unsolicited: boolean;
    recovering: boolean;
    tag: tag_t;
    itt: itt_t;
    profile: profile_t;
    expected_offset: offset_t;
    expected_datasn: datasn_t;
    left: length_t;
    r2tsn: r2tsn_t;
  end;

  entry_record_t: record
    state: entry_state_t;
    task: slot_t;
    tag: tag_t;
    r2tsn: r2tsn_t;
    offset: offset_t;
    length: length_t;
    recovery: boolean;
  end;

  way_record_t: record
    valid: boolean;
    itt: itt_t;
    task: slot_t;
  end;

  -- owner and tag are the TTT of a solicited PDU; for an unsolicited PDU the
  -- engine sees only the ITT, and owner and tag say whose data it carries
  pdu_t: record
    unsolicited: boolean;
    owner: slot_t;
    tag: tag_t;
    itt: itt_t;
    datasn: datasn_t;
    offset: offset_t;
    final: boolean;
  end;

  r2t_t: record
    task: slot_t;
    tag: tag_t;
    r2tsn: r2tsn_t;
    offset: offset_t;
    length: length_t;
    recovery: boolean;
  end;

  -- fence counts the Data-Out PDUs up to the last unsolicited one with the
  -- same ITT that came before the command
  packet_t: record
    kind: packet_kind_t;
    task: slot_t;
    tag: tag_t;
    itt: itt_t;
    profile: profile_t;
    r2tsn: r2tsn_t;
    fence: 0..INGRESS_DEPTH;
  end;

  event_t: record
    kind: event_kind_t;
    task: slot_t;
    tag: tag_t;
    r2tsn: r2tsn_t;
    offset: offset_t;
  end;

  command_t: record
    kind: command_kind_t;
    task: slot_t;
    tag: tag_t;
    offset: offset_t;
    last: boolean;
    data_owner: slot_t;
    data_tag: tag_t;
  end;

  job_t: record
    unsolicited: boolean;
    offset: offset_t;
    length: length_t;
    sent: length_t;
  end;

  initiator_t: record
    active: boolean;
    tag: tag_t;
    itt: itt_t;
    profile: profile_t;
    next_r2tsn: r2tsn_t;
    solicited_end: offset_t;
    jobs: array [0..JOB_DEPTH-1] of job_t;
    job_count: 0..JOB_DEPTH;
    unseen_loss: loss_t;
  end;

  processor_t: record
    state: task_state_t;
    tag: use_t;
    profile: profile_t;
  end;

  buffer_t: record
    owned: boolean;
    tag: tag_t;
    placed: array [0..UNITS-1] of boolean;
    last_placed: offset_t;
    any_placed: boolean;
  end;

var
  -- ENGINE
  context: array [slot_t] of context_t;
  entries: array [entry_t] of entry_record_t;
  older: array [entry_t] of array [entry_t] of boolean;
  ways: array [way_t] of way_record_t;
  waiting: array [slot_t] of boolean;
  grant_pointer: slot_t;
  events: array [0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;
  commands: array [0..COMMAND_DEPTH-1] of command_t;
  command_count: 0..COMMAND_DEPTH;

  -- CHANNELS
  ingress: array [0..INGRESS_DEPTH-1] of pdu_t;
  ingress_count: 0..INGRESS_DEPTH;
  setup_channel: array [0..SETUP_DEPTH-1] of packet_t;
  setup_count: 0..SETUP_DEPTH;

  -- INITIATOR, COMMAND PROCESSOR, BUFFER MANAGER
  initiator: array [slot_t] of initiator_t;
  processor: array [slot_t] of processor_t;
  buffer: array [slot_t] of buffer_t;
  setups_left: 0..SETUP_BUDGET;
  faults_left: 0..FAULT_BUDGET;
  loss_left: boolean;
  snack_left: boolean;
  abort_left: boolean;
  calm: boolean;

-- PROFILES
-- EDTL 3 throughout
--   0  InitialR2T Yes, MaxBurstLength 1, MaxOutstandingR2T 2
--   1  InitialR2T No, immediate 1, FirstBurstLength 2, MaxBurstLength 2, MaxOutstandingR2T 1
--   2  InitialR2T No, immediate 0, FirstBurstLength 2, MaxBurstLength 2, MaxOutstandingR2T 2
--   3  InitialR2T No, immediate 1, FirstBurstLength 1, MaxBurstLength 2, MaxOutstandingR2T 2

function edtl(p: profile_t): offset_t;
begin
  return 3;
end;

function initial_r2t(p: profile_t): boolean;
begin
  return p = 0;
end;

function immediate(p: profile_t): offset_t;
begin
  if p = 1 | p = 3 then return 1; endif;
  return 0;
end;

function first_burst(p: profile_t): offset_t;
begin
  if p = 3 then return 1; endif;
  return 2;
end;

function max_burst(p: profile_t): length_t;
begin
  if p = 0 then return 1; endif;
  return 2;
end;

function max_outstanding(p: profile_t): count_t;
begin
  if p = 1 then return 1; endif;
  return 2;
end;

function smaller(a: offset_t; b: offset_t): offset_t;
begin
  if a < b then return a; endif;
  return b;
end;

function unsolicited_end(p: profile_t): offset_t;
begin
  return smaller(first_burst(p), edtl(p));
end;

function has_unsolicited(p: profile_t): boolean;
begin
  return !initial_r2t(p) & unsolicited_end(p) > immediate(p);
end;

function burst_length(p: profile_t; offset: offset_t): length_t;
begin
  return smaller(max_burst(p), edtl(p) - offset);
end;

-- QUEUES

procedure pop_ingress();
begin
  for i: 0..INGRESS_DEPTH-1 do
    if i + 1 < ingress_count then ingress[i] := ingress[i + 1]; endif;
  endfor;
  undefine ingress[ingress_count - 1];
  ingress_count := ingress_count - 1;
  for i: 0..SETUP_DEPTH-1 do
    if i < setup_count then
      if setup_channel[i].kind = SETUP & setup_channel[i].fence > 0 then
        setup_channel[i].fence := setup_channel[i].fence - 1;
      endif;
    endif;
  endfor;
end;

procedure pop_setup();
begin
  for i: 0..SETUP_DEPTH-1 do
    if i + 1 < setup_count then setup_channel[i] := setup_channel[i + 1]; endif;
  endfor;
  undefine setup_channel[setup_count - 1];
  setup_count := setup_count - 1;
end;

procedure pop_event();
begin
  for i: 0..EVENT_DEPTH-1 do
    if i + 1 < event_count then events[i] := events[i + 1]; endif;
  endfor;
  undefine events[event_count - 1];
  event_count := event_count - 1;
end;

procedure pop_command();
begin
  for i: 0..COMMAND_DEPTH-1 do
    if i + 1 < command_count then commands[i] := commands[i + 1]; endif;
  endfor;
  undefine commands[command_count - 1];
  command_count := command_count - 1;
end;

procedure push_job(s: slot_t; u: boolean; o: offset_t; l: length_t);
begin
  assert initiator[s].job_count < JOB_DEPTH "initiator job list overflow";
  alias j: initiator[s].jobs[initiator[s].job_count] do
    j.unsolicited := u;
    j.offset := o;
    j.length := l;
    j.sent := 0;
  endalias;
  initiator[s].job_count := initiator[s].job_count + 1;
end;

procedure pop_job(s: slot_t);
begin
  for i: 0..JOB_DEPTH-1 do
    if i + 1 < initiator[s].job_count then initiator[s].jobs[i] := initiator[s].jobs[i + 1]; endif;
  endfor;
  undefine initiator[s].jobs[initiator[s].job_count - 1];
  initiator[s].job_count := initiator[s].job_count - 1;
end;

procedure end_initiator_task(s: slot_t);
begin
  undefine initiator[s];
  initiator[s].active := false;
  initiator[s].job_count := 0;
end;

procedure release_slot(s: slot_t);
begin
  processor[s].state := IDLE;
  undefine processor[s].profile;
  undefine buffer[s];
  buffer[s].owned := false;
end;

-- R2T SCHEDULER

function held(t: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != FREE & entries[e].task = t then n := n + 1; endif;
  endfor;
  return n;
end;

-- A task that holds entries continues at its newest entry, a task with none
-- at its expected offset and current R2TSN.
function next_offset(t: slot_t): offset_t;
var o: offset_t;
    found: boolean;
    best: r2tsn_t;
begin
  found := false;
  o := context[t].expected_offset;
  for e: entry_t do
    if entries[e].state != FREE & entries[e].task = t then
      if !found | entries[e].r2tsn > best then
        found := true;
        best := entries[e].r2tsn;
        o := entries[e].offset + entries[e].length;
      endif;
    endif;
  endfor;
  return o;
end;

function next_r2tsn(t: slot_t): r2tsn_t;
var r: r2tsn_t;
begin
  r := context[t].r2tsn;
  for e: entry_t do
    if entries[e].state != FREE & entries[e].task = t & entries[e].r2tsn >= r then
      r := entries[e].r2tsn + 1;
    endif;
  endfor;
  return r;
end;

function wants(t: slot_t): boolean;
begin
  return context[t].live
       & !context[t].unsolicited
       & held(t) < max_outstanding(context[t].profile)
       & next_offset(t) < edtl(context[t].profile);
end;

procedure make_newest(e: entry_t);
begin
  for j: entry_t do
    if j != e then
      older[j][e] := true;
      older[e][j] := false;
    endif;
  endfor;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  for j: entry_t do
    older[e][j] := false;
    older[j][e] := false;
  endfor;
end;

procedure fill_entry(e: entry_t; t: slot_t);
var o: offset_t;
    r: r2tsn_t;
begin
  o := next_offset(t);
  r := next_r2tsn(t);
  entries[e].state := NEW;
  entries[e].task := t;
  entries[e].tag := context[t].tag;
  entries[e].r2tsn := r;
  entries[e].offset := o;
  entries[e].length := burst_length(context[t].profile, o);
  entries[e].recovery := false;
  make_newest(e);
end;

procedure request_entry(t: slot_t);
var done: boolean;
begin
  if wants(t) then
    done := false;
    for e: entry_t do
      if !done & entries[e].state = FREE then
        fill_entry(e, t);
        done := true;
      endif;
    endfor;
    if !done | wants(t) then
      waiting[t] := true;
    endif;
  endif;
end;

-- A completed entry is rewritten as the task's next burst and becomes the
-- newest entry, so a task's R2Ts are always issued in R2TSN order.
procedure sequence_complete(t: slot_t; r: r2tsn_t);
var found: boolean;
    o: offset_t;
    n: r2tsn_t;
begin
  found := false;
  for e: entry_t do
    if !found & entries[e].state != FREE & entries[e].task = t & entries[e].r2tsn = r then
      found := true;
      o := next_offset(t);
      n := next_r2tsn(t);
      if o < edtl(context[t].profile) then
        if held(t) > 1 then cover "entry rewritten while the task holds another" true; endif;
        entries[e].state := NEW;
        entries[e].r2tsn := n;
        entries[e].offset := o;
        entries[e].length := burst_length(context[t].profile, o);
        entries[e].recovery := false;
        make_newest(e);
      else
        free_entry(e);
      endif;
    endif;
  endfor;
  assert found "sequence completed without its R2T entry";
end;

-- An entry not yet issued keeps its first issue, so the initiator never sees
-- a recovery R2T for an R2TSN it has not been sent.
procedure mark_reissue(e: entry_t);
begin
  if entries[e].state = ISSUED then
    entries[e].state := REISSUE;
    entries[e].recovery := true;
  endif;
end;

-- HASH

procedure remove_way(t: slot_t; i: itt_t);
begin
  for w: way_t do
    if ways[w].valid & ways[w].itt = i & ways[w].task = t then
      undefine ways[w];
      ways[w].valid := false;
    endif;
  endfor;
end;

-- HEADER CHECK

function lookup(p: pdu_t; var t: slot_t): boolean;
var found: boolean;
begin
  found := false;
  if p.unsolicited then
    for w: way_t do
      if !found & ways[w].valid & ways[w].itt = p.itt then
        found := true;
        t := ways[w].task;
      endif;
    endfor;
    return found;
  endif;
  t := p.owner;
  return context[t].live & context[t].tag = p.tag;
end;

-- 0 drop, 1 accept, 2 solicited gap, 3 unsolicited gap
function outcome(p: pdu_t): 0..3;
var t: slot_t;
    n: datasn_t;
begin
  if !lookup(p, t) then return 0; endif;
  alias c: context[t] do
    if p.unsolicited != c.unsolicited then return 0; endif;
    n := c.expected_datasn;
    if c.recovering then
      if p.offset != c.expected_offset | p.datasn != 0 then return 0; endif;
      n := 0;
    endif;
    if p.offset < c.expected_offset then return 0; endif;
    if p.offset = c.expected_offset & p.datasn < n then return 0; endif;
    if p.offset = c.expected_offset & p.datasn = n & c.left >= 1 & p.final = (c.left = 1) then
      return 1;
    endif;
    if c.unsolicited then return 3; endif;
    return 2;
  endalias;
end;

-- STARTSTATE

startstate
begin
  for t: slot_t do
    undefine context[t];
    context[t].live := false;
    waiting[t] := false;
    end_initiator_task(t);
    processor[t].tag := -1;
    release_slot(t);
  endfor;
  for e: entry_t do
    free_entry(e);
  endfor;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  grant_pointer := SLOTS - 1;
  undefine events;
  event_count := 0;
  undefine commands;
  command_count := 0;
  undefine ingress;
  ingress_count := 0;
  undefine setup_channel;
  setup_count := 0;
  setups_left := SETUP_BUDGET;
  faults_left := FAULT_BUDGET;
  loss_left := true;
  snack_left := true;
  abort_left := true;
  calm := false;
end;

-- COMMAND PROCESSOR

-- Slot 0 is used twice, slot 1 once. Tags count up per use and never come
-- back in the model, as a 16-bit tag that counts up does not in practice.
function allowed(s: slot_t; p: profile_t): boolean;
begin
  if s = 0 then return p = 0 | p = 2; endif;
  return p = 0 | p = 1 | p = 3;
end;

function last_tag(s: slot_t): use_t;
begin
  if s = 0 then return USES - 1; endif;
  return 0;
end;

function free_itt(i: itt_t): boolean;
begin
  return !(exists u: slot_t do initiator[u].active & initiator[u].itt = i endexists);
end;

-- The initiator takes the lowest free ITT, so an ITT comes back as soon as
-- its task ends.
ruleset s: slot_t; p: profile_t; i: itt_t do
  rule "command processor sends a new task"
    !calm & setups_left > 0 & processor[s].state = IDLE & setup_count < SETUP_DEPTH
    & allowed(s, p) & processor[s].tag < last_tag(s)
    & free_itt(i) & !(exists j: itt_t do j < i & free_itt(j) endexists)
  ==>
  begin
    setups_left := setups_left - 1;
    processor[s].state := ACTIVE;
    processor[s].tag := processor[s].tag + 1;
    processor[s].profile := p;

    initiator[s].active := true;
    initiator[s].tag := processor[s].tag;
    initiator[s].itt := i;
    initiator[s].profile := p;
    initiator[s].next_r2tsn := 0;
    initiator[s].solicited_end := immediate(p);
    initiator[s].unseen_loss := NO_LOSS;

    buffer[s].owned := true;
    buffer[s].tag := processor[s].tag;
    for u: 0..UNITS-1 do buffer[s].placed[u] := false; endfor;
    buffer[s].any_placed := false;

    alias k: setup_channel[setup_count] do
      k.kind := SETUP;
      k.task := s;
      k.tag := processor[s].tag;
      k.itt := i;
      k.profile := p;
      k.fence := 0;
      for q: 0..INGRESS_DEPTH-1 do
        if q < ingress_count then
          if ingress[q].unsolicited & ingress[q].itt = i then k.fence := q + 1; endif;
        endif;
      endfor;
    endalias;
    setup_count := setup_count + 1;
  end;
end;

ruleset s: slot_t do
  rule "command processor aborts a task"
    !calm & abort_left & faults_left > 0 & processor[s].state = ACTIVE & setup_count < SETUP_DEPTH
  ==>
  begin
    abort_left := false;
    faults_left := faults_left - 1;
    processor[s].state := ABORTING;
    alias k: setup_channel[setup_count] do
      k.kind := ABORT;
      k.task := s;
      k.tag := processor[s].tag;
      k.itt := initiator[s].itt;
    endalias;
    setup_count := setup_count + 1;
    end_initiator_task(s);
  end;
end;

ruleset s: slot_t; r: r2tsn_t do
  rule "initiator asks for an R2T again"
    !calm & snack_left & faults_left > 0 & processor[s].state = ACTIVE & setup_count < SETUP_DEPTH
    & r < UNITS
  ==>
  begin
    snack_left := false;
    faults_left := faults_left - 1;
    alias k: setup_channel[setup_count] do
      k.kind := SNACK_REQUEST;
      k.task := s;
      k.tag := processor[s].tag;
      k.r2tsn := r;
    endalias;
    setup_count := setup_count + 1;
  end;
end;

rule "environment stops losing, aborting and asking"
  !calm
==>
begin
  calm := true;
end;

-- INITIATOR

ruleset s: slot_t do
  rule "initiator sends a Data-Out PDU"
    initiator[s].active & initiator[s].job_count > 0 & ingress_count < INGRESS_DEPTH
  ==>
  begin
    alias j: initiator[s].jobs[0] do
      alias q: ingress[ingress_count] do
        q.unsolicited := j.unsolicited;
        q.owner := s;
        q.tag := initiator[s].tag;
        if j.unsolicited then q.itt := initiator[s].itt; endif;
        q.datasn := j.sent;
        q.offset := j.offset + j.sent;
        q.final := j.sent + 1 = j.length;
      endalias;
      ingress_count := ingress_count + 1;
      j.sent := j.sent + 1;
      if j.sent = j.length then pop_job(s); endif;
    endalias;
  end;
end;

rule "receive engine drops a PDU"
  !calm & loss_left & faults_left > 0 & ingress_count > 0
==>
begin
  loss_left := false;
  faults_left := faults_left - 1;
  alias q: ingress[0] do
    if initiator[q.owner].active & initiator[q.owner].tag = q.tag then
      if q.unsolicited then
        initiator[q.owner].unseen_loss := UNSOLICITED_LOSS;
      else
        initiator[q.owner].unseen_loss := SOLICITED_LOSS;
      endif;
    endif;
  endalias;
  pop_ingress();
end;

-- An R2T reaches the initiator as it leaves the engine. The initiator's job
-- list holds it until its data has been sent.
procedure deliver_r2t(r: r2t_t);
var s: slot_t;
begin
  s := r.task;
  if initiator[s].active & initiator[s].tag = r.tag then
    alias n: initiator[s] do
      assert r.length >= 1 & r.offset + r.length <= edtl(n.profile) "R2T outside the transfer";
      assert r.offset >= immediate(n.profile) "R2T for immediate data";
      assert r.length <= max_burst(n.profile) "R2T above MaxBurstLength";
      if r.r2tsn = n.next_r2tsn then
        assert !r.recovery "first R2T of an R2TSN marked as recovery";
        if r.r2tsn = 0 then
          assert r.offset <= unsolicited_end(n.profile) "first R2T leaves a hole";
        else
          assert r.offset = n.solicited_end "R2T not contiguous with the one before";
        endif;
        n.next_r2tsn := n.next_r2tsn + 1;
        n.solicited_end := r.offset + r.length;
      else
        assert r.r2tsn < n.next_r2tsn "R2TSN skipped";
        assert r.recovery "repeated R2TSN not marked as recovery";
        assert r.offset + r.length <= n.solicited_end "reissued R2T beyond the solicited range";
      endif;
      push_job(s, false, r.offset, r.length);
    endalias;
  else
    assert processor[s].state = ABORTING & processor[s].tag = r.tag "R2T for a finished task";
  endif;
end;

-- ENGINE, SETUP CHANNEL

-- A new task is taken after every unsolicited Data-Out PDU with its ITT that
-- came before its command, and its own unsolicited Data-Out follows the setup
-- handshake.
rule "engine takes a new task"
  setup_count > 0 & setup_channel[0].kind = SETUP & setup_channel[0].fence = 0
==>
var t: slot_t;
    p: profile_t;
    free_way: boolean;
    w: way_t;
begin
  alias k: setup_channel[0] do
    t := k.task;
    p := k.profile;
    assert !context[t].live "setup of a live slot";
    assert held(t) = 0 "setup of a slot that holds R2T entries";
    context[t].live := true;
    context[t].recovering := false;
    context[t].tag := k.tag;
    context[t].itt := k.itt;
    context[t].profile := p;
    context[t].expected_offset := immediate(p);
    context[t].expected_datasn := 0;
    context[t].r2tsn := 0;
    free_way := false;
    for v: way_t do
      if !free_way & !ways[v].valid then
        free_way := true;
        w := v;
      endif;
    endfor;
    if has_unsolicited(p) & free_way then
      context[t].unsolicited := true;
      context[t].left := unsolicited_end(p) - immediate(p);
      ways[w].valid := true;
      ways[w].itt := k.itt;
      ways[w].task := t;
    else
      if has_unsolicited(p) then cover "hash set full at setup" true; endif;
      context[t].unsolicited := false;
      context[t].left := burst_length(p, immediate(p));
      request_entry(t);
    endif;
    if has_unsolicited(p) & initiator[t].active & initiator[t].tag = k.tag then
      push_job(t, true, immediate(p), unsolicited_end(p) - immediate(p));
    endif;
  endalias;
  pop_setup();
end;

rule "engine takes an abort"
  setup_count > 0 & setup_channel[0].kind = ABORT & command_count < COMMAND_DEPTH
==>
var t: slot_t;
begin
  alias k: setup_channel[0] do
    t := k.task;
    if exists i: 0..COMMAND_DEPTH-1 do i < command_count & commands[i].task = t endexists then
      cover "abort behind a write of the task" true;
    endif;
    if exists i: 0..INGRESS_DEPTH-1 do i < ingress_count & ingress[i].owner = t endexists then
      cover "abort with a PDU of the task in flight" true;
    endif;
    if waiting[t] then cover "abort of a waiting task" true; endif;
    remove_way(t, k.itt);
    undefine context[t];
    context[t].live := false;
    for e: entry_t do
      if entries[e].state != FREE & entries[e].task = t then free_entry(e); endif;
    endfor;
    waiting[t] := false;
    undefine commands[command_count];
    commands[command_count].kind := ABORT_MARKER;
    commands[command_count].task := t;
    command_count := command_count + 1;
  endalias;
  pop_setup();
end;

rule "engine takes an R2T SNACK"
  setup_count > 0 & setup_channel[0].kind = SNACK_REQUEST & event_count < EVENT_DEPTH
==>
begin
  alias k: setup_channel[0] do
    undefine events[event_count];
    events[event_count].kind := SNACK;
    events[event_count].task := k.task;
    events[event_count].tag := k.tag;
    events[event_count].r2tsn := k.r2tsn;
    event_count := event_count + 1;
  endalias;
  pop_setup();
end;

-- ENGINE, DATA-OUT

rule "engine takes a Data-Out PDU"
  ingress_count > 0
  & (outcome(ingress[0]) != 1 | command_count < COMMAND_DEPTH)
  & (outcome(ingress[0]) != 2 | event_count < EVENT_DEPTH)
==>
var t: slot_t;
    found: boolean;
    o: 0..3;
    old: r2tsn_t;
    p: profile_t;
begin
  alias q: ingress[0] do
    o := outcome(q);
    found := lookup(q, t);
    if !found & !q.unsolicited & context[q.owner].live then
      cover "PDU of an earlier use of the slot dropped" true;
    endif;
    if o = 0 & found then
      if q.offset < context[t].expected_offset then cover "duplicate PDU dropped" true; endif;
      if context[t].recovering then cover "PDU dropped while the task recovers" true; endif;
    endif;
    if o = 1 then
      alias c: context[t] do
        p := c.profile;
        if c.recovering then
          c.recovering := false;
          c.expected_datasn := 0;
        endif;
        c.expected_offset := c.expected_offset + 1;
        c.expected_datasn := c.expected_datasn + 1;
        c.left := c.left - 1;
        alias m: commands[command_count] do
          m.kind := WRITE;
          m.task := t;
          m.tag := c.tag;
          m.offset := q.offset;
          m.last := c.expected_offset = edtl(p);
          m.data_owner := q.owner;
          m.data_tag := q.tag;
        endalias;
        command_count := command_count + 1;
        if q.final then
          c.expected_datasn := 0;
          c.left := burst_length(p, c.expected_offset);
          if c.unsolicited then
            c.unsolicited := false;
            remove_way(t, c.itt);
            request_entry(t);
          else
            old := c.r2tsn;
            c.r2tsn := c.r2tsn + 1;
            sequence_complete(t, old);
          endif;
        endif;
        if c.expected_offset = edtl(p) then
          assert held(t) = 0 "task done with R2T entries held";
          undefine context[t];
          context[t].live := false;
        endif;
      endalias;
    elsif o = 2 then
      cover "gap in a solicited sequence" true;
      context[t].recovering := true;
      context[t].expected_datasn := 0;
      alias v: events[event_count] do
        v.kind := GAP;
        v.task := t;
        v.tag := context[t].tag;
        v.r2tsn := context[t].r2tsn;
        v.offset := context[t].expected_offset;
      endalias;
      event_count := event_count + 1;
      if initiator[t].active & initiator[t].tag = context[t].tag then
        initiator[t].unseen_loss := NO_LOSS;
      endif;
    elsif o = 3 then
      cover "gap in the unsolicited sequence" true;
      alias c: context[t] do
        c.unsolicited := false;
        remove_way(t, c.itt);
        c.expected_datasn := 0;
        c.left := burst_length(c.profile, c.expected_offset);
        request_entry(t);
        if initiator[t].active & initiator[t].tag = c.tag then
          initiator[t].unseen_loss := NO_LOSS;
        endif;
      endalias;
    endif;
  endalias;
  pop_ingress();
end;

-- ENGINE, R2T SCHEDULER

ruleset e: entry_t do
  rule "scheduler issues the oldest pending R2T"
    (entries[e].state = NEW | entries[e].state = REISSUE)
    & !(exists j: entry_t do j != e & (entries[j].state = NEW | entries[j].state = REISSUE)
                             & older[j][e] endexists)
  ==>
  var r: r2t_t;
  begin
    r.task := entries[e].task;
    r.tag := entries[e].tag;
    r.r2tsn := entries[e].r2tsn;
    r.offset := entries[e].offset;
    r.length := entries[e].length;
    r.recovery := entries[e].recovery;
    entries[e].state := ISSUED;
    deliver_r2t(r);
  end;
end;

-- A grant asks again for the task, which may no longer want an entry.
rule "scheduler grants a free entry to a waiting task"
  (exists e: entry_t do entries[e].state = FREE endexists)
  & (exists t: slot_t do waiting[t] endexists)
==>
var t: slot_t;
    found: boolean;
begin
  if forall u: slot_t do waiting[u] endforall then
    cover "grant with every task waiting" true;
  endif;
  found := false;
  t := grant_pointer;
  while !found do
    t := (t + 1) % SLOTS;
    found := waiting[t];
  endwhile;
  grant_pointer := t;
  waiting[t] := false;
  if !wants(t) then cover "grant to a task that no longer wants an entry" true; endif;
  request_entry(t);
end;

-- ENGINE, RECOVERY

-- A gap event reissues every issued R2T of the task from its R2TSN on, even
-- when the named sequence has completed meanwhile, because their data may have
-- been dropped while the task recovered.
rule "recovery unit takes an event"
  event_count > 0
==>
var end_offset: offset_t;
    found: boolean;
begin
  found := false;
  alias v: events[0] do
    if v.kind = SNACK & context[v.task].live & context[v.task].tag = v.tag then
      if context[v.task].recovering then cover "R2T SNACK while the task recovers" true; endif;
      if v.r2tsn < context[v.task].r2tsn then cover "R2T SNACK for a completed R2T" true; endif;
    endif;
    for e: entry_t do
      if entries[e].state != FREE & entries[e].task = v.task & entries[e].tag = v.tag then
        if entries[e].r2tsn = v.r2tsn then
          found := true;
          if v.kind = GAP then
            end_offset := entries[e].offset + entries[e].length;
            entries[e].offset := v.offset;
            entries[e].length := end_offset - v.offset;
          else
            if entries[e].state = ISSUED then cover "R2T SNACK for an outstanding R2T" true; endif;
          endif;
          mark_reissue(e);
        elsif entries[e].r2tsn > v.r2tsn & v.kind = GAP then
          if entries[e].state = ISSUED then cover "later R2T reissued after a gap" true; endif;
          mark_reissue(e);
        endif;
      endif;
    endfor;
    if v.kind = GAP & !found then cover "gap event after its sequence completed" true; endif;
  endalias;
  pop_event();
end;

-- PLACEMENT AND BUFFER MANAGER

rule "placement writes the command at the FIFO head"
  command_count > 0 & commands[0].kind = WRITE
==>
var t: slot_t;
begin
  alias m: commands[0] do
    t := m.task;
    alias b: buffer[t] do
      assert b.owned & b.tag = m.tag "write to a buffer the task does not own";
      assert m.data_owner = t & m.data_tag = m.tag "data of another task placed";
      assert !b.placed[m.offset] "byte placed twice";
      assert !b.any_placed | m.offset > b.last_placed "placement out of order";
      b.placed[m.offset] := true;
      b.any_placed := true;
      b.last_placed := m.offset;
      if m.last then
        for u: 0..UNITS-1 do
          if u >= immediate(processor[t].profile) & u < edtl(processor[t].profile) then
            assert b.placed[u] "place_last before every byte was placed";
          endif;
        endfor;
        assert processor[t].state != IDLE "place_last for a task that is not active";
        -- an aborted task's slot stays in use until setup_abort_done
        if processor[t].state = ABORTING then
          cover "place_last of a task being aborted" true;
        else
          end_initiator_task(t);
          release_slot(t);
        endif;
      endif;
    endalias;
  endalias;
  pop_command();
end;

rule "placement passes an abort marker"
  command_count > 0 & commands[0].kind = ABORT_MARKER
==>
begin
  assert processor[commands[0].task].state = ABORTING "setup_abort_done for a task that was not aborted";
  release_slot(commands[0].task);
  pop_command();
end;

-- INVARIANTS

invariant "R2T entries within MaxOutstandingR2T"
  forall t: slot_t do
    context[t].live -> held(t) <= max_outstanding(context[t].profile)
  endforall;

invariant "R2T entries belong to live tasks"
  forall e: entry_t do
    entries[e].state != FREE -> (context[entries[e].task].live
                                 & context[entries[e].task].tag = entries[e].tag)
  endforall;

invariant "hash entries name a live task in its unsolicited phase"
  forall w: way_t do
    ways[w].valid -> (context[ways[w].task].live & context[ways[w].task].unsolicited
                      & context[ways[w].task].itt = ways[w].itt)
  endforall;

-- TERMINATION

function quiet(s: slot_t): boolean;
begin
  return !(exists i: 0..INGRESS_DEPTH-1 do i < ingress_count & ingress[i].owner = s endexists)
       & !(exists i: 0..SETUP_DEPTH-1 do i < setup_count & setup_channel[i].task = s endexists)
       & !(exists i: 0..EVENT_DEPTH-1 do i < event_count & events[i].task = s endexists)
       & !(exists e: entry_t do entries[e].state != FREE & entries[e].task = s
                                & entries[e].state != ISSUED endexists)
       & initiator[s].job_count = 0;
end;

-- Once calm, every rule consumes a message or moves a task on, so every run
-- ends. The checker is built with stuck-state detection, and a final state
-- other than this one is a deadlock. A task that lost the tail of a sequence
-- and is quiet waits for the command processor's task timer.
rule "every task completed, aborted or waiting for its timer"
  calm & forall s: slot_t do
    processor[s].state = IDLE
    | (processor[s].state = ACTIVE & initiator[s].unseen_loss != NO_LOSS & quiet(s))
  endforall
==>
begin
end;
