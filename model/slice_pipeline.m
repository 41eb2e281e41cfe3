-- ============================================================================
-- slice_pipeline.m -- slice update pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUEUES        : 2;      -- queue pair 0 has 2 entries, queue pair 1 has 3
  MAX_SIZE      : 3;
  FORWARD_DEPTH : 2;      -- earlier updates forwarded to the update stage
  TAGS          : 3;      -- completion sequence numbers per CQ
  IN_FLIGHT     : 2;      -- completions per CQ accepted and not yet out
  PARK_DEPTH    : 2;
  CPL_DEPTH     : 3;      -- completion input, granted entries included
  FETCH_DEPTH   : 1;
  CQE_DEPTH     : 2;
  ENGINE_DEPTH  : 2;
  TOGGLED       : 0;      -- the queue pair that firmware disables and enables
  COMMANDS      : true;   -- context commands in the run
  SQ_TRAFFIC    : true;   -- SQ tail doorbells and fetch-done reports
  CQ_TRAFFIC    : true;   -- completions and CQ head doorbells
  SQ_QUEUES     : 2;      -- queue pairs below this carry SQ traffic

type
  queue_t  : 0..QUEUES-1;
  index_t  : 0..MAX_SIZE-1;
  value_t  : 0..MAX_SIZE;
  count_t  : 1..MAX_SIZE-1;
  tag_t    : 0..TAGS-1;

  kind_t   : enum { SQ_DOORBELL, CQ_DOORBELL, REPORT, COMPLETION, REPLAY,
                    COMMAND, SCHEDULE };
  life_t   : enum { OFF, ENABLING, LIVE, DISABLING };

  pointers_t : record
    sq_tail  : index_t;
    sq_fetch : index_t;
    sq_head  : index_t;
    cq_head  : index_t;
    cq_tail  : index_t;
    phase    : boolean;
  end;

  -- One operation and, from the read edge on, its registered read data
  operation_t : record
    valid   : boolean;
    kind    : kind_t;
    queue   : queue_t;
    value   : value_t;
    tag     : tag_t;
    enable  : boolean;
    read    : pointers_t;
    read_en : boolean;
  end;

  fetch_t : record
    marker : boolean;
    queue  : queue_t;
    first  : index_t;
    count  : count_t;
  end;

  entry_t : record
    marker : boolean;
    queue  : queue_t;
    slot   : index_t;
    phase  : boolean;
    tag    : tag_t;
  end;

  completion_t : record
    queue : queue_t;
    tag   : tag_t;
  end;

  request_t : record
    first : index_t;
    count : count_t;
  end;

  host_t : record
    life        : life_t;
    sq_tail     : index_t;
    fetch_next  : index_t;
    cq_written  : index_t;
    cq_rung     : index_t;
    phase       : boolean;
    next_tag    : tag_t;
    expect_tag  : tag_t;
    in_flight   : 0..IN_FLIGHT;
  end;

var
  -- input registers, one per slice input queue
  sq_input  : operation_t;
  cq_input  : operation_t;
  fd_input  : operation_t;
  cmd_input : operation_t;

  -- completion input, whose entries are freed only at their update
  cpl_queue   : array [0..CPL_DEPTH-1] of completion_t;
  cpl_count   : 0..CPL_DEPTH;
  cpl_granted : 0..CPL_DEPTH;
  cpl_hold    : boolean;

  -- pipeline registers behind the arbitration stage
  read_stage   : operation_t;
  update_stage : operation_t;
  forward      : array [1..FORWARD_DEPTH] of operation_t;

  -- RAMs
  pointer_ram : array [queue_t] of pointers_t;
  context_ram : array [queue_t] of boolean;

  -- slice tables
  pending    : array [queue_t] of boolean;
  blocked    : array [queue_t] of boolean;
  replay     : array [queue_t] of boolean;
  park       : array [0..PARK_DEPTH-1] of completion_t;
  park_count : 0..PARK_DEPTH;
  hold       : fetch_t;
  hold_valid : boolean;

  -- output queues
  fetch_queue : array [0..FETCH_DEPTH-1] of fetch_t;
  fetch_count : 0..FETCH_DEPTH;
  cqe_queue   : array [0..CQE_DEPTH-1] of entry_t;
  cqe_count   : 0..CQE_DEPTH;
  markers     : 0..2;

  -- sequential reference, each operation applied alone in update order
  reference    : array [queue_t] of pointers_t;
  reference_en : array [queue_t] of boolean;

  -- fetch engine and host
  engine       : array [queue_t] of array [0..ENGINE_DEPTH-1] of request_t;
  engine_count : array [queue_t] of 0..ENGINE_DEPTH;
  host         : array [queue_t] of host_t;
  command_busy : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function size(q : queue_t) : value_t;
