-- SIZES

const
  BANKS: 2;
  LINES: 1;                      -- one set of every bank
  ENTRIES: 2;
  MISS_CREDITS: 2;
  FILL_CREDITS: 2;
  L2_HOLDS_READS: true;          -- L2 ordering rule for a read behind its own snoop

type
  bank_t: 0..BANKS - 1;
  line_t: 0..LINES - 1;
  entry_t: 0..ENTRIES - 1;
  half_t: 0..1;
  miss_t: 0..MISS_CREDITS;
  fill_t: 0..FILL_CREDITS;

  entry_rec: record
    live: boolean;
    bank: bank_t;
    line: line_t;
    marked: boolean;
    have: array [half_t] of boolean;
    fresh: array [half_t] of boolean;    -- data of each half not yet overwritten
    flushed: boolean;                    -- live when a flush cleared the cache
  end;

  -- read as held by the L2
  read_rec: record
    live: boolean;
    line: line_t;
    behind: boolean;                     -- reached the L2 while its snoop was unanswered
    sent: array [half_t] of boolean;
    read: boolean;                       -- data read from the L2 arrays
    fresh: boolean;
  end;

  read_msg: record
    id: entry_t;
    line: line_t;
  end;

  beat_msg: record
    id: entry_t;
    half: half_t;
    line: line_t;                        -- carried for the model only
    fresh: boolean;
  end;

  response_msg: record
    line: line_t;
    hit: boolean;
  end;

-- STATE

var
  -- cache
  in_reset: boolean;                     -- rst_n low
  valid: array [bank_t] of array [line_t] of boolean;
  fresh: array [bank_t] of array [line_t] of boolean;
  entries: array [entry_t] of entry_rec;
  credits: miss_t;                       -- miss credits held
  grants: fill_t;                        -- fill credits still to grant

  -- wires, each in order
  reads: array [0..ENTRIES - 1] of read_msg;
  read_count: 0..ENTRIES;
  beats: array [0..FILL_CREDITS - 1] of beat_msg;
  beat_count: 0..FILL_CREDITS;
  snoops: array [0..LINES - 1] of line_t;
  snoop_count: 0..LINES;
  responses: array [0..LINES - 1] of response_msg;
  response_count: 0..LINES;
  miss_credit_wire: miss_t;
  fill_credit_wire: fill_t;

  -- L2
  l2_in_reset: boolean;                  -- L2 has seen rst_n low and not yet high
  l2_reads: array [entry_t] of read_rec;
  owed: miss_t;                          -- miss credits the L2 still has to return
  fill_credits: fill_t;
  writing: array [line_t] of boolean;    -- snoop sent, response not yet back

-- FUNCTIONS

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].live := false;
end;

procedure clear_l2_read(e: entry_t);
begin
  undefine l2_reads[e];
  l2_reads[e].live := false;
end;

procedure push_read(m: read_msg);
begin
  assert read_count < ENTRIES "read wire overflow";
  reads[read_count] := m;
  read_count := read_count + 1;
end;

procedure pop_read();
begin
  for i: 0..ENTRIES - 1 do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
end;

procedure push_beat(m: beat_msg);
begin
  assert beat_count < FILL_CREDITS "beat wire overflow";
  beats[beat_count] := m;
  beat_count := beat_count + 1;
end;

procedure pop_beat();
begin
  for i: 0..FILL_CREDITS - 1 do
    if i + 1 < beat_count then
      beats[i] := beats[i + 1];
    end;
  end;
  beat_count := beat_count - 1;
  undefine beats[beat_count];
end;

procedure pop_snoop();
begin
  for i: 0..LINES - 1 do
    if i + 1 < snoop_count then
      snoops[i] := snoops[i + 1];
    end;
  end;
  snoop_count := snoop_count - 1;
  undefine snoops[snoop_count];
end;

procedure pop_response();
begin
  for i: 0..LINES - 1 do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

function entry_for_bank(b: bank_t): boolean;
begin
  return exists e: entry_t do entries[e].live & entries[e].bank = b end;
end;

-- START

procedure cache_reset();
begin
  for b: bank_t do
    for l: line_t do
      valid[b][l] := false;
      undefine fresh[b][l];
    end;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
end;

startstate
begin
  in_reset := false;
  cache_reset();
  credits := MISS_CREDITS;
  grants := FILL_CREDITS;

  undefine reads;
  read_count := 0;
  undefine beats;
  beat_count := 0;
  undefine snoops;
  snoop_count := 0;
  undefine responses;
  response_count := 0;
  miss_credit_wire := 0;
  fill_credit_wire := 0;

  l2_in_reset := false;
  for e: entry_t do
    clear_l2_read(e);
  end;
  owed := 0;
  fill_credits := 0;
  for l: line_t do
    writing[l] := false;
  end;
