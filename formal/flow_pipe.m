-- ---------------------------------------------------------------------------
-- flow_pipe.m : flow-table read-modify-write pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- One set of the flow table with its ways, the victim buffer, the LRU ranks,
-- two receive ports, two lanes and three connections that all hash to the
-- set. Connections 0 and 1 share a bucket on lane 0, connection 2 is on
-- lane 1. Every frame gets one job. Each firing of a rule is one core cycle:
-- the environment picks the inputs of the cycle (a descriptor, a frame end,
-- the lanes that finish their walk) and the procedure clock computes the
-- registers of the next cycle.
--
-- Port A belongs to the lookup engine and port B to the lane service. The
-- header columns (valid, key, generation) are written by port A only, the
-- slot columns (data) by port B, or by port A on an insert or a restore.
-- A lane request is granted in one cycle and served in the next unless its
-- set is locked by then. A hand-off is resolved in one cycle and committed
-- in the next.
--
-- A lookup takes stages 1 to 6 after its take. Stage 1 reads way 0, stage 2
-- the last way (engine stages 2 to 4), stage 3 chooses the way (engine
-- stage 5) and stage 4 reads it (engine stage 6). A hit ends in stage 5
-- (engine stage 7), a miss copies the way there and inserts in stage 6
-- (engine stages 8 to 10). Lane writes are kept off in the read stages
-- (wlock), and every lane access from stage 5 to the end (lock). A frame
-- whose end is in and good at the take is committed in the cycle after the
-- result.
--
-- BUG selects a planted fault:
--   1 the lookup reads way 0 in its take, before the write lock holds
--   2 the lane service ignores both set locks, at the grant and at the access
--   3 an eviction does not redirect the lanes holding jobs of the victim
--   4 a bad frame end does not restore the evicted entry
--   5 a job whose entry is a rollback copy is handed out with the victim index
--   6 an insert without a victim ignores an older incarnation still draining
--   7 the engine takes a lookup in the first cycle after an unlock
--   8 lane writes are let through while port A reads the ways
--   9 lane accesses are let through in the result stage of a lookup
--  10 a frame end that is in but bad is committed with its lookup
--  11 a frame end that is not yet in is committed with its lookup
--  12 the commit with an insert frees its victim without the drain test

const
  WAYS   : 2;
  VICT   : 2;
  PORTS  : 2;
  LANES  : 2;
  CONNS  : 3;
  FRAMES : 3;
  BUG    : 0;

type
  way_t    : 0..WAYS-1;
  rank_t   : 0..WAYS-1;
  vic_t    : 0..VICT-1;
  port_t   : 0..PORTS-1;
  lane_t   : 0..LANES-1;
  conn_t   : 0..CONNS-1;
  frame_t  : 1..FRAMES;
  framen_t : 0..FRAMES;
  stage_t  : 0..WAYS+4;

  entry_t : record
    valid : boolean;
    conn  : conn_t;
    gen   : boolean;
    inc   : framen_t;   -- ghost: incarnation, the frame that inserted it
    data  : framen_t;   -- slot columns: the job that last wrote them
  end;

  vstate_t : enum { V_FREE, V_ROLLBACK, V_DRAIN };

  -- a queue position that the drain test compares with the end count
  marker_t : record
    valid : boolean;
    lane  : lane_t;
    pos   : framen_t;
  end;

  victim_t : record
    state  : vstate_t;
    orig   : way_t;
    entry  : entry_t;
    marker : marker_t;
    held   : array [lane_t] of boolean;
  end;

  pend_t : record
    busy   : boolean;
    frame  : frame_t;
    way    : way_t;
    insert : boolean;
    hasvic : boolean;
    vic    : vic_t;
  end;

  fe_t     : enum { FE_NONE, FE_GOOD, FE_BAD };
  op_t     : enum { OP_IDLE, OP_LOOKUP, OP_COMMIT, OP_RESTORE };
  lphase_t : enum { LP_IDLE, LP_READ, LP_WALK, LP_WRITE };

  -- a resolved entry reference: a table way or a victim
  ref_t : record
    isvic : boolean;
    way   : way_t;
    vic   : vic_t;
  end;

  frame_rec_t : record
    conn     : conn_t;
    fin      : boolean;
    early    : fe_t;      -- end already in at the take, FE_NONE if it comes later
    done     : boolean;   -- frame end processed
    good     : boolean;
    inc      : framen_t;
    prev     : framen_t;
    read_val : framen_t;
    way      : way_t;
    gen      : boolean;
    pos      : framen_t;
  end;

  queue_t : record
    count    : framen_t;
    entry    : array [0..FRAMES-1] of frame_t;
    appended : framen_t;
    ended    : framen_t;
  end;