begin
  if q = 0 then return 2; else return 3; endif;
end;

function wrap(q : queue_t; v : 0..2*MAX_SIZE) : index_t;
begin
  if v >= size(q) then return v - size(q); else return v; endif;
end;

function initial_pointers() : pointers_t;
var p : pointers_t;
begin
  p.sq_tail  := 0;
  p.sq_fetch := 0;
  p.sq_head  := 0;
  p.cq_head  := 0;
  p.cq_tail  := 0;
  p.phase    := true;
  return p;
end;

function full(q : queue_t; p : pointers_t) : boolean;
begin
  return p.cq_head = wrap(q, p.cq_tail + 1);
end;

function is_completion(o : operation_t) : boolean;
begin
  return o.valid & (o.kind = COMPLETION | o.kind = REPLAY);
end;

function completions_in_pipeline() : 0..2;
var n : 0..2;
begin
  n := 0;
  if is_completion(read_stage) then n := n + 1; endif;
  if is_completion(update_stage) then n := n + 1; endif;
  return n;
end;

function is_new_completion(o : operation_t) : boolean;
begin
  return o.valid & o.kind = COMPLETION;
end;

function markers_in_pipeline() : 0..1;
begin
  if (read_stage.valid & read_stage.kind = COMMAND) |
     (update_stage.valid & update_stage.kind = COMMAND) then
    return 1;
  endif;
  return 0;
end;

function replay_in_pipeline() : boolean;
begin
  return (read_stage.valid & read_stage.kind = REPLAY) |
         (update_stage.valid & update_stage.kind = REPLAY);
end;

function park_holds(q : queue_t) : boolean;
begin
  return exists i : 0..PARK_DEPTH-1 do
    i < park_count & park[i].queue = q
  endexists;
end;

function input_holds(q : queue_t) : boolean;
begin
  return (sq_input.valid & sq_input.queue = q) |
         (cq_input.valid & cq_input.queue = q) |
         (fd_input.valid & fd_input.queue = q) |
         (exists i : 0..CPL_DEPTH-1 do
            i < cpl_count & cpl_queue[i].queue = q
          endexists);
end;

procedure empty(var o : operation_t);
begin
  undefine o;
  o.valid := false;
end;

procedure push_fetch(f : fetch_t);
begin
  assert fetch_count < FETCH_DEPTH "fetch queue overflow";
  fetch_queue[fetch_count] := f;
  fetch_count := fetch_count + 1;
end;

procedure push_entry(e : entry_t);
begin
  assert cqe_count < CQE_DEPTH "entry queue overflow";
  cqe_queue[cqe_count] := e;
  cqe_count := cqe_count + 1;
end;

procedure park_append(q : queue_t; t : tag_t);
begin
  assert park_count < PARK_DEPTH "park queue overflow";
  park[park_count].queue := q;
  park[park_count].tag   := t;
  park_count := park_count + 1;
end;

procedure park_pop();
begin
  for i := 0 to PARK_DEPTH-1 do
    if i + 1 < park_count then
      park[i] := park[i+1];
    else
      undefine park[i];
    endif;
  endfor;
  park_count := park_count - 1;
  cpl_hold := false;
end;

procedure cpl_pop();
begin
  for i := 0 to CPL_DEPTH-1 do
    if i + 1 < cpl_count then
      cpl_queue[i] := cpl_queue[i+1];
    else
      undefine cpl_queue[i];
    endif;
  endfor;
  cpl_count   := cpl_count - 1;
  cpl_granted := cpl_granted - 1;