end;

-- CACHE

ruleset b: bank_t; l: line_t do
rule "fetch misses and sends a read"
  !in_reset & !l2_in_reset & !valid[b][l] & credits > 0 & !entry_for_bank(b)
  & exists e: entry_t do !entries[e].live end
==>
var m: read_msg; found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & !entries[e].live then
      found := true;
      entries[e].live := true;
      entries[e].bank := b;
      entries[e].line := l;
      entries[e].marked := false;
      entries[e].flushed := false;
      for h: half_t do
        entries[e].have[h] := false;
      end;
      m.id := e;
      m.line := l;
      push_read(m);
    end;
  end;
  credits := credits - 1;
end;
end;

rule "beat arrives"
  beat_count > 0
==>
var m: beat_msg;
begin
  m := beats[0];
  pop_beat();
  if !in_reset then
    if !entries[m.id].live then
      error "beat for an id with no read outstanding";
    end;
    if entries[m.id].have[m.half] then
      error "second beat of one half";
    end;
    assert entries[m.id].line = m.line "beat of another line under this id";
    entries[m.id].have[m.half] := true;
    entries[m.id].fresh[m.half] := m.fresh;
    grants := grants + 1;
  end;
end;

ruleset e: entry_t do
rule "fill commits"
  !in_reset & entries[e].live & entries[e].have[0] & entries[e].have[1]
==>
var b: bank_t; l: line_t;
begin
  b := entries[e].bank;
  l := entries[e].line;
  if !entries[e].marked then
    assert !entries[e].flushed "fill made valid after a flush";
    assert entries[e].fresh[0] & entries[e].fresh[1] "fill made valid with data older than a snoop response";
    assert !valid[b][l] "line made valid twice in one bank";
    valid[b][l] := true;
    fresh[b][l] := true;
  end;
  clear_entry(e);
end;
end;

rule "fill credit granted"
  !in_reset & !l2_in_reset & grants > 0
==>
begin
  grants := grants - 1;
  fill_credit_wire := fill_credit_wire + 1;
end;

rule "miss credit arrives"
  miss_credit_wire > 0
==>
begin
  miss_credit_wire := miss_credit_wire - 1;
  if !in_reset then
    if credits = MISS_CREDITS then
      error "miss credit with no read outstanding";
    end;
    credits := credits + 1;
  end;
end;

-- Snoops accepted before the readies fell are answered during the reset too.
rule "snoop arrives"
  snoop_count > 0
==>
var l: line_t; r: response_msg;
begin
  l := snoops[0];
  pop_snoop();
  r.line := l;
  r.hit := false;
  for b: bank_t do
    if valid[b][l] then
      r.hit := true;
      valid[b][l] := false;
      undefine fresh[b][l];
    end;
  end;
  for e: entry_t do
    if entries[e].live then
      if entries[e].line = l then
        entries[e].marked := true;
      end;
    end;
  end;
  assert response_count < LINES "response wire overflow";
  responses[response_count] := r;
  response_count := response_count + 1;
end;

rule "flush"
  !in_reset
==>
begin
  for b: bank_t do
    for l: line_t do
      valid[b][l] := false;
      undefine fresh[b][l];
    end;
  end;
  for e: entry_t do
    if entries[e].live then
      entries[e].marked := true;
      entries[e].flushed := true;
    end;
  end;
end;

rule "core reset asserted"
  !in_reset
==>
begin
  in_reset := true;
  cache_reset();
  credits := 0;
  grants := 0;
end;

-- rst_n rises only after the L2 has seen it low and every read, beat and
-- credit sent before it has been dropped.
rule "core reset released"
  in_reset & l2_in_reset & read_count = 0 & beat_count = 0
  & miss_credit_wire = 0 & fill_credit_wire = 0
==>
begin
  in_reset := false;
  credits := MISS_CREDITS;
  grants := FILL_CREDITS;
end;

-- L2

rule "L2 takes a read"
  read_count > 0
==>
var m: read_msg;
begin
  m := reads[0];
  pop_read();
  if !l2_in_reset then
    if l2_reads[m.id].live then
      error "read under an id that is still outstanding";
    end;
    l2_reads[m.id].live := true;
    l2_reads[m.id].line := m.line;
    l2_reads[m.id].behind := L2_HOLDS_READS & writing[m.line];
    l2_reads[m.id].read := false;
    for h: half_t do
      l2_reads[m.id].sent[h] := false;
    end;
    owed := owed + 1;
  end;
