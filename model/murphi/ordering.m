-- Ordering of quads, tile commands, loads and stores at the top level

const
  PORTS: 2;
  SLOTS: 2;
  RANGES: 2;
  SAMPLES: 2;
  QUADS: 2;
  COMMANDS: 2;
  EVENTS: QUADS + COMMANDS;
  INGRESS_DEPTH: 2;
  PIPE_DEPTH: 2;
  BUFFER: 1;
  WRITES_AHEAD: 2;
  MEMORY_QUEUE: SAMPLES * COMMANDS;

  -- Memory ordering. The values set here are the design, and every other
  -- value gives one of the counterexamples or checks in the model checking
  -- document.
  LOAD_WAIT: 1;           -- a load's first read waits for 0 nothing, 1 earlier stores, 2 all open stores
  LOAD_AFTER_TAKEN: 1;    -- 1 sends a load's reads only once its slice has taken the load
  STORE_WAIT: 1;          -- 1 holds a store until the last read data of every earlier load
  STORE_WAIT_AT_SLICE: 1; -- 1 applies that wait before the slice starts, 0 at the first write
  WRITE_WAIT: 1;          -- a store's first write waits for 0 nothing, 1 the last response of every
                          -- earlier overlapping store, 2 of every earlier store, 3 only the last
                          -- write address of every earlier overlapping store
  WRITE_IDS: 1;           -- 1 one write ID, so memory applies writes in issue order, 2 an ID a slot
  STORE_REGIONS: 1;       -- 1 gives the store buffer a region a slot, 0 makes it one shared queue
  LOAD_REGIONS: 1;        -- the same for the load buffer, whose region also bounds a slot's reads

  -- 1 keeps a command at the port until its slice takes it, and holds a
  -- slot's next command until that slot's store has completed
  SINGLE_COMMAND: 0;

type
  port_t: scalarset(PORTS);
  slot_t: scalarset(SLOTS);
  range_t: scalarset(RANGES);
  sample_t: 0..SAMPLES-1;
  event_t: 0..EVENTS-1;
  event_count_t: 0..EVENTS;
  beat_count_t: 0..SAMPLES;

  kind_t: enum { QUAD, CLEAR_TILE, LOAD, STORE_RAW, STORE_RESOLVE, SET_STENCIL };
  phase_t: enum { UPSTREAM, PENDING, IN_SLICE, WRITING, DONE };
  place_t: enum { SAMPLE_0, SAMPLE_1, STENCIL, BEAT_0, BEAT_1 };
  access_t: enum { NONE, READS, WRITES };

  -- One quad or command. Events are numbered in the order the block
  -- accepted them, and a quad accepted in the cycle of a command is
  -- numbered first. A beat place is a memory word of the event's own
  -- range. The done flags record which accesses have happened. For a
  -- store, requests counts write addresses and sent the beats on W.
  event_r: record
    kind: kind_t;
    slot: slot_t;
    port: port_t;
    sample: sample_t;
    range: range_t;
    phase: phase_t;
    requests: beat_count_t;
    sent: beat_count_t;
    responses: beat_count_t;
    done: array [place_t] of boolean;
  end;

  ingress_entry_r: record
    event: event_t;
    wait: 0..COMMANDS;
  end;

  ingress_r: record
    count: 0..INGRESS_DEPTH;
    entry: array [0..INGRESS_DEPTH-1] of ingress_entry_r;
  end;

  slice_r: record
    pipe_count: 0..PIPE_DEPTH;
    pipe: array [0..PIPE_DEPTH-1] of event_t;
    command: event_t;
    step: beat_count_t;
  end;

  beat_r: record
    event: event_t;
    beat: sample_t;
  end;

  buffer_r: record
    count: 0..BUFFER;
    entry: array [0..BUFFER-1] of beat_r;
  end;

  burst_r: record
    event: event_t;
    beat: sample_t;
    data: boolean;
  end;

  write_queue_r: record
    count: 0..MEMORY_QUEUE;
    entry: array [0..MEMORY_QUEUE-1] of burst_r;
  end;

  read_queue_r: record
    count: 0..MEMORY_QUEUE;
    entry: array [0..MEMORY_QUEUE-1] of beat_r;
  end;

