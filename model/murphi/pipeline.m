-- Slice read-modify-write pipeline, one lane, cycle by cycle

const
  QUADS: 5;
  BLEND_LANES: 4;

  -- Forwarding. The values set here are the design, and every other value
  -- gives one of the counterexamples in the model checking document.
  RETAIN: 2;               -- cycles an entry of tbm_hazard stays after its write lands
  LOOKUP_LANDED: 0;        -- 1 lets a lookup match an entry whose write has landed
  LATE_BLEND_SHIFT: 1;     -- 1 picks the color path of a two-lane blend as if k were one less
  K2_COLOR_FROM_LOOP: 1;   -- 0 takes the k = 2 color from tbm_hazard at C3

  INIT: QUADS;
  GARBAGE: QUADS + 1;

type
  id_t: 0..QUADS-1;
  id_count_t: 0..QUADS;
  value_t: 0..QUADS+1;
  address_t: scalarset(2);
  stage_t: 0..6;
  path_t: 1..3;
  mode_t: enum { REPLACE, BLEND, BLEND_COLOR_ONLY, FAIL };

  -- Stored words are represented by the quad that wrote each half, so a
  -- lost or reordered update shows as a wrong writer.
  quad_r: record
    id: id_t;
    address: address_t;
    mode: mode_t;
    expect_z: value_t;
    expect_c: value_t;
    hit: id_t;
    z_path: path_t;
    c_path: path_t;
    read_z: value_t;
    read_c: value_t;
    z: value_t;
    c: value_t;
    second: boolean;
  end;

  retained_r: record
    id: id_t;
    address: address_t;
    z: value_t;
    c: value_t;
    ttl: 0..RETAIN;
  end;

var
  stage: array [stage_t] of quad_r;
  retained: array [0..RETAIN] of retained_r;
  sram_z: array [address_t] of value_t;
  sram_c: array [address_t] of value_t;
  spec_z: array [address_t] of value_t;
  spec_c: array [address_t] of value_t;
  c3_loop: value_t;
  c5_loop: value_t;
  stall: boolean;
  next_id: id_count_t;
  half: 0..1;

function writes_z(m: mode_t): boolean;
begin
  return m != BLEND_COLOR_ONLY;
end;

function writes_c(m: mode_t): boolean;
begin
  return m != FAIL;
end;

function blended(m: mode_t): boolean;
begin
  return m = BLEND | m = BLEND_COLOR_ONLY;
end;

function needs_destination(m: mode_t): boolean;
begin
  return m != REPLACE;
end;

function two_cycle(m: mode_t): boolean;
begin
  return BLEND_LANES = 2 & blended(m);
end;

function empty(j: stage_t): boolean;
begin
  return isundefined(stage[j].id);
end;

function pipeline_empty(): boolean;
begin
  for j: stage_t do
    if !empty(j) then return false; endif;
  endfor;
  return true;
end;

-- tbm_hazard entries

-- An in-flight entry has its depth once its quad has entered C5 and its
-- color once it has entered C6.
function entry_z(i: id_t): value_t;
begin
  for j: stage_t do
    if !empty(j) then
      if stage[j].id = i then
        if j >= 5 then return stage[j].z; endif;
        return GARBAGE;
      endif;
    endif;
  endfor;
  for r: 0..RETAIN do
    if !isundefined(retained[r].id) then
      if retained[r].id = i then return retained[r].z; endif;
    endif;
  endfor;
  return GARBAGE;
end;

function entry_c(i: id_t): value_t;
begin
  for j: stage_t do
    if !empty(j) then
      if stage[j].id = i then
        if j = 6 then return stage[j].c; endif;
        return GARBAGE;
      endif;
    endif;
  endfor;
  for r: 0..RETAIN do
    if !isundefined(retained[r].id) then
      if retained[r].id = i then return retained[r].c; endif;
    endif;
  endfor;
  return GARBAGE;
end;

-- Lookup for the quad in C1, newest entry first
procedure lookup();
var distance: 0..7; producer: mode_t; best_ttl: 0..RETAIN;
begin
  distance := 0;
  for j := 6 to 2 by -1 do
    if !empty(j) then
      if stage[j].address = stage[1].address then
        distance := j - 1;
        stage[1].hit := stage[j].id;
        producer := stage[j].mode;
      endif;
    endif;
  endfor;

  if distance = 0 & LOOKUP_LANDED = 1 then
    best_ttl := 0;
    for r: 0..RETAIN do
      if !isundefined(retained[r].id) then
        if retained[r].address = stage[1].address & retained[r].ttl > best_ttl then
          best_ttl := retained[r].ttl;
          stage[1].hit := retained[r].id;
        endif;
      endif;
    endfor;
    if best_ttl > 0 then
      stage[1].z_path := 2;
      stage[1].c_path := 3;
    endif;
  endif;

  if distance > 0 then
    if distance = 1 then
      stage[1].z_path := 1;
    else
      stage[1].z_path := 2;
    endif;

    -- A two-lane blend finishes its color one cycle late, so the color
    -- path is chosen as if the producer were one cycle closer.
    if LATE_BLEND_SHIFT = 1 & two_cycle(producer) then
      distance := distance - 1;
    endif;
    assert distance >= 1 "quad follows a two-lane blend without a bubble";
    if distance >= 3 | (distance = 2 & K2_COLOR_FROM_LOOP = 0) then
      stage[1].c_path := 3;
    else
      stage[1].c_path := distance;
    endif;
  endif;
end;

procedure retain(q: quad_r);
var placed: boolean;
begin
  placed := false;
  for r: 0..RETAIN do
    if !placed & isundefined(retained[r].id) then
      retained[r].id := q.id;
      retained[r].address := q.address;
      retained[r].z := q.z;
      retained[r].c := q.c;
      retained[r].ttl := RETAIN;
      placed := true;
    endif;
  endfor;
  assert placed "tbm_hazard overflow";
