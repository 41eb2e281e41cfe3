-- ============================================================================
-- queue_protocol.m -- queue protocol messages, host to back end
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUEUES        : 2;      -- queue pair 0 has 2 entries, queue pair 1 has 3
  MAX_SIZE      : 3;
  COMMANDS      : 2;      -- command identifiers per queue pair
  MERGE_DEPTH   : 2;
  FD_DEPTH      : 1;
  CPL_DEPTH     : 1;
  PARK_DEPTH    : 2;
  FETCH_DEPTH   : 1;
  CQE_DEPTH     : 2;
  ENGINE_DEPTH  : 2;      -- fetch requests outstanding at the fetch engine
  ORDER_DEPTH   : 4;
  BAD_WRITES    : false;
  TOGGLED       : 0;      -- the queue pair that firmware disables and enables
  CONTEXT_CMDS  : true;   -- context commands after the start

type
  queue_t   : 0..QUEUES-1;
  index_t   : 0..MAX_SIZE-1;
  value_t   : 0..MAX_SIZE;          -- a value equal to the size is out of range
  count_t   : 1..MAX_SIZE-1;
  cid_t     : 0..COMMANDS-1;

  life_t    : enum { OFF, ENABLING, LIVE, DISABLING };
  command_t : enum { IDLE, SUBMITTED, EXECUTING, COMPLETED, POSTED };
  sq_slot_t : enum { EMPTY, WRITTEN, RINGED };
  cq_slot_t : enum { FREE, UNREAD, READ };

  merge_entry_t : record
    queue   : queue_t;
    is_cq   : boolean;
    newer   : value_t;
    older   : value_t;
    has_old : boolean;
    leaving : boolean;
  end;

  report_t : record
    queue : queue_t;
    count : count_t;
  end;

  completion_t : record
    queue : queue_t;
    cid   : cid_t;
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
    cid    : cid_t;
    sqhead : index_t;
  end;

  pointers_t : record
    sq_tail  : index_t;
    sq_fetch : index_t;
    sq_head  : index_t;
    cq_head  : index_t;
    cq_tail  : index_t;
    phase    : boolean;
  end;

  request_t : record
    first : index_t;
    count : count_t;
  end;

  sq_memory_t : record
    state : sq_slot_t;
    cid   : cid_t;
  end;

  cq_memory_t : record
    state  : cq_slot_t;
    phase  : boolean;
    cid    : cid_t;
    sqhead : index_t;
  end;

  host_t : record
    life      : life_t;
    sq_tail   : index_t;
    sq_rung   : index_t;
    sq_head   : index_t;
    cq_head   : index_t;
    cq_rung   : index_t;
    phase     : boolean;
    sq        : array [index_t] of sq_memory_t;
    cq        : array [index_t] of cq_memory_t;
    commands  : array [cid_t] of command_t;
  end;

  context_command_t : record
    active  : boolean;
    queue   : queue_t;
    enable  : boolean;
    applied : boolean;
    markers : 0..2;
  end;

var
  -- merge buffer, oldest first
  merge       : array [0..MERGE_DEPTH-1] of merge_entry_t;
  merge_count : 0..MERGE_DEPTH;

  -- slice input queues
  fd_queue    : array [0..FD_DEPTH-1] of report_t;
  fd_count    : 0..FD_DEPTH;
  cpl_queue   : array [0..CPL_DEPTH-1] of completion_t;
  cpl_count   : 0..CPL_DEPTH;
  command     : context_command_t;

  -- slice state
  enabled     : array [queue_t] of boolean;
  pointers    : array [queue_t] of pointers_t;
  pending     : array [queue_t] of boolean;
  blocked     : array [queue_t] of boolean;
  replay      : array [queue_t] of boolean;
  park        : array [0..PARK_DEPTH-1] of completion_t;
  park_count  : 0..PARK_DEPTH;
  hold        : fetch_t;
  hold_valid  : boolean;

  -- slice output queues
  fetch_queue : array [0..FETCH_DEPTH-1] of fetch_t;
  fetch_count : 0..FETCH_DEPTH;
  cqe_queue   : array [0..CQE_DEPTH-1] of entry_t;
  cqe_count   : 0..CQE_DEPTH;

  -- fetch engine, one request list per queue pair
  engine       : array [queue_t] of array [0..ENGINE_DEPTH-1] of request_t;
  engine_count : array [queue_t] of 0..ENGINE_DEPTH;

  -- host
  host        : array [queue_t] of host_t;

  -- checkers: next fetch index and completion order per queue pair
  fetch_next  : array [queue_t] of index_t;
  order       : array [queue_t] of array [0..ORDER_DEPTH-1] of cid_t;
  order_count : array [queue_t] of 0..ORDER_DEPTH;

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