var
  ev: array [event_t] of event_r;
  next_event: event_count_t;
  quads_sent: 0..QUADS;
  commands_sent: 0..COMMANDS;
  ingress: array [port_t] of ingress_r;
  slice: array [slot_t] of slice_r;
  store_region: array [slot_t] of buffer_r;
  load_region: array [slot_t] of buffer_r;
  store_shared: buffer_r;
  load_shared: buffer_r;
  writes: write_queue_r;
  reads: read_queue_r;

-- Places and accesses

function sample_place(x: sample_t): place_t;
begin
  if x = 0 then return SAMPLE_0; endif;
  return SAMPLE_1;
end;

function beat_place(x: sample_t): place_t;
begin
  if x = 0 then return BEAT_0; endif;
  return BEAT_1;
end;

function is_store(e: event_t): boolean;
begin
  return ev[e].kind = STORE_RAW | ev[e].kind = STORE_RESOLVE;
end;

function uses_memory(k: kind_t): boolean;
begin
  return k = LOAD | k = STORE_RAW | k = STORE_RESOLVE;
end;

function beats(e: event_t): beat_count_t;
begin
  if ev[e].kind = STORE_RESOLVE then return 1; endif;
  return SAMPLES;
end;

function access(e: event_t; p: place_t): access_t;
var tile: boolean; memory: boolean;
begin
  tile := p = SAMPLE_0 | p = SAMPLE_1;
  memory := p = BEAT_0 | p = BEAT_1;
  switch ev[e].kind
  case QUAD:
    if p = sample_place(ev[e].sample) then return WRITES; endif;
    if p = STENCIL then return READS; endif;
  case CLEAR_TILE:
    if tile then return WRITES; endif;
  case LOAD:
    if tile then return WRITES; endif;
    if memory then return READS; endif;
  case STORE_RAW:
    if tile then return READS; endif;
    if memory then return WRITES; endif;
  case STORE_RESOLVE:
    if tile then return READS; endif;
    if p = BEAT_0 then return WRITES; endif;
  case SET_STENCIL:
    if p = STENCIL then return WRITES; endif;
  endswitch;
  return NONE;
end;

-- The specification's order: a must reach p before b does. Tile and
-- stencil state belong to one slot, a memory word to one range of all
-- slots. Quads of different ports on one sample have a free order.
function must_precede(a: event_t; b: event_t; p: place_t): boolean;
begin
  if a >= b then return false; endif;
  if access(a, p) = NONE | access(b, p) = NONE then return false; endif;
  if access(a, p) = READS & access(b, p) = READS then return false; endif;
  if p = BEAT_0 | p = BEAT_1 then
    if ev[a].range != ev[b].range then return false; endif;
  elsif ev[a].slot != ev[b].slot then
    return false;
  endif;
  if ev[a].kind = QUAD & ev[b].kind = QUAD & ev[a].port != ev[b].port then return false; endif;
  return true;
end;

-- Access by e to p, checked against every earlier event that must
-- come first
procedure perform(e: event_t; p: place_t);
begin
  assert access(e, p) != NONE "access to a place the request does not touch";
  assert !ev[e].done[p] "place accessed twice by one request";
  for f: event_t do
    if f < next_event & must_precede(f, e, p) & !ev[f].done[p] then
      assert p != SAMPLE_0 & p != SAMPLE_1 "tile accessed ahead of an earlier quad or command";
      assert p != STENCIL "stencil state accessed out of order";
      assert !(access(e, p) = READS & access(f, p) = WRITES) "load read stale data";
      assert !(access(e, p) = WRITES & access(f, p) = READS) "store overwrote data that an earlier load had not read";
      assert false "stores to one word landed out of order";
    endif;
  endfor;
  ev[e].done[p] := true;
