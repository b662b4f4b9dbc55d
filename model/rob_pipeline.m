-- Reorder buffer slot pipeline, cycle level

const
  SOURCES: 2;
  RASTERS: 2;
  TOKENS: 8;
  SLOTS: 2;
  WINDOW: 2;
  LOOKAHEAD: 2;
  OTHER_RATE: 1;
  CREDITS: 4;
  STRAY_SPAN: 1;
  STRAYS: true;

  -- Raster 0 is modelled register by register. Raster 1 keeps only its
  -- drain pointer, which may pass any token that the hub has admitted.
  DETAILED: 0;
  OTHER: 1;

  -- Register stages on the drain-pointer path: ROB output register and
  -- repeater per raster, then minimum stage and limit register in the hub.
  RASTER_STAGES: 2;
  HUB_STAGES: 2;

  -- Select the design: 0 as specified, 1 unsigned minimum of the drain
  -- pointers, 2 no admitted-slot map, 3 no same-cycle duplicate compare,
  -- 4 admitted-slot map cleared one edge after the limit moves.
  FAULT: 0;

type
  source_t: 0..SOURCES - 1;
  raster_t: 0..RASTERS - 1;
  token_t: 0..TOKENS - 1;
  slot_t: 0..SLOTS - 1;
  age_t: 1..STRAY_SPAN;
  credit_t: 0..CREDITS;
  drain_count_t: 0..LOOKAHEAD;
  pass_count_t: 0..OTHER_RATE;
  raster_stage_t: 1..RASTER_STAGES;
  hub_stage_t: 1..HUB_STAGES;

  slot_state_t: enum { EMPTY, SKIPPED, HALF, READY };
  head_state_t: enum { FREE, WAITING, ADMITTED };
  port_state_t: enum { IDLE, BEAT0, BEAT1 };

  head_rec: record
    state: head_state_t;
    token: token_t;
    owned: boolean;
    pending: boolean;
    stray: boolean;
  end;

  mark_rec: record
    valid: boolean;
    token: token_t;
  end;

  grant_rec: record
    state: port_state_t;
    source: source_t;
    token: token_t;
  end;

  beat_rec: record
    valid: boolean;
    beat: 0..1;
    token: token_t;
  end;

  slot_rec: record
    state: slot_state_t;
    token: token_t;
  end;

  word_rec: record
    attr: token_t;
    header: token_t;
  end;

  port_rec: record
    state: port_state_t;
    token: token_t;
  end;

var
  -- sources and hub
  next_token: token_t;
  held_back: mark_rec;
  held_by: source_t;
  stray_out: boolean;
  head: array [source_t] of head_rec;
  admitted: array [slot_t] of mark_rec;
  clear_late: array [slot_t] of boolean;
  skip: array [source_t] of mark_rec;
  grant: grant_rec;
  round_robin: source_t;
  xbar: beat_rec;

  -- drain-pointer path
  pointer: array [raster_t] of token_t;
  pointer_path: array [raster_t] of array [raster_stage_t] of token_t;
  hub_path: array [hub_stage_t] of token_t;

  -- reorder buffer of raster 0
  slot: array [slot_t] of slot_rec;
  sram: array [slot_t] of word_rec;
  read: mark_rec;
  port: port_rec;
  credit: credit_t;
  held: credit_t;

  -- admitted tokens that raster 1 has not passed
  other: array [slot_t] of mark_rec;

-- Token arithmetic

function ahead(origin: token_t; target: token_t): token_t;
begin
  return (target + TOKENS - origin) % TOKENS;
end;

function slot_of(t: token_t): slot_t;
begin
  return t % SLOTS;
end;

function limit(): token_t;
begin
  return hub_path[HUB_STAGES];
end;

function oldest_of(p: array [raster_t] of token_t): token_t;
var
  result: token_t;
begin
  result := p[0];
  for r: raster_t do
    if FAULT = 1 then
      if p[r] < result then
        result := p[r];
      endif;
    else
      if ahead(p[r], result) > 0 & ahead(p[r], result) < TOKENS / 2 then
        result := p[r];
      endif;
    endif;
  endfor;
  return result;
end;

-- Tokens that raster 1 can pass from its pointer
function other_ready(): drain_count_t;
var
  count: drain_count_t;
  t: token_t;
begin
  count := 0;
  for i: 0..LOOKAHEAD - 1 do
    t := (pointer[OTHER] + i) % TOKENS;
    if count = i & other[slot_of(t)].valid & other[slot_of(t)].token = t then
      count := i + 1;
    endif;
  endfor;
  return count;