function next_tail(q : queue_t) : index_t;
begin
  return wrap(q, pointers[q].cq_tail + 1);
end;

function cq_full(q : queue_t) : boolean;
begin
  return pointers[q].cq_head = next_tail(q);
end;

function outstanding(q : queue_t) : 0..MAX_SIZE;
begin
  return wrap(q, pointers[q].sq_fetch + size(q) - pointers[q].sq_head);
end;

procedure order_pop(q : queue_t; c : cid_t);
begin
  if order_count[q] > 0 & order[q][0] = c then
    for i := 0 to ORDER_DEPTH-1 do
      if i + 1 < order_count[q] then
        order[q][i] := order[q][i+1];
      else
        undefine order[q][i];
      endif;
    endfor;
    order_count[q] := order_count[q] - 1;
  endif;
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

-- Entry build, caller checks room and full
procedure write_entry(q : queue_t; c : cid_t);
var e : entry_t;
begin
  e.marker := false;
  e.queue  := q;
  e.slot   := pointers[q].cq_tail;
  e.phase  := pointers[q].phase;
  e.cid    := c;
  e.sqhead := pointers[q].sq_head;
  push_entry(e);
  pointers[q].cq_tail := next_tail(q);
  if pointers[q].cq_tail = 0 then
    pointers[q].phase := !pointers[q].phase;
  endif;
end;

-- Fetch issue: request the range from the fetch pointer up to the tail
function fetch_room(q : queue_t) : boolean;
begin
  return !hold_valid & fetch_count < FETCH_DEPTH;
end;

procedure issue_fetch(q : queue_t);
var f : fetch_t;
begin
  f.marker := false;
  f.queue  := q;
  f.first  := pointers[q].sq_fetch;
  if pointers[q].sq_tail > pointers[q].sq_fetch then
    f.count := pointers[q].sq_tail - pointers[q].sq_fetch;
    push_fetch(f);
  else
    f.count := size(q) - pointers[q].sq_fetch;
    push_fetch(f);
    if pointers[q].sq_tail > 0 then
      hold.marker := false;
      hold.queue  := q;
      hold.first  := 0;
      hold.count  := pointers[q].sq_tail;
      hold_valid  := true;
    endif;
  endif;
  pointers[q].sq_fetch := pointers[q].sq_tail;
  pending[q] := false;
end;

-- Host-side view of a newly enabled queue pair
procedure host_reset(q : queue_t; life : life_t);
begin
  host[q].life    := life;
  host[q].sq_tail := 0;
  host[q].sq_rung := 0;
  host[q].sq_head := 0;
  host[q].cq_head := 0;
  host[q].cq_rung := 0;
  host[q].phase   := true;
  for i : index_t do
    host[q].sq[i].state := EMPTY;
    undefine host[q].sq[i].cid;
    host[q].cq[i].state := FREE;
    host[q].cq[i].phase := false;
    undefine host[q].cq[i].cid;
    undefine host[q].cq[i].sqhead;
  endfor;
  for c : cid_t do
    host[q].commands[c] := IDLE;
  endfor;
  fetch_next[q] := 0;
  undefine order[q];
  order_count[q] := 0;
end;

-- Doorbell write into the merge buffer
procedure merge_write(q : queue_t; is_cq : boolean; v : value_t);
var newest : 0..MERGE_DEPTH;
begin
  newest := MERGE_DEPTH;
  for i := 0 to MERGE_DEPTH-1 do
    if i < merge_count then
      if merge[i].queue = q & merge[i].is_cq = is_cq then
        newest := i;
      endif;
    endif;
  endfor;

  if newest < MERGE_DEPTH then
    if !merge[newest].leaving & !merge[newest].has_old then
      merge[newest].older   := merge[newest].newer;
      merge[newest].newer   := v;
      merge[newest].has_old := true;
      return;
    endif;
  endif;

  assert merge_count < MERGE_DEPTH "merge buffer overflow";
  merge[merge_count].queue   := q;
  merge[merge_count].is_cq   := is_cq;
  merge[merge_count].newer   := v;
  undefine merge[merge_count].older;
  merge[merge_count].has_old := false;
  merge[merge_count].leaving := false;
  merge_count := merge_count + 1;