var
  table     : array [way_t] of entry_t;
  rank      : array [way_t] of rank_t;
  victim    : array [vic_t] of victim_t;

  fd_wait   : array [port_t] of framen_t;
  fe_flag   : array [port_t] of fe_t;
  pend      : array [port_t] of pend_t;

  op        : op_t;
  stage     : stage_t;
  op_port   : port_t;
  wlock     : boolean;                        -- lane writes off
  lock      : boolean;                        -- every lane access off
  gap       : boolean;                        -- first cycle after an unlock
  req_end   : boolean;                        -- frame end committed with the lookup
  rd        : entry_t;
  summary   : array [way_t] of entry_t;
  choice    : way_t;
  look_hit  : boolean;

  queue     : array [lane_t] of queue_t;
  ho_pend   : boolean;                        -- resolved hand-off, commits next cycle
  ho_lane   : lane_t;
  ho_target : ref_t;
  pg_valid  : boolean;                        -- granted lane request, accessed next cycle
  pg_lane   : lane_t;
  last      : array [lane_t] of marker_t;   -- last job of each bucket, by its lane
  phase     : array [lane_t] of lphase_t;
  job       : array [lane_t] of framen_t;
  target    : array [lane_t] of ref_t;

  frames    : framen_t;
  frame     : array [frame_t] of frame_rec_t;
  last_good : array [frame_t] of framen_t;  -- by incarnation

  -- reference set: the order of good frames alone
  ref_valid : array [way_t] of boolean;
  ref_conn  : array [way_t] of conn_t;
  ref_rank  : array [way_t] of rank_t;

function lane_of(c : conn_t) : lane_t;
begin
  if c = 2 then return 1; else return 0; endif;
end;

function outstanding(m : marker_t) : boolean;
begin
  if !m.valid then return false; endif;
  return m.pos >= queue[m.lane].ended;
end;

function lru_way() : way_t;
var w : way_t;
begin
  w := 0;
  for k : way_t do if rank[k] = 0 then w := k; endif; endfor;
  return w;
end;

procedure touch(var r : array [way_t] of rank_t; w : way_t);
begin
  for k : way_t do
    if k != w & r[k] > r[w] then r[k] := r[k] - 1; endif;
  endfor;
  r[w] := WAYS - 1;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.conn;
  e.gen := false;
  undefine e.inc;
  undefine e.data;
end;

procedure free_victim(v : vic_t);
begin
  victim[v].state := V_FREE;
  undefine victim[v].orig;
  undefine victim[v].entry;
  undefine victim[v].marker;
  for l : lane_t do victim[v].held[l] := false; endfor;
end;

-- The reference set applies a good frame in one step
procedure reference_frame(c : conn_t; fin : boolean);
var w : way_t; hit : boolean; free : boolean;
begin
  hit := false;
  for k : way_t do
    if ref_valid[k] then
      if ref_conn[k] = c then hit := true; w := k; endif;
    endif;
  endfor;
  if !hit then
    free := false;
    for k : way_t do
      if !free & !ref_valid[k] then free := true; w := k; endif;
    endfor;
    if !free then
      for k : way_t do if ref_rank[k] = 0 then w := k; endif; endfor;
    endif;
    ref_valid[w] := true;
    ref_conn[w] := c;
  endif;
  touch(ref_rank, w);
  if fin then ref_valid[w] := false; undefine ref_conn[w]; endif;
end;