end;

procedure free_head(s: source_t);
begin
  if head[s].stray then
    stray_out := false;
  endif;
  undefine head[s];
  head[s].state := FREE;
end;

procedure load_head(s: source_t; t: token_t; owned: boolean; is_stray: boolean);
begin
  head[s].state := WAITING;
  head[s].token := t;
  head[s].owned := owned;
  head[s].stray := is_stray;
end;

startstate
begin
  next_token := 0;
  undefine held_back;
  held_back.valid := false;
  undefine held_by;
  stray_out := false;
  for s: source_t do
    undefine head[s];
    head[s].state := FREE;
    undefine skip[s];
    skip[s].valid := false;
  endfor;
  for k: slot_t do
    undefine admitted[k];
    admitted[k].valid := false;
    clear_late[k] := false;
    undefine slot[k];
    slot[k].state := EMPTY;
    undefine sram[k];
    undefine other[k];
    other[k].valid := false;
  endfor;
  undefine grant;
  grant.state := IDLE;
  round_robin := 0;
  undefine xbar;
  xbar.valid := false;
  for r: raster_t do
    pointer[r] := 0;
    for i: raster_stage_t do
      pointer_path[r][i] := 0;
    endfor;
  endfor;
  for i: hub_stage_t do
    hub_path[i] := 0;
  endfor;
  undefine read;
  read.valid := false;
  undefine port;
  port.state := IDLE;
  credit := CREDITS;
  held := 0;
end;

-- Inputs between clock edges

ruleset s: source_t; owned: boolean do
  rule "present next token"
    head[s].state = FREE & !held_back.valid
  ==>
  begin
    load_head(s, next_token, owned, false);
    next_token := (next_token + 1) % TOKENS;
  end;
end;

-- Tokens are dealt to the sources in order, but the source that holds a
-- token can present it after the other source has presented the next one.
ruleset s: source_t; owned: boolean do
  rule "present the token after next"
    head[s].state = FREE & !held_back.valid
  ==>
  begin
    load_head(s, (next_token + 1) % TOKENS, owned, false);
    held_back.valid := true;
    held_back.token := next_token;
    held_by := (s + 1) % SOURCES;
    next_token := (next_token + 2) % TOKENS;
  end;
end;

ruleset s: source_t; owned: boolean do
  rule "present the held-back token"
    held_back.valid & held_by = s & head[s].state = FREE
  ==>
  begin
    load_head(s, held_back.token, owned, false);
    undefine held_back;
    held_back.valid := false;
    undefine held_by;
  end;
end;

ruleset s: source_t; age: age_t; owned: boolean do
  rule "present stray copy"
    STRAYS & head[s].state = FREE & !stray_out & !held_back.valid
  ==>
  begin
    load_head(s, (next_token + TOKENS - age) % TOKENS, owned, true);
    stray_out := true;
  end;
end;

-- Clock edge