end;

-- A CQ head doorbell or context command to the held completion's own queue
-- pair ends the hold, whatever its value
procedure release_hold(q : queue_t);
begin
  if cpl_hold & cpl_queue[0].queue = q then
    cpl_hold := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Sequential reference
-- ----------------------------------------------------------------------------

-- The reference applies an operation alone to its own copy of the queue
-- pair's words. Park and replay decisions are the slice's, so the reference
-- takes the outcome that the update stage chose and checks only the words.
procedure reference_apply(o : operation_t; wrote_entry : boolean);
var q : queue_t;
    p : pointers_t;
begin
  q := o.queue;
  p := reference[q];
  switch o.kind
  case COMMAND:
    reference_en[q] := o.enable;
    p := initial_pointers();
  case SQ_DOORBELL:
    if reference_en[q] & o.value < size(q) then
      p.sq_tail := o.value;
    endif;
  case CQ_DOORBELL:
    if reference_en[q] & o.value < size(q) then
      p.cq_head := o.value;
    endif;
  case REPORT:
    if reference_en[q] & o.value <= wrap(q, p.sq_fetch + size(q) - p.sq_head) then
      p.sq_head := wrap(q, p.sq_head + o.value);
    endif;
  case COMPLETION, REPLAY:
    if wrote_entry then
      assert reference_en[q] & !full(q, p) "entry written to a full or disabled CQ";
      p.cq_tail := wrap(q, p.cq_tail + 1);
      if p.cq_tail = 0 then p.phase := !p.phase; endif;
    endif;
  case SCHEDULE:
  endswitch;
  reference[q] := p;
end;

-- ----------------------------------------------------------------------------
-- Update stage
-- ----------------------------------------------------------------------------

procedure issue_fetch(q : queue_t; var p : pointers_t);
var f : fetch_t;
begin
  f.marker := false;
  f.queue  := q;
  f.first  := p.sq_fetch;
  if p.sq_tail > p.sq_fetch then
    f.count := p.sq_tail - p.sq_fetch;
    push_fetch(f);
  else
    f.count := size(q) - p.sq_fetch;
    push_fetch(f);
    if p.sq_tail > 0 then
      hold.marker := false;
      hold.queue  := q;
      hold.first  := 0;
      hold.count  := p.sq_tail;
      hold_valid  := true;
    endif;
  endif;
  p.sq_fetch := p.sq_tail;
end;

-- A fetch request needs a free credit and an empty hold register
procedure fetch_or_pend(q : queue_t; var p : pointers_t; fetch_room : boolean);
begin
  if p.sq_tail != p.sq_fetch then
    if fetch_room then
      issue_fetch(q, p);
    else
      pending[q] := true;
    endif;
  endif;
end;

-- The model carries only the fields that an operation uses in its read
-- register. The write-back takes the others from the RAM, which holds them
-- unchanged unless a forwarded write replaces the whole word.
procedure keep_used_fields(var o : operation_t);
begin
  switch o.kind
  case SQ_DOORBELL, SCHEDULE:
    undefine o.read.sq_head;
    undefine o.read.cq_head;
    undefine o.read.cq_tail;
    undefine o.read.phase;
  case CQ_DOORBELL:
    undefine o.read.sq_tail;
    undefine o.read.sq_fetch;
    undefine o.read.sq_head;
    undefine o.read.cq_tail;
    undefine o.read.phase;
  case REPORT:
    undefine o.read.sq_tail;
    undefine o.read.cq_head;
    undefine o.read.cq_tail;
    undefine o.read.phase;
  case COMPLETION, REPLAY:
    undefine o.read.sq_tail;
    undefine o.read.sq_fetch;
    undefine o.read.sq_head;
  case COMMAND:
    undefine o.read;
  endswitch;
end;

