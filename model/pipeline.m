const
  WAYS: 2;
  QUARTERS: 2;
  ENTRIES: 2;
  BUFFER_ENTRIES: 2;
  QUEUE_SIZE: 4;
  REQUESTS: 3;
  SETTLE_CYCLES: 3;
  VISIBLE_CYCLES: 3;
  FOLD_DELAY: 2;
  ISSUE_CHOICES: 1;
  RESET_EVENT: true;
  MASK_EVENT: true;

  -- rule switches, true is the specified rule
  FIX_VICTIM_INVALIDATE: true;
  FIX_FINAL_MATCH_IN_W: true;
  FIX_DRAIN_HOLD: true;
  FIX_DIRTY_FOLD: true;
  FIX_VICTIM_HALT_VALID: true;
  FIX_SWEEP_SEQUENCE: true;

type
  way_t: 0..WAYS-1;
  line_t: scalarset(2);
  quarter_t: 0..QUARTERS-1;
  value_t: 0..1;
  pipe_t: 0..1;
  entry_t: 0..ENTRIES-1;
  buffer_t: 0..BUFFER_ENTRIES-1;
  slot_t: 0..QUEUE_SIZE-1;
  slot_count_t: 0..QUEUE_SIZE;
  budget_t: 0..REQUESTS;
  line_data_t: array[quarter_t] of value_t;
  way_set_t: array[way_t] of boolean;

  op_t: enum { LOAD, STORE };
  request_state_t: enum { WAIT, FLIGHT, PARK };

  request_t: record
    op: op_t;
    line: line_t;
    quarter: quarter_t;
    value: value_t;
    state: request_state_t;
    bound: boolean;
    bind: entry_t;
  end;

  stage_t: record
    valid: boolean;
    slot: slot_t;
    enable: way_set_t;
    hit: boolean;
    way: way_t;
    data: value_t;
    dirty: boolean;
    seen_entry: boolean;
    seen_buffer: boolean;
  end;
  pipe_stage_t: array[pipe_t] of stage_t;

  halt_t: record
    valid: boolean;
    line: line_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
  end;

  buffer_state_t: enum { BUFFER_FREE, PENDING, DRAINED };
  buffer_entry_t: record
    state: buffer_state_t;
    line: line_t;
    quarter: quarter_t;
    way: way_t;
    data: value_t;
    visible: 0..VISIBLE_CYCLES;
  end;

  macro_write_t: record
    valid: boolean;
    waited: boolean;
    way: way_t;
    quarter: quarter_t;
    line: line_t;
    data: value_t;
    entry: buffer_t;
  end;

  entry_state_t: enum { ENTRY_FREE, NEED_VICTIM, VICTIM_HELD, VICTIM_DONE, FILLING, SETTLE, BOUND };
  miss_entry_t: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    refill: line_data_t;
    settle: 0..SETTLE_CYCLES;
  end;

  engine_state_t: enum { ENGINE_IDLE, SLOT1_REQUEST, SLOT1, FOLD_WAIT, FLUSH, SLOT3_REQUEST, SLOT3 };
  engine_t: record
    state: engine_state_t;
    sweep: boolean;
    owner: entry_t;
    way: way_t;
    saved_valid: boolean;
    wait: 0..FOLD_DELAY;
    dirty: boolean;
    line: line_t;
  end;

  slot_kind_t: enum { NO_SLOT, REFILL_SLOT, ENGINE_SLOT, BUBBLE_SLOT, DIRTY_SLOT };
  sweep_state_t: enum { SWEEP_IDLE, SWEEP_WAIT, SWEEP_READY, SWEEP_RUN };