end;

-- Load and store buffers

procedure push(var b: buffer_r; e: event_t; x: sample_t);
begin
  b.entry[b.count].event := e;
  b.entry[b.count].beat := x;
  b.count := b.count + 1;
end;

procedure pop(var b: buffer_r);
begin
  for i: 0..BUFFER-1 do
    if i + 1 < b.count then
      b.entry[i] := b.entry[i + 1];
    endif;
  endfor;
  b.count := b.count - 1;
  undefine b.entry[b.count];
end;

function store_room(s: slot_t): boolean;
begin
  if STORE_REGIONS = 1 then return store_region[s].count < BUFFER; endif;
  return store_shared.count < BUFFER;
end;

-- Command unit

function commands_pending(s: slot_t): 0..COMMANDS;
var n: 0..COMMANDS;
begin
  n := 0;
  for f: event_t do
    if f < next_event & ev[f].kind != QUAD & ev[f].phase = PENDING & ev[f].slot = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function oldest_of_slot(e: event_t): boolean;
begin
  for f: event_t do
    if f < e & ev[f].kind != QUAD & ev[f].slot = ev[e].slot then
      if ev[f].phase = PENDING | (SINGLE_COMMAND = 1 & ev[f].phase != DONE) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function command_ready(): boolean;
begin
  if SINGLE_COMMAND = 0 then return true; endif;
  for f: event_t do
    if f < next_event & ev[f].kind != QUAD & ev[f].phase = PENDING then return false; endif;
  endfor;
  return true;
end;

-- A quad that waits for no command is older than every pending command
-- of its slot.
function quads_ahead(s: slot_t): boolean;
begin
  for p: port_t do
    for i: 0..INGRESS_DEPTH-1 do
      if i < ingress[p].count then
        if ev[ingress[p].entry[i].event].slot = s & ingress[p].entry[i].wait = 0 then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Every earlier load has had its last read data
function loads_back(e: event_t): boolean;
begin
  for f: event_t do
    if f < e & ev[f].kind = LOAD & ev[f].responses < SAMPLES then return false; endif;
  endfor;
  return true;
end;

function store_released(e: event_t): boolean;
begin
  return !is_store(e) | STORE_WAIT = 0 | STORE_WAIT_AT_SLICE = 0 | loads_back(e);
end;

-- AXI master

function read_allowed(e: event_t): boolean;
begin
  if LOAD_AFTER_TAKEN = 1 & ev[e].phase != IN_SLICE then return false; endif;
  if ev[e].requests > 0 then return true; endif;
  for f: event_t do
    if f < e & ev[f].kind = LOAD & ev[f].requests < SAMPLES then return false; endif;
  endfor;
  for f: event_t do
    if f < next_event & is_store(f) & ev[f].phase != DONE then
      if LOAD_WAIT = 2 | (LOAD_WAIT = 1 & f < e) then return false; endif;
    endif;
  endfor;
  return true;
end;

-- A slot's region has room for every beat that its reads in flight will
-- return.
function read_credit(s: slot_t): boolean;
var n: 0..MEMORY_QUEUE + BUFFER;
begin
  if LOAD_REGIONS = 0 then return true; endif;
  n := load_region[s].count;
  for j: 0..MEMORY_QUEUE-1 do
    if j < reads.count then
      if ev[reads.entry[j].event].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n < BUFFER;
end;