function field_matches(a : pointers_t; b : pointers_t) : boolean;
begin
  return (isundefined(a.sq_tail)  | a.sq_tail  = b.sq_tail) &
         (isundefined(a.sq_fetch) | a.sq_fetch = b.sq_fetch) &
         (isundefined(a.sq_head)  | a.sq_head  = b.sq_head) &
         (isundefined(a.cq_head)  | a.cq_head  = b.cq_head) &
         (isundefined(a.cq_tail)  | a.cq_tail  = b.cq_tail) &
         (isundefined(a.phase)    | a.phase    = b.phase);
end;

procedure fill_unused(var p : pointers_t; r : pointers_t);
begin
  if isundefined(p.sq_tail)  then p.sq_tail  := r.sq_tail;  endif;
  if isundefined(p.sq_fetch) then p.sq_fetch := r.sq_fetch; endif;
  if isundefined(p.sq_head)  then p.sq_head  := r.sq_head;  endif;
  if isundefined(p.cq_head)  then p.cq_head  := r.cq_head;  endif;
  if isundefined(p.cq_tail)  then p.cq_tail  := r.cq_tail;  endif;
  if isundefined(p.phase)    then p.phase    := r.phase;    endif;
end;

procedure update(o : operation_t; fetch_room : boolean);
var q : queue_t;
    p : pointers_t;
    en : boolean;
    wrote_entry : boolean;
    e : entry_t;
    f : fetch_t;
begin
  q  := o.queue;
  p  := o.read;
  en := o.read_en;

  -- forwarding from the writes that the read edge did not see, oldest first
  for d := FORWARD_DEPTH to 1 by -1 do
    if forward[d].valid & forward[d].queue = q then
      p  := pointer_ram[q];
      en := context_ram[q];
    endif;
  endfor;

  assert field_matches(p, reference[q]) & en = reference_en[q]
    "update stage works on a stale pointer or context word";
  fill_unused(p, pointer_ram[q]);

  wrote_entry := false;
  switch o.kind
  case COMMAND:
    en := o.enable;
    p  := initial_pointers();
    if blocked[q] then replay[q] := true; endif;
    release_hold(q);
    undefine f;
    f.marker := true;
    push_fetch(f);
    undefine e;
    e.marker := true;
    push_entry(e);
    markers := 2;

  case SQ_DOORBELL:
    if en & o.value < size(q) then
      p.sq_tail := o.value;
      fetch_or_pend(q, p, fetch_room);
    endif;

  case SCHEDULE:
    if en then
      fetch_or_pend(q, p, fetch_room);
    endif;

  case CQ_DOORBELL:
    if en & o.value < size(q) then
      p.cq_head := o.value;
      if blocked[q] then replay[q] := true; endif;
    endif;
    release_hold(q);

  case REPORT:
    if en then
      assert o.value <= wrap(q, p.sq_fetch + size(q) - p.sq_head)
        "report count above the outstanding entries";
      p.sq_head := wrap(q, p.sq_head + o.value);
    endif;

  -- The park holds one queue pair's completions. A completion that it
  -- cannot take stays at the input head, and the input is rewound to it.
  case COMPLETION:
    assert cpl_granted > 0 & cpl_queue[0].queue = q & cpl_queue[0].tag = o.tag
      "completion is not the input head";
    if !en then
      error "completion to a disabled queue pair";
    elsif blocked[q] & park_count < PARK_DEPTH then
      park_append(q, o.tag);
      cpl_pop();
    elsif blocked[q] | (full(q, p) & park_count > 0) then
      cpl_granted := 0;
      cpl_hold    := true;
    elsif full(q, p) then
      blocked[q] := true;
      park_append(q, o.tag);
      cpl_pop();
    else
      wrote_entry := true;
      cpl_pop();
    endif;

  case REPLAY:
    assert park_count > 0 & park[0].queue = q & park[0].tag = o.tag
      "replayed completion is not the park head";
    if !en then
      park_pop();
    elsif full(q, p) then
      replay[q] := false;
    else
      wrote_entry := true;
      park_pop();
    endif;
    if !park_holds(q) then
      blocked[q] := false;
      replay[q]  := false;
    endif;
  endswitch;

  if wrote_entry then
    e.marker := false;
    e.queue  := q;
    e.slot   := p.cq_tail;
    e.phase  := p.phase;
    e.tag    := o.tag;
    push_entry(e);
    p.cq_tail := wrap(q, p.cq_tail + 1);
    if p.cq_tail = 0 then p.phase := !p.phase; endif;
  endif;

  -- Whether a request issues depends on free credits, so the reference
  -- takes the slice's fetch pointer. Requests are checked at the port.
  reference_apply(o, wrote_entry);
  assert p.sq_fetch = p.sq_tail | pending[q] | o.kind = CQ_DOORBELL |
         o.kind = REPORT | o.kind = COMPLETION | o.kind = REPLAY | !en
    "fetch pointer trails the tail with no pending bit";
  reference[q].sq_fetch := p.sq_fetch;

  pointer_ram[q] := p;
  context_ram[q] := en;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