-- Redirect of a lane's request: a table way whose previous occupant was
-- evicted while this lane held one of its jobs goes to that victim
function resolve_lane(l : lane_t) : ref_t;
var r : ref_t;
begin
  r := target[l];
  if !r.isvic & BUG != 3 then
    for v : vic_t do
      if victim[v].state != V_FREE & !r.isvic then
        if victim[v].orig = r.way & victim[v].held[l] then
          r.isvic := true;
          r.vic := v;
          undefine r.way;
        endif;
      endif;
    endfor;
  endif;
  return r;
end;

-- A job whose entry is a rollback copy waits: the copy may go back to the
-- table at a bad frame end, and a lane must never hold a victim index that
-- is freed under it
function job_waits(j : frame_t; vq : array [vic_t] of victim_t) : boolean;
begin
  for v : vic_t do
    if vq[v].state = V_ROLLBACK then
      if vq[v].orig = frame[j].way & vq[v].entry.gen = frame[j].gen then
        return BUG != 5;
      endif;
    endif;
  endfor;
  return false;
end;

-- Hand-off resolution by way and generation
function resolve_job(j : frame_t; vq : array [vic_t] of victim_t) : ref_t;
var r : ref_t;
begin
  r.isvic := false;
  r.way := frame[j].way;
  undefine r.vic;
  for v : vic_t do
    if vq[v].state != V_FREE & !r.isvic then
      if vq[v].orig = frame[j].way & vq[v].entry.gen = frame[j].gen then
        r.isvic := true;
        r.vic := v;
        undefine r.way;
      endif;
    endif;
  endfor;
  return r;
end;

procedure create_job(j : frame_t; w : way_t; gen : boolean; inc : frame_t);
var l : lane_t;
begin
  l := lane_of(frame[j].conn);
  frame[j].way := w;
  frame[j].gen := gen;
  frame[j].inc := inc;
  frame[j].prev := last_good[inc];
  frame[j].pos := queue[l].appended;
  queue[l].entry[queue[l].count] := j;
  queue[l].count := queue[l].count + 1;
  queue[l].appended := queue[l].appended + 1;
  last[l].valid := true;
  last[l].lane := l;
  last[l].pos := frame[j].pos;
end;

-- A lane request may be granted or served in a cycle with these locks
function lane_open(l : lane_t; locked : boolean; wlocked : boolean; engine : op_t) : boolean;
begin
  if BUG = 2 then return true; endif;
  if locked & !(BUG = 9 & engine = OP_LOOKUP) then return false; endif;
  return !wlocked | phase[l] != LP_WRITE | BUG = 8;
end;

-- Fields that no step reads after the frame end are dropped, so that
-- states differing only in them merge
procedure settle(j : frame_t);
begin
  undefine frame[j].conn;
  undefine frame[j].fin;
  undefine frame[j].early;
  undefine frame[j].inc;
end;

-- Good frame end: the victim drains, the ranks move and a FIN frees the
-- entry. A frame committed with its lookup brings its own victim.
procedure commit(p : port_t; with_lookup : boolean);
var j : frame_t;
begin
  j := pend[p].frame;
  if frame[j].good then
    last_good[frame[j].inc] := j;
    reference_frame(frame[j].conn, frame[j].fin);
  endif;
  if pend[p].hasvic then
    if outstanding(victim[pend[p].vic].marker) & !(with_lookup & BUG = 12) then
      victim[pend[p].vic].state := V_DRAIN;
    else
      free_victim(pend[p].vic);
    endif;
  endif;
  touch(rank, pend[p].way);
  if frame[j].fin then
    -- header column write, no lock: lanes write only slot columns
    table[pend[p].way].valid := false;
  endif;
  settle(j);
  undefine pend[p];
  pend[p].busy := false;
end;

procedure pop(l : lane_t);
begin
  for i : 0..FRAMES-1 do
    if i + 1 < queue[l].count then
      queue[l].entry[i] := queue[l].entry[i + 1];
    else
      undefine queue[l].entry[i];
    endif;
  endfor;
  queue[l].count := queue[l].count - 1;
end;

