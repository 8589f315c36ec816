-- SIZES

const
  PROGRESS_RUN: false;
  TRAFFIC_RUN: false;
  STREAM: false;                 -- traffic run with line D and slow credits
  RESERVATION: true;

  SETS: 2;
  WAYS: TRAFFIC_RUN ? 1 : 2;
  TAGS: STREAM ? 3 : 2;
  ENTRIES: TRAFFIC_RUN ? 1 : 2;  -- one per set in use
  CREDITS: 1;
  SNOOPS: 1;                     -- snoops in S1 to S5 at once
  PLACES: TAGS;                  -- retry table places, one per line of set 0
  OTHERS_LIMIT: 2;               -- replays of other lines that free a place
  AGE_LIMIT: 3;                  -- and cycles since its line's last fetch
  AGAINST_LIMIT: STREAM ? 9 : 5;

  -- Lines A, B and D share set 0 and C is in set 1, A and C in one page.
  -- requests: none, A, B, C, two that open a progress run (the VA of A with
  -- an ITLB miss, and A) and D
  FETCH_CHOICES: STREAM ? 7 : 6;
  FETCH_A: 1;
  FETCH_B: 2;
  FETCH_C: 3;
  FETCH_MISS: 4;
  FETCH_TARGET: 5;
  FETCH_D: 6;
  -- L2 and control inputs: none, snoop of A or C, flush (none in the
  -- traffic runs)
  SNOOP_CHOICES: TRAFFIC_RUN ? 1 : 4;
  SNOOP_A: 1;
  SNOOP_C: 2;
  FLUSH: 3;
  -- beats: none, the next half of one entry
  BEAT_CHOICES: 1 + ENTRIES;
  -- miss credits: with the read, or in any later cycle in the stream run
  CREDIT_CHOICES: STREAM ? 2 : 1;

type
  set_t: 0..SETS - 1;
  way_t: scalarset(WAYS);
  tag_t: 0..TAGS - 1;
  half_t: 0..1;
  entry_t: 0..ENTRIES - 1;
  credit_t: 0..CREDITS;
  line_t: 0..SETS * TAGS - 1;           -- set * TAGS + tag, A is 0
  place_t: 0..PLACES - 1;
  count_t: 0..OTHERS_LIMIT - 1;
  age_t: 0..AGE_LIMIT - 1;

  -- half line in a data macro, named by the tag of its line
  data_t: record
    tag: tag_t;
    fresh: boolean;                       -- no snoop response for it since
  end;

  -- a whole line copied out of the macros, against the line it should be
  copy_t: enum { GOOD, STALE, WRONG };

  result_t: enum { WINDOW, MISS, REPLAY, NONE };
  -- what F2 found in one way, for the hit rule in F3
  read_t: enum { OTHER, BUSY, WRITTEN, HIT_GOOD, HIT_STALE, HIT_WRONG };
  phase_t: enum { FREE, REQUEST, EVICT, WAIT, COMMIT, T1, T2, LAST };

  fetch_t: record
    valid: boolean;
    set: set_t;
    itlb_hit: boolean;
    ptag: tag_t;
    reuse: boolean;
  end;

  fetch3_t: record
    valid: boolean;
    set: set_t;
    itlb_hit: boolean;
    ptag: tag_t;
    reuse: boolean;
    ways: array [way_t] of read_t;
  end;

  fetch4_t: record
    valid: boolean;
    result: result_t;
    target: boolean;
    set: set_t;
    ptag: tag_t;
    victim: way_t;
  end;

  snoop_t: record
    valid: boolean;
    tag: tag_t;
    set: set_t;
    ways: array [way_t] of boolean;       -- S3 tag match, S4 hit
  end;

  beat_t: record
    valid: boolean;
    entry: entry_t;
    half: half_t;
  end;

  entry_rec: record
    phase: phase_t;
    tag: tag_t;
    set: set_t;
    way: way_t;
    marked: boolean;
    served: boolean;                      -- L2 has read the line
    fresh: boolean;                       -- and no snoop response for it since
    have: array [half_t] of boolean;      -- beat passed B1
    flushed: boolean;                     -- live when a flush started and cleared
  end;

  place_rec: record
    used: boolean;
    line: line_t;
    retried: boolean;
    allocated: boolean;
    others: count_t;                      -- replays of other lines since its own
    age: age_t;                           -- cycles since its own
  end;

  -- a counted fetch at the end of its cycle 5, as the retry table sees it
  outcome_t: record
    valid: boolean;
    window: boolean;
    allocated: boolean;
    own_fill: boolean;
    line: line_t;
  end;