type
  grant_t : enum { NO_GRANT, GRANT_SQ, GRANT_CQ, GRANT_FD, GRANT_CPL,
                   GRANT_CMD, GRANT_REPLAY, GRANT_SCHEDULE_0, GRANT_SCHEDULE_1 };

function command_in_update() : boolean;
begin
  return update_stage.valid & update_stage.kind = COMMAND;
end;

function entry_credit() : boolean;
begin
  return cqe_count + completions_in_pipeline() + markers_in_pipeline() < CQE_DEPTH;
end;

-- Entry credits are taken at the grant, so a completion never waits inside
-- the pipeline
function can_grant(g : grant_t) : boolean;
var credits : boolean;
begin
  if g = NO_GRANT then return true; endif;
  -- the single-port context RAM is written in this cycle
  if command_in_update() then return false; endif;
  credits := entry_credit();
  switch g
  case GRANT_SQ:  return sq_input.valid;
  case GRANT_CQ:  return cq_input.valid;
  case GRANT_FD:  return fd_input.valid;
  case GRANT_CPL:
    return cpl_granted < cpl_count & !cpl_hold & credits;
  case GRANT_REPLAY:
    return park_count > 0 & replay[park[0].queue] & !replay_in_pipeline() &
           credits;
  case GRANT_CMD:
    return cmd_input.valid & !read_stage.valid & !update_stage.valid &
           !hold_valid & fetch_count < FETCH_DEPTH & cqe_count < CQE_DEPTH &
           !input_holds(cmd_input.queue);
  case GRANT_SCHEDULE_0: return pending[0];
  case GRANT_SCHEDULE_1: return pending[1];
  endswitch;
  return false;
end;