-- One core cycle
procedure clock(finish : array [lane_t] of boolean);
var
  lock_q   : boolean;
  wlock_q  : boolean;
  op_q     : op_t;
  gap_q    : boolean;
  idle_q   : array [lane_t] of boolean;
  victim_q : array [vic_t] of victim_t;
  job_q    : array [lane_t] of framen_t;
  target_q : array [lane_t] of ref_t;
  ended_q  : array [lane_t] of framen_t;
  a_read   : boolean;  a_read_way  : way_t;
  a_write  : boolean;  a_write_way : way_t;  a_write_data : boolean;
  a_value  : entry_t;
  b_read   : boolean;  b_read_way  : way_t;
  b_write  : boolean;  b_write_way : way_t;  b_value : framen_t;
  served   : boolean;
  r        : ref_t;
  j        : frame_t;
  p        : port_t;
  w        : way_t;
  found    : boolean;
  made     : boolean;
  need     : boolean;
  nv       : vic_t;
  nv_ok    : boolean;
  busy_way : boolean;
  e        : entry_t;
  m        : marker_t;
begin
  -- registers as they stand at the start of the cycle
  lock_q := lock;
  wlock_q := wlock;
  op_q := op;
  gap_q := gap;
  gap := false;
  victim_q := victim;
  job_q := job;
  target_q := target;
  for l : lane_t do
    idle_q[l] := phase[l] = LP_IDLE;
    ended_q[l] := queue[l].ended;
  endfor;
  a_read := false; a_write := false; a_write_data := false;
  b_read := false; b_write := false;
  undefine a_read_way; undefine a_write_way; undefine a_value;
  undefine b_read_way; undefine b_write_way; undefine b_value;

  -- lane service: the request granted last cycle is accessed now, unless its
  -- set has been locked since
  served := false;
  for l : lane_t do
    if !served & pg_valid & pg_lane = l & lane_open(l, lock_q, wlock_q, op_q) then
      served := true;
      j := job[l];
      r := resolve_lane(l);
      if phase[l] = LP_READ then
        if r.isvic then
          frame[j].read_val := victim[r.vic].entry.data;
        else
          b_read := true;
          b_read_way := r.way;
          frame[j].read_val := table[r.way].data;
        endif;
        phase[l] := LP_WALK;
      else
        if frame[j].good then
          assert frame[j].read_val = frame[j].prev "lane read a stale flow state";
          if r.isvic then
            victim[r.vic].entry.data := j;
          else
            b_write := true;
            b_write_way := r.way;
            b_value := j;
          endif;
        endif;
        if frame[j].pos != queue[l].ended then error "jobs of one lane ended out of order"; endif;
        queue[l].ended := queue[l].ended + 1;
        undefine frame[j];
        for v : vic_t do victim[v].held[l] := false; endfor;
        phase[l] := LP_IDLE;
        job[l] := 0;
        undefine target[l];
      endif;
    endif;
  endfor;

  -- grant for the next cycle: lowest lane with a request that its set's
  -- locks let through in this cycle
  pg_valid := false;
  undefine pg_lane;
  for l : lane_t do
    if !pg_valid & (phase[l] = LP_READ | phase[l] = LP_WRITE) & lane_open(l, lock_q, wlock_q, op_q) then
      pg_valid := true;
      pg_lane := l;
    endif;
  endfor;

  -- lookup engine on port A
  switch op
  case OP_IDLE:
    -- The engine takes no lookup in the first cycle after an unlock, so a
    -- lane write granted in that cycle reaches the memory before the next
    -- lookup keeps writes off. A frame end may be taken in that cycle. The model locks a set for
    -- a restore at once, where the RTL locks it two cycles later.
    found := false;
    for q : port_t do
      if !found & fe_flag[q] != FE_NONE then
        found := true;
        p := q;
      endif;
    endfor;
    if found then
      j := pend[p].frame;
      frame[j].done := true;
      frame[j].good := fe_flag[p] = FE_GOOD;
      fe_flag[p] := FE_NONE;
      if frame[j].good then
        commit(p, false);
      elsif pend[p].insert & BUG != 4 then
        settle(j);
        op := OP_RESTORE;
        op_port := p;
        stage := 0;
        lock := true;
      else
        settle(j);
        undefine pend[p];
        pend[p].busy := false;
      endif;
    elsif !gap_q | BUG = 7 then
      for q : port_t do
        if !found & fd_wait[q] != 0 & !pend[q].busy then
          -- a set with a frame of another port between descriptor and
          -- frame end is not looked up: the descriptor waits
          busy_way := false;
          for o : port_t do if o != q & pend[o].busy then busy_way := true; endif; endfor;
          if !busy_way then
            found := true;
            j := fd_wait[q];
            op := OP_LOOKUP;
            op_port := q;
            stage := 1;
            wlock := true;
            req_end := frame[j].early = FE_GOOD |
                       (BUG = 10 & frame[j].early = FE_BAD) |
                       (BUG = 11 & frame[j].early = FE_NONE);
            if BUG = 1 then
              a_read := true;
              a_read_way := 0;
              rd := table[0];
              stage := 2;
            endif;
          endif;
        endif;
      endfor;
    endif;

  case OP_LOOKUP:
    p := op_port;
    j := fd_wait[p];
    if stage <= WAYS then
      -- ways read one a cycle, lane writes off until the last
      a_read := true;
      a_read_way := stage - 1;
      if stage > 1 then summary[stage - 2] := rd; endif;
      rd := table[stage - 1];
      wlock := stage < WAYS;
      stage := stage + 1;

    elsif stage = WAYS + 1 then
      -- hit test, else the first free way, else the least recently used
      summary[WAYS - 1] := rd;
      undefine rd;
      look_hit := false;
      for k : way_t do
        if summary[k].valid then
          if summary[k].conn = frame[j].conn then look_hit := true; choice := k; endif;
        endif;
      endfor;
      if !look_hit then
        found := false;
        for k : way_t do
          if !found & !summary[k].valid then found := true; choice := k; endif;
        endfor;
        if !found then choice := lru_way(); endif;
      endif;
      for k : way_t do undefine summary[k]; endfor;
      wlock := true;
      stage := WAYS + 2;

    elsif stage = WAYS + 2 then
      -- chosen way read before the result, the set locked from the next cycle
      a_read := true;
      a_read_way := choice;
      rd := table[choice];
      wlock := false;
      lock := true;
      stage := WAYS + 3;

    elsif stage = WAYS + 3 & !look_hit then
      -- a miss copies the chosen way in this cycle and inserts in the next
      stage := WAYS + 4;

    else
      -- result, unlock
      w := choice;
      e := rd;
      undefine rd;
      made := false;
      if look_hit then
        made := true;
        pend[p].busy := true;
        pend[p].frame := j;
        pend[p].way := w;
        pend[p].insert := false;
        pend[p].hasvic := false;
        undefine pend[p].vic;
        create_job(j, w, table[w].gen, table[w].inc);
        fd_wait[p] := 0;
      else
        -- the previous occupant needs a victim if it is live (for a rollback)
        -- or if jobs of its bucket are outstanding
        m.valid := false;
        undefine m.lane;
        undefine m.pos;
        if !isundefined(e.conn) then m := last[lane_of(e.conn)]; endif;
        need := e.valid | outstanding(m);
        nv_ok := false;
        busy_way := false;
        for v : vic_t do
          if victim[v].state = V_FREE then
            if !nv_ok then nv_ok := true; nv := v; endif;
          elsif victim[v].orig = w then
            busy_way := true;
          endif;
        endfor;
        -- a way keeps at most one older incarnation, so one generation bit
        -- tells the two apart; otherwise retry, the descriptor stays
        if !((need & !nv_ok) | (busy_way & BUG != 6)) then
          made := true;
          a_write := true;
          a_write_data := true;
          a_write_way := w;
          a_value.valid := true;
          a_value.conn := frame[j].conn;
          a_value.gen := !e.gen;
          a_value.inc := j;
          a_value.data := 0;
          pend[p].busy := true;
          pend[p].frame := j;
          pend[p].way := w;
          pend[p].insert := true;
          pend[p].hasvic := need;
          if need then
            pend[p].vic := nv;
            victim[nv].state := V_ROLLBACK;
            victim[nv].orig := w;
            victim[nv].entry := e;
            victim[nv].marker := m;
            for l : lane_t do
              victim[nv].held[l] := false;
              if job_q[l] != 0 then
                if !target_q[l].isvic then
                  if target_q[l].way = w then victim[nv].held[l] := true; endif;
                endif;
              endif;
            endfor;
          else
            undefine pend[p].vic;
          endif;
          create_job(j, w, !e.gen, j);
          fd_wait[p] := 0;
        endif;
      endif;

      lock := false;
      gap := true;
      op := OP_IDLE;
      if made & req_end then
        op := OP_COMMIT;
      else
        undefine op_port;
        if made & frame[j].early != FE_NONE then fe_flag[p] := frame[j].early; endif;
      endif;
      stage := 0;
      undefine choice;
      look_hit := false;
      req_end := false;
    endif;

  case OP_COMMIT:
    -- frame end taken with the lookup. The frame is good unless a planted
    -- fault took a bad end, or an end not yet in, which is then bad.
    p := op_port;
    j := pend[p].frame;
    frame[j].done := true;
    frame[j].good := frame[j].early = FE_GOOD;
    fe_flag[p] := FE_NONE;
    commit(p, true);
    op := OP_IDLE;
    undefine op_port;

  case OP_RESTORE:
    p := op_port;
    if stage = 0 then
      w := pend[p].way;
      a_write := true;
      a_write_way := w;
      if pend[p].hasvic then
        a_write_data := true;
        a_value := victim[pend[p].vic].entry;
        free_victim(pend[p].vic);
      else
        a_value := table[w];
        a_value.valid := false;
      endif;
      undefine pend[p];
      pend[p].busy := false;
      stage := 1;
    else
      lock := false;
      gap := true;
      op := OP_IDLE;
      stage := 0;
      undefine op_port;
    endif;
  endswitch;

  -- hand-off: a resolution registered last cycle commits now; otherwise a
  -- lane that was idle at the start of the cycle gets its head job resolved
  if ho_pend then
    j := queue[ho_lane].entry[0];
    pop(ho_lane);
    job[ho_lane] := j;
    target[ho_lane] := ho_target;
    undefine frame[j].way;
    undefine frame[j].gen;
    phase[ho_lane] := LP_READ;
    ho_pend := false;
    undefine ho_lane;
    undefine ho_target;
  else
    for l : lane_t do
      if !ho_pend & idle_q[l] & queue[l].count > 0 & !lock_q then
        if !job_waits(queue[l].entry[0], victim_q) then
          ho_pend := true;
          ho_lane := l;
          ho_target := resolve_job(queue[l].entry[0], victim_q);
        endif;
      endif;
    endfor;
  endif;

  -- lanes that end their walk ask for the write-back next cycle
  for l : lane_t do
    if finish[l] then
      if phase[l] = LP_WALK then
        if frame[job[l]].done then phase[l] := LP_WRITE; endif;
      endif;
    endif;
  endfor;

  -- victims drain once their bucket has no job left from before the eviction
  for v : vic_t do
    if victim_q[v].state = V_DRAIN then
      if victim_q[v].marker.pos < ended_q[victim_q[v].marker.lane] then free_victim(v); endif;
    endif;
  endfor;

  -- clock edge: both ports of the entry memory
  if a_read & b_write then
    if a_read_way = b_write_way then error "port A read during a port B write"; endif;
  endif;
  if b_read & a_write & a_write_data then
    if b_read_way = a_write_way then error "port B read during a port A write"; endif;
  endif;
  if a_write & b_write & a_write_data then
    if a_write_way = b_write_way then error "both ports write one entry"; endif;
  endif;
  if b_write then table[b_write_way].data := b_value; endif;
  if a_write then
    if a_write_data then
      table[a_write_way] := a_value;
    else
      table[a_write_way].valid := a_value.valid;
    endif;
  endif;