var
  queue: array[slot_t] of request_t;
  queue_count: slot_count_t;
  a: pipe_stage_t;
  m: pipe_stage_t;
  t: pipe_stage_t;
  w: pipe_stage_t;
  replay: boolean;
  slot: slot_kind_t;
  refill_entry: entry_t;

  halt: array[way_t] of halt_t;
  tag: array[way_t] of tag_t;
  data: array[way_t] of line_data_t;

  buffer: array[buffer_t] of buffer_entry_t;
  drain: macro_write_t;
  dirty_queue: macro_write_t;
  dirty_write: macro_write_t;

  entry: array[entry_t] of miss_entry_t;
  line_buffer: macro_write_t;
  engine: engine_t;

  lookup_way1: boolean;
  allocate_way1: boolean;
  register_way1: boolean;
  sweep: sweep_state_t;

  memory: array[line_t] of line_data_t;
  latest: array[line_t] of line_data_t;
  requests_left: budget_t;
  reset_left: boolean;
  mask_change_left: boolean;
  finished: boolean;
  idle_phase: boolean;

-- lookups and tables

function lookup_enabled(v: way_t): boolean;
begin
  return v = 0 | lookup_way1;
end;

function allocate_enabled(v: way_t): boolean;
begin
  return v = 0 | allocate_way1;
end;

function entry_pending(e: entry_t): boolean;
begin
  return entry[e].state = NEED_VICTIM | entry[e].state = VICTIM_HELD | entry[e].state = VICTIM_DONE;
end;

function entry_holds_way(e: entry_t; v: way_t): boolean;
begin
  return entry[e].state != ENTRY_FREE & entry[e].state != NEED_VICTIM & entry[e].way = v;
end;

function way_reserved(v: way_t): boolean;
begin
  return exists e: entry_t do entry_holds_way(e, v) endexists;
end;

function pending_entry_for(l: line_t): boolean;
begin
  return exists e: entry_t do entry_pending(e) & entry[e].line = l endexists;
end;

function buffer_visible(b: buffer_t): boolean;
begin
  return buffer[b].state != BUFFER_FREE;
end;

function buffer_match(l: line_t; q: quarter_t): boolean;
begin
  return exists b: buffer_t do
    buffer_visible(b) & buffer[b].line = l & buffer[b].quarter = q
  endexists;
end;

function buffer_used(): 0..BUFFER_ENTRIES;
var used: 0..BUFFER_ENTRIES;
begin
  used := 0;
  for b: buffer_t do
    if buffer[b].state != BUFFER_FREE then
      used := used + 1;
    end;
  end;
  return used;
end;

function stores_in_flight(): 0..8;
var count: 0..8;
begin
  count := 0;
  for p: pipe_t do
    if a[p].valid & queue[a[p].slot].op = STORE then count := count + 1; end;
    if m[p].valid & queue[m[p].slot].op = STORE then count := count + 1; end;
    if t[p].valid & queue[t[p].slot].op = STORE then count := count + 1; end;
    if w[p].valid & queue[w[p].slot].op = STORE then count := count + 1; end;
  end;
  return count;
end;

function quarter_busy(q: quarter_t): boolean;
begin
  return exists p: pipe_t do a[p].valid & queue[a[p].slot].quarter = q endexists;
end;

function tag_busy(v: way_t): boolean;
begin
  if exists p: pipe_t do
       a[p].valid & halt[v].valid & lookup_enabled(v) & halt[v].line = queue[a[p].slot].line
     endexists then
    return true;
  end;
  if slot = REFILL_SLOT & entry[refill_entry].way = v then
    return true;
  end;
  return slot = ENGINE_SLOT & engine.way = v;
end;

function engine_holds_way(v: way_t): boolean;
begin
  return engine.state != ENGINE_IDLE & engine.way = v;
end;

function flush_pending(): boolean;
begin
  return exists b: buffer_t do buffer[b].state = PENDING & buffer[b].way = engine.way endexists;
end;

function drain_candidate(b: buffer_t): boolean;
begin
  return buffer[b].state = PENDING & !quarter_busy(buffer[b].quarter);
end;

function oldest_wait(after: slot_count_t): slot_count_t;
var found: slot_count_t;
begin
  found := QUEUE_SIZE;
  for i: slot_t do
    if found = QUEUE_SIZE & i < queue_count & i >= after & queue[i].state = WAIT then
      found := i;
    end;
  end;
  return found;
end;

-- queue bookkeeping

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.slot;
  undefine s.enable;
  undefine s.hit;
  undefine s.way;
  undefine s.data;
  undefine s.dirty;
  undefine s.seen_entry;
  undefine s.seen_buffer;