ruleset g : grant_t; fetch_ready : boolean; cqe_ready : boolean do
  rule "cycle"
    can_grant(g)
  ==>
  var granted : operation_t;
      fetch_room : boolean;
      out_fetch : fetch_t;
      out_entry : entry_t;
      fetch_out : boolean;
      entry_out : boolean;
      age : 0..FORWARD_DEPTH;
  begin
    -- arbitration
    empty(granted);
    switch g
    case GRANT_SQ:  granted := sq_input;  empty(sq_input);
    case GRANT_CQ:  granted := cq_input;  empty(cq_input);
    case GRANT_FD:  granted := fd_input;  empty(fd_input);
    case GRANT_CPL:
      granted.valid := true;
      granted.kind  := COMPLETION;
      granted.queue := cpl_queue[cpl_granted].queue;
      granted.tag   := cpl_queue[cpl_granted].tag;
      cpl_granted   := cpl_granted + 1;
    case GRANT_CMD: granted := cmd_input; empty(cmd_input);
    case GRANT_REPLAY:
      granted.valid := true;
      granted.kind  := REPLAY;
      granted.queue := park[0].queue;
      granted.tag   := park[0].tag;
    case GRANT_SCHEDULE_0, GRANT_SCHEDULE_1:
      granted.valid := true;
      granted.kind  := SCHEDULE;
      if g = GRANT_SCHEDULE_0 then granted.queue := 0; else granted.queue := 1; endif;
      pending[granted.queue] := false;
    case NO_GRANT:
    endswitch;

    -- read edge, before this cycle's write is visible
    if granted.valid then
      granted.read    := pointer_ram[granted.queue];
      granted.read_en := context_ram[granted.queue];
      keep_used_fields(granted);
    endif;

    -- output ports, registered: they see the queues as they stood
    fetch_out := fetch_ready & fetch_count > 0;
    entry_out := cqe_ready & cqe_count > 0;
    if fetch_out then out_fetch := fetch_queue[0]; endif;
    if entry_out then out_entry := cqe_queue[0]; endif;

    -- update stage and the hold register share the fetch queue's free slot
    fetch_room := !hold_valid & fetch_count < FETCH_DEPTH;
    if hold_valid & fetch_count < FETCH_DEPTH then
      push_fetch(hold);
      undefine hold;
      hold_valid := false;
    endif;
    if update_stage.valid then
      update(update_stage, fetch_room);
    endif;

    -- a rewind squashes every later completion from the input
    if cpl_hold then
      if is_new_completion(read_stage) then empty(read_stage); endif;
      if is_new_completion(granted) then empty(granted); endif;
    endif;

    age := FORWARD_DEPTH;
    while age > 1 do
      forward[age] := forward[age-1];
      age := age - 1;
    endwhile;
    if update_stage.valid then
      forward[1].valid := true;
      forward[1].queue := update_stage.queue;
    else
      empty(forward[1]);
    endif;

    -- pipeline advance
    update_stage := read_stage;
    read_stage   := granted;

    -- output transfers
    if fetch_out then
      for i := 0 to FETCH_DEPTH-1 do
        if i + 1 < fetch_count then
          fetch_queue[i] := fetch_queue[i+1];
        else
          undefine fetch_queue[i];
        endif;
      endfor;
      fetch_count := fetch_count - 1;
      if out_fetch.marker then
        markers := markers - 1;
      else
        assert host[out_fetch.queue].life = LIVE |
               host[out_fetch.queue].life = DISABLING
          "fetch request after the disable was done";
        assert out_fetch.first = host[out_fetch.queue].fetch_next
          "fetch requests out of index order";
        assert out_fetch.count <=
               wrap(out_fetch.queue, host[out_fetch.queue].sq_tail +
                    size(out_fetch.queue) - out_fetch.first)
          "fetch request beyond the tail";
        assert engine_count[out_fetch.queue] < ENGINE_DEPTH
          "unexpected fetch request";
        host[out_fetch.queue].fetch_next :=
          wrap(out_fetch.queue, out_fetch.first + out_fetch.count);
        engine[out_fetch.queue][engine_count[out_fetch.queue]].first := out_fetch.first;
        engine[out_fetch.queue][engine_count[out_fetch.queue]].count := out_fetch.count;
        engine_count[out_fetch.queue] := engine_count[out_fetch.queue] + 1;
      endif;
    endif;

    if entry_out then
      for i := 0 to CQE_DEPTH-1 do
        if i + 1 < cqe_count then
          cqe_queue[i] := cqe_queue[i+1];
        else
          undefine cqe_queue[i];
        endif;
      endfor;
      cqe_count := cqe_count - 1;
      if out_entry.marker then
        markers := markers - 1;
      else
        alias h : host[out_entry.queue] do
          assert h.life = LIVE | h.life = DISABLING
            "entry after the disable was done";
          assert out_entry.slot = h.cq_written "entry out of slot order";
          assert wrap(out_entry.queue, h.cq_written + size(out_entry.queue) - h.cq_rung)
                 < size(out_entry.queue) - 1
            "entry written into a slot the host has not freed";
          assert out_entry.phase = h.phase "wrong phase tag";
          assert out_entry.tag = h.expect_tag "entries out of completion order";
          h.expect_tag := (h.expect_tag + 1) % TAGS;
          h.in_flight  := h.in_flight - 1;
          h.cq_written := wrap(out_entry.queue, h.cq_written + 1);
          if h.cq_written = 0 then h.phase := !h.phase; endif;
        endalias;
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host, fetch engine, back end and firmware
-- ----------------------------------------------------------------------------

