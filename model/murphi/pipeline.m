-- Slice read-modify-write pipeline, one lane, cycle by cycle

const
  QUADS: 5;
  BLEND_LANES: 2;
  UPPER_LANE: 0;           -- 1 follows lane 2 or 3, 0 lane 0 or 1

  -- Forwarding. The values set here are the design, and every other value
  -- gives one of the counterexamples in the model checking document.
  ENTRIES: 2;              -- keys that tbm_hazard keeps after C5
  K2_FROM_C5: 1;           -- 0 drops the k = 2 path from the C5 register into the C4 destination
  HOLD_LOOKUP: 1;          -- 0 ignores a hold in the lookup
  HOLD_FORWARD: 1;         -- 0 ignores a hold in the C3 forward flags

  INIT: QUADS;
  GARBAGE: QUADS + 1;

type
  id_t: 0..QUADS-1;
  id_count_t: 0..QUADS;
  value_t: 0..QUADS+1;
  key_t: scalarset(2);
  stage_t: 0..6;
  entry_t: 0..ENTRIES-1;
  word_t: 0..ENTRIES;
  mode_t: enum { REPLACE, BLEND, BLEND_COLOR_ONLY, FAIL, FAIL_BLENDED };
  z_source_t: enum { Z_MEMORY, Z_LOOP, Z_C4, Z_C5, Z_WORD_0, Z_WORD_1, Z_WORD_2 };
  c_source_t: enum { C_MEMORY, C_C5, C_WORD_0, C_WORD_1, C_WORD_2 };

  -- Stored words are represented by the quad that wrote each half, so a
  -- lost or reordered update shows as a wrong writer. Stage n holds the
  -- quad in the registers that Cn loads (c0 to c5), and stage 6 is the
  -- write register of C6, whose write lands at the next edge.
  quad_r: record
    id: id_t;
    key: key_t;
    mode: mode_t;
    expect_z: value_t;
    expect_c: value_t;
    read_z: value_t;
    read_c: value_t;
    z_source: z_source_t;
    c_source: c_source_t;
    forward_next: boolean;
    z: value_t;
    dst: value_t;
    c: value_t;
    forward_c4: boolean;
    forward_c5: boolean;
  end;

var
  stage: array [stage_t] of quad_r;
  c4_second: boolean;
  c5_z: value_t;
  c5_c: value_t;
  entry_key: array [entry_t] of key_t;
  word_z: array [word_t] of value_t;
  word_c: array [word_t] of value_t;
  sram_z: array [key_t] of value_t;
  sram_c: array [key_t] of value_t;
  spec_z: array [key_t] of value_t;
  spec_c: array [key_t] of value_t;
  stall: boolean;
  next_id: id_count_t;

function writes_z(m: mode_t): boolean;
begin
  return m != BLEND_COLOR_ONLY;
end;

function writes_c(m: mode_t): boolean;
begin
  return m != FAIL & m != FAIL_BLENDED;
end;

function blend_bit(m: mode_t): boolean;
begin
  return m = BLEND | m = BLEND_COLOR_ONLY | m = FAIL_BLENDED;
end;

function needs_destination(m: mode_t): boolean;
begin
  return m != REPLACE;
end;

function holding_lane(): boolean;
begin
  return BLEND_LANES = 2 & UPPER_LANE = 1;
end;

function empty(j: stage_t): boolean;
begin
  return isundefined(stage[j].id);
end;

function same_key(j: stage_t; k: key_t): boolean;
begin
  if empty(j) then return false; endif;
  return stage[j].key = k;
end;

function pipeline_empty(): boolean;
begin
  for j: stage_t do
    if !empty(j) then return false; endif;
  endfor;
  return true;
end;

-- tbm_hazard lookup in C2 for the quad in the C1 registers, against the
-- places that the older quads will hold in its C3, registered into one-hot
-- selects
procedure lookup(hold: boolean);
var
  k: key_t;
  match_c4: boolean;
  match_c5: boolean;
  match_word: array [word_t] of boolean;