end;

startstate "reset"
begin
  for w : way_t do
    clear_entry(table[w]);
    rank[w] := w;
    ref_valid[w] := false;
    undefine ref_conn[w];
    ref_rank[w] := w;
  endfor;
  for v : vic_t do
    victim[v].state := V_FREE;
    undefine victim[v].orig;
    undefine victim[v].entry;
    undefine victim[v].marker;
    for l : lane_t do victim[v].held[l] := false; endfor;
  endfor;
  for p : port_t do
    fd_wait[p] := 0;
    fe_flag[p] := FE_NONE;
    undefine pend[p];
    pend[p].busy := false;
  endfor;
  op := OP_IDLE;
  stage := 0;
  undefine op_port;
  wlock := false;
  lock := false;
  gap := false;
  req_end := false;
  undefine rd;
  for w : way_t do undefine summary[w]; endfor;
  undefine choice;
  look_hit := false;
  for l : lane_t do
    queue[l].count := 0;
    for i : 0..FRAMES-1 do undefine queue[l].entry[i]; endfor;
    queue[l].appended := 0;
    queue[l].ended := 0;
    last[l].valid := false;
    undefine last[l].lane;
    undefine last[l].pos;
    phase[l] := LP_IDLE;
    job[l] := 0;
    undefine target[l];
  endfor;
  frames := 0;
  for j : frame_t do undefine frame[j]; last_good[j] := 0; endfor;
  ho_pend := false;
  undefine ho_lane;
  undefine ho_target;
  pg_valid := false;
  undefine pg_lane;