end;

-- One rising edge of the slice clock. Every stage first works on the
-- values held during the cycle, then the pipeline advances.
procedure clock();
var
  next_c3_loop: value_t;
  next_c5_loop: value_t;
  update_c3: boolean;
  update_c5: boolean;
  hold: boolean;
  landed: quad_r;
  dst: value_t;
  merged: value_t;
begin
  undefine landed;
  update_c3 := false;
  update_c5 := false;
  hold := false;

  -- C1 lookup and SRAM read, which sees the array before this edge's write
  if !empty(1) then
    lookup();
    if isundefined(stage[1].hit) then
      stage[1].read_z := sram_z[stage[1].address];
      if needs_destination(stage[1].mode) then
        stage[1].read_c := sram_c[stage[1].address];
      endif;
    endif;
  endif;

  -- C3 forwarding merge and depth test
  if !empty(3) then
    alias q: stage[3] do
      if isundefined(q.hit) then
        merged := q.read_z;
      elsif q.z_path = 1 then
        merged := c3_loop;
      else
        merged := entry_z(q.hit);
      endif;
      assert merged = q.expect_z "depth merged at C3 differs from sequential processing";
      if writes_z(q.mode) then
        q.z := q.id;
      else
        q.z := merged;
      endif;
      next_c3_loop := q.z;
      update_c3 := true;
      if needs_destination(q.mode) then
        if isundefined(q.hit) then
          q.c := q.read_c;
        elsif q.c_path = 3 then
          q.c := entry_c(q.hit);
        endif;
      endif;
      undefine q.read_z;
      undefine q.read_c;
      undefine q.expect_z;
      undefine q.z_path;
    endalias;
  endif;

  -- C4 destination register
  if !empty(4) then
    if needs_destination(stage[4].mode) & !isundefined(stage[4].hit) & stage[4].c_path = 2 then
      stage[4].c := c5_loop;
    endif;
  endif;

  -- C5 blend loop
  if !empty(5) then
    alias q: stage[5] do
      if !two_cycle(q.mode) | (q.second = (half = 1)) then
        if !needs_destination(q.mode) then
          dst := GARBAGE;
        elsif !isundefined(q.hit) & q.c_path = 1 then
          dst := c5_loop;
        elsif isundefined(q.c) then
          dst := GARBAGE;
        else
          dst := q.c;
        endif;
        if blended(q.mode) then
          assert dst = q.expect_c "blend destination differs from sequential processing";
        endif;
        if writes_c(q.mode) then
          q.c := q.id;
        else
          assert dst = q.expect_c "kept color differs from sequential processing";
          q.c := dst;
        endif;
        next_c5_loop := q.c;
        update_c5 := true;
        undefine q.expect_c;
        undefine q.hit;
        undefine q.c_path;
      endif;
      if two_cycle(q.mode) & !q.second then
        q.second := true;
        hold := true;
      endif;
    endalias;
  endif;

  -- C7 write edge
  if !empty(6) then
    alias q: stage[6] do
      if writes_z(q.mode) then
        sram_z[q.address] := q.z;
      endif;
      if writes_c(q.mode) then
        sram_c[q.address] := q.c;
      endif;
    endalias;
    landed := stage[6];
    undefine stage[6];
  endif;

  -- Advance
  if !hold then
    stage[6] := stage[5];
    undefine stage[5];
  else
    assert empty(4) "quad runs into a two-lane blend";
  endif;
  for j := 4 to 0 by -1 do
    if !empty(j) then
      stage[j + 1] := stage[j];
      undefine stage[j];
    endif;
  endfor;

  -- tbm_hazard entries age, and the landed one is kept
  for r: 0..RETAIN do
    if !isundefined(retained[r].id) then
      retained[r].ttl := retained[r].ttl - 1;
      if retained[r].ttl = 0 then
        undefine retained[r];
      endif;
    endif;
  endfor;
  if RETAIN > 0 & !isundefined(landed.id) then
    retain(landed);
  endif;

  if update_c3 then
    c3_loop := next_c3_loop;
  endif;
  if update_c5 then
    c5_loop := next_c5_loop;
  endif;
  stall := false;
end;

ruleset h: 0..1 do
  startstate "reset"
  begin
    undefine stage;
    undefine retained;
    for a: address_t do
      sram_z[a] := INIT;
      sram_c[a] := INIT;
      spec_z[a] := INIT;
      spec_c[a] := INIT;
    endfor;
    c3_loop := GARBAGE;
    c5_loop := GARBAGE;
    stall := false;
    next_id := 0;
    half := h;
    if BLEND_LANES = 4 then
      half := 0;
    endif;
  end;
end;

rule "edge without a quad"
  true
==>
begin
  clock();
end;

ruleset a: address_t; m: mode_t do
  rule "edge taking a quad"
    next_id < QUADS & !stall
  ==>
  begin
    clock();
    alias q: stage[0] do
      q.id := next_id;
      q.address := a;
      q.mode := m;
      q.expect_z := spec_z[a];
      if needs_destination(m) then
        q.expect_c := spec_c[a];
      endif;
      q.second := false;
    endalias;
    if writes_z(m) then
      spec_z[a] := next_id;
    endif;
    if writes_c(m) then
      spec_c[a] := next_id;
    endif;
    next_id := next_id + 1;
    stall := two_cycle(m);
  end;
end;

invariant "an idle pipeline holds the sequential result"
  pipeline_empty() ->
    forall a: address_t do
      sram_z[a] = spec_z[a] & sram_c[a] = spec_c[a]
    end;

liveness "the slice takes quads again"
  !stall;
