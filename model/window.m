-- Window and reorder protocol, message level

const
  SOURCES: 2;
  RASTERS: 2;
  TOKENS: 8;
  SLOTS: 2;
  WINDOW_MAX: 2;
  MASKS: 4;
  GROUPS: 3;
  STRAY_SPAN: TOKENS - WINDOW_MAX - 1;
  STRAYS: true;
  WINDOW_WRITES: true;

  -- Select the design: 0 as specified, 1 unsigned minimum of the drain
  -- pointers, 2 no admitted-slot map, 3 no same-cycle duplicate compare.
  FAULT: 0;

type
  source_t: 0..SOURCES - 1;
  raster_t: 0..RASTERS - 1;
  token_t: 0..TOKENS - 1;
  slot_t: 0..SLOTS - 1;
  window_t: 1..WINDOW_MAX;
  mask_code_t: 0..MASKS - 1;
  group_t: 1..GROUPS;
  age_t: 1..STRAY_SPAN;
  mask_t: array [raster_t] of boolean;

  slot_state_t: enum { EMPTY, SKIPPED, READY };

  slot_rec: record
    state: slot_state_t;
    token: token_t;
  end;

  entry_rec: record
    valid: boolean;
    token: token_t;
    owners: mask_t;
    admitted: boolean;
    pending: mask_t;
    stray: boolean;
  end;

var
  next_token: token_t;
  stray_out: boolean;
  window_size: window_t;
  oldest: token_t;
  admitted: array [slot_t] of boolean;
  head: array [source_t] of entry_rec;
  pointer: array [raster_t] of token_t;
  rob: array [raster_t] of array [slot_t] of slot_rec;

-- Token arithmetic

function ahead(origin: token_t; target: token_t): token_t;
begin
  return (target + TOKENS - origin) % TOKENS;
end;

function slot_of(t: token_t): slot_t;
begin
  return t % SLOTS;
end;

function is_late(t: token_t): boolean;
begin
  return ahead(t, oldest) >= 1 & ahead(t, oldest) <= SLOTS;
end;

function decidable(s: source_t): boolean;
begin
  return head[s].valid & !head[s].admitted
         & (is_late(head[s].token) | ahead(oldest, head[s].token) < window_size);
end;

function mask_of(code: mask_code_t): mask_t;
var
  result: mask_t;
  rest: mask_code_t;
begin
  rest := code;
  for r: raster_t do
    result[r] := rest % 2 = 1;
    rest := rest / 2;
  endfor;
  return result;
end;

function in_group(group: group_t; s: source_t): boolean;
var
  rest: 0..GROUPS;
begin
  rest := group;
  for i: source_t do
    if i = s then
      return rest % 2 = 1;
    endif;
    rest := rest / 2;
  endfor;
  return false;
end;

-- Oldest drain pointer as the window unit forms it
function window_oldest(): token_t;
var
  result: token_t;
begin
  result := pointer[0];
  for r: raster_t do
    if FAULT = 1 then
      if pointer[r] < result then
        result := pointer[r];
      endif;
    else
      if ahead(pointer[r], result) > 0 & ahead(pointer[r], result) < TOKENS / 2 then
        result := pointer[r];
      endif;
    endif;
  endfor;
  return result;
end;

procedure free_head(s: source_t);
begin
  if head[s].stray then
    stray_out := false;
  endif;
  undefine head[s];
  head[s].valid := false;
end;

procedure mark_skipped(r: raster_t; t: token_t);
begin
  if rob[r][slot_of(t)].state != EMPTY then
    error "skip mark for a slot that holds an undelivered token";
  endif;
  rob[r][slot_of(t)].state := SKIPPED;
  rob[r][slot_of(t)].token := t;
end;

startstate
begin
  next_token := 0;
  stray_out := false;
  window_size := WINDOW_MAX;
  oldest := 0;
  for k: slot_t do
    admitted[k] := false;
  endfor;
  for s: source_t do
    undefine head[s];
    head[s].valid := false;
  endfor;
  for r: raster_t do
    pointer[r] := 0;
    for k: slot_t do
      undefine rob[r][k];
      rob[r][k].state := EMPTY;
    endfor;
  endfor;
end;

-- Sources

ruleset s: source_t; code: mask_code_t do
  rule "issue next token"
    !head[s].valid
  ==>
  begin
    head[s].valid := true;
    head[s].token := next_token;
    head[s].owners := mask_of(code);
    head[s].admitted := false;
    head[s].stray := false;
    next_token := (next_token + 1) % TOKENS;
  end;
end;

-- A stray token is an extra copy of one of the last STRAY_SPAN tokens. It
-- falls inside the window, behind it, or so far behind that it reads as
-- far ahead. Copies of tokens not yet issued are left out, because the
-- stream would then fall behind the drains and every later token would
-- read as late.
ruleset s: source_t; age: age_t; code: mask_code_t do
  rule "present stray token"
    STRAYS & !head[s].valid & !stray_out
  ==>
  begin
    head[s].valid := true;
    head[s].token := (next_token + TOKENS - age) % TOKENS;
    head[s].owners := mask_of(code);
    head[s].admitted := false;
    head[s].stray := true;
    stray_out := true;
  end;