end;

-- A write is accepted when it merges or a new entry is free
function merge_accepts(q : queue_t; is_cq : boolean) : boolean;
var newest : 0..MERGE_DEPTH;
begin
  if merge_count < MERGE_DEPTH then return true; endif;
  newest := MERGE_DEPTH;
  for i := 0 to MERGE_DEPTH-1 do
    if merge[i].queue = q & merge[i].is_cq = is_cq then
      newest := i;
    endif;
  endfor;
  if newest = MERGE_DEPTH then return false; endif;
  return !merge[newest].leaving & !merge[newest].has_old;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

ruleset q : queue_t; c : cid_t do
  rule "host submits a command"
    host[q].life = LIVE & host[q].commands[c] = IDLE &
    wrap(q, host[q].sq_tail + 1) != host[q].sq_head
  ==>
  begin
    assert host[q].sq[host[q].sq_tail].state = EMPTY
      "host reuses an SQ slot before it was fetched";
    host[q].sq[host[q].sq_tail].state := WRITTEN;
    host[q].sq[host[q].sq_tail].cid   := c;
    host[q].commands[c] := SUBMITTED;
    host[q].sq_tail := wrap(q, host[q].sq_tail + 1);
  end;
end;

ruleset q : queue_t do
  rule "host rings the SQ tail doorbell"
    host[q].life = LIVE & host[q].sq_tail != host[q].sq_rung &
    merge_accepts(q, false)
  ==>
  begin
    while host[q].sq_rung != host[q].sq_tail do
      host[q].sq[host[q].sq_rung].state := RINGED;
      host[q].sq_rung := wrap(q, host[q].sq_rung + 1);
    endwhile;
    merge_write(q, false, host[q].sq_tail);
  end;

  rule "host consumes an entry"
    host[q].life = LIVE &
    host[q].cq[host[q].cq_head].phase = host[q].phase
  ==>
  var c : cid_t;
  begin
    assert host[q].cq[host[q].cq_head].state = UNREAD "stale entry seen as new";
    c := host[q].cq[host[q].cq_head].cid;
    assert host[q].commands[c] = POSTED "entry for a command not posted";
    host[q].commands[c] := IDLE;
    host[q].sq_head := host[q].cq[host[q].cq_head].sqhead;
    host[q].cq[host[q].cq_head].state := READ;
    host[q].cq_head := wrap(q, host[q].cq_head + 1);
    if host[q].cq_head = 0 then
      host[q].phase := !host[q].phase;
    endif;
  end;

  rule "host rings the CQ head doorbell"
    host[q].life = LIVE & host[q].cq_head != host[q].cq_rung &
    merge_accepts(q, true)
  ==>
  begin
    while host[q].cq_rung != host[q].cq_head do
      host[q].cq[host[q].cq_rung].state := FREE;
      undefine host[q].cq[host[q].cq_rung].cid;
      undefine host[q].cq[host[q].cq_rung].sqhead;
      host[q].cq_rung := wrap(q, host[q].cq_rung + 1);
    endwhile;
    merge_write(q, true, host[q].cq_head);
  end;

  -- An out-of-range value, which the slice must drop without losing the
  -- valid value that it may be merged with. It is written only while the
  -- merge buffer holds the same doorbell, where it meets another value.
  ruleset is_cq : boolean do
    rule "host writes an out-of-range doorbell"
      BAD_WRITES & host[q].life = LIVE & merge_accepts(q, is_cq) &
      exists i : 0..MERGE_DEPTH-1 do
        i < merge_count & merge[i].queue = q & merge[i].is_cq = is_cq
      endexists
    ==>
    begin
      merge_write(q, is_cq, size(q));
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Firmware context commands
-- ----------------------------------------------------------------------------