-- A slot's stores issue their write addresses in command order, so its
-- region returns their data in the order W needs them.
function write_allowed(e: event_t): boolean;
begin
  if ev[e].requests - ev[e].sent >= WRITES_AHEAD then return false; endif;
  if ev[e].requests > 0 then return true; endif;
  if STORE_WAIT = 1 & STORE_WAIT_AT_SLICE = 0 & !loads_back(e) then return false; endif;
  for f: event_t do
    if f < e & is_store(f) then
      if ev[f].slot = ev[e].slot & ev[f].requests < beats(f) then return false; endif;
      if ev[f].range = ev[e].range & ev[f].phase != DONE & WRITE_WAIT = 1 then return false; endif;
      if ev[f].phase != DONE & WRITE_WAIT = 2 then return false; endif;
      if ev[f].range = ev[e].range & ev[f].requests < beats(f) & WRITE_WAIT = 3 then return false; endif;
    endif;
  endfor;
  return true;
end;

-- The oldest write burst still without data, whose data W sends next
function w_burst(): 0..MEMORY_QUEUE;
begin
  for j: 0..MEMORY_QUEUE-1 do
    if j < writes.count then
      if !writes.entry[j].data then return j; endif;
    endif;
  endfor;
  return MEMORY_QUEUE;
end;

function w_data_ready(): boolean;
var s: slot_t;
begin
  if w_burst() = MEMORY_QUEUE then return false; endif;
  s := ev[writes.entry[w_burst()].event].slot;
  if STORE_REGIONS = 1 then return store_region[s].count > 0; endif;
  return store_shared.count > 0 & ev[store_shared.entry[0].event].slot = s;
end;

-- Memory

function first_write(i: 0..MEMORY_QUEUE-1): boolean;
begin
  if WRITE_IDS = 1 then return i = 0; endif;
  for j: 0..MEMORY_QUEUE-1 do
    if j < i then
      if ev[writes.entry[j].event].slot = ev[writes.entry[i].event].slot then return false; endif;
    endif;
  endfor;
  return true;
end;

function first_read(i: 0..MEMORY_QUEUE-1): boolean;
begin
  for j: 0..MEMORY_QUEUE-1 do
    if j < i then
      if ev[reads.entry[j].event].slot = ev[reads.entry[i].event].slot then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure remove_write(i: 0..MEMORY_QUEUE-1);
begin
  for j: 0..MEMORY_QUEUE-2 do
    if j >= i & j + 1 < writes.count then
      writes.entry[j] := writes.entry[j + 1];
    endif;
  endfor;
  writes.count := writes.count - 1;
  undefine writes.entry[writes.count];
end;

procedure remove_read(i: 0..MEMORY_QUEUE-1);
begin
  for j: 0..MEMORY_QUEUE-2 do
    if j >= i & j + 1 < reads.count then
      reads.entry[j] := reads.entry[j + 1];
    endif;
  endfor;
  reads.count := reads.count - 1;
  undefine reads.entry[reads.count];
end;

function writing(r: range_t; p: place_t): 0..MEMORY_QUEUE;
var n: 0..MEMORY_QUEUE;
begin
  n := 0;
  for j: 0..MEMORY_QUEUE-1 do
    if j < writes.count then
      if ev[writes.entry[j].event].range = r & beat_place(writes.entry[j].beat) = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function reading(r: range_t; p: place_t): boolean;
begin
  for j: 0..MEMORY_QUEUE-1 do
    if j < reads.count then
      if ev[reads.entry[j].event].range = r & beat_place(reads.entry[j].beat) = p then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Slices

function quad_ready(s: slot_t): boolean;
begin
  return isundefined(slice[s].command) & slice[s].pipe_count < PIPE_DEPTH;
end;

function running(s: slot_t; k: kind_t): boolean;
begin
  if isundefined(slice[s].command) then return false; endif;
  return ev[slice[s].command].kind = k & slice[s].pipe_count = 0;
end;

procedure finish(s: slot_t; p: phase_t);
begin
  ev[slice[s].command].phase := p;
  undefine slice[s].command;
  undefine slice[s].step;
end;

procedure send_store_beat(s: slot_t; x: sample_t);
begin
  if STORE_REGIONS = 1 then
    push(store_region[s], slice[s].command, x);
  else
    push(store_shared, slice[s].command, x);
  endif;