end;

procedure renumber(var s: stage_t; removed: slot_t);
begin
  if s.valid & s.slot > removed then
    s.slot := s.slot - 1;
  end;
end;

procedure retire(k: slot_t);
begin
  for i: slot_t do
    if i < k & queue[i].line = queue[k].line then
      error "access to a line returned ahead of an older access to it";
    end;
  end;
  for i: slot_t do
    if i >= k & i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  for p: pipe_t do
    renumber(a[p], k);
    renumber(m[p], k);
    renumber(t[p], k);
    renumber(w[p], k);
  end;
end;

procedure clear_write(var s: macro_write_t);
begin
  s.valid := false;
  undefine s.waited;
  undefine s.way;
  undefine s.quarter;
  undefine s.line;
  undefine s.data;
  undefine s.entry;
end;

procedure free_buffer(b: buffer_t);
begin
  buffer[b].state := BUFFER_FREE;
  undefine buffer[b].line;
  undefine buffer[b].quarter;
  undefine buffer[b].way;
  undefine buffer[b].data;
  undefine buffer[b].visible;
end;

procedure free_entry(e: entry_t);
begin
  entry[e].state := ENTRY_FREE;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].refill;
  undefine entry[e].settle;
end;

procedure idle_engine();
begin
  engine.state := ENGINE_IDLE;
  undefine engine.sweep;
  undefine engine.owner;
  undefine engine.way;
  undefine engine.saved_valid;
  undefine engine.wait;
  undefine engine.dirty;
  undefine engine.line;
end;

procedure clear_tag(v: way_t);
begin
  tag[v].valid := false;
  tag[v].dirty := false;
  undefine tag[v].line;
  undefine data[v];
end;

procedure clear_halt(v: way_t);
begin
  halt[v].valid := false;
  undefine halt[v].line;
end;

procedure start_job(is_sweep: boolean; owner: entry_t; v: way_t);
begin
  engine.sweep := is_sweep;
  if !is_sweep then
    engine.owner := owner;
  end;
  engine.way := v;
  if is_sweep & !FIX_SWEEP_SEQUENCE then
    engine.saved_valid := halt[v].valid;
    engine.state := FLUSH;
  else
    engine.state := SLOT1_REQUEST;
  end;
end;

procedure take_dirty_state();
begin
  alias v: engine.way do
    engine.dirty := tag[v].valid & tag[v].dirty;
    if FIX_DIRTY_FOLD & dirty_queue.valid & dirty_queue.way = v then
      engine.dirty := true;
      clear_write(dirty_queue);
    end;
    if FIX_VICTIM_HALT_VALID & !engine.saved_valid then
      engine.dirty := false;
    end;
    if engine.dirty then
      engine.line := tag[v].line;
    end;
  end;
end;

procedure finish_job();
begin
  alias v: engine.way do
    if engine.dirty then
      memory[engine.line] := data[v];
    end;
    if FIX_VICTIM_INVALIDATE | engine.sweep then
      clear_halt(v);
      clear_tag(v);
    end;
    if engine.sweep then
      lookup_way1 := false;
      sweep := SWEEP_IDLE;
    else
      entry[engine.owner].state := VICTIM_DONE;
    end;
  end;
  idle_engine();
end;

procedure reset_clock_domain();
begin
  undefine queue;
  queue_count := 0;
  for p: pipe_t do
    clear_stage(a[p]);
    clear_stage(m[p]);
    clear_stage(t[p]);
    clear_stage(w[p]);
  end;
  replay := false;
  slot := NO_SLOT;
  undefine refill_entry;
  for v: way_t do
    clear_halt(v);
  end;
  for b: buffer_t do
    free_buffer(b);
  end;
  clear_write(drain);
  clear_write(dirty_queue);
  clear_write(dirty_write);
  for e: entry_t do
    free_entry(e);
  end;
  clear_write(line_buffer);
  idle_engine();
  lookup_way1 := true;
  allocate_way1 := register_way1;
  if register_way1 then
    sweep := SWEEP_IDLE;
  else
    sweep := SWEEP_WAIT;
  end;