-- STATE

var
  valid: array [way_t] of array [set_t] of boolean;
  fetch_tag: array [way_t] of array [set_t] of tag_t;
  snoop_tag: array [way_t] of array [set_t] of tag_t;
  ram: array [way_t] of array [set_t] of array [half_t] of data_t;

  held_ok: boolean;
  held_way: way_t;
  held_set: set_t;
  held_tag: tag_t;
  held_copy: copy_t;                      -- contents of the line register

  last_valid: boolean;                    -- last VA of the bank
  last_set: set_t;

  f2: fetch_t;
  f3: fetch3_t;
  f4: fetch4_t;

  s2: snoop_t;
  s3: snoop_t;
  s4: snoop_t;
  s5: snoop_t;

  b2: beat_t;
  entries: array [entry_t] of entry_rec;
  credits: credit_t;
  owed: credit_t;                         -- credits the L2 has yet to return

  outcome: outcome_t;
  places: array [place_t] of place_rec;
  reserved: boolean;
  holder: place_t;
  pointer: place_t;

  flush_stage: 0..2;

  progress: boolean;                      -- A fetched every cycle, or A waiting in a traffic run
  others: 0..AGE_LIMIT - 1;               -- fetches of other lines since the last of A
  since: 1..AGE_LIMIT;                    -- cycles since the last fetch of A
  against: 0..AGAINST_LIMIT;              -- requests of other lines that kept A waiting

-- FUNCTIONS

