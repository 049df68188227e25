-- Ordering of quads, tile commands, loads and stores at the top level

const
  PORTS: 2;
  SLOTS: 2;
  SAMPLES: 2;
  QUADS: 2;
  COMMANDS: 2;
  EVENTS: QUADS + COMMANDS;
  INGRESS_DEPTH: 2;
  PIPE_DEPTH: 2;
  STORE_BUFFER: 1;
  LOAD_BUFFER: 1;
  MEMORY_QUEUE: SAMPLES * COMMANDS;

  -- Memory ordering. The values set here are the design, and every other
  -- value gives one of the counterexamples in the model checking document.
  LOAD_WAIT: 1;           -- a load's first read waits for 0 nothing, 1 earlier stores, 2 all open stores
  LOAD_AFTER_TAKEN: 1;    -- 1 issues a load's reads only once its slice has taken the load
  STORE_WAIT: 2;          -- a store waits for 0 nothing, 1 earlier loads, 2 also other slots' stores
  STORE_WAIT_AT_SLICE: 1; -- 1 holds a waiting store before its slice starts, 0 at its first write

  -- 1 keeps a command at the port until its slice takes it, and holds a
  -- slot's next command until that slot's store has completed
  SINGLE_COMMAND: 0;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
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
  -- numbered first. The done flags record which accesses have happened.
  event_r: record
    kind: kind_t;
    slot: slot_t;
    port: port_t;
    sample: sample_t;
    phase: phase_t;
    requests: beat_count_t;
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

  store_buffer_r: record
    count: 0..STORE_BUFFER;
    entry: array [0..STORE_BUFFER-1] of beat_r;
  end;

  load_buffer_r: record
    count: 0..LOAD_BUFFER;
    entry: array [0..LOAD_BUFFER-1] of beat_r;
  end;

  memory_queue_r: record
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
  store_buffer: store_buffer_r;
  load_buffer: load_buffer_r;
  writes: memory_queue_r;
  reads: memory_queue_r;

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
-- stencil state belong to one slot, memory to all. Quads of different
-- ports on one sample have a free order.
function must_precede(a: event_t; b: event_t; p: place_t): boolean;
begin
  if a >= b then return false; endif;
  if access(a, p) = NONE | access(b, p) = NONE then return false; endif;
  if access(a, p) = READS & access(b, p) = READS then return false; endif;
  if p != BEAT_0 & p != BEAT_1 & ev[a].slot != ev[b].slot then return false; endif;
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

function reads_back(f: event_t): boolean;
begin
  return ev[f].kind != LOAD | ev[f].responses = SAMPLES;
end;

-- Earlier memory commands that a store must let finish
function store_clear(e: event_t): boolean;
begin
  for f: event_t do
    if f < e then
      if STORE_WAIT >= 1 & !reads_back(f) then return false; endif;
      if STORE_WAIT = 2 & is_store(f) & ev[f].slot != ev[e].slot & ev[f].phase != DONE then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function store_released(e: event_t): boolean;
begin
  return STORE_WAIT_AT_SLICE = 0 | !is_store(e) | store_clear(e);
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

function write_allowed(e: event_t): boolean;
begin
  return STORE_WAIT_AT_SLICE = 1 | ev[e].requests > 0 | store_clear(e);
end;

-- Memory queues keep the order of one ID

function first_of_id(q: memory_queue_r; i: 0..MEMORY_QUEUE-1): boolean;
begin
  for j: 0..MEMORY_QUEUE-1 do
    if j < i then
      if ev[q.entry[j].event].slot = ev[q.entry[i].event].slot then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure remove(var q: memory_queue_r; i: 0..MEMORY_QUEUE-1);
begin
  for j: 0..MEMORY_QUEUE-2 do
    if j >= i & j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function queued(q: memory_queue_r; p: place_t): boolean;
begin
  for j: 0..MEMORY_QUEUE-1 do
    if j < q.count then
      if beat_place(q.entry[j].beat) = p then return true; endif;
    endif;
  endfor;
  return false;
end;

function writers_of_one_slot(p: place_t): boolean;
begin
  for i: 0..MEMORY_QUEUE-1 do
    for j: 0..MEMORY_QUEUE-1 do
      if i < writes.count & j < writes.count then
        if beat_place(writes.entry[i].beat) = p & beat_place(writes.entry[j].beat) = p
           & ev[writes.entry[i].event].slot != ev[writes.entry[j].event].slot then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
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

procedure push_store_beat(e: event_t; x: sample_t);
begin
  store_buffer.entry[store_buffer.count].event := e;
  store_buffer.entry[store_buffer.count].beat := x;
  store_buffer.count := store_buffer.count + 1;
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
  endfor;
  store_buffer.count := 0;
  undefine store_buffer.entry;
  load_buffer.count := 0;
  undefine load_buffer.entry;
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

