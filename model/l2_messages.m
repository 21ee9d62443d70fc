const
  LINES: 4;
  WAYS: 2;
  ENTRIES: 2;
  BEATS: 2;
  COMMAND_DEPTH: 3;
  WRITE_BACK_LINES: 1;
  WRITE_DATA_DEPTH: 1;
  REFILL_DEPTH: 1;

  -- rule switches, true is the specified rule
  FIX_VICTIM_READ_HOLD: true;
  FIX_VICTIM_HALT_VALID: true;
  FIX_EARLY_WRITE_DATA: true;
  FIX_DATA_AFTER_COMMAND: true;

  -- a faulty l2 that returns the beats of a line in reverse order
  L2_REVERSED_BEATS: false;

type
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  value_t: 0..1;
  line_data_t: value_t;
  command_index_t: 0..COMMAND_DEPTH-1;
  command_count_t: 0..COMMAND_DEPTH;
  write_data_index_t: 0..WRITE_DATA_DEPTH-1;
  write_data_count_t: 0..WRITE_DATA_DEPTH;
  refill_index_t: 0..REFILL_DEPTH-1;
  refill_count_t: 0..REFILL_DEPTH;
  write_back_index_t: 0..WRITE_BACK_LINES-1;
  write_back_count_t: 0..WRITE_BACK_LINES;

  victim_state_t: enum { VICTIM_WAIT, VICTIM_DONE };

  way_state_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    data: line_data_t;
  end;

  entry_state_t: record
    active: boolean;
    line: line_t;
    way: way_t;
    victim: victim_state_t;
    victim_line: line_t;
    victim_valid: boolean;
    read_sent: boolean;
  end;

  write_back_t: record
    line: line_t;
    data: line_data_t;
    command_sent: boolean;
    beats_sent: beat_count_t;
  end;

  command_t: record
    write: boolean;
    line: line_t;
    id: entry_t;
    data: line_data_t;
    beats: beat_count_t;
  end;

  refill_beat_t: record
    id: entry_t;
    beat: beat_t;
    value: value_t;
  end;

  line_buffer_t: record
    valid: boolean;
    id: entry_t;
    beats: beat_count_t;
    data: line_data_t;
  end;

var
  way: array[way_t] of way_state_t;
  entry: array[entry_t] of entry_state_t;
  write_back: array[write_back_index_t] of write_back_t;
  write_back_count: write_back_count_t;
  line_buffer: line_buffer_t;

  command: array[command_index_t] of command_t;
  command_count: command_count_t;
  write_data: array[write_data_index_t] of value_t;
  write_data_count: write_data_count_t;
  refill: array[refill_index_t] of refill_beat_t;
  refill_count: refill_count_t;
  l2_read_beat: beat_count_t;

  memory: array[line_t] of line_data_t;
  latest: array[line_t] of line_data_t;

function holds_line(l: line_t): boolean;
begin
  return exists w: way_t do way[w].valid & way[w].line = l endexists;
end;

function entry_for(l: line_t): boolean;
begin
  return exists e: entry_t do entry[e].active & entry[e].line = l endexists;
end;

function way_reserved(w: way_t): boolean;
begin
  return exists e: entry_t do entry[e].active & entry[e].way = w endexists;
end;

function read_must_wait(l: line_t): boolean;
begin
  if exists i: write_back_index_t do
       i < write_back_count & !write_back[i].command_sent & write_back[i].line = l
     endexists then
    return true;
  end;
  if FIX_VICTIM_READ_HOLD then
    return exists e: entry_t do
      entry[e].active & entry[e].victim = VICTIM_WAIT & entry[e].victim_line = l
    endexists;
  end;
  return false;
end;

procedure clear_way_contents(w: way_t);
begin
  undefine way[w].line;
  undefine way[w].data;
  way[w].dirty := false;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].active := false;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].victim;
  undefine entry[e].victim_line;
  undefine entry[e].victim_valid;
  undefine entry[e].read_sent;
end;

procedure clear_write_back();
begin
  undefine write_back;
  write_back_count := 0;
end;

function write_back_unsent(): write_back_count_t;
var first: write_back_count_t;
begin
  first := write_back_count;
  for i: write_back_index_t do
    if i < write_back_count & first = write_back_count & !write_back[i].command_sent then
      first := i;
    end;
  end;
  return first;
end;

procedure clear_line_buffer();
begin
  line_buffer.valid := false;
  undefine line_buffer.id;
  undefine line_buffer.beats;
  undefine line_buffer.data;
