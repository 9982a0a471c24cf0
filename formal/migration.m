-- ---------------------------------------------------------------------------
-- migration.m : bucket move, fence and flow-state messages
-- ---------------------------------------------------------------------------

-- Connections 0 and 1 share bucket 0, connection 2 is alone in bucket 1.
-- BUG selects a planted protocol fault:
--   1 new jobs of a fenced bucket bypass the side queue
--   2 the fence opens when the marker job is handed out, not when it ends
--   3 a move starts while jobs of the side queue are still running
-- COOL false drops the cool-down. Its end is nondeterministic here, so it
-- only removes behaviours, and a run without it covers a superset.

const
  LANES  : 3;
  CONNS  : 3;
  JOBS   : 4;
  DEPTH  : 3;
  BUG    : 0;
  COOL   : true;

type
  lane_t   : scalarset(LANES);
  conn_t   : 0..CONNS-1;
  bucket_t : 0..1;
  job_t    : 1..JOBS;
  jobn_t   : 0..JOBS;
  slot_t   : 0..DEPTH-1;

  jstate_t : enum { J_QUEUED, J_HELD, J_ENDED };
  phase_t  : enum { L_IDLE, L_START, L_READ, L_WALK, L_WRITE };
  ack_t    : enum { A_NONE, A_READ, A_WRITE };

  fifo_t : record
    count    : 0..DEPTH;
    entry    : array [slot_t] of job_t;
    appended : jobn_t;
    ended    : jobn_t;
  end;

  -- position of a job: a lane queue or the side queue, and its index there
  place_t : record
    side : boolean;
    lane : lane_t;
    pos  : jobn_t;
  end;

  job_rec_t : record
    conn  : conn_t;
    good  : boolean;
    prev  : jobn_t;
    place : place_t;
    state : jstate_t;
  end;

var
  -- dispatcher
  map        : array [bucket_t] of lane_t;
  cool       : array [bucket_t] of boolean;
  last       : array [bucket_t] of jobn_t;
  lane_queue : array [lane_t] of fifo_t;
  side       : fifo_t;
  side_lane  : lane_t;
  side_bkt   : bucket_t;
  busy       : array [lane_t] of jobn_t;
  fence      : boolean;
  marker     : place_t;
  created    : jobn_t;

  -- lanes and their acknowledge channels
  phase      : array [lane_t] of phase_t;
  held       : array [lane_t] of jobn_t;
  ack        : array [lane_t] of ack_t;
  ack_val    : array [lane_t] of jobn_t;

  -- flow table: the job that last wrote each connection (0 = fresh entry)
  table      : array [conn_t] of jobn_t;

  -- ghost state for the checks
  job        : array [job_t] of job_rec_t;
  last_good  : array [conn_t] of jobn_t;

function bucket_of(c : conn_t) : bucket_t;
begin
  if c = 2 then return 1; else return 0; endif;
end;

-- A move is in progress for b while its fence is closed or its side queue
-- still holds jobs
function moving(b : bucket_t) : boolean;
begin
  if !fence & side.count = 0 then return false; endif;
  return side_bkt = b;
end;

function to_side(c : conn_t) : boolean;
begin
  return BUG != 1 & moving(bucket_of(c));
end;

function room(c : conn_t) : boolean;
begin
  if to_side(c) then return side.count < DEPTH; endif;
  return lane_queue[map[bucket_of(c)]].count < DEPTH;
end;

function side_ready(l : lane_t) : boolean;
begin
  if fence | side.count = 0 then return false; endif;
  return side_lane = l;
end;

-- The flow table's test of a queue position: index not yet passed by the
-- queue's count of ended jobs
function outstanding(j : jobn_t) : boolean;
begin
  if j = 0 then return false; endif;
  if job[j].place.side then return job[j].place.pos >= side.ended; endif;
  return job[j].place.pos >= lane_queue[job[j].place.lane].ended;
end;

function marker_passed() : boolean;
begin
  if marker.side then return side.ended > marker.pos; endif;
  return lane_queue[marker.lane].ended > marker.pos;
end;

procedure push(var f : fifo_t; j : job_t);
begin
  f.entry[f.count] := j;
  f.count := f.count + 1;
  f.appended := f.appended + 1;
end;

procedure pop(var f : fifo_t);
begin
  for i : slot_t do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    else
      undefine f.entry[i];
    endif;
  endfor;
  f.count := f.count - 1;
end;

procedure clear_fifo(var f : fifo_t);
begin
  f.count := 0;
  for i : slot_t do undefine f.entry[i]; endfor;
  f.appended := 0;
  f.ended := 0;
end;

procedure check_order(j : job_t);
begin
  for k : job_t do
    if k < j then
      if job[k].conn = job[j].conn & job[k].state != J_ENDED then
        error "job served before an earlier job of its connection ended";
      endif;
    endif;
  endfor;
end;

-- Any initial map, both buckets on one lane included
ruleset first : lane_t; second : lane_t do
  startstate "reset"
  begin
    map[0] := first;
    map[1] := second;
    for b : bucket_t do cool[b] := false; last[b] := 0; endfor;
    for l : lane_t do
      clear_fifo(lane_queue[l]);
      busy[l] := 0;
      phase[l] := L_IDLE;
      held[l] := 0;
      ack[l] := A_NONE;
      undefine ack_val[l];
    endfor;
    clear_fifo(side);
    undefine side_lane;
    undefine side_bkt;
    fence := false;
    undefine marker;
    created := 0;
    for c : conn_t do table[c] := 0; last_good[c] := 0; endfor;
    for j : job_t do undefine job[j]; endfor;
  endstartstate;