end;

-- start: way 0 and way 1 hold nothing, a clean line or a dirty line whose
-- quarters are 1 while the l2 holds 0

ruleset way1_on: boolean; content0: 0..2; line0: line_t; content1: 0..2; line1: line_t do
  startstate "initial cache"
  begin
    for l: line_t do
      for q: quarter_t do
        memory[l][q] := 0;
        latest[l][q] := 0;
      end;
    end;
    register_way1 := way1_on;
    reset_clock_domain();
    lookup_way1 := way1_on;
    allocate_way1 := way1_on;
    sweep := SWEEP_IDLE;
    for v: way_t do
      tag[v].valid := false;
      tag[v].dirty := false;
    end;
    if content0 > 0 then
      halt[0].valid := true;
      halt[0].line := line0;
      tag[0].valid := true;
      tag[0].line := line0;
      tag[0].dirty := content0 = 2;
      for q: quarter_t do
        data[0][q] := content0 - 1;
        latest[line0][q] := content0 - 1;
      end;
    end;
    if content1 > 0 & way1_on & !(content0 > 0 & line0 = line1) then
      halt[1].valid := true;
      halt[1].line := line1;
      tag[1].valid := true;
      tag[1].line := line1;
      tag[1].dirty := content1 = 2;
      for q: quarter_t do
        data[1][q] := content1 - 1;
        latest[line1][q] := content1 - 1;
      end;
    end;
    requests_left := REQUESTS;
    reset_left := RESET_EVENT;
    mask_change_left := MASK_EVENT;
    finished := false;
    undefine idle_phase;
  end;
end;

function quiet(): boolean;
begin
  return queue_count = 0 & engine.state = ENGINE_IDLE & sweep = SWEEP_IDLE & slot = NO_SLOT
         & !replay & !drain.valid & !dirty_queue.valid & !dirty_write.valid
         & forall e: entry_t do entry[e].state = ENTRY_FREE endforall
         & forall b: buffer_t do buffer[b].state = BUFFER_FREE endforall;
end;

-- events outside the pipeline

rule "way 1 turned off"
  !finished & mask_change_left & register_way1 & sweep = SWEEP_IDLE
==>
begin
  mask_change_left := false;
  register_way1 := false;
  allocate_way1 := false;
  sweep := SWEEP_WAIT;
end;

-- a reset in mid-traffic could stand in for the progress that the
-- deadlock check asks for, so it is taken between accesses only
rule "clock domain reset"
  !finished & reset_left & quiet()
==>
begin
  reset_left := false;
  reset_clock_domain();
  latest := memory;
end;

-- one clk cycle; the parameters are the port request and the choices that
-- the model leaves open (refill arrival, round robin, pseudo-LRU).
-- ISSUE_CHOICES above 1 lets any waiting access issue
-- first, which takes away the in-order issue rule.

ruleset request: 0..6; l: line_t; refill_arrives: 0..ENTRIES; drain_pick: buffer_t;
        victim_pick: way_t; issue_pick: 0..ISSUE_CHOICES-1 do
rule "cycle"
  !finished
  & (request > 0 -> (requests_left > 0 & queue_count <= QUEUE_SIZE - 2))
  & (refill_arrives > 0 ->
       (!line_buffer.valid
        & (entry[refill_arrives - 1].state = VICTIM_HELD | entry[refill_arrives - 1].state = VICTIM_DONE)))
  & (drain_pick = 1 -> (drain_candidate(0) & drain_candidate(1)))
  & (victim_pick = 1 -> engine.state = ENGINE_IDLE)
  & (issue_pick > 0 -> issue_pick < queue_count)