-- The raster returns at most one credit in a cycle, and raster 1 passes
-- up to OTHER_RATE admitted tokens.
ruleset credit_pulse: boolean; passed: pass_count_t do
  rule "gclk"
    (!credit_pulse | held > 0) & passed <= other_ready()
  ==>
  var
    accept: array [source_t] of boolean;
    drop: array [source_t] of boolean;
    granted: boolean;
    choice: source_t;
    retire: drain_count_t;
    start: boolean;
    before: array [slot_t] of slot_rec;
    old_pointer: array [raster_t] of token_t;
    tail: array [raster_t] of token_t;
    next_hub: array [hub_stage_t] of token_t;
    moved: token_t;
    t: token_t;
    k: slot_t;
    c: token_t;
  begin
    before := slot;
    old_pointer := pointer;

    -- Decide the waiting heads against this cycle's limit and map
    for s: source_t do
      accept[s] := false;
      drop[s] := false;
      if head[s].state = WAITING then
        t := head[s].token;
        if ahead(t, limit()) >= 1 & ahead(t, limit()) <= SLOTS then
          drop[s] := true;
        elsif ahead(limit(), t) < WINDOW then
          if FAULT != 2 & admitted[slot_of(t)].valid then
            if admitted[slot_of(t)].token != t then
              error "copy dropped as a duplicate of another token";
            endif;
            drop[s] := true;
          elsif FAULT != 3 & exists i: source_t do
                  i < s & accept[i] & head[i].token = t
                endexists then
            drop[s] := true;
          else
            accept[s] := true;
          endif;
        endif;
      endif;
    endfor;

    -- Pick one requesting source by round robin
    granted := false;
    if grant.state != BEAT0 then
      for i: source_t do
        c := (round_robin + i) % SOURCES;
        if !granted & head[c].state = ADMITTED & head[c].pending then
          granted := true;
          choice := c;
        endif;
      endfor;
    endif;

    -- Look ahead from the drain pointer
    retire := 0;
    for i: 0..LOOKAHEAD - 1 do
      if retire = i & slot[slot_of((pointer[DETAILED] + i) % TOKENS)].state = SKIPPED then
        retire := i + 1;
      endif;
    endfor;
    start := false;
    if retire < LOOKAHEAD then
      k := slot_of((pointer[DETAILED] + retire) % TOKENS);
      start := slot[k].state = READY & credit >= 2 & !read.valid;
    endif;

    -- Note the cases that the checks must reach
    cover retire > 0 & start "retire and start in one cycle";
    cover retire = LOOKAHEAD "retire the whole look-ahead in one cycle";
    cover start & port.state = BEAT0 "start while beat 0 is on the port";
    cover start & xbar.valid "start while a beat is written";
    cover xbar.valid & exists s: source_t do skip[s].valid endexists
      "skip mark and beat land in one edge";
    cover !start & retire < LOOKAHEAD
          & slot[slot_of((pointer[DETAILED] + retire) % TOKENS)].state = READY
          & credit < 2
      "ready slot held for credit";
    cover exists s: source_t do accept[s] & head[s].stray endexists
      "stray copy admitted ahead of its issued copy";
    cover exists s: source_t do
            drop[s] & exists i: source_t do
              i < s & accept[i] & head[i].token = head[s].token
            endexists
          endexists
      "copy dropped by the same-cycle compare";
    cover exists s: source_t do
            drop[s] & admitted[slot_of(head[s].token)].valid
            & ahead(limit(), head[s].token) < WINDOW
          endexists
      "copy dropped by the admitted-slot map";
    cover exists s: source_t do
            drop[s] & ahead(head[s].token, limit()) >= 1
            & ahead(head[s].token, limit()) <= SLOTS
          endexists
      "copy dropped behind the window";

    -- Check the SRAM ports for a read and a write of one slot
    if xbar.valid & start
       & slot_of((pointer[DETAILED] + retire) % TOKENS) = slot_of(xbar.token) then
      error "SRAM read and write of one slot in one cycle";
    endif;

    -- Retire the skipped slots
    for i: 0..LOOKAHEAD - 1 do
      if i < retire then
        c := (pointer[DETAILED] + i) % TOKENS;
        if slot[slot_of(c)].token != c then
          error "drain retired a slot marked for another token";
        endif;
        undefine slot[slot_of(c)];
        slot[slot_of(c)].state := EMPTY;
      endif;
    endfor;
    pointer[DETAILED] := (pointer[DETAILED] + retire) % TOKENS;

    -- Advance the raster port and take the credit pulse
    if port.state != IDLE then
      held := held + 1;
    endif;
    if credit_pulse then
      held := held - 1;
      credit := credit + 1;
    endif;
    if port.state = BEAT0 then
      port.state := BEAT1;
    elsif read.valid then
      port.state := BEAT0;
      port.token := read.token;
    else
      undefine port;
      port.state := IDLE;
    endif;
    undefine read;
    read.valid := false;

    -- Launch the SRAM read of the started slot
    if start then
      c := pointer[DETAILED];
      k := slot_of(c);
      if slot[k].token != c then
        error "drain started a slot written for another token";
      endif;
      if isundefined(sram[k].attr) | isundefined(sram[k].header) then
        error "drain read a stale slot";
      elsif sram[k].attr != c | sram[k].header != c then
        error "drain read the data of another token";
      endif;
      undefine slot[k];
      slot[k].state := EMPTY;
      undefine sram[k];
      read.valid := true;
      read.token := c;
      credit := credit - 2;
      pointer[DETAILED] := (c + 1) % TOKENS;
    endif;

    -- Write the registered crossbar beat
    if xbar.valid then
      k := slot_of(xbar.token);
      t := xbar.token;
      if xbar.beat = 0 then
        if before[k].state != EMPTY | slot[k].state != EMPTY then
          error "attribute beat for a slot that holds an undelivered token";
        endif;
        slot[k].state := HALF;
        slot[k].token := t;
        sram[k].attr := t;
      else
        if before[k].state != HALF | slot[k].state != HALF | slot[k].token != t then
          error "header beat for a slot that its attribute beat did not open";
        endif;
        slot[k].state := READY;
        sram[k].header := t;
      endif;
    endif;

    -- Land last cycle's skip marks
    for s: source_t do
      if skip[s].valid then
        k := slot_of(skip[s].token);
        if before[k].state != EMPTY | slot[k].state != EMPTY then
          error "skip mark for a slot that holds an undelivered token";
        endif;
        slot[k].state := SKIPPED;
        slot[k].token := skip[s].token;
        undefine skip[s];
        skip[s].valid := false;
      endif;
    endfor;

    -- Pass admitted tokens at raster 1
    for i: 0..LOOKAHEAD - 1 do
      if i < passed then
        undefine other[slot_of((pointer[OTHER] + i) % TOKENS)];
        other[slot_of((pointer[OTHER] + i) % TOKENS)].valid := false;
      endif;
    endfor;
    pointer[OTHER] := (pointer[OTHER] + passed) % TOKENS;

    -- Register the crossbar beat and advance the grant
    if grant.state = IDLE then
      undefine xbar;
      xbar.valid := false;
    else
      xbar.valid := true;
      xbar.beat := (grant.state = BEAT0 ? 0 : 1);
      xbar.token := grant.token;
    endif;
    if granted then
      grant.state := BEAT0;
      grant.source := choice;
      grant.token := head[choice].token;
      round_robin := (choice + 1) % SOURCES;
      free_head(choice);
    elsif grant.state = BEAT0 then
      grant.state := BEAT1;
    else
      undefine grant;
      grant.state := IDLE;
    endif;

    -- Shift the drain-pointer path and clear the map behind the limit
    if FAULT = 4 then
      for i: slot_t do
        if clear_late[i] then
          undefine admitted[i];
          admitted[i].valid := false;
        endif;
        clear_late[i] := false;
      endfor;
    endif;
    for r: raster_t do
      tail[r] := pointer_path[r][RASTER_STAGES];
    endfor;
    next_hub[1] := oldest_of(tail);
    for i: hub_stage_t do
      if i > 1 then
        next_hub[i] := hub_path[i - 1];
      endif;
    endfor;
    moved := ahead(limit(), next_hub[HUB_STAGES]);
    for i: slot_t do
      if i < moved then
        if FAULT = 4 then
          clear_late[slot_of((limit() + i) % TOKENS)] := true;
        else
          undefine admitted[slot_of((limit() + i) % TOKENS)];
          admitted[slot_of((limit() + i) % TOKENS)].valid := false;
        endif;
      endif;
    endfor;
    hub_path := next_hub;
    for r: raster_t do
      for i: raster_stage_t do
        if RASTER_STAGES + 1 - i > 1 then
          pointer_path[r][RASTER_STAGES + 1 - i] := pointer_path[r][RASTER_STAGES - i];
        endif;
      endfor;
      pointer_path[r][1] := old_pointer[r];
    endfor;

    -- Admit or drop the decided heads
    for s: source_t do
      if drop[s] then
        free_head(s);
      elsif accept[s] then
        t := head[s].token;
        if FAULT != 2 then
          admitted[slot_of(t)].valid := true;
          admitted[slot_of(t)].token := t;
        endif;
        if other[slot_of(t)].valid then
          error "raster 1 admitted a token into a slot that it has not passed";
        endif;
        other[slot_of(t)].valid := true;
        other[slot_of(t)].token := t;
        if head[s].owned then
          head[s].state := ADMITTED;
          head[s].pending := true;
        else
          skip[s].valid := true;
          skip[s].token := t;
          free_head(s);
        endif;
      endif;
    endfor;
  end;
end;

-- Properties

liveness "every token drains"
  !held_back.valid
  & forall s: source_t do head[s].state = FREE & !skip[s].valid endforall
  & grant.state = IDLE & !xbar.valid & !read.valid & port.state = IDLE
  & forall k: slot_t do slot[k].state = EMPTY & !other[k].valid endforall
  & forall r: raster_t do pointer[r] = next_token endforall;

cover "drain pointers straddle the token wrap"
  pointer[DETAILED] > pointer[OTHER] & ahead(pointer[DETAILED], pointer[OTHER]) < TOKENS / 2
  | pointer[OTHER] > pointer[DETAILED] & ahead(pointer[OTHER], pointer[DETAILED]) < TOKENS / 2;