end;

procedure take_load_beat(s: slot_t; b: beat_r);
begin
  assert b.event = slice[s].command & b.beat = slice[s].step "slice took data of another load";
  perform(slice[s].command, sample_place(slice[s].step));
  slice[s].step := slice[s].step + 1;
  if slice[s].step = SAMPLES then
    finish(s, DONE);
  endif;
end;

function all_done(): boolean;
begin
  for f: event_t do
    if f < next_event & ev[f].phase != DONE then return false; endif;
  endfor;
  return true;
end;

startstate "reset"
begin
  undefine ev;
  next_event := 0;
  quads_sent := 0;
  commands_sent := 0;
  for p: port_t do
    ingress[p].count := 0;
    undefine ingress[p].entry;
  endfor;
  for s: slot_t do
    slice[s].pipe_count := 0;
    undefine slice[s].pipe;
    undefine slice[s].command;
    undefine slice[s].step;
    store_region[s].count := 0;
    undefine store_region[s].entry;
    load_region[s].count := 0;
    undefine load_region[s].entry;
  endfor;
  store_shared.count := 0;
  undefine store_shared.entry;
  load_shared.count := 0;
  undefine load_shared.entry;
  writes.count := 0;
  undefine writes.entry;
  reads.count := 0;
  undefine reads.entry;
end;

-- Quad ports

ruleset p: port_t; s: slot_t; x: sample_t do
  rule "core sends a quad"
    quads_sent < QUADS & ingress[p].count < INGRESS_DEPTH
  ==>
  var e: event_t;
  begin
    e := next_event;
    ev[e].kind := QUAD;
    ev[e].slot := s;
    ev[e].port := p;
    ev[e].sample := x;
    ev[e].phase := UPSTREAM;
    for q: place_t do
      ev[e].done[q] := false;
    endfor;
    ingress[p].entry[ingress[p].count].event := e;
    ingress[p].entry[ingress[p].count].wait := commands_pending(s);
    ingress[p].count := ingress[p].count + 1;
    next_event := next_event + 1;
    quads_sent := quads_sent + 1;
  end;
end;

-- Command port

procedure accept_command(s: slot_t; k: kind_t);
var e: event_t;
begin
  e := next_event;
  ev[e].kind := k;
  ev[e].slot := s;
  ev[e].phase := PENDING;
  if uses_memory(k) then
    ev[e].requests := 0;
    ev[e].responses := 0;
    if k != LOAD then
      ev[e].sent := 0;
    endif;
  endif;
  for q: place_t do
    ev[e].done[q] := false;
  endfor;
  next_event := next_event + 1;
  commands_sent := commands_sent + 1;
end;

ruleset s: slot_t; k: kind_t do
  rule "host sends a tile command"
    k != QUAD & !uses_memory(k) & commands_sent < COMMANDS & command_ready()
  ==>
  begin
    accept_command(s, k);
  end;
end;

ruleset s: slot_t; k: kind_t; r: range_t do
  rule "host sends a load or store"
    uses_memory(k) & commands_sent < COMMANDS & command_ready()
  ==>
  begin
    ev[next_event].range := r;
    accept_command(s, k);
  end;
end;

-- Distributor

ruleset p: port_t do
  rule "distributor passes a quad to its slice"
    ingress[p].count > 0
    & ingress[p].entry[0].wait = 0
    & quad_ready(ev[ingress[p].entry[0].event].slot)
  ==>
  var e: event_t; s: slot_t;
  begin
    e := ingress[p].entry[0].event;
    s := ev[e].slot;
    slice[s].pipe[slice[s].pipe_count] := e;
    slice[s].pipe_count := slice[s].pipe_count + 1;
    ev[e].phase := IN_SLICE;
    for i: 0..INGRESS_DEPTH-2 do
      if i + 1 < ingress[p].count then
        ingress[p].entry[i] := ingress[p].entry[i + 1];
      endif;
    endfor;
    ingress[p].count := ingress[p].count - 1;
    undefine ingress[p].entry[ingress[p].count];
  end;