==>
var
  op: op_t;
  q: quarter_t;
  value: value_t;
  dirty_ready: boolean;
  blocked: array[pipe_t] of boolean;
  replay_next: boolean;
  next_slot: slot_kind_t;
  next_refill: entry_t;
  next_t: pipe_stage_t;
  next_m: pipe_stage_t;
  result: value_t;
  need_dirty: boolean;
  found: boolean;
  chosen: entry_t;
  k: slot_count_t;
  first: slot_count_t;
  second: slot_count_t;
  free_places: 0..BUFFER_ENTRIES;
  pick_way: way_t;
  flush_drained: boolean;
  drain_found: boolean;
  drain_choice: buffer_t;
  drain_data: value_t;
  merged: array[buffer_t] of boolean;
  pick_ok: boolean;
  empty_way: boolean;
begin
  replay_next := false;
  blocked[0] := false;
  blocked[1] := false;
  if request >= 3 then
    op := STORE;
    q := (request - 3) / 2;
    value := (request - 3) % 2;
  else
    op := LOAD;
    q := (request + 1) % 2;
    value := 0;
  end;
  dirty_ready := dirty_queue.valid & (slot = DIRTY_SLOT | !tag_busy(dirty_queue.way));
  for b: buffer_t do
    merged[b] := false;
  end;

  -- drain arbitration in A sees the table before this edge's writes
  drain_found := false;
  flush_drained := false;
  if slot != REFILL_SLOT & !(slot = ENGINE_SLOT & engine.state = SLOT3) then
    if engine.state = FLUSH then
      for b: buffer_t do
        if !drain_found & drain_candidate(b) & buffer[b].way = engine.way then
          drain_found := true;
          flush_drained := true;
          drain_choice := b;
        end;
      end;
    end;
    if !drain_found then
      for b: buffer_t do
        if drain_candidate(b) & (!drain_found | b = drain_pick) then
          drain_found := true;
          drain_choice := b;
        end;
      end;
    end;
    if drain_found then
      drain_data := buffer[drain_choice].data;
    end;
  end;

  -- replay cycle: squash every access in flight
  if replay then
    for i: slot_t do
      if i < queue_count & queue[i].state = FLIGHT then
        queue[i].state := WAIT;
      end;
    end;
    for p: pipe_t do
      clear_stage(a[p]);
      clear_stage(m[p]);
      clear_stage(t[p]);
      clear_stage(w[p]);
    end;
  end;

  -- stage W, pipe 0 first
  for p: pipe_t do
    if w[p].valid & p = 1 & blocked[0] then
      blocked[1] := true;
    elsif w[p].valid then
      k := w[p].slot;
      alias r: queue[k] do
        if w[p].hit then
          if r.op = LOAD then
            result := w[p].data;
            for b: buffer_t do
              if buffer_visible(b) & buffer[b].line = r.line & buffer[b].quarter = r.quarter then
                result := buffer[b].data;
              end;
            end;
            if result != r.value then
              error "load returned a value other than that of the latest older store";
            end;
            clear_stage(w[p]);
            retire(k);
          else
            need_dirty := !w[p].dirty
                          & !(dirty_queue.valid & dirty_queue.way = w[p].way)
                          & !(dirty_write.valid & dirty_write.way = w[p].way);
            if need_dirty & dirty_queue.valid then
              blocked[p] := true;
            else
              found := false;
              for b: buffer_t do
                if !found & buffer_visible(b) & buffer[b].line = r.line & buffer[b].quarter = r.quarter
                   & (FIX_FINAL_MATCH_IN_W | w[p].seen_buffer) then
                  buffer[b].data := r.value;
                  buffer[b].state := PENDING;
                  undefine buffer[b].visible;
                  merged[b] := true;
                  found := true;
                end;
              end;
              for b: buffer_t do
                if !found & buffer[b].state = BUFFER_FREE then
                  buffer[b].state := PENDING;
                  buffer[b].line := r.line;
                  buffer[b].quarter := r.quarter;
                  buffer[b].way := w[p].way;
                  buffer[b].data := r.value;
                  found := true;
                end;
              end;
              if !found then
                error "store reached W without a store-buffer place";
              end;
              if need_dirty then
                dirty_queue.valid := true;
                dirty_queue.waited := false;
                dirty_queue.way := w[p].way;
                dirty_queue.line := r.line;
              end;
              clear_stage(w[p]);
              retire(k);
            end;
          end;
        else
          found := false;
          for e: entry_t do
            if (entry[e].state = FILLING | entry[e].state = SETTLE) & entry[e].line = r.line then
              blocked[p] := true;
            end;
          end;
          if !blocked[p] then
            for e: entry_t do
              if !found & entry_pending(e) & entry[e].line = r.line
                 & (FIX_FINAL_MATCH_IN_W | w[p].seen_entry) then
                found := true;
                chosen := e;
              end;
            end;
            if !found then
              for e: entry_t do
                if !found & entry[e].state = ENTRY_FREE then
                  found := true;
                  chosen := e;
                  entry[e].state := NEED_VICTIM;
                  entry[e].line := r.line;
                end;
              end;
            end;
            if found then
              r.state := PARK;
              r.bound := true;
              r.bind := chosen;
              clear_stage(w[p]);
            else
              blocked[p] := true;
            end;
          end;
        end;
      end;
    end;
    if blocked[p] then
      replay_next := true;
    end;
  end;

  -- stage M: macros captured at the end of the cycle, before this edge's writes
  for p: pipe_t do
    clear_stage(next_t[p]);
    if m[p].valid then
      next_t[p].valid := true;
      next_t[p].slot := m[p].slot;
      next_t[p].hit := false;
      for v: way_t do
        if m[p].enable[v] & tag[v].valid & tag[v].line = queue[m[p].slot].line then
          next_t[p].hit := true;
          next_t[p].way := v;
          next_t[p].data := data[v][queue[m[p].slot].quarter];
          next_t[p].dirty := tag[v].dirty;
        end;
      end;
      if !FIX_FINAL_MATCH_IN_W then
        next_t[p].seen_entry := pending_entry_for(queue[m[p].slot].line);
        next_t[p].seen_buffer := buffer_match(queue[m[p].slot].line, queue[m[p].slot].quarter);
      end;
    end;
  end;

  -- stage A: halt compare against the array as it stands
  for p: pipe_t do
    clear_stage(next_m[p]);
    if a[p].valid then
      next_m[p].valid := true;
      next_m[p].slot := a[p].slot;
      for v: way_t do
        next_m[p].enable[v] := halt[v].valid & lookup_enabled(v)
                               & halt[v].line = queue[a[p].slot].line;
      end;
    end;
  end;

  -- writes landing at this edge, granted in A of the cycle before
  if drain.valid then
    if !(tag[drain.way].valid & tag[drain.way].line = drain.line) then
      error "store drained into a line that the cache no longer holds";
    end;
    data[drain.way][drain.quarter] := drain.data;
    if !FIX_DRAIN_HOLD & buffer[drain.entry].state = DRAINED then
      free_buffer(drain.entry);
    end;
    clear_write(drain);
  end;
  if dirty_write.valid then
    tag[dirty_write.way].valid := true;
    tag[dirty_write.way].line := dirty_write.line;
    tag[dirty_write.way].dirty := true;
    clear_write(dirty_write);
  end;

  -- drained entries stay visible for their last cycles
  for b: buffer_t do
    if buffer[b].state = DRAINED & !isundefined(buffer[b].visible) then
      if buffer[b].visible = 1 then
        free_buffer(b);
      else
        buffer[b].visible := buffer[b].visible - 1;
      end;
    end;
  end;

  -- victim engine folds once every earlier lookup has left W
  if engine.state = FOLD_WAIT then
    if engine.wait = 1 then
      take_dirty_state();
      engine.state := FLUSH;
      undefine engine.wait;
    else
      engine.wait := engine.wait - 1;
    end;
  end;

  -- maintenance slot of this cycle
  if slot = REFILL_SLOT then
    alias e: entry[refill_entry] do
      halt[e.way].valid := true;
      halt[e.way].line := e.line;
      tag[e.way].valid := true;
      tag[e.way].line := e.line;
      tag[e.way].dirty := false;
      data[e.way] := e.refill;
      e.state := SETTLE;
      e.settle := SETTLE_CYCLES;
    end;
    clear_write(line_buffer);
  elsif slot = ENGINE_SLOT & engine.state = SLOT1 then
    engine.saved_valid := halt[engine.way].valid;
    if FIX_VICTIM_INVALIDATE | engine.sweep then
      clear_halt(engine.way);
    end;
    engine.state := FOLD_WAIT;
    engine.wait := FOLD_DELAY;
  elsif slot = ENGINE_SLOT & engine.state = SLOT3 then
    if engine.sweep & !FIX_SWEEP_SEQUENCE then
      take_dirty_state();
    end;
    finish_job();
  end;

  -- flush done, slot 3 next
  if engine.state = FLUSH & !flush_pending() then
    engine.state := SLOT3_REQUEST;
  end;

  -- drain granted above; a merge in this cycle leaves the entry pending
  if drain_found then
    drain.valid := true;
    drain.way := buffer[drain_choice].way;
    drain.quarter := buffer[drain_choice].quarter;
    drain.line := buffer[drain_choice].line;
    drain.data := drain_data;
    drain.entry := drain_choice;
    if !merged[drain_choice] then
      buffer[drain_choice].state := DRAINED;
      if FIX_DRAIN_HOLD then
        buffer[drain_choice].visible := VISIBLE_CYCLES;
      end;
    end;
  end;

  -- dirty-bit write into an idle tag macro
  if dirty_ready & dirty_queue.valid & !engine_holds_way(dirty_queue.way) then
    dirty_write := dirty_queue;
    undefine dirty_write.waited;
    clear_write(dirty_queue);
  elsif dirty_queue.valid then
    dirty_queue.waited := true;
  end;

  -- miss entries after the fill
  for e: entry_t do
    if entry[e].state = SETTLE then
      if entry[e].settle = 1 then
        entry[e].state := BOUND;
        undefine entry[e].settle;
      else
        entry[e].settle := entry[e].settle - 1;
      end;
    elsif entry[e].state = BOUND then
      if !(exists i: slot_t do
             i < queue_count & queue[i].bound & queue[i].bind = e
           endexists) then
        free_entry(e);
      end;
    end;
  end;

  -- refill line complete in the line buffer
  if refill_arrives > 0 then
    line_buffer.valid := true;
    line_buffer.entry := refill_arrives - 1;
  end;

  -- sweep waits for the miss entries that hold way 1
  if sweep = SWEEP_WAIT & !way_reserved(1) then
    sweep := SWEEP_READY;
  end;

  -- victim engine picks its next job
  if engine.state = ENGINE_IDLE & sweep = SWEEP_READY then
    if FIX_VICTIM_HALT_VALID & !halt[1].valid then
      lookup_way1 := false;
      sweep := SWEEP_IDLE;
    else
      sweep := SWEEP_RUN;
      start_job(true, 0, 1);
    end;
  elsif engine.state = ENGINE_IDLE then
    found := false;
    for e: entry_t do
      if !found & entry[e].state = NEED_VICTIM then
        pick_ok := false;
        empty_way := exists v: way_t do
          allocate_enabled(v) & !way_reserved(v) & !halt[v].valid
          & !(dirty_queue.valid & dirty_queue.way = v)
        endexists;
        for v: way_t do
          if allocate_enabled(v) & !way_reserved(v)
             & !(dirty_queue.valid & dirty_queue.way = v)
             & (halt[v].valid -> !empty_way)
             & (!pick_ok | v = victim_pick) then
            pick_ok := true;
            pick_way := v;
          end;
        end;
        if pick_ok then
          found := true;
          entry[e].state := VICTIM_HELD;
          entry[e].way := pick_way;
          entry[e].refill := memory[entry[e].line];
          start_job(false, e, pick_way);
        end;
      end;
    end;
  end;

  -- slot for the next cycle: refill, victim engine, forced dirty-bit write
  next_slot := NO_SLOT;
  undefine next_refill;
  if line_buffer.valid & entry[line_buffer.entry].state = VICTIM_DONE then
    next_slot := REFILL_SLOT;
    next_refill := line_buffer.entry;
    entry[line_buffer.entry].state := FILLING;
    for i: slot_t do
      if i < queue_count & queue[i].state = PARK & queue[i].bind = line_buffer.entry then
        queue[i].state := WAIT;
      end;
    end;
  elsif engine.state = SLOT1_REQUEST then
    next_slot := ENGINE_SLOT;
    engine.state := SLOT1;
  elsif engine.state = SLOT3_REQUEST then
    next_slot := ENGINE_SLOT;
    engine.state := SLOT3;
  elsif engine.state = FLUSH & flush_pending() & !flush_drained then
    next_slot := BUBBLE_SLOT;
  elsif dirty_queue.valid & dirty_queue.waited & !engine_holds_way(dirty_queue.way) then
    next_slot := DIRTY_SLOT;
  end;

  -- pipeline advances
  if !replay then
    w := t;
    t := next_t;
    m := next_m;
  end;
  for p: pipe_t do
    clear_stage(a[p]);
  end;

  -- port request joins the queue tail
  if request > 0 then
    queue[queue_count].op := op;
    queue[queue_count].line := l;
    queue[queue_count].quarter := q;
    if op = STORE then
      queue[queue_count].value := value;
      latest[l][q] := value;
    else
      queue[queue_count].value := latest[l][q];
    end;
    queue[queue_count].state := WAIT;
    queue[queue_count].bound := false;
    queue_count := queue_count + 1;
    requests_left := requests_left - 1;
  end;

  -- issue of the two oldest waiting accesses
  if replay_next then
    for i: slot_t do
      if i < queue_count & queue[i].state = FLIGHT then
        queue[i].state := WAIT;
      end;
    end;
    for p: pipe_t do
      clear_stage(m[p]);
      clear_stage(t[p]);
      clear_stage(w[p]);
    end;
  elsif !replay & next_slot = NO_SLOT then
    free_places := BUFFER_ENTRIES - buffer_used();
    first := oldest_wait(0);
    if issue_pick > 0 & issue_pick < queue_count then
      if queue[issue_pick].state = WAIT then
        first := issue_pick;
      end;
    end;
    if first < QUEUE_SIZE then
      if queue[first].op = STORE & stores_in_flight() >= free_places then
        first := QUEUE_SIZE;
      end;
    end;
    if first < QUEUE_SIZE then
      a[0].valid := true;
      a[0].slot := first;
      queue[first].state := FLIGHT;
      second := oldest_wait(0);
      if second < QUEUE_SIZE then
        if queue[second].quarter = queue[first].quarter
           | (queue[second].op = STORE & stores_in_flight() >= free_places) then
          second := QUEUE_SIZE;
        end;
      end;
      if second < QUEUE_SIZE then
        a[1].valid := true;
        a[1].slot := second;
        queue[second].state := FLIGHT;
      end;
    end;
  end;

  replay := replay_next;
  slot := next_slot;
  if next_slot = REFILL_SLOT then
    refill_entry := next_refill;
  else
    undefine refill_entry;
  end;