ruleset s: slot_t; k: kind_t do
  rule "host sends a command"
    k != QUAD & commands_sent < COMMANDS & command_ready()
  ==>
  var e: event_t;
  begin
    e := next_event;
    ev[e].kind := k;
    ev[e].slot := s;
    ev[e].phase := PENDING;
    if k = LOAD | k = STORE_RAW | k = STORE_RESOLVE then
      ev[e].requests := 0;
      ev[e].responses := 0;
    endif;
    for q: place_t do
      ev[e].done[q] := false;
    endfor;
    next_event := next_event + 1;
    commands_sent := commands_sent + 1;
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
    running(s, STORE_RAW) & store_buffer.count < STORE_BUFFER
  ==>
  begin
    perform(slice[s].command, sample_place(slice[s].step));
    push_store_beat(slice[s].command, slice[s].step);
    slice[s].step := slice[s].step + 1;
    if slice[s].step = SAMPLES then
      finish(s, WRITING);
    endif;
  end;

  rule "slice sends a resolved beat"
    running(s, STORE_RESOLVE) & store_buffer.count < STORE_BUFFER
  ==>
  begin
    perform(slice[s].command, SAMPLE_0);
    perform(slice[s].command, SAMPLE_1);
    push_store_beat(slice[s].command, 0);
    finish(s, WRITING);
  end;

  -- The load buffer offers its oldest beat to the slice of that beat's
  -- slot. A slice that is loading takes it without a tag check, so data
  -- of another load would be written into the tile.
  rule "slice takes a load beat"
    running(s, LOAD)
    & load_buffer.count > 0
    & ev[load_buffer.entry[0].event].slot = s
  ==>
  begin
    assert load_buffer.entry[0].event = slice[s].command
           & load_buffer.entry[0].beat = slice[s].step "slice took data of another load";
    perform(slice[s].command, sample_place(slice[s].step));
    for i: 0..LOAD_BUFFER-1 do
      if i + 1 < load_buffer.count then
        load_buffer.entry[i] := load_buffer.entry[i + 1];
      endif;
    endfor;
    load_buffer.count := load_buffer.count - 1;
    undefine load_buffer.entry[load_buffer.count];
    slice[s].step := slice[s].step + 1;
    if slice[s].step = SAMPLES then
      finish(s, DONE);
    endif;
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
    & reads.count < MEMORY_QUEUE
  ==>
  begin
    reads.entry[reads.count].event := e;
    reads.entry[reads.count].beat := ev[e].requests;
    reads.count := reads.count + 1;
    ev[e].requests := ev[e].requests + 1;
  end;
end;

rule "master sends a write beat"
  store_buffer.count > 0
  & write_allowed(store_buffer.entry[0].event)
  & writes.count < MEMORY_QUEUE
==>
var e: event_t;
begin
  e := store_buffer.entry[0].event;
  writes.entry[writes.count] := store_buffer.entry[0];
  writes.count := writes.count + 1;
  ev[e].requests := ev[e].requests + 1;
  for i: 0..STORE_BUFFER-1 do
    if i + 1 < store_buffer.count then
      store_buffer.entry[i] := store_buffer.entry[i + 1];
    endif;
  endfor;
  store_buffer.count := store_buffer.count - 1;
  undefine store_buffer.entry[store_buffer.count];
end;

-- Memory. A write takes effect when its response is sent, and reads of
-- another ID may be answered first.

ruleset i: 0..MEMORY_QUEUE-1 do
  rule "memory writes a beat and responds"
    i < writes.count & first_of_id(writes, i)
  ==>
  var e: event_t;
  begin
    e := writes.entry[i].event;
    perform(e, beat_place(writes.entry[i].beat));
    remove(writes, i);
    ev[e].responses := ev[e].responses + 1;
    if ev[e].responses = beats(e) then
      assert ev[e].phase = WRITING "last write response before the slice finished the store";
      ev[e].phase := DONE;
    endif;
  end;

  rule "memory returns a read beat"
    i < reads.count & first_of_id(reads, i) & load_buffer.count < LOAD_BUFFER
  ==>
  var e: event_t;
  begin
    e := reads.entry[i].event;
    perform(e, beat_place(reads.entry[i].beat));
    load_buffer.entry[load_buffer.count] := reads.entry[i];
    load_buffer.count := load_buffer.count + 1;
    remove(reads, i);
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
  forall p: place_t do
    (p = BEAT_0 | p = BEAT_1) -> !(queued(writes, p) & queued(reads, p))
  end;

invariant "a memory word has writes of one slot in flight"
  forall p: place_t do
    (p = BEAT_0 | p = BEAT_1) -> writers_of_one_slot(p)
  end;

liveness "every request finishes"
  next_event = EVENTS & all_done();