end;

-- Environment: at most one descriptor or frame end per cycle, and the set
-- of lanes that finish their walk in this cycle
function can_finish(l : lane_t; f : boolean) : boolean;
begin
  if !f then return true; endif;
  if phase[l] != LP_WALK then return false; endif;
  return frame[job[l]].done;
end;

ruleset f0 : boolean; f1 : boolean do
  rule "cycle"
    can_finish(0, f0) & can_finish(1, f1)
  ==>
  var finish : array [lane_t] of boolean;
  begin
    finish[0] := f0;
    finish[1] := f1;
    clock(finish);
  endrule;

  -- A frame's end may already be in when its descriptor is looked up
  ruleset p : port_t; c : conn_t; fin : boolean; early : fe_t do
    rule "cycle with a descriptor"
      can_finish(0, f0) & can_finish(1, f1) &
      frames < FRAMES & fd_wait[p] = 0 & !pend[p].busy
    ==>
    var finish : array [lane_t] of boolean; j : frame_t;
    begin
      j := frames + 1;
      frames := j;
      frame[j].conn := c;
      frame[j].fin := fin;
      frame[j].early := early;
      frame[j].done := false;
      frame[j].good := false;
      fd_wait[p] := j;
      finish[0] := f0;
      finish[1] := f1;
      clock(finish);
    endrule;
  endruleset;

  ruleset p : port_t; good : boolean do
    rule "cycle with a frame end"
      can_finish(0, f0) & can_finish(1, f1) &
      pend[p].busy & fe_flag[p] = FE_NONE & !frame[pend[p].frame].done &
      frame[pend[p].frame].early = FE_NONE
    ==>
    var finish : array [lane_t] of boolean;
    begin
      if good then fe_flag[p] := FE_GOOD; else fe_flag[p] := FE_BAD; endif;
      finish[0] := f0;
      finish[1] := f1;
      clock(finish);
    endrule;
  endruleset;
endruleset;

-- Table contents depend only on the order of good frames
invariant "table follows good frames"
  (op = OP_IDLE & forall p : port_t do !pend[p].busy & fd_wait[p] = 0 endforall) ->
  forall w : way_t do
    table[w].valid = ref_valid[w] &
    (table[w].valid -> table[w].conn = ref_conn[w]) &
    rank[w] = ref_rank[w]
  endforall;

-- A live entry is never in a victim and the table at once
invariant "one copy of a live entry"
  forall v : vic_t do
    (victim[v].state = V_ROLLBACK) -> table[victim[v].orig].valid
  endforall;

-- Every descriptor is dispatched and every job ends
liveness "quiescent"
  forall p : port_t do fd_wait[p] = 0 & !pend[p].busy & fe_flag[p] = FE_NONE endforall &
  forall l : lane_t do phase[l] = LP_IDLE & queue[l].count = 0 endforall &
  op = OP_IDLE & !ho_pend;