endruleset;

-- Job creation
ruleset c : conn_t; good : boolean do
  rule "dispatch"
    created < JOBS & room(c)
  ==>
  var j : job_t;
  begin
    j := created + 1;
    created := j;
    job[j].conn := c;
    job[j].good := good;
    job[j].prev := last_good[c];
    job[j].state := J_QUEUED;
    if good then last_good[c] := j; endif;
    if to_side(c) then
      job[j].place.side := true;
      job[j].place.pos := side.appended;
      push(side, j);
    else
      job[j].place.side := false;
      job[j].place.lane := map[bucket_of(c)];
      job[j].place.pos := lane_queue[map[bucket_of(c)]].appended;
      push(lane_queue[map[bucket_of(c)]], j);
    endif;
    last[bucket_of(c)] := j;
  endrule;
endruleset;

-- Hand-off to an idle lane, from its own queue or from the side queue
ruleset l : lane_t; from_side : boolean do
  rule "hand off"
    busy[l] = 0 & phase[l] = L_IDLE &
    (from_side -> side_ready(l)) & (!from_side -> lane_queue[l].count > 0)
  ==>
  var j : job_t;
  begin
    if from_side then
      j := side.entry[0];
      pop(side);
    else
      j := lane_queue[l].entry[0];
      pop(lane_queue[l]);
    endif;
    busy[l] := j;
    job[j].state := J_HELD;
    phase[l] := L_START;
    held[l] := j;
    if BUG = 2 & fence then
      if job[j].place = marker then fence := false; endif;
    endif;
  endrule;
endruleset;

-- Lane side. A request is served by the flow table in the step that issues
-- it, because nothing else can observe a request before it is served. The
-- job-end bookkeeping of the dispatcher happens in the same cycle.
ruleset l : lane_t do
  rule "lane reads flow state"
    phase[l] = L_START
  ==>
  var j : job_t;
  begin
    j := held[l];
    if ack[l] != A_NONE then error "request while one is outstanding"; endif;
    check_order(j);
    ack[l] := A_READ;
    ack_val[l] := table[job[j].conn];
    phase[l] := L_READ;
  endrule;

  rule "lane ends job"
    phase[l] = L_WALK
  ==>
  var j : job_t;
  begin
    j := held[l];
    if ack[l] != A_NONE then error "request while one is outstanding"; endif;
    if busy[l] != j then error "end of a job that the dispatcher did not hand out"; endif;
    check_order(j);
    if job[j].good then table[job[j].conn] := j; endif;
    if job[j].place.side then
      if job[j].place.pos != side.ended then error "side queue jobs ended out of order"; endif;
      side.ended := side.ended + 1;
    else
      if job[j].place.pos != lane_queue[l].ended then error "lane queue jobs ended out of order"; endif;
      lane_queue[l].ended := lane_queue[l].ended + 1;
    endif;
    job[j].state := J_ENDED;
    busy[l] := 0;
    if fence then
      if marker_passed() then fence := false; undefine marker; endif;
    endif;
    ack[l] := A_WRITE;
    phase[l] := L_WRITE;
  endrule;

  rule "lane receives acknowledge"
    ack[l] != A_NONE
  ==>
  begin
    switch ack[l]
    case A_READ:
      if phase[l] != L_READ then error "read acknowledge not expected"; endif;
      assert ack_val[l] = job[held[l]].prev "read returned a stale state";
      phase[l] := L_WALK;
    case A_WRITE:
      if phase[l] != L_WRITE then error "write acknowledge not expected"; endif;
      phase[l] := L_IDLE;
      held[l] := 0;
    endswitch;
    ack[l] := A_NONE;
    undefine ack_val[l];
  endrule;
endruleset;

-- Migration: one move at a time, fenced, then cool-down
ruleset b : bucket_t; target : lane_t do
  rule "move bucket"
    !cool[b] & map[b] != target & !fence & side.count = 0 &
    (side.ended = side.appended | BUG = 3)
  ==>
  begin
    if outstanding(last[b]) then
      fence := true;
      marker := job[last[b]].place;
    endif;
    map[b] := target;
    side_lane := target;
    side_bkt := b;
    if COOL then cool[b] := true; endif;
  endrule;
endruleset;

ruleset b : bucket_t do
  rule "cool-down ends"
    cool[b]
  ==>
  begin
    cool[b] := false;
  endrule;
endruleset;

-- Ownership. A lane holds a job from its hand-off until the flow table has
-- applied the job's write-back or abort. The acknowledge reaches the lane
-- later, but the lane can no longer touch the entry by then.
invariant "ownership"
  forall l1 : lane_t do forall l2 : lane_t do
    (l1 != l2 & busy[l1] != 0 & busy[l2] != 0) -> job[busy[l1]].conn != job[busy[l2]].conn
  endforall endforall;

-- The fence never waits for a job that has already ended
invariant "fence marker outstanding"
  fence -> !marker_passed();

-- Deadlock: while a created job has not ended, some rule other than a move
-- or the end of a cool-down is enabled
function can_hand_off(l : lane_t) : boolean;
begin
  if busy[l] != 0 | phase[l] != L_IDLE then return false; endif;
  return lane_queue[l].count > 0 | side_ready(l);
end;

invariant "progress"
  (exists j : job_t do j <= created & job[j].state != J_ENDED endexists) ->
  (exists l : lane_t do
     can_hand_off(l) | phase[l] = L_START | phase[l] = L_WALK | ack[l] != A_NONE
   endexists);