ruleset q : queue_t do
  rule "firmware enables a queue pair"
    !command.active & host[q].life = OFF & q = TOGGLED & CONTEXT_CMDS
  ==>
  begin
    host_reset(q, ENABLING);
    command.active  := true;
    command.queue   := q;
    command.enable  := true;
    command.applied := false;
    command.markers := 0;
  end;

  -- The host deletes the queue pair once the back end holds none of its
  -- commands. Completions already accepted by the engine may remain.
  rule "firmware disables a queue pair"
    !command.active & host[q].life = LIVE & q = TOGGLED & CONTEXT_CMDS &
    forall c : cid_t do
      host[q].commands[c] != SUBMITTED & host[q].commands[c] != EXECUTING
    endforall
  ==>
  begin
    host[q].life    := DISABLING;
    command.active  := true;
    command.queue   := q;
    command.enable  := false;
    command.applied := false;
    command.markers := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge buffer drain, in two steps so that a write can meet a leaving entry
-- ----------------------------------------------------------------------------

rule "merge entry starts to leave"
  merge_count > 0 & !merge[0].leaving
==>
begin
  merge[0].leaving := true;
end;

rule "slice applies a doorbell"
  merge_count > 0 & merge[0].leaving
==>
var m : merge_entry_t;
    v : value_t;
    valid : boolean;
begin
  m := merge[0];
  for i := 0 to MERGE_DEPTH-1 do
    if i + 1 < merge_count then
      merge[i] := merge[i+1];
    else
      undefine merge[i];
    endif;
  endfor;
  merge_count := merge_count - 1;

  valid := false;
  if m.newer < size(m.queue) then
    v := m.newer;
    valid := true;
  elsif m.has_old then
    if m.older < size(m.queue) then
      v := m.older;
      valid := true;
    endif;
  endif;

  if !enabled[m.queue] then
    assert host[m.queue].life != LIVE "doorbell dropped on a live queue pair";
  elsif valid then
    if m.is_cq then
      pointers[m.queue].cq_head := v;
      if blocked[m.queue] then
        replay[m.queue] := true;
      endif;
    else
      pointers[m.queue].sq_tail := v;
      if pointers[m.queue].sq_tail != pointers[m.queue].sq_fetch then
        if fetch_room(m.queue) then
          issue_fetch(m.queue);
        else
          pending[m.queue] := true;
        endif;
      endif;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Slice operations
-- ----------------------------------------------------------------------------

ruleset q : queue_t do
  rule "fetch scheduler issues a pending queue"
    pending[q] & fetch_room(q)
  ==>
  begin
    if enabled[q] & pointers[q].sq_tail != pointers[q].sq_fetch then
      issue_fetch(q);
    else
      pending[q] := false;
    endif;
  end;
end;

rule "hold register releases the second request"
  hold_valid & fetch_count < FETCH_DEPTH
==>
begin
  push_fetch(hold);
  undefine hold;
  hold_valid := false;
end;

rule "slice applies a fetch-done report"
  fd_count > 0
==>
var r : report_t;
begin
  r := fd_queue[0];
  for i := 0 to FD_DEPTH-1 do
    if i + 1 < fd_count then
      fd_queue[i] := fd_queue[i+1];
    else
      undefine fd_queue[i];
    endif;
  endfor;
  fd_count := fd_count - 1;

  if !enabled[r.queue] then
    assert host[r.queue].life != LIVE "report dropped on a live queue pair";
  elsif r.count > outstanding(r.queue) then
    error "report count above the outstanding entries";
  else
    pointers[r.queue].sq_head := wrap(r.queue, pointers[r.queue].sq_head + r.count);
  endif;
end;

-- Only a completion waits: for entry room, for room in the park that its
-- queue pair owns, or while its CQ is full and the park holds another queue
-- pair's completions. The full check is made again at every step, so the
-- CQ head doorbell that frees its CQ also ends the wait.
rule "slice applies a completion"
  cpl_count > 0 &
  (!enabled[cpl_queue[0].queue] |
   (blocked[cpl_queue[0].queue] & park_count < PARK_DEPTH) |
   (!blocked[cpl_queue[0].queue] & cq_full(cpl_queue[0].queue) &
    park_count = 0) |
   (!blocked[cpl_queue[0].queue] & !cq_full(cpl_queue[0].queue) &
    cqe_count < CQE_DEPTH))