end;

procedure clear_channels();
begin
  undefine command;
  command_count := 0;
  undefine write_data;
  write_data_count := 0;
  undefine refill;
  refill_count := 0;
  l2_read_beat := 0;
end;

procedure pop_command();
begin
  for i: command_index_t do
    if i < command_count - 1 then
      command[i] := command[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine command[command_count];
end;

startstate "empty cache"
begin
  for w: way_t do
    way[w].valid := false;
    clear_way_contents(w);
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  clear_write_back();
  clear_line_buffer();
  clear_channels();
  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
  end;
end;

-- core stores that hit

ruleset w: way_t; v: value_t do
  rule "store hit"
    way[w].valid & way[w].data != v
  ==>
  begin
    way[w].data := v;
    way[w].dirty := true;
    latest[way[w].line] := v;
  end;
end;

-- miss allocation and victim sequence

ruleset l: line_t; e: entry_t; w: way_t do
  rule "miss takes an entry"
    !holds_line(l) & !entry_for(l) & !entry[e].active & !way_reserved(w)
  ==>
  begin
    entry[e].active := true;
    entry[e].line := l;
    entry[e].way := w;
    entry[e].read_sent := false;
    entry[e].victim_valid := way[w].valid;
    if way[w].valid | (way[w].dirty & !FIX_VICTIM_HALT_VALID) then
      entry[e].victim := VICTIM_WAIT;
      entry[e].victim_line := way[w].line;
    else
      entry[e].victim := VICTIM_DONE;
      clear_way_contents(w);
    end;
    way[w].valid := false;
  end;
end;

-- the wait stands for earlier lookups leaving W and the victim's
-- store-buffer drains
ruleset e: entry_t do
  rule "victim resolved"
    entry[e].active & entry[e].victim = VICTIM_WAIT
    & (write_back_count < WRITE_BACK_LINES | !(way[entry[e].way].dirty))
  ==>
  var dirty: boolean;
  begin
    alias w: entry[e].way do
      dirty := way[w].dirty;
      if FIX_VICTIM_HALT_VALID & !entry[e].victim_valid then
        dirty := false;
      end;
      if dirty then
        write_back[write_back_count].line := way[w].line;
        write_back[write_back_count].data := way[w].data;
        write_back[write_back_count].command_sent := false;
        write_back[write_back_count].beats_sent := 0;
        write_back_count := write_back_count + 1;
      end;
      entry[e].victim := VICTIM_DONE;
      undefine entry[e].victim_line;
      clear_way_contents(w);
    end;
  end;
end;

-- l1 to l2 commands and write data

ruleset e: entry_t do
  rule "send read command"
    entry[e].active & !entry[e].read_sent & command_count < COMMAND_DEPTH
    & !read_must_wait(entry[e].line)
  ==>
  begin
    command[command_count].write := false;
    command[command_count].line := entry[e].line;
    command[command_count].id := e;
    command_count := command_count + 1;
    entry[e].read_sent := true;
  end;
end;

rule "send write command"
  write_back_unsent() < write_back_count & command_count < COMMAND_DEPTH
==>
var i: write_back_index_t;
begin
  i := write_back_unsent();
  command[command_count].write := true;
  command[command_count].line := write_back[i].line;
  command[command_count].beats := 0;
  command_count := command_count + 1;
  write_back[i].command_sent := true;
end;

-- beats leave from the oldest line, whose command went first
rule "send write data beat"
  write_back_count > 0 & (write_back[0].command_sent | !FIX_DATA_AFTER_COMMAND)
  & write_data_count < WRITE_DATA_DEPTH
==>
begin
  write_data[write_data_count] := write_back[0].data;
  write_data_count := write_data_count + 1;
  if write_back[0].beats_sent = BEATS - 1 then
    for i: write_back_index_t do
      if i < write_back_count - 1 then
        write_back[i] := write_back[i + 1];
      end;
    end;
    write_back_count := write_back_count - 1;
    undefine write_back[write_back_count];
  else
    write_back[0].beats_sent := write_back[0].beats_sent + 1;
  end;
end;

-- l2 side, commands processed in order

rule "l2 takes write data"
  write_data_count > 0
  & (FIX_EARLY_WRITE_DATA | (command_count > 0 & command[0].write))
==>
var found: boolean;
begin
  found := false;
  for i: command_index_t do
    if !found & i < command_count then
      if command[i].write & command[i].beats < BEATS then
        command[i].data := write_data[0];
        command[i].beats := command[i].beats + 1;
        found := true;
      end;
    end;
  end;
  if !found then
    error "write data beat with no write command waiting for it";
  end;
  for i: write_data_index_t do
    if i < write_data_count - 1 then
      write_data[i] := write_data[i + 1];
    end;
  end;
  write_data_count := write_data_count - 1;
  undefine write_data[write_data_count];
end;

rule "l2 completes write"
  command_count > 0 & command[0].write & command[0].beats = BEATS
==>
begin
  memory[command[0].line] := command[0].data;
  pop_command();
end;

rule "l2 sends refill beat"
  command_count > 0 & !command[0].write & refill_count < REFILL_DEPTH
==>
begin
  refill[refill_count].id := command[0].id;
  if L2_REVERSED_BEATS then
    refill[refill_count].beat := BEATS - 1 - l2_read_beat;
  else
    refill[refill_count].beat := l2_read_beat;
  end;
  refill[refill_count].value := memory[command[0].line];
  refill_count := refill_count + 1;
  if l2_read_beat = BEATS - 1 then
    l2_read_beat := 0;
    pop_command();
  else
    l2_read_beat := l2_read_beat + 1;
  end;
end;

-- refill beats into the line buffer

rule "take refill beat"
  refill_count > 0 & !(line_buffer.valid & line_buffer.beats = BEATS)
==>
begin
  alias beat: refill[0] do
    if !entry[beat.id].active | !entry[beat.id].read_sent then
      error "refill beat for an entry with no read outstanding";
    end;
    if line_buffer.valid then
      if line_buffer.id != beat.id then
        error "refill beats of two lines interleaved";
      end;
    else
      line_buffer.valid := true;
      line_buffer.id := beat.id;
      line_buffer.beats := 0;
    end;
    if beat.beat != line_buffer.beats then
      error "refill beat out of order";
    end;
    if beat.beat = 0 then
      line_buffer.data := beat.value;
    elsif beat.value != line_buffer.data then
      error "refill beats of one line disagree";
    end;
    line_buffer.beats := line_buffer.beats + 1;
  end;
  for i: refill_index_t do
    if i < refill_count - 1 then
      refill[i] := refill[i + 1];
    end;
  end;
  refill_count := refill_count - 1;
  undefine refill[refill_count];
end;

-- fill waits for the victim to leave the way
rule "fill line"
  line_buffer.valid & line_buffer.beats = BEATS
  & entry[line_buffer.id].victim = VICTIM_DONE
==>
begin
  alias e: entry[line_buffer.id] do
    if line_buffer.data != latest[e.line] then
      error "refill returned stale data";
    end;
    way[e.way].valid := true;
    way[e.way].line := e.line;
    way[e.way].dirty := false;
    way[e.way].data := line_buffer.data;
    clear_entry(line_buffer.id);
  end;
  clear_line_buffer();
end;

-- rst_n alone clears the valid bits and keeps the macro contents and the
-- l2 memory. It fires only when no transfer is open, so that a reset can
-- never stand in for the progress that the deadlock check asks for.
rule "clock domain reset"
  command_count = 0 & write_data_count = 0 & refill_count = 0
  & write_back_count = 0 & !line_buffer.valid
  & forall e: entry_t do !entry[e].active endforall
  & exists w: way_t do way[w].valid endexists
==>
begin
  for w: way_t do
    way[w].valid := false;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  clear_write_back();
  clear_line_buffer();
  clear_channels();
  latest := memory;
end;

invariant "valid way holds the latest data"
  forall w: way_t do
    way[w].valid -> way[w].data = latest[way[w].line]
  endforall;

invariant "one copy of a line"
  forall w: way_t do forall x: way_t do
    (w != x & way[w].valid & way[x].valid) -> way[w].line != way[x].line
  endforall endforall;

invariant "one entry for a line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].active & entry[f].active) -> entry[e].line != entry[f].line
  endforall endforall;

invariant "valid line is not also being written back"
  forall w: way_t do
    way[w].valid ->
      !(exists i: write_back_index_t do
          i < write_back_count & write_back[i].line = way[w].line
        endexists)
      & !(exists e: entry_t do
            entry[e].active & entry[e].victim = VICTIM_WAIT
            & entry[e].victim_line = way[w].line
          endexists)
  endforall;

liveness "channels drain and entries are released"
  command_count = 0 & write_data_count = 0 & refill_count = 0
  & write_back_count = 0 & !line_buffer.valid
  & forall e: entry_t do !entry[e].active endforall;