procedure clear_fetch(var f: fetch_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_snoop(var s: snoop_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

function same_line(s: snoop_t; tag: tag_t; set: set_t): boolean;
begin
  return s.valid & s.tag = tag & s.set = set;
end;

function live_entry(e: entry_t): boolean;
begin
  return entries[e].phase != FREE;
end;

function line_of(set: set_t; tag: tag_t): line_t;
begin
  return set * TAGS + tag;
end;

function fill_of(set: set_t; tag: tag_t): boolean;
begin
  for d: entry_t do
    if live_entry(d) then
      if entries[d].set = set & entries[d].tag = tag then
        return true;
      end;
    end;
  end;
  return false;
end;

-- marks count only up to cycle s, where T1 takes keep from them
function markable(e: entry_t): boolean;
begin
  return entries[e].phase = REQUEST | entries[e].phase = EVICT
         | entries[e].phase = WAIT | entries[e].phase = COMMIT;
end;

function read_copy(w: way_t; s: set_t; tag: tag_t): copy_t;
var c: copy_t;
begin
  c := GOOD;
  for h: half_t do
    if isundefined(ram[w][s][h].tag) then
      c := WRONG;
    elsif ram[w][s][h].tag != tag then
      c := WRONG;
    elsif !ram[w][s][h].fresh & c = GOOD then
      c := STALE;
    end;
  end;
  return c;
end;

function snoops_in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if s2.valid then n := n + 1; end;
  if s3.valid then n := n + 1; end;
  if s4.valid then n := n + 1; end;
  if s5.valid then n := n + 1; end;
  return n;
end;

-- Half 0 goes first. The fetch side treats a write of either half alike,
-- and the link model covers the halves in either order.
function next_half(e: entry_t): 0..2;
begin
  if !entries[e].have[0] then
    return 0;
  elsif !entries[e].have[1] then
    return 1;
  end;
  return 2;
end;

function beat_ok(b: 0..BEAT_CHOICES - 1): boolean;
begin
  if b = 0 then
    return true;
  end;
  if entries[b - 1].phase != WAIT then
    return false;
  end;
  return entries[b - 1].served & next_half(b - 1) != 2;
end;

function any_beat_ok(): boolean;
begin
  for b: 1..BEAT_CHOICES - 1 do
    if beat_ok(b) then
      return true;
    end;
  end;
  return false;
end;

function requests_out(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].phase = REQUEST then
      n := n + 1;
    end;
  end;
  return n;
end;

function credit_due(): boolean;
begin
  return owed > 0 | requests_out() > 0;
end;

function inputs_ok(fetch_in: 0..FETCH_CHOICES - 1; snoop_in: 0..SNOOP_CHOICES - 1;
                   beat_in: 0..BEAT_CHOICES - 1; victim_in: boolean;
                   credit_in: 0..CREDIT_CHOICES - 1): boolean;
begin
  if !victim_in & (WAYS = 1 | !(f3.valid & f3.itlb_hit & !f3.reuse)) then
    return false;
  end;
  if credit_in = 1 & !credit_due() then
    return false;
  end;

  if !beat_ok(beat_in) then
    return false;
  end;
  if snoop_in = FLUSH then
    if flush_stage != 0 then
      return false;
    end;
  elsif snoop_in != 0 & snoops_in_flight() >= SNOOPS then
    return false;
  end;

  -- The runs split the inputs: A and C with their snoops in one, set 0 with
  -- flushes and ITLB misses in another, and A and B alone in the traffic runs.
  if TRAFFIC_RUN then
    if fetch_in = FETCH_C | fetch_in = FETCH_MISS | fetch_in = FETCH_TARGET then
      return false;
    end;
    -- The stream run has prompt beats. Both runs fetch A again at most
    -- AGE_LIMIT cycles after its last fetch, or after fewer than OTHERS_LIMIT
    -- fetches of other lines.
    if STREAM & beat_in = 0 & any_beat_ok() then
      return false;
    end;
    if fetch_in = FETCH_A | since < AGE_LIMIT then
      return true;
    elsif fetch_in = 0 then
      return others < OTHERS_LIMIT;
    end;
    return others < OTHERS_LIMIT - 1;
  elsif PROGRESS_RUN then
    if fetch_in = FETCH_C | snoop_in = SNOOP_C then
      return false;
    end;
  elsif fetch_in = FETCH_B | fetch_in = FETCH_MISS | fetch_in = FETCH_TARGET
        | snoop_in = FLUSH then
    return false;
  end;

  -- one line fetched every cycle, with a prompt L2 and a fixed victim
  if progress then
    return fetch_in = FETCH_A & snoop_in = 0 & victim_in
           & (beat_in != 0 | !any_beat_ok());
  end;
  return true;
end;

-- START

startstate
begin
  for w: way_t do
    for s: set_t do
      valid[w][s] := false;
      undefine fetch_tag[w][s];
      undefine snoop_tag[w][s];
      undefine ram[w][s];
    end;
  end;
  held_ok := false;
  undefine held_way;
  undefine held_set;
  undefine held_tag;
  undefine held_copy;
  last_valid := false;
  undefine last_set;

  clear_fetch(f2);
  undefine f3;
  f3.valid := false;
  undefine f4;
  f4.valid := false;

  clear_snoop(s2);
  clear_snoop(s3);
  clear_snoop(s4);
  clear_snoop(s5);

  clear_beat(b2);
  for e: entry_t do
    undefine entries[e];
    entries[e].phase := FREE;
  end;
  credits := CREDITS;
  owed := 0;

  undefine outcome;
  outcome.valid := false;
  for p: place_t do
    undefine places[p];
    places[p].used := false;
  end;
  reserved := false;
  undefine holder;
  pointer := 0;

  flush_stage := 0;
  progress := false;
  others := 0;
  since := AGE_LIMIT;
  against := 0;
end;

-- ONE CLOCK CYCLE

ruleset fetch_in: 0..FETCH_CHOICES - 1 do
ruleset snoop_in: 0..SNOOP_CHOICES - 1 do
ruleset beat_in: 0..BEAT_CHOICES - 1 do
ruleset victim_in: boolean do
ruleset credit_in: 0..CREDIT_CHOICES - 1 do
rule "cycle"
  inputs_ok(fetch_in, snoop_in, beat_in, victim_in, credit_in)
==>
var
  inval: array [way_t] of array [set_t] of boolean;
  live: array [way_t] of array [set_t] of boolean;
  valid_next: array [way_t] of array [set_t] of boolean;
  tag_write: array [way_t] of boolean;
  lend: array [way_t] of boolean;
  data_write: array [way_t] of boolean;
  flush_clear: boolean;
  held_drop: boolean;
  held_ok_next: boolean;
  last_clear: boolean;
  result: result_t;
  hits: 0..WAYS;
  hit_way: way_t;
  unknown: boolean;
  alloc: boolean;
  alloc_entry: entry_t;
  committing: boolean;
  requests: 0..ENTRIES;
  found: boolean;
  read_tag: tag_t;
  e: entry_t;
  n3: fetch3_t;
  n4: fetch4_t;
  ns3: snoop_t;
  ns4: snoop_t;
  ns5: snoop_t;
  f1: fetch_t;
  s1: snoop_t;
  b1: beat_t;
  lent_hit: boolean;
  late_snoop: boolean;
  reserve_ok: boolean;
  own_fill: boolean;
  line: line_t;
  next_outcome: outcome_t;
  match: array [place_t] of boolean;
  evict: array [place_t] of boolean;
  leave: array [place_t] of boolean;
  ready: array [place_t] of boolean;
  replay: boolean;
  insert: boolean;
  free_found: boolean;
  free_place: place_t;
  grant: place_t;
  refused: boolean;
  kept_by_age: boolean;
begin
  refused := false;
  kept_by_age := false;

  -- INPUTS
  -- Requests, snoops and beats enter at F1, S1 and B1: the pin registers
  -- of cycle 0 only delay them.
  clear_fetch(f1);
  if fetch_in != 0 then
    f1.valid := true;
    f1.itlb_hit := true;
    if fetch_in = FETCH_TARGET then
      f1.set := 0;
      f1.ptag := 0;
      progress := true;
    elsif fetch_in = FETCH_MISS then
      f1.set := 0;
      f1.itlb_hit := false;
      progress := true;
    else
      f1.set := fetch_in = FETCH_C ? 1 : 0;
      switch fetch_in
      case FETCH_B: f1.ptag := 1;
      case FETCH_D: f1.ptag := 2;
      else f1.ptag := 0;
      endswitch;
    end;
  end;
  clear_snoop(s1);
  if snoop_in != 0 & snoop_in != FLUSH then
    s1.valid := true;
    s1.tag := 0;
    s1.set := snoop_in = SNOOP_C ? 1 : 0;
  end;
  clear_beat(b1);
  if beat_in != 0 then
    b1.valid := true;
    b1.entry := beat_in - 1;
    b1.half := next_half(beat_in - 1);
  end;

  -- L2 WRITE AT THE SNOOP RESPONSE
  -- The response leaves in S5 and the writer owns the line from then on, so
  -- every copy of the old data is stale from this cycle.
  if s5.valid then
    for w: way_t do
      for h: half_t do
        if !isundefined(ram[w][s5.set][h].tag) then
          if ram[w][s5.set][h].tag = s5.tag then
            ram[w][s5.set][h].fresh := false;
          end;
        end;
      end;
    end;
    if held_ok then
      if held_tag = s5.tag & held_set = s5.set & held_copy = GOOD then
        held_copy := STALE;
      end;
    end;
    if f3.valid & f3.itlb_hit & !f3.reuse then
      if f3.ptag = s5.tag & f3.set = s5.set then
        for w: way_t do
          if f3.ways[w] = HIT_GOOD then
            f3.ways[w] := HIT_STALE;
          end;
        end;
      end;
    end;
    for d: entry_t do
      if live_entry(d) then
        if entries[d].served & entries[d].tag = s5.tag & entries[d].set = s5.set then
          entries[d].fresh := false;
        end;
      end;
    end;
  end;

  -- INVALIDATIONS OF THIS CYCLE
  flush_clear := flush_stage = 2;
  for w: way_t do
    for s: set_t do
      inval[w][s] := flush_clear;
    end;
  end;
  if s4.valid then
    for w: way_t do
      if s4.ways[w] then
        inval[w][s4.set] := true;
      end;
    end;
  end;
  for d: entry_t do
    if entries[d].phase = EVICT then
      inval[entries[d].way][entries[d].set] := true;
    end;
  end;
  for w: way_t do
    for s: set_t do
      live[w][s] := valid[w][s] & !inval[w][s];
      valid_next[w][s] := live[w][s];
    end;
  end;
  held_drop := false;
  if held_ok then
    held_drop := inval[held_way][held_set];
  end;

  -- MACRO PORTS
  for w: way_t do
    tag_write[w] := false;
    lend[w] := false;
    data_write[w] := false;
  end;
  if b2.valid then
    data_write[entries[b2.entry].way] := true;
  end;
  for d: entry_t do
    if entries[d].phase = T1 then
      assert !tag_write[entries[d].way] "two fetch tag writes in one way";
      tag_write[entries[d].way] := true;
    end;
  end;
  for d: entry_t do
    if entries[d].phase = T2 then
      assert !tag_write[entries[d].way] & !lend[entries[d].way]
        "fetch tag macro written and lent in one cycle";
      lend[entries[d].way] := true;
    end;
  end;

  -- F4
  last_clear := false;
  alloc := false;
  undefine next_outcome;
  next_outcome.valid := false;
  if f4.valid then
    result := f4.result;
    if result = WINDOW then
      assert held_copy != WRONG "window of another line";
      assert held_copy != STALE "window of a line after its snoop response";
    end;
    if result = MISS then
      found := false;
      for d: entry_t do
        if live_entry(d) then
          if entries[d].set = f4.set then
            found := true;
          end;
        end;
      end;
      -- While a line holds the reservation no other line allocates.
      reserve_ok := true;
      if reserved then
        reserve_ok := places[holder].line = line_of(f4.set, f4.ptag);
      end;
      if !reserve_ok & !found & credits > 0 then
        refused := true;
      end;
      if !found & credits > 0 & reserve_ok then
        for d: entry_t do
          if !alloc & !live_entry(d) then
            alloc := true;
            alloc_entry := d;
          end;
        end;
      end;
      if alloc then
        for w: way_t do
          if live[w][f4.set] then
            assert ram[w][f4.set][0].tag != f4.ptag "line allocated while valid";
          end;
        end;
      else
        result := REPLAY;
      end;
    end;
    if result != WINDOW then
      last_clear := true;
    end;

    -- outcome for the retry table
    if result != NONE then
      line := line_of(f4.set, f4.ptag);
      own_fill := fill_of(f4.set, f4.ptag);
      next_outcome.valid := true;
      next_outcome.window := result = WINDOW;
      next_outcome.allocated := alloc;
      next_outcome.own_fill := own_fill;
      next_outcome.line := line;
      -- A waits from a replay to its next window.
      if TRAFFIC_RUN then
        if alloc & line != 0 & progress & against < AGAINST_LIMIT then
          against := against + 1;
        end;
        if line = 0 then
          progress := result != WINDOW;
          if result = WINDOW then
            against := 0;
          end;
        end;
      end;
    end;
    if progress & f4.target & result = WINDOW & !TRAFFIC_RUN then
      progress := false;
    end;
  end;

  -- F3
  undefine n4;
  n4.valid := false;
  held_ok_next := held_ok & !held_drop;
  if f3.valid then
    n4.valid := true;
    n4.target := f3.set = 0 & f3.itlb_hit & f3.ptag = 0;
    if f3.itlb_hit then
      n4.set := f3.set;
      n4.ptag := f3.ptag;
    end;
    if !f3.itlb_hit then
      result := NONE;
    elsif f3.reuse then
      if held_ok & !held_drop & held_tag = f3.ptag then
        assert held_set = f3.set "reuse of a line of another set";
        result := WINDOW;
        cover "reuse window" true;
      else
        result := REPLAY;
        if TRAFFIC_RUN & n4.target & held_ok & against < AGAINST_LIMIT then
          against := against + 1;
        end;
      end;
    else
      hits := 0;
      unknown := false;
      for w: way_t do
        if live[w][f3.set] then
          switch f3.ways[w]
          case WRITTEN, HIT_GOOD, HIT_STALE, HIT_WRONG:
            hits := hits + 1;
            hit_way := w;
          case BUSY:
            unknown := true;
          endswitch;
        end;
      end;
      assert hits <= 1 "line valid twice in one set";
      if hits = 1 then
        if f3.ways[hit_way] = WRITTEN then
          result := REPLAY;
        else
          result := WINDOW;
          held_way := hit_way;
          held_set := f3.set;
          held_tag := f3.ptag;
          switch f3.ways[hit_way]
          case HIT_GOOD: held_copy := GOOD;
          case HIT_STALE: held_copy := STALE;
          else held_copy := WRONG;
          endswitch;
        end;
      elsif unknown then
        result := REPLAY;
      else
        result := MISS;
        -- either way, in loop order
        found := false;
        for w: way_t do
          if victim_in & !found then
            n4.victim := w;
            found := true;
          elsif !victim_in then
            n4.victim := w;
          end;
        end;
      end;
    end;
    n4.result := result;
    held_ok_next := result = WINDOW;
  end;
  if !held_ok_next then
    undefine held_way;
    undefine held_set;
    undefine held_tag;
    undefine held_copy;
  end;

  -- S3
  clear_snoop(ns4);
  if s3.valid then
    ns4.valid := true;
    ns4.tag := s3.tag;
    ns4.set := s3.set;
    for w: way_t do
      ns4.ways[w] := s3.ways[w] & live[w][s3.set];
      assert ns4.ways[w] = (live[w][s3.set] & ram[w][s3.set][0].tag = s3.tag)
        "snoop check disagrees with the valid lines";
    end;
  end;

  -- S2
  lent_hit := false;
  -- A snoop tag macro written at T2 is not read: the fetch tag macro of that
  -- way stands in for it, for every set.
  clear_snoop(ns3);
  if s2.valid then
    ns3.valid := true;
    ns3.tag := s2.tag;
    ns3.set := s2.set;
    for w: way_t do
      undefine read_tag;
      if lend[w] then
        if !isundefined(fetch_tag[w][s2.set]) then
          read_tag := fetch_tag[w][s2.set];
        end;
      else
        if !isundefined(snoop_tag[w][s2.set]) then
          read_tag := snoop_tag[w][s2.set];
        end;
      end;
      if isundefined(read_tag) then
        ns3.ways[w] := false;
      else
        ns3.ways[w] := read_tag = s2.tag;
      end;
      if lend[w] & ns3.ways[w] & valid[w][s2.set] then
        for d: entry_t do
          if entries[d].phase = T2 & entries[d].way = w & entries[d].set != s2.set then
            lent_hit := true;
          end;
        end;
      end;
    end;
  end;

  -- F2 READS
  undefine n3;
  n3.valid := false;
  if f2.valid then
    n3.valid := true;
    n3.set := f2.set;
    n3.itlb_hit := f2.itlb_hit;
    n3.reuse := f2.reuse;
    if f2.itlb_hit then
      n3.ptag := f2.ptag;
    end;
    -- A way that is invalid now and not lent can't be valid in F3, because
    -- valid is set only at T2, so its reads are left out.
    if f2.itlb_hit & !f2.reuse then
      for w: way_t do
        if lend[w] then
          n3.ways[w] := BUSY;
        elsif !valid[w][f2.set] then
          n3.ways[w] := OTHER;
        elsif tag_write[w] then
          n3.ways[w] := BUSY;
        elsif fetch_tag[w][f2.set] != f2.ptag then
          n3.ways[w] := OTHER;
        elsif data_write[w] then
          n3.ways[w] := WRITTEN;
        else
          switch read_copy(w, f2.set, f2.ptag)
          case GOOD: n3.ways[w] := HIT_GOOD;
          case STALE: n3.ways[w] := HIT_STALE;
          case WRONG: n3.ways[w] := HIT_WRONG;
          endswitch;
        end;
      end;
    end;
  end;

  -- FILL B2 AND B1
  if b2.valid then
    e := b2.entry;
    ram[entries[e].way][entries[e].set][b2.half].tag := entries[e].tag;
    ram[entries[e].way][entries[e].set][b2.half].fresh := entries[e].fresh;
  end;
  clear_beat(b2);
  if b1.valid then
    e := b1.entry;
    assert entries[e].phase = WAIT & !entries[e].have[b1.half] "beat not expected by its entry";
    entries[e].have[b1.half] := true;
    b2 := b1;
  end;

  -- MARKS
  late_snoop := false;
  -- Marks of cycle c act from c+1, so an entry at T1 now has taken keep
  -- without them and the marks of this cycle go only to earlier phases.
  if s1.valid then
    for d: entry_t do
      if live_entry(d) then
        if entries[d].tag = s1.tag & entries[d].set = s1.set then
          if markable(d) then
            entries[d].marked := true;
          else
            late_snoop := true;
          end;
        end;
      end;
    end;
  end;
  if snoop_in = FLUSH then
    for d: entry_t do
      if markable(d) then
        entries[d].marked := true;
      end;
    end;
  end;

  -- Entries past EVICT at the clear were live when the flush started.
  if flush_clear then
    for d: entry_t do
      if live_entry(d) & entries[d].phase != REQUEST & entries[d].phase != EVICT then
        entries[d].flushed := true;
      end;
    end;
  end;

  -- COMMITS
  committing := false;
  for d: entry_t do
    if entries[d].phase = COMMIT then
      committing := true;
    end;
  end;
  requests := 0;
  for d: entry_t do
    switch entries[d].phase
    case REQUEST:
      requests := requests + 1;
      entries[d].phase := EVICT;
    case EVICT:
      entries[d].phase := WAIT;
    case WAIT:
      if !committing & entries[d].have[0] & entries[d].have[1] then
        committing := true;
        entries[d].phase := COMMIT;
      end;
    case COMMIT:
      entries[d].phase := T1;
    case T1:
      fetch_tag[entries[d].way][entries[d].set] := entries[d].tag;
      entries[d].phase := T2;
    case T2:
      snoop_tag[entries[d].way][entries[d].set] := entries[d].tag;
      if !entries[d].marked & !flush_clear then
        cover "fill made valid" true;
        for h: half_t do
          assert ram[entries[d].way][entries[d].set][h].tag = entries[d].tag
            "valid set over another line's data";
          assert ram[entries[d].way][entries[d].set][h].fresh
            "valid set after the line's snoop response";
        end;
        assert !entries[d].flushed "valid set after a flush";
        for w: way_t do
          if w != entries[d].way & live[w][entries[d].set] then
            assert ram[w][entries[d].set][0].tag != entries[d].tag
              "line made valid twice in one set";
          end;
        end;
        valid_next[entries[d].way][entries[d].set] := true;
      end;
      entries[d].phase := LAST;
    case LAST:
      undefine entries[d];
      entries[d].phase := FREE;
    endswitch;
  end;

  -- L2 SERVES READS
  -- A read that reaches the L2 while its snoop of the line is unanswered is
  -- served after the response, with the new data.
  for d: entry_t do
    if live_entry(d) then
      if !entries[d].served
         & !same_line(s1, entries[d].tag, entries[d].set)
         & !same_line(s2, entries[d].tag, entries[d].set)
         & !same_line(s3, entries[d].tag, entries[d].set)
         & !same_line(s4, entries[d].tag, entries[d].set) then
        entries[d].served := true;
        entries[d].fresh := true;
      end;
    end;
  end;

  -- ALLOCATION
  if alloc then
    entries[alloc_entry].phase := REQUEST;
    entries[alloc_entry].tag := f4.ptag;
    entries[alloc_entry].set := f4.set;
    entries[alloc_entry].way := f4.victim;
    entries[alloc_entry].marked := false;
    entries[alloc_entry].served := false;
    entries[alloc_entry].have[0] := false;
    entries[alloc_entry].have[1] := false;
    entries[alloc_entry].flushed := false;
  end;

  -- CREDITS
  -- The L2 returns the credit as it takes the read, except in the stream run.
  owed := owed + requests;
  if credit_in = 1 | (!STREAM & owed > 0) then
    owed := owed - 1;
    credits := credits + 1;
  end;
  if alloc then
    credits := credits - 1;
  end;

  -- RETRY TABLE
  -- The table takes the outcome of cycle 5, one cycle after F4, and the
  -- reservation is decided on the table as it stands at the start of the cycle.
  replay := outcome.valid & !outcome.window;
  insert := replay;
  for p: place_t do
    match[p] := outcome.valid & places[p].used & places[p].line = outcome.line;
    evict[p] := replay & places[p].used & !match[p] & places[p].age = AGE_LIMIT - 1
                & places[p].others = OTHERS_LIMIT - 1;
    leave[p] := (match[p] & outcome.window) | evict[p];
    ready[p] := places[p].used & places[p].retried;
    if match[p] then
      insert := false;
    end;
    if replay & places[p].used & !match[p] & !evict[p] & places[p].line = 0
       & places[p].others = OTHERS_LIMIT - 1 then
      kept_by_age := true;
    end;
  end;
  -- The stream run puts each line in the place of its own number, to stay
  -- in time. The pointer then meets B and D in one order, and the two lines
  -- are alike there.
  free_found := false;
  if STREAM then
    if insert then
      free_place := outcome.line;
      free_found := !places[free_place].used | evict[free_place];
    end;
  else
    for p: place_t do
      if !free_found & (!places[p].used | evict[p]) then
        free_found := true;
        free_place := p;
      end;
    end;
  end;
  assert !insert | free_found "retry table full";

  -- A retried place that is freed in this cycle stops the search.
  if RESERVATION then
    if reserved then
      if leave[holder] | snoop_in = FLUSH
         | (s1.valid & line_of(s1.set, s1.tag) = places[holder].line) then
        reserved := false;
        undefine holder;
      end;
    else
      found := false;
      for step: place_t do
        grant := (pointer + step) % PLACES;
        if !found & ready[grant] then
          found := true;
          if !leave[grant] then
            reserved := true;
            holder := grant;
            pointer := (grant + 1) % PLACES;
          end;
        end;
      end;
    end;
  end;

  for p: place_t do
    if insert & free_found & free_place = p then
      places[p].used := true;
      places[p].line := outcome.line;
      places[p].retried := false;
      places[p].allocated := outcome.allocated;
      places[p].others := 0;
      places[p].age := 0;
    elsif leave[p] then
      undefine places[p];
      places[p].used := false;
    elsif match[p] then
      places[p].others := 0;
      places[p].age := 0;
      -- A retried place never reads its allocated bit again, so the bit is
      -- dropped to keep the state space small.
      if !places[p].retried then
        if !outcome.own_fill & (!outcome.allocated | places[p].allocated) then
          places[p].retried := true;
          undefine places[p].allocated;
        else
          places[p].allocated := places[p].allocated | outcome.allocated;
        end;
      end;
    elsif places[p].used then
      if places[p].age < AGE_LIMIT - 1 then
        places[p].age := places[p].age + 1;
      end;
      if replay & places[p].others < OTHERS_LIMIT - 1 then
        places[p].others := places[p].others + 1;
      end;
    end;
  end;
  -- Only the traffic runs keep the table, to stay in time.
  if TRAFFIC_RUN then
    outcome := next_outcome;
  end;

  -- FLUSH
  if snoop_in = FLUSH then
    flush_stage := 1;
  elsif flush_stage = 1 then
    flush_stage := 2;
  else
    flush_stage := 0;
  end;

  -- SNOOP PIPELINE
  clear_snoop(ns5);
  if s4.valid then
    ns5.valid := true;
    ns5.tag := s4.tag;
    ns5.set := s4.set;
  end;
  s5 := ns5;
  s4 := ns4;
  s3 := ns3;
  s2 := s1;

  -- FETCH PIPELINE
  f4 := n4;
  f3 := n3;
  clear_fetch(f2);
  if f1.valid then
    f2 := f1;
    f2.reuse := last_valid & last_set = f1.set & !reserved;
    last_set := f1.set;
    last_valid := true;
  end;
  if last_clear then
    last_valid := false;
  end;
  if !last_valid then
    undefine last_set;
  end;

  -- The progress run has set 0 alone and can't reach this.
  cover "snoop reads a lent fetch tag of another set" lent_hit | PROGRESS_RUN | TRAFFIC_RUN;
  cover "snoop of a line in the cycles after its commit started" late_snoop | TRAFFIC_RUN;
  cover "miss refused by the reservation" refused | !TRAFFIC_RUN | !RESERVATION;
  cover "place of A kept by its age after the replay limit" kept_by_age | !TRAFFIC_RUN;

  if TRAFFIC_RUN then
    if fetch_in = FETCH_A then
      others := 0;
      since := 1;
    else
      if fetch_in = FETCH_B | fetch_in = FETCH_D then
        others := others + 1;
      end;
      if since < AGE_LIMIT then
        since := since + 1;
      end;
    end;
  end;

  -- ARRAYS
  -- Tags and data of a way that is invalid and not being filled never reach
  -- a result, so they are dropped to keep the state space small.
  held_ok := held_ok_next;
  for w: way_t do
    for s: set_t do
      valid[w][s] := valid_next[w][s];
      found := false;
      for d: entry_t do
        if live_entry(d) then
          if entries[d].way = w & entries[d].set = s then
            found := true;
          end;
        end;
      end;
      if !valid[w][s] & !found then
        undefine fetch_tag[w][s];
        undefine snoop_tag[w][s];
        undefine ram[w][s];
      end;
    end;
  end;
end;
end; end; end; end; end;

-- PROPERTIES

invariant "miss credits are never lost"
  credits + requests_out() + owed = CREDITS;

invariant "valid lines hold their own fresh data"
  forall w: way_t do forall s: set_t do
    valid[w][s] ->
      (forall h: half_t do
         !isundefined(ram[w][s][h].tag) & ram[w][s][h].tag = fetch_tag[w][s] & ram[w][s][h].fresh
       end)
  end end;

invariant "snoop tags track fetch tags"
  forall w: way_t do forall s: set_t do
    valid[w][s] -> snoop_tag[w][s] = fetch_tag[w][s]
  end end;

invariant "a line is valid at most once in a set"
  forall s: set_t do forall w: way_t do forall v: way_t do
    (w != v & valid[w][s] & valid[v][s]) -> fetch_tag[w][s] != fetch_tag[v][s]
  end end end;

invariant "one live entry per set"
  forall d: entry_t do forall c: entry_t do
    (d != c & entries[d].phase != FREE & entries[c].phase != FREE) -> entries[d].set != entries[c].set
  end end;

-- Other lines keep A from its window only by allocating (which takes the
-- credit, the set or A's way) or by a window just before a fetch of A, which
-- then replays as a reuse. Both are counted while A waits and must stay
-- bounded, so A can't be kept waiting for good.
invariant "other lines keep a waiting line from its window a bounded number of times"
  against < AGAINST_LIMIT;

-- Every run in which A alone is fetched returns a window of A. Such a run
-- has no choices left, so a reachable window is a window in the end. The
-- traffic runs leave it out because it would take them an hour on one thread.
liveness "a line fetched again and again is returned"
  !progress | TRAFFIC_RUN;