end;
end;

invariant "one copy of a line"
  finished | forall x: way_t do forall y: way_t do
    (x != y & halt[x].valid & halt[y].valid) -> halt[x].line != halt[y].line
  endforall endforall;

invariant "one miss entry for a line"
  finished | forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].state != ENTRY_FREE & entry[f].state != ENTRY_FREE)
      -> entry[e].line != entry[f].line
  endforall endforall;

invariant "one store-buffer entry for a quarter"
  finished | forall b: buffer_t do forall c: buffer_t do
    (b != c & buffer_visible(b) & buffer_visible(c))
      -> !(buffer[b].line = buffer[c].line & buffer[b].quarter = buffer[c].quarter)
  endforall endforall;

-- the idle cache at the end of the program alternates between two states,
-- so that the stuttering check reports only a real deadlock
rule "program finished"
  !finished & requests_left = 0 & quiet()
==>
begin
  finished := true;
  idle_phase := false;
  undefine queue;
  undefine halt;
  undefine tag;
  undefine data;
  undefine memory;
  undefine latest;
  undefine lookup_way1;
  undefine allocate_way1;
  undefine register_way1;
  undefine reset_left;
  undefine mask_change_left;
end;

rule "idle after the program"
  finished
==>
begin
  idle_phase := !idle_phase;
end;