end;

-- Command unit to slice

ruleset e: event_t do
  rule "command unit passes a command to its slice"
    e < next_event
    & ev[e].kind != QUAD
    & ev[e].phase = PENDING
    & oldest_of_slot(e)
    & !quads_ahead(ev[e].slot)
    & isundefined(slice[ev[e].slot].command)
    & store_released(e)
  ==>
  var s: slot_t;
  begin
    s := ev[e].slot;
    slice[s].command := e;
    slice[s].step := 0;
    ev[e].phase := IN_SLICE;
    for p: port_t do
      for i: 0..INGRESS_DEPTH-1 do
        if i < ingress[p].count then
          if ev[ingress[p].entry[i].event].slot = s then
            ingress[p].entry[i].wait := ingress[p].entry[i].wait - 1;
          endif;
        endif;
      endfor;
    endfor;
  end;
end;

-- Slice pipeline and commands

ruleset s: slot_t do
  rule "slice writes its oldest quad"
    slice[s].pipe_count > 0
  ==>
  var e: event_t;
  begin
    e := slice[s].pipe[0];
    perform(e, sample_place(ev[e].sample));
    perform(e, STENCIL);
    ev[e].phase := DONE;
    for i: 0..PIPE_DEPTH-2 do
      if i + 1 < slice[s].pipe_count then
        slice[s].pipe[i] := slice[s].pipe[i + 1];
      endif;
    endfor;
    slice[s].pipe_count := slice[s].pipe_count - 1;
    undefine slice[s].pipe[slice[s].pipe_count];
  end;

  rule "slice clears a row"
    running(s, CLEAR_TILE)
  ==>
  begin
    perform(slice[s].command, sample_place(slice[s].step));
    slice[s].step := slice[s].step + 1;
    if slice[s].step = SAMPLES then
      finish(s, DONE);
    endif;
  end;

  rule "slice sets its stencil state"
    running(s, SET_STENCIL)
  ==>
  begin
    perform(slice[s].command, STENCIL);
    finish(s, DONE);
  end;

  rule "slice sends a raw store beat"
    running(s, STORE_RAW) & store_room(s)
  ==>
  begin
    perform(slice[s].command, sample_place(slice[s].step));
    send_store_beat(s, slice[s].step);
    slice[s].step := slice[s].step + 1;
    if slice[s].step = SAMPLES then
      finish(s, WRITING);
    endif;
  end;

  rule "slice sends a resolved beat"
    running(s, STORE_RESOLVE) & store_room(s)
  ==>
  begin
    perform(slice[s].command, SAMPLE_0);
    perform(slice[s].command, SAMPLE_1);
    send_store_beat(s, 0);
    finish(s, WRITING);
  end;

  -- A loading slice takes the beat at the head of its region, or of the
  -- shared buffer when that beat is of its slot, without a tag check.
  rule "slice takes a load beat from its region"
    LOAD_REGIONS = 1 & running(s, LOAD) & load_region[s].count > 0
  ==>
  begin
    take_load_beat(s, load_region[s].entry[0]);
    pop(load_region[s]);
  end;

  rule "slice takes a load beat from the shared buffer"
    LOAD_REGIONS = 0
    & running(s, LOAD)
    & load_shared.count > 0
    & ev[load_shared.entry[0].event].slot = s
  ==>
  begin
    take_load_beat(s, load_shared.entry[0]);
    pop(load_shared);
  end;
end;

-- AXI master