begin
  alias q: stage[1] do
    k := q.key;
    if hold & HOLD_LOOKUP = 1 then
      match_c4 := same_key(4, k);
    else
      match_c4 := same_key(3, k);
    endif;
    match_c5 := same_key(4, k);
    match_word[0] := same_key(5, k);
    for w: word_t do
      if w > 0 then
        match_word[w] := false;
        if !isundefined(entry_key[w - 1]) then
          match_word[w] := entry_key[w - 1] = k;
        endif;
      endif;
    endfor;

    q.forward_next := match_c4;
    if same_key(2, k) then
      q.z_source := Z_LOOP;
    elsif match_c4 then
      q.z_source := Z_C4;
    elsif match_c5 then
      q.z_source := Z_C5;
    elsif match_word[0] then
      q.z_source := Z_WORD_0;
    elsif ENTRIES >= 1 & match_word[1] then
      q.z_source := Z_WORD_1;
    elsif ENTRIES >= 2 & match_word[ENTRIES] then
      q.z_source := Z_WORD_2;
    else
      q.z_source := Z_MEMORY;
    endif;

    if match_c5 then
      q.c_source := C_C5;
    elsif match_word[0] then
      q.c_source := C_WORD_0;
    elsif ENTRIES >= 1 & match_word[1] then
      q.c_source := C_WORD_1;
    elsif ENTRIES >= 2 & match_word[ENTRIES] then
      q.c_source := C_WORD_2;
    else
      q.c_source := C_MEMORY;
    endif;
  endalias;
end;

function stage_z(j: stage_t): value_t;
begin
  if empty(j) then return GARBAGE; endif;
  return stage[j].z;
end;

function table_z(s: z_source_t): value_t;
begin
  switch s
  case Z_LOOP: return stage_z(3);
  case Z_C4: return stage_z(4);
  case Z_C5: return c5_z;
  case Z_WORD_0: return word_z[0];
  case Z_WORD_1: return word_z[1];
  case Z_WORD_2: return word_z[ENTRIES];
  endswitch;
  return stage[2].read_z;
end;

function table_c(s: c_source_t): value_t;
begin
  switch s
  case C_C5: return c5_c;
  case C_WORD_0: return word_c[0];
  case C_WORD_1: return word_c[1];
  case C_WORD_2: return word_c[ENTRIES];
  endswitch;
  return stage[2].read_c;
end;

-- One rising edge of the slice clock. Every stage first works on the
-- registers of the cycle that ends here, then the registers load.
procedure clock(taken: boolean; a: key_t; m: mode_t);
var
  hold: boolean;
  color_next: value_t;
  merged: value_t;
  next_c3: quad_r;
  next_c4: quad_r;
  next_c5: quad_r;
  next_c6: quad_r;
  next_c5_z: value_t;
  enable: boolean;