end;

rule "L2 returns a miss credit"
  !l2_in_reset & owed > 0
==>
begin
  owed := owed - 1;
  miss_credit_wire := miss_credit_wire + 1;
end;

ruleset e: entry_t; h: half_t do
rule "L2 sends a beat"
  !l2_in_reset & fill_credits > 0 & l2_reads[e].live & !l2_reads[e].sent[h]
  & !l2_reads[e].behind
==>
var m: beat_msg;
begin
  if !l2_reads[e].read then
    l2_reads[e].read := true;
    l2_reads[e].fresh := true;
  end;
  m.id := e;
  m.half := h;
  m.line := l2_reads[e].line;
  m.fresh := l2_reads[e].fresh;
  push_beat(m);
  fill_credits := fill_credits - 1;
  l2_reads[e].sent[h] := true;
  if l2_reads[e].sent[0] & l2_reads[e].sent[1] then
    clear_l2_read(e);
  end;
end;
end;

rule "L2 takes a fill credit"
  fill_credit_wire > 0
==>
begin
  fill_credit_wire := fill_credit_wire - 1;
  if !l2_in_reset then
    if fill_credits = FILL_CREDITS then
      error "fill credit beyond the credits granted after reset";
    end;
    fill_credits := fill_credits + 1;
  end;
end;

ruleset l: line_t do
rule "L2 writes a line and snoops it"
  !in_reset & !l2_in_reset & !writing[l]
==>
begin
  writing[l] := true;
  snoops[snoop_count] := l;
  snoop_count := snoop_count + 1;
end;
end;

-- The writer owns the line once the response is back, so every copy of the
-- old data is stale from here on.
rule "L2 takes a snoop response"
  response_count > 0
==>
var l: line_t;
begin
  l := responses[0].line;
  pop_response();
  if !writing[l] then
    error "snoop response with no snoop outstanding";
  end;
  writing[l] := false;
  for b: bank_t do
    if valid[b][l] then
      fresh[b][l] := false;
    end;
  end;
  for e: entry_t do
    if entries[e].live then
      if entries[e].line = l then
        for h: half_t do
          if entries[e].have[h] then
            entries[e].fresh[h] := false;
          end;
        end;
      end;
    end;
    if l2_reads[e].live then
      if l2_reads[e].line = l then
        l2_reads[e].behind := false;
        if l2_reads[e].read then
          l2_reads[e].fresh := false;
        end;
      end;
    end;
  end;
  for i: 0..FILL_CREDITS - 1 do
    if i < beat_count then
      if beats[i].line = l then
        beats[i].fresh := false;
      end;
    end;
  end;
end;

rule "L2 sees rst_n low"
  in_reset & !l2_in_reset
==>
begin
  l2_in_reset := true;
  for e: entry_t do
    clear_l2_read(e);
  end;
  owed := 0;
  fill_credits := 0;
end;

rule "L2 sees rst_n high"
  !in_reset & l2_in_reset
==>
begin
  l2_in_reset := false;
end;

-- PROPERTIES

invariant "valid lines hold fresh data"
  forall b: bank_t do forall l: line_t do
    valid[b][l] -> fresh[b][l]
  end end;

invariant "miss credits are never lost"
  !in_reset -> credits + read_count + owed + miss_credit_wire = MISS_CREDITS;

invariant "fill credits are never lost"
  !in_reset -> grants + fill_credit_wire + fill_credits + beat_count = FILL_CREDITS;

invariant "every live entry has its read or beats on the way"
  (!in_reset & !l2_in_reset) ->
  forall e: entry_t do forall h: half_t do
    (entries[e].live & !entries[e].have[h]) ->
      ((exists i: 0..ENTRIES - 1 do i < read_count & reads[i].id = e end)
       | (l2_reads[e].live & !l2_reads[e].sent[h])
       | (exists i: 0..FILL_CREDITS - 1 do i < beat_count & beats[i].id = e & beats[i].half = h end))
  end end;

invariant "the L2 holds reads only of live entries"
  (!in_reset & !l2_in_reset) ->
  forall e: entry_t do l2_reads[e].live -> entries[e].live end;

liveness "every fill completes"
  forall e: entry_t do !entries[e].live end;

liveness "a line can always be filled again"
  valid[0][0];