ruleset e: event_t do
  rule "master sends a read address"
    e < next_event
    & ev[e].kind = LOAD
    & (ev[e].phase = PENDING | ev[e].phase = IN_SLICE)
    & ev[e].requests < SAMPLES
    & read_allowed(e)
    & read_credit(ev[e].slot)
    & reads.count < MEMORY_QUEUE
  ==>
  begin
    reads.entry[reads.count].event := e;
    reads.entry[reads.count].beat := ev[e].requests;
    reads.count := reads.count + 1;
    ev[e].requests := ev[e].requests + 1;
  end;

  rule "master sends a write address"
    e < next_event
    & is_store(e)
    & (ev[e].phase = IN_SLICE | ev[e].phase = WRITING)
    & ev[e].requests < beats(e)
    & write_allowed(e)
    & writes.count < MEMORY_QUEUE
  ==>
  begin
    writes.entry[writes.count].event := e;
    writes.entry[writes.count].beat := ev[e].requests;
    writes.entry[writes.count].data := false;
    writes.count := writes.count + 1;
    ev[e].requests := ev[e].requests + 1;
  end;
end;

-- W sends the data of the write addresses in their order, taking each
-- beat from its slot's region or from the head of the shared buffer.
rule "master sends a write beat"
  w_data_ready()
==>
var i: 0..MEMORY_QUEUE-1; e: event_t; b: beat_r;
begin
  i := w_burst();
  e := writes.entry[i].event;
  if STORE_REGIONS = 1 then
    b := store_region[ev[e].slot].entry[0];
    pop(store_region[ev[e].slot]);
  else
    b := store_shared.entry[0];
    pop(store_shared);
  endif;
  assert b.event = e & b.beat = writes.entry[i].beat "write data of another burst";
  writes.entry[i].data := true;
  ev[e].sent := ev[e].sent + 1;
end;

-- Memory. A write takes effect when its response is sent. Writes of one
-- ID take effect in issue order, and reads of one ID return in issue
-- order, but reads and writes, and requests of different IDs, are served
-- in any order.

ruleset i: 0..MEMORY_QUEUE-1 do
  rule "memory writes a beat and responds"
    i < writes.count & writes.entry[i].data & first_write(i)
  ==>
  var e: event_t;
  begin
    e := writes.entry[i].event;
    perform(e, beat_place(writes.entry[i].beat));
    remove_write(i);
    ev[e].responses := ev[e].responses + 1;
    if ev[e].responses = beats(e) then
      assert ev[e].phase = WRITING "last write response before the slice finished the store";
      ev[e].phase := DONE;
    endif;
  end;

  rule "memory returns a read beat"
    i < reads.count
    & first_read(i)
    & (LOAD_REGIONS = 1 | load_shared.count < BUFFER)
  ==>
  var e: event_t; s: slot_t;
  begin
    e := reads.entry[i].event;
    s := ev[e].slot;
    perform(e, beat_place(reads.entry[i].beat));
    if LOAD_REGIONS = 1 then
      assert load_region[s].count < BUFFER "read data overflow their region";
      push(load_region[s], e, reads.entry[i].beat);
    else
      push(load_shared, e, reads.entry[i].beat);
    endif;
    remove_read(i);
    ev[e].responses := ev[e].responses + 1;
  end;
end;

rule "every request has finished"
  next_event = EVENTS & all_done()
==>
begin
end;

-- Ownership

invariant "a slice runs a command only with its pipeline empty"
  forall s: slot_t do
    (!isundefined(slice[s].step) & slice[s].step > 0) -> slice[s].pipe_count = 0
  end;

invariant "a memory word is read or written, never both at once"
  forall r: range_t do
    forall p: place_t do
      (p = BEAT_0 | p = BEAT_1) -> !(writing(r, p) > 0 & reading(r, p))
    end
  end;

invariant "a memory word has writes of one store in flight"
  forall r: range_t do
    forall p: place_t do
      (p = BEAT_0 | p = BEAT_1) -> writing(r, p) <= 1
    end
  end;

liveness "every request finishes"
  next_event = EVENTS & all_done();