begin
  undefine next_c3;
  undefine next_c4;
  undefine next_c5;
  undefine next_c6;

  -- A lane 2 or 3 with two blend lanes keeps a blended quad a second cycle
  -- in C4, and in the first passes a plain replace to C5 that no valid bit
  -- marks.
  hold := false;
  if !empty(4) then
    hold := holding_lane() & blend_bit(stage[4].mode) & !c4_second;
  endif;

  -- C1 bank read, which returns the old word when this edge writes it
  if !empty(0) then
    stage[0].read_z := sram_z[stage[0].key];
    if needs_destination(stage[0].mode) then
      stage[0].read_c := sram_c[stage[0].key];
    endif;
  endif;

  -- C2 lookup
  if !empty(1) then
    lookup(hold);
  endif;

  -- C5 blend loop from the C4 registers
  color_next := GARBAGE;
  if !empty(4) then
    alias q: stage[4] do
      if hold then
        if !writes_c(q.mode) then
          color_next := q.dst;
        endif;
      else
        if needs_destination(q.mode) then
          assert q.dst = q.expect_c "destination at C5 differs from sequential processing";
        endif;
        if writes_c(q.mode) then
          color_next := q.id;
        else
          color_next := q.dst;
        endif;
      endif;
    endalias;
  endif;

  -- C3 merge and depth test of the quad in the C2 registers
  if !empty(2) then
    alias q: stage[2] do
      merged := table_z(q.z_source);
      assert merged = q.expect_z "depth merged at C3 differs from sequential processing";
      next_c3.id := q.id;
      next_c3.key := q.key;
      next_c3.mode := q.mode;
      if needs_destination(q.mode) then
        next_c3.expect_c := q.expect_c;
      endif;
      if writes_z(q.mode) then
        next_c3.z := q.id;
      else
        next_c3.z := merged;
      endif;
      if needs_destination(q.mode) then
        next_c3.dst := table_c(q.c_source);
        next_c3.forward_c4 := K2_FROM_C5 = 1 & q.forward_next & !(hold & HOLD_FORWARD = 1);
        next_c3.forward_c5 := q.z_source = Z_LOOP | (q.forward_next & hold & HOLD_FORWARD = 1);
      endif;
    endalias;
  endif;

  -- C4 registers, which a hold keeps
  if hold then
    assert empty(3) "quad in C3 behind a quad that C4 holds";
    next_c4 := stage[4];
  elsif !empty(3) then
    alias q: stage[3] do
      next_c4.id := q.id;
      next_c4.key := q.key;
      next_c4.mode := q.mode;
      next_c4.z := q.z;
      if needs_destination(q.mode) then
        next_c4.expect_c := q.expect_c;
        if q.forward_c5 then
          next_c4.dst := color_next;
        elsif q.forward_c4 then
          next_c4.dst := c5_c;
        else
          next_c4.dst := q.dst;
        endif;
      endif;
    endalias;
  endif;

  -- C5 registers. The data load every cycle, the valid bit only without a
  -- hold.
  next_c5_z := stage_z(4);
  if !empty(4) & !hold then
    next_c5.id := stage[4].id;
    next_c5.key := stage[4].key;
    next_c5.mode := stage[4].mode;
  endif;

  -- write register, and the write of the one before
  if !empty(5) then
    next_c6.id := stage[5].id;
    next_c6.key := stage[5].key;
    next_c6.mode := stage[5].mode;
    next_c6.z := c5_z;
    next_c6.c := c5_c;
  endif;
  if !empty(6) then
    alias q: stage[6] do
      if writes_z(q.mode) then
        sram_z[q.key] := q.z;
      endif;
      if writes_c(q.mode) then
        sram_c[q.key] := q.c;
      endif;
    endalias;
  endif;

  -- tbm_hazard keeps the C5 results that leave, shifting while any is valid
  enable := !empty(5);
  for i: entry_t do
    enable := enable | !isundefined(entry_key[i]);
  endfor;
  if enable then
    for w := ENTRIES to 1 by -1 do
      word_z[w] := word_z[w - 1];
      word_c[w] := word_c[w - 1];
    endfor;
    word_z[0] := c5_z;
    word_c[0] := c5_c;
  endif;
  for i := ENTRIES - 1 to 0 by -1 do
    if i = 0 then
      if empty(5) then
        undefine entry_key[0];
      else
        entry_key[0] := stage[5].key;
      endif;
    elsif isundefined(entry_key[i - 1]) then
      undefine entry_key[i];
    else
      entry_key[i] := entry_key[i - 1];
    endif;
  endfor;

  -- registers load
  stage[6] := next_c6;
  stage[5] := next_c5;
  c5_z := next_c5_z;
  c5_c := color_next;
  stage[4] := next_c4;
  c4_second := hold;
  stage[3] := next_c3;
  stage[2] := stage[1];
  stage[1] := stage[0];
  undefine stage[0];

  if taken then
    alias q: stage[0] do
      q.id := next_id;
      q.key := a;
      q.mode := m;
      q.expect_z := spec_z[a];
      if needs_destination(m) then
        q.expect_c := spec_c[a];
      endif;
    endalias;
    if writes_z(m) then
      spec_z[a] := next_id;
    endif;
    if writes_c(m) then
      spec_c[a] := next_id;
    endif;
    next_id := next_id + 1;
  endif;
  stall := taken & BLEND_LANES = 2 & blend_bit(m);
end;

startstate "reset"
begin
  undefine stage;
  c4_second := false;
  c5_z := GARBAGE;
  c5_c := GARBAGE;
  undefine entry_key;
  for w: word_t do
    word_z[w] := GARBAGE;
    word_c[w] := GARBAGE;
  endfor;
  for a: key_t do
    sram_z[a] := INIT;
    sram_c[a] := INIT;
    spec_z[a] := INIT;
    spec_c[a] := INIT;
  endfor;
  stall := false;
  next_id := 0;
end;

rule "edge without a quad"
  true
==>
var a: key_t; m: mode_t;
begin
  undefine a;
  undefine m;
  clock(false, a, m);
end;

ruleset a: key_t; m: mode_t do
  rule "edge taking a quad"
    next_id < QUADS & !stall
  ==>
  begin
    clock(true, a, m);
  end;
end;

invariant "an idle pipeline holds the sequential result"
  pipeline_empty() ->
    forall a: key_t do
      sram_z[a] = spec_z[a] & sram_c[a] = spec_c[a]
    end;

liveness "the slice takes quads again"
  !stall;