==>
var p : completion_t;
begin
  p := cpl_queue[0];
  for i := 0 to CPL_DEPTH-1 do
    if i + 1 < cpl_count then
      cpl_queue[i] := cpl_queue[i+1];
    else
      undefine cpl_queue[i];
    endif;
  endfor;
  cpl_count := cpl_count - 1;

  if !enabled[p.queue] then
    assert host[p.queue].life != LIVE "completion dropped on a live queue pair";
    order_pop(p.queue, p.cid);
  elsif blocked[p.queue] | cq_full(p.queue) then
    blocked[p.queue] := true;
    park[park_count] := p;
    park_count := park_count + 1;
  else
    write_entry(p.queue, p.cid);
  endif;
end;

rule "slice replays a parked completion"
  park_count > 0 & replay[park[0].queue] &
  (!enabled[park[0].queue] | cq_full(park[0].queue) | cqe_count < CQE_DEPTH)
==>
var p : completion_t;
begin
  p := park[0];
  if enabled[p.queue] & cq_full(p.queue) then
    replay[p.queue] := false;
  else
    for i := 0 to PARK_DEPTH-1 do
      if i + 1 < park_count then
        park[i] := park[i+1];
      else
        undefine park[i];
      endif;
    endfor;
    park_count := park_count - 1;
    if enabled[p.queue] then
      write_entry(p.queue, p.cid);
    else
      order_pop(p.queue, p.cid);
    endif;
    if park_count = 0 | park[0].queue != p.queue then
      blocked[p.queue] := false;
      replay[p.queue] := false;
    endif;
  endif;
end;

-- Every doorbell, report and completion of the queue pair accepted before
-- a context command is applied before it, so that none of them can meet the
-- context of a later command
function waiting_operation(q : queue_t) : boolean;
begin
  return (exists i : 0..MERGE_DEPTH-1 do i < merge_count & merge[i].queue = q endexists) |
         (exists i : 0..FD_DEPTH-1 do i < fd_count & fd_queue[i].queue = q endexists) |
         (exists i : 0..CPL_DEPTH-1 do i < cpl_count & cpl_queue[i].queue = q endexists);
end;

-- A context command writes the context and the initial pointer word,
-- releases the replay and leaves a marker behind every earlier output
rule "slice applies a context command"
  command.active & !command.applied & !hold_valid &
  fetch_count < FETCH_DEPTH & cqe_count < CQE_DEPTH &
  !waiting_operation(command.queue)
==>
var q : queue_t;
    f : fetch_t;
    e : entry_t;
begin
  q := command.queue;
  enabled[q] := command.enable;
  pointers[q].sq_tail  := 0;
  pointers[q].sq_fetch := 0;
  pointers[q].sq_head  := 0;
  pointers[q].cq_head  := 0;
  pointers[q].cq_tail  := 0;
  pointers[q].phase    := true;
  if blocked[q] then
    replay[q] := true;
  endif;

  undefine f;
  f.marker := true;
  push_fetch(f);
  undefine e;
  e.marker := true;
  push_entry(e);
  command.applied := true;
  command.markers := 2;
end;

-- A disable is done only once the replay that it released has dropped every
-- parked completion of the queue pair, so that none meets a later enable
rule "context command done"
  command.active & command.applied & command.markers = 0 &
  (command.enable |
   !exists i : 0..PARK_DEPTH-1 do
      i < park_count & park[i].queue = command.queue
    endexists)
==>
var q : queue_t;
begin
  q := command.queue;
  if command.enable then
    host[q].life := LIVE;
  else
    host_reset(q, OFF);
  endif;
  undefine command;
  command.active := false;
end;

-- ----------------------------------------------------------------------------
-- Output ports and the host memory they write
-- ----------------------------------------------------------------------------

rule "fetch request leaves"
  fetch_count > 0