ruleset q : queue_t; step : count_t do
  rule "host rings the SQ tail doorbell"
    SQ_TRAFFIC & q < SQ_QUEUES & host[q].life = LIVE & !sq_input.valid &
    wrap(q, host[q].sq_tail + size(q) - reference[q].sq_head) + step < size(q)
  ==>
  begin
    host[q].sq_tail := wrap(q, host[q].sq_tail + step);
    sq_input.valid := true;
    sq_input.kind  := SQ_DOORBELL;
    sq_input.queue := q;
    sq_input.value := host[q].sq_tail;
  end;
end;

ruleset q : queue_t do
  rule "host rings the CQ head doorbell"
    host[q].life = LIVE & !cq_input.valid & host[q].cq_written != host[q].cq_rung
  ==>
  begin
    host[q].cq_rung := host[q].cq_written;
    cq_input.valid := true;
    cq_input.kind  := CQ_DOORBELL;
    cq_input.queue := q;
    cq_input.value := host[q].cq_written;
  end;

  rule "fetch engine reports a request"
    engine_count[q] > 0 & !fd_input.valid
  ==>
  begin
    fd_input.valid := true;
    fd_input.kind  := REPORT;
    fd_input.queue := q;
    fd_input.value := engine[q][0].count;
    for i := 0 to ENGINE_DEPTH-1 do
      if i + 1 < engine_count[q] then
        engine[q][i] := engine[q][i+1];
      else
        undefine engine[q][i];
      endif;
    endfor;
    engine_count[q] := engine_count[q] - 1;
  end;

  -- A new completion enters only behind granted ones, as into a single input
  -- register, which keeps the state count down
  rule "back end sends a completion"
    CQ_TRAFFIC & host[q].life = LIVE & cpl_granted = cpl_count &
    cpl_count < CPL_DEPTH & host[q].in_flight < IN_FLIGHT
  ==>
  begin
    cpl_queue[cpl_count].queue := q;
    cpl_queue[cpl_count].tag   := host[q].next_tag;
    cpl_count := cpl_count + 1;
    host[q].next_tag  := (host[q].next_tag + 1) % TAGS;
    host[q].in_flight := host[q].in_flight + 1;
  end;

  rule "firmware disables a queue pair"
    COMMANDS & q = TOGGLED & !command_busy & host[q].life = LIVE &
    engine_count[q] = 0 & host[q].in_flight = 0
  ==>
  begin
    host[q].life := DISABLING;
    command_busy := true;
    cmd_input.valid  := true;
    cmd_input.kind   := COMMAND;
    cmd_input.queue  := q;
    cmd_input.enable := false;
  end;

  rule "firmware enables a queue pair"
    q = TOGGLED & !command_busy & host[q].life = OFF & engine_count[q] = 0 &
    !(fd_input.valid & fd_input.queue = q)
  ==>
  begin
    host[q].life := ENABLING;
    command_busy := true;
    cmd_input.valid  := true;
    cmd_input.kind   := COMMAND;
    cmd_input.queue  := q;
    cmd_input.enable := true;
  end;
end;

procedure host_reset(q : queue_t; life : life_t);
begin
  host[q].life       := life;
  host[q].sq_tail    := 0;
  host[q].fetch_next := 0;
  host[q].cq_written := 0;
  host[q].cq_rung    := 0;
  host[q].phase      := true;
  host[q].next_tag   := 0;
  host[q].expect_tag := 0;
  host[q].in_flight  := 0;
end;

-- A disable is done once its markers are out and its replay has dropped
-- every parked completion of the queue pair
rule "context command done"
  command_busy & !cmd_input.valid & markers = 0 &
  !(read_stage.valid & read_stage.kind = COMMAND) &
  !(update_stage.valid & update_stage.kind = COMMAND)
==>
begin
  for q : queue_t do
    if host[q].life = ENABLING then
      host_reset(q, LIVE);
    elsif host[q].life = DISABLING & !park_holds(q) then
      host_reset(q, OFF);
    endif;
  endfor;
  if forall q : queue_t do host[q].life = LIVE | host[q].life = OFF endforall then
    command_busy := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state, after the reset walk, with both queue pairs enabled