end;

-- Hub admission

ruleset group: group_t do
  rule "admit heads in one cycle"
    forall s: source_t do
      !in_group(group, s) | (head[s].valid & !head[s].admitted)
    endforall
  ==>
  var
    accept: array [source_t] of boolean;
    drop: array [source_t] of boolean;
    t: token_t;
  begin
    -- Decide every head against the map as it stood before this cycle
    for s: source_t do
      accept[s] := false;
      drop[s] := false;
      if in_group(group, s) then
        t := head[s].token;
        if is_late(t) then
          cover head[s].stray "stray copy dropped behind the window";
          cover !head[s].stray "issued copy dropped behind the window";
          drop[s] := true;
        elsif ahead(oldest, t) < window_size then
          if FAULT != 2 & admitted[slot_of(t)] then
            cover head[s].stray "stray copy dropped by the admitted-slot map";
            drop[s] := true;
          elsif FAULT != 3 & exists i: source_t do
                  i < s & accept[i] & head[i].token = t
                endexists then
            cover true "copy dropped by the same-cycle compare";
            drop[s] := true;
          else
            cover head[s].stray "stray copy admitted ahead of its issued copy";
            accept[s] := true;
          endif;
        else
          cover head[s].stray & ahead(oldest, t) >= TOKENS / 2 "stray copy older than the late span waits";
        endif;
      endif;
    endfor;

    -- Send skip marks and raise requests
    for s: source_t do
      if drop[s] then
        free_head(s);
      elsif accept[s] then
        t := head[s].token;
        if FAULT != 2 then
          admitted[slot_of(t)] := true;
        endif;
        for r: raster_t do
          if !head[s].owners[r] then
            mark_skipped(r, t);
          endif;
        endfor;
        head[s].admitted := true;
        head[s].pending := head[s].owners;
        if forall r: raster_t do !head[s].owners[r] endforall then
          free_head(s);
        endif;
      endif;
    endfor;
  end;
end;

-- Crossbar

ruleset r: raster_t; s: source_t do
  rule "grant and write slot"
    head[s].valid & head[s].admitted & head[s].pending[r]
  ==>
  var
    k: slot_t;
  begin
    k := slot_of(head[s].token);
    if rob[r][k].state != EMPTY then
      error "data write for a slot that holds an undelivered token";
    endif;
    rob[r][k].state := READY;
    rob[r][k].token := head[s].token;
    head[s].pending[r] := false;
    if forall i: raster_t do !head[s].pending[i] endforall then
      free_head(s);
    endif;
  end;
end;

-- Drain

ruleset r: raster_t do
  rule "drain slot at pointer"
    rob[r][slot_of(pointer[r])].state = SKIPPED | rob[r][slot_of(pointer[r])].state = READY
  ==>
  var
    k: slot_t;
  begin
    k := slot_of(pointer[r]);
    if rob[r][k].token != pointer[r] then
      error "drain found another token in the slot at its pointer";
    endif;
    undefine rob[r][k];
    rob[r][k].state := EMPTY;
    pointer[r] := (pointer[r] + 1) % TOKENS;
  end;
end;

-- Window unit and pointer return

-- The hub sees the drain pointers some time after they move. A sample at
-- any moment covers every delay, because a later sample is never older.
-- The hub tests every head in every cycle, so a head that it can decide is
-- decided before the limit moves again.
rule "update window limit"
  window_oldest() != oldest
  & forall s: source_t do !decidable(s) endforall
==>
var
  moved: token_t;
begin
  moved := ahead(oldest, window_oldest());
  for i: slot_t do
    if i < moved then
      admitted[slot_of((oldest + i) % TOKENS)] := false;
    endif;
  endfor;
  oldest := window_oldest();
end;

ruleset w: window_t do
  rule "write WINDOW_SIZE"
    WINDOW_WRITES & window_size != w
  ==>
  begin
    cover exists s: source_t do head[s].valid & head[s].admitted & ahead(oldest, head[s].token) >= w endexists "window reduced below an admitted token";
    window_size := w;
  end;
end;

-- Properties

invariant "every held slot lies inside its raster's window"
  forall r: raster_t do
    forall k: slot_t do
      rob[r][k].state = EMPTY
      | (slot_of(rob[r][k].token) = k & ahead(pointer[r], rob[r][k].token) < SLOTS)
    endforall
  endforall;

liveness "every token drains"
  forall s: source_t do !head[s].valid endforall
  & forall r: raster_t do
      pointer[r] = next_token
      & forall k: slot_t do rob[r][k].state = EMPTY endforall
    endforall;

cover "drain pointers straddle the token wrap"
  exists r: raster_t do
    exists i: raster_t do
      pointer[r] > pointer[i] & ahead(pointer[r], pointer[i]) < TOKENS / 2
    endexists
  endexists;