==>
var f : fetch_t;
begin
  f := fetch_queue[0];
  for i := 0 to FETCH_DEPTH-1 do
    if i + 1 < fetch_count then
      fetch_queue[i] := fetch_queue[i+1];
    else
      undefine fetch_queue[i];
    endif;
  endfor;
  fetch_count := fetch_count - 1;

  if f.marker then
    command.markers := command.markers - 1;
  else
    assert host[f.queue].life = LIVE | host[f.queue].life = DISABLING
      "fetch request for a queue pair that the host has reclaimed";
    assert f.first = fetch_next[f.queue] "fetch requests out of index order";
    assert engine_count[f.queue] < ENGINE_DEPTH "unexpected fetch request";
    for i := 0 to MAX_SIZE-2 do
      if i < f.count then
        assert host[f.queue].sq[wrap(f.queue, f.first + i)].state = RINGED
          "fetch request covers an entry the host has not posted";
      endif;
    endfor;
    fetch_next[f.queue] := wrap(f.queue, f.first + f.count);
    engine[f.queue][engine_count[f.queue]].first := f.first;
    engine[f.queue][engine_count[f.queue]].count := f.count;
    engine_count[f.queue] := engine_count[f.queue] + 1;
  endif;
end;

rule "entry leaves and is written to the CQ"
  cqe_count > 0
==>
var e : entry_t;
begin
  e := cqe_queue[0];
  for i := 0 to CQE_DEPTH-1 do
    if i + 1 < cqe_count then
      cqe_queue[i] := cqe_queue[i+1];
    else
      undefine cqe_queue[i];
    endif;
  endfor;
  cqe_count := cqe_count - 1;

  if e.marker then
    command.markers := command.markers - 1;
  else
    assert host[e.queue].life = LIVE | host[e.queue].life = DISABLING
      "entry for a queue pair that the host has reclaimed";
    assert host[e.queue].cq[e.slot].state = FREE
      "entry written into a slot the host has not freed";
    assert host[e.queue].cq[e.slot].phase != e.phase
      "phase tag equals the stale entry's";
    assert host[e.queue].commands[e.cid] = COMPLETED
      "command completed twice or never";
    assert order_count[e.queue] > 0 & order[e.queue][0] = e.cid
      "entries out of completion order";
    order_pop(e.queue, e.cid);
    host[e.queue].commands[e.cid] := POSTED;
    host[e.queue].cq[e.slot].state  := UNREAD;
    host[e.queue].cq[e.slot].phase  := e.phase;
    host[e.queue].cq[e.slot].cid    := e.cid;
    host[e.queue].cq[e.slot].sqhead := e.sqhead;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Fetch engine and back end
-- ----------------------------------------------------------------------------

-- The engine reports the oldest request of a queue, whole or a leading part
ruleset q : queue_t; part : count_t do
  rule "fetch engine delivers entries"
    engine_count[q] > 0 & part <= engine[q][0].count & fd_count < FD_DEPTH
  ==>
  var slot : index_t;
      c : cid_t;
  begin
    for i := 0 to MAX_SIZE-2 do
      if i < part then
        slot := wrap(q, engine[q][0].first + i);
        assert host[q].sq[slot].state = RINGED "fetch of an entry not posted";
        c := host[q].sq[slot].cid;
        assert host[q].commands[c] = SUBMITTED "command fetched twice";
        host[q].commands[c] := EXECUTING;
        host[q].sq[slot].state := EMPTY;
        undefine host[q].sq[slot].cid;
      endif;
    endfor;

    if part = engine[q][0].count then
      for i := 0 to ENGINE_DEPTH-1 do
        if i + 1 < engine_count[q] then
          engine[q][i] := engine[q][i+1];
        else
          undefine engine[q][i];
        endif;
      endfor;
      engine_count[q] := engine_count[q] - 1;
    else
      engine[q][0].first := wrap(q, engine[q][0].first + part);
      engine[q][0].count := engine[q][0].count - part;
    endif;

    fd_queue[fd_count].queue := q;
    fd_queue[fd_count].count := part;
    fd_count := fd_count + 1;
  end;
end;