-- ----------------------------------------------------------------------------

startstate
begin
  empty(sq_input);
  empty(cq_input);
  empty(fd_input);
  empty(cmd_input);
  undefine cpl_queue;
  cpl_count   := 0;
  cpl_granted := 0;
  cpl_hold    := false;
  empty(read_stage);
  empty(update_stage);
  for d : 1..FORWARD_DEPTH do
    empty(forward[d]);
  endfor;
  for q : queue_t do
    pointer_ram[q]  := initial_pointers();
    context_ram[q]  := true;
    reference[q]    := initial_pointers();
    reference_en[q] := true;
    pending[q] := false;
    blocked[q] := false;
    replay[q]  := false;
    undefine engine[q];
    engine_count[q] := 0;
    host_reset(q, LIVE);
  endfor;
  undefine park;
  park_count := 0;
  undefine hold;
  hold_valid := false;
  undefine fetch_queue;
  fetch_count := 0;
  undefine cqe_queue;
  cqe_count := 0;
  markers := 0;
  command_busy := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "RAM equals the reference once the pipeline is empty"
  read_stage.valid | update_stage.valid |
  forall q : queue_t do
    pointer_ram[q] = reference[q] & context_ram[q] = reference_en[q]
  endforall;

invariant "parked completions belong to blocked queue pairs"
  forall i : 0..PARK_DEPTH-1 do
    i >= park_count | blocked[park[i].queue]
  endforall;

invariant "one queue pair in the park at a time"
  forall i : 0..PARK_DEPTH-1 do
    i >= park_count | park[i].queue = park[0].queue
  endforall;

-- A completion is held at the input head only for its own queue pair, and
-- only while the park is occupied: for room in its own CQ, or in the park
-- that its queue pair owns. Entry room, a context command's write and a
-- release already on its way end the hold without any host.
function release_coming(q : queue_t) : boolean;
begin
  return (cq_input.valid & cq_input.queue = q) |
         (cmd_input.valid & cmd_input.queue = q) |
         (read_stage.valid & read_stage.queue = q &
          (read_stage.kind = CQ_DOORBELL | read_stage.kind = COMMAND)) |
         (update_stage.valid & update_stage.queue = q &
          (update_stage.kind = CQ_DOORBELL | update_stage.kind = COMMAND)) |
         is_new_completion(read_stage) | is_new_completion(update_stage) |
         replay_in_pipeline() | (park_count > 0 & replay[park[0].queue]);
end;

function input_held_for_own_queue() : boolean;
var q : queue_t;
begin
  if cpl_granted = cpl_count | can_grant(GRANT_CPL) | !entry_credit() |
     command_in_update() then
    return true;
  endif;
  q := cpl_queue[cpl_granted].queue;
  return release_coming(q) |
         (park_count > 0 &
          (full(q, reference[q]) | (park_count = PARK_DEPTH & park[0].queue = q)));
end;

invariant "completion input is held only for its own queue pair"
  input_held_for_own_queue();

-- Deadlock freedom. Unless everything is idle, an operation can be granted,
-- one is in the pipeline or an output, or the host has a doorbell to ring.
function all_idle() : boolean;
begin
  return !sq_input.valid & !cq_input.valid & !fd_input.valid &
         cpl_count = 0 & !cmd_input.valid & !command_busy &
         !read_stage.valid & !update_stage.valid & park_count = 0 &
         !hold_valid & fetch_count = 0 & cqe_count = 0 &
         forall q : queue_t do
           !pending[q] & engine_count[q] = 0 & host[q].in_flight = 0
         endforall;
end;

invariant "no deadlock"
  all_idle() |
  read_stage.valid | update_stage.valid | hold_valid |
  fetch_count > 0 | cqe_count > 0 |
  (exists g : grant_t do g != NO_GRANT & can_grant(g) endexists) |
  (exists q : queue_t do
     engine_count[q] > 0 |
     (host[q].life = LIVE & host[q].cq_written != host[q].cq_rung)
   endexists) |
  (command_busy & markers = 0);