ruleset q : queue_t; c : cid_t do
  rule "back end completes a command"
    host[q].commands[c] = EXECUTING & cpl_count < CPL_DEPTH
  ==>
  begin
    host[q].commands[c] := COMPLETED;
    cpl_queue[cpl_count].queue := q;
    cpl_queue[cpl_count].cid   := c;
    cpl_count := cpl_count + 1;
    assert order_count[q] < ORDER_DEPTH "order checker overflow";
    order[q][order_count[q]] := c;
    order_count[q] := order_count[q] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine merge;
  merge_count := 0;
  undefine fd_queue;
  fd_count := 0;
  undefine cpl_queue;
  cpl_count := 0;
  undefine command;
  command.active := false;

  for q : queue_t do
    enabled[q] := false;
    pointers[q].sq_tail  := 0;
    pointers[q].sq_fetch := 0;
    pointers[q].sq_head  := 0;
    pointers[q].cq_head  := 0;
    pointers[q].cq_tail  := 0;
    pointers[q].phase    := true;
    pending[q] := false;
    blocked[q] := false;
    replay[q]  := false;
    undefine engine[q];
    engine_count[q] := 0;
    host_reset(q, OFF);
  endfor;

  -- The other queue pair starts enabled and stays so
  for q : queue_t do
    if q != TOGGLED | !CONTEXT_CMDS then
      enabled[q] := true;
      host[q].life := LIVE;
    endif;
  endfor;

  undefine park;
  park_count := 0;
  undefine hold;
  hold_valid := false;
  undefine fetch_queue;
  fetch_count := 0;
  undefine cqe_queue;
  cqe_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one queue pair in the park at a time"
  forall i : 0..PARK_DEPTH-1 do
    i >= park_count | park[i].queue = park[0].queue
  endforall;

invariant "parked completions belong to a blocked queue pair"
  park_count = 0 | blocked[park[0].queue];

-- Deadlock freedom. Unless everything is idle, some step other than a new
-- submission or a new context command must be possible, and the host's own
-- steps count only where it has an entry to read or a doorbell to ring.
function completion_can_move() : boolean;
var q : queue_t;
begin
  if cpl_count = 0 then return false; endif;
  q := cpl_queue[0].queue;
  return !enabled[q] |
         (blocked[q] & park_count < PARK_DEPTH) |
         (!blocked[q] & cq_full(q) & park_count = 0) |
         (!blocked[q] & !cq_full(q) & cqe_count < CQE_DEPTH);
end;

function replay_can_move() : boolean;
var q : queue_t;
begin
  if park_count = 0 then return false; endif;
  q := park[0].queue;
  return replay[q] & (!enabled[q] | cq_full(q) | cqe_count < CQE_DEPTH);
end;

function host_can_move() : boolean;
begin
  return exists q : queue_t do
    host[q].life = LIVE &
    ((host[q].cq[host[q].cq_head].phase = host[q].phase) |
     (host[q].cq_head != host[q].cq_rung & merge_accepts(q, true)) |
     (host[q].sq_tail != host[q].sq_rung & merge_accepts(q, false)))
  endexists;
end;

function engine_can_move() : boolean;
begin
  return merge_count > 0 | fd_count > 0 | fetch_count > 0 | cqe_count > 0 |
         (hold_valid & fetch_count < FETCH_DEPTH) |
         (exists q : queue_t do pending[q] & fetch_room(q) endexists) |
         completion_can_move() | replay_can_move() |
         (command.active & !command.applied & !hold_valid &
          fetch_count < FETCH_DEPTH & cqe_count < CQE_DEPTH &
          !waiting_operation(command.queue)) |
         (command.active & command.applied & command.markers = 0 &
          (command.enable |
           !exists i : 0..PARK_DEPTH-1 do
              i < park_count & park[i].queue = command.queue
            endexists)) |
         (exists q : queue_t do engine_count[q] > 0 & fd_count < FD_DEPTH endexists) |
         (exists q : queue_t do exists c : cid_t do
            host[q].commands[c] = EXECUTING & cpl_count < CPL_DEPTH
          endexists endexists);
end;

function all_idle() : boolean;
begin
  return !command.active & merge_count = 0 & fd_count = 0 & cpl_count = 0 &
         park_count = 0 & !hold_valid & fetch_count = 0 & cqe_count = 0 &
         (forall q : queue_t do
            !pending[q] & engine_count[q] = 0 &
            forall c : cid_t do host[q].commands[c] = IDLE endforall
          endforall);
end;

invariant "no deadlock"
  all_idle() | engine_can_move() | host_can_move();
