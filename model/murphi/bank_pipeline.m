-- SIZES
const
  PORTS     : 2;
  R         : 2;         -- admission count per port and bank (4 in the design)
  QUEUE     : PORTS * R;
  WAYS      : 2;
  SETS      : 2;
  LINES     : 4;
  VICTIMS   : 1;         -- victim entries (32 in the design)
  BEATS     : 2;         -- beats per line (4 in the design)
  THRESHOLD : 1;
  G         : 2;         -- guard limit (8 in the design)
  L2_WAIT   : 5;         -- cycles from the miss edge to the earliest fill_valid
  VERSIONS  : 1;         -- 2 when lines are invalidated

  -- Checks that the full-size run leaves to smaller runs
  DRAIN_CHECK   : false; -- liveness, every read answered and the bank idle
  CONFIG_EVENTS : false; -- invalidate and victim-enable toggle while idle
  PARITY_ERRORS : false; -- a one-bit error on a tag write

  -- Fault switches. VALID_CLEAR counts the edges from E to the valid clear of
  -- the replaced way.
  VALID_CLEAR             : 1;
  VALID_CLEAR_AFTER_WRITE : false;
  QUEUE_SHORT             : false;
  FILL_READY_LATE         : false;
  FILL_READY_IN_EVICTION  : false;
  NO_GUARD                : false;
  VICTIM_WRITE_THROUGH    : false;
  UNDRAINED_INVALIDATE    : false;
  EVICT_BAD_PARITY        : false;

-- TYPES
type
  Port  : scalarset(PORTS);
  Slot  : scalarset(R);
  Way   : 0..WAYS-1;
  Set   : 0..SETS-1;
  Line  : 0..LINES-1;
  Entry : 0..VICTIMS-1;
  Beat  : 0..BEATS-1;
  Version : 0..VERSIONS-1;
  Word  : 0..LINES*VERSIONS-1;   -- line + LINES * version

  ReadState : enum { FREE, PENDING, ANSWERED };

  Read : record                -- one per port and slot
    state   : ReadState;
    line    : Line;
    version : Version;         -- the line's version at dispatch
  end;

  Stage1 : record
    valid  : boolean;
    port   : Port;
    slot   : Slot;
    replay : boolean;
  end;

  Stage2 : record
    valid        : boolean;
    port         : Port;
    slot         : Slot;
    replay       : boolean;
    index        : Set;
    way_valid    : array [Way] of boolean;
    victim_hit   : boolean;
    victim_entry : Entry;
  end;

  Parked : record
    port : Port;
    slot : Slot;
  end;

  Config    : enum { NO_CONFIG, INVALIDATE, TOGGLE_VICTIM };
  Kind      : enum { NO_WORK, MOVE, SWAP, FETCH };
  Operation : enum { EVICT_READ, SWAP_READ, SWAP_WRITE, FILL_WRITE };

  Miss : record
    line     : Line;
    index    : Set;
    way      : Way;
    entry    : Entry;          -- swap partner
    keep     : boolean;        -- the replaced line goes to the victim buffer
    evicted  : Line;
    starting : boolean;        -- between E and E+1
    clear_in : 0..VALID_CLEAR;
    written  : boolean;
    op       : Operation;      -- command register
    beat     : Beat;
    crossed  : 0..BEATS;
    l2_wait  : 0..L2_WAIT;
    version  : Version;        -- what the L2 returns
  end;

  VictimWrite : record
    valid : boolean;
    entry : Entry;
    beat  : Beat;
    data  : Word;
    last  : boolean;           -- last eviction beat, with the entry's tag
  end;

  FillRegister : record
    valid : boolean;
    beat  : Beat;
  end;

-- STATE
var
  reads         : array [Port] of array [Slot] of Read;
  req_ready     : boolean;

  s1            : Stage1;
  s2            : Stage2;
  queue         : array [0..QUEUE-1] of Parked;
  queue_count   : 0..QUEUE;
  head_wait     : boolean;     -- the head waits to replay
  head_must_hit : boolean;     -- the head's own fetch or swap has ended

  valid         : array [Way] of array [Set] of boolean;
  tag           : array [Way] of array [Set] of Line;
  tag_good      : array [Way] of array [Set] of boolean;  -- parity
  data          : array [Way] of array [Set] of array [Beat] of Word;
  lru           : array [Set] of Way;
  mode          : array [Set] of boolean;
  counter       : array [Set] of 0..THRESHOLD;

  victim_valid  : array [Entry] of boolean;
  victim_tag    : array [Entry] of Line;
  victim_data   : array [Entry] of array [Beat] of Word;
  victim_ptr    : Entry;
  victim_out    : Word;        -- victim SRAM read output
  victim_en     : boolean;
  victim_write  : VictimWrite;

  kind          : Kind;
  miss          : Miss;
  fill_register : FillRegister;
  fill_ready    : boolean;
  waiting       : 0..G+2;      -- W
  memory        : array [Line] of Version;

-- ADDRESSING
-- Every line has normal index 0. Under the hash line l moves to index
-- l mod SETS.
function normal_index(l : Line) : Set;
begin
  return 0;
end;

function alternate_index(l : Line) : Set;
begin
  return l % SETS;
end;

function index_of(l : Line) : Set;
begin
  if mode[normal_index(l)] then
    return alternate_index(l);
  else
    return normal_index(l);
  end;
end;

-- A one-bit address error that stays inside the model's lines
function flipped(l : Line) : Line;
begin
  if l % 2 = 0 & l + 1 < LINES then return l + 1; end;
  if l % 2 = 1 then return l - 1; end;
  return l - 2;
end;

-- HELPERS
function holds(w : Way; t : Set; l : Line) : boolean;
begin
  return valid[w][t] & tag_good[w][t] & tag[w][t] = l;
end;

function outstanding(p : Port) : 0..R;
var count : 0..R;
begin
  count := 0;
  for s : Slot do
    if reads[p][s].state != FREE then count := count + 1; end;
  end;
  return count;
end;

function places(l : Line) : 0..WAYS*SETS+VICTIMS;
var count : 0..WAYS*SETS+VICTIMS;
begin
  count := 0;
  for w : Way do
    for s : Set do
      if holds(w, s, l) then count := count + 1; end;
    end;
  end;
  for e : Entry do
    if victim_valid[e] then
      if victim_tag[e] = l then count := count + 1; end;
    end;
  end;
  return count;
end;

function held(p : Port; s : Slot) : 0..QUEUE+2;
var count : 0..QUEUE+2;
begin
  count := 0;
  if s1.valid then
    if s1.port = p & s1.slot = s & !s1.replay then count := count + 1; end;
  end;
  if s2.valid then
    if s2.port = p & s2.slot = s & !s2.replay then count := count + 1; end;
  end;
  for i := 0 to QUEUE-1 do
    if i < queue_count then
      if queue[i].port = p & queue[i].slot = s then count := count + 1; end;
    end;
  end;
  return count;
end;

function bank_idle() : boolean;
begin
  return !s1.valid & !s2.valid & queue_count = 0 & kind = NO_WORK & !fill_register.valid
       & forall p : Port do forall s : Slot do reads[p][s].state = FREE endforall endforall;
end;

-- An operation in the command register that may take the next free edge
function offered() : boolean;
begin
  if kind = NO_WORK | kind = MOVE then return false; end;
  if miss.starting then return false; end;
  if miss.op = FILL_WRITE then return fill_register.valid; end;
  return true;
end;

-- The edge that ends this cycle writes a tag
function tag_write_now() : boolean;
begin
  return offered() & !s1.valid & miss.beat = BEATS-1 & (miss.op = SWAP_WRITE | miss.op = FILL_WRITE);
end;

function fill_offered() : boolean;
begin
  return kind = FETCH & !miss.starting & miss.crossed < BEATS & miss.l2_wait = 0;
end;

-- Fields that no later edge reads are undefined, so that equal bank states
-- compare equal.
procedure scrub();
begin
  for w : Way do
    for s : Set do
      if !valid[w][s]
         & !(kind != NO_WORK & w = miss.way & s = miss.index)
         & !(s2.valid & s2.index = s & s2.way_valid[w]) then
        undefine tag[w][s];
        undefine tag_good[w][s];
        undefine data[w][s];
      end;
    end;
  end;
  for s : Set do
    if !(valid[0][s] & valid[1][s]) then undefine lru[s]; end;
    if mode[s] then undefine counter[s]; end;
  end;

  for e : Entry do
    if !victim_valid[e]
       & !(kind = SWAP & e = miss.entry)
       & !(kind = FETCH & miss.keep & e = victim_ptr) then
      undefine victim_tag[e];
      undefine victim_data[e];
    end;
  end;
  if !(kind = SWAP & !miss.starting & miss.op = SWAP_WRITE) then undefine victim_out; end;
  if !victim_write.valid then
    undefine victim_write.entry;
    undefine victim_write.beat;
    undefine victim_write.data;
    undefine victim_write.last;
  end;
  if !fill_register.valid then undefine fill_register.beat; end;

  for p : Port do
    for s : Slot do
      if reads[p][s].state = FREE then undefine reads[p][s]; reads[p][s].state := FREE; end;
    end;
  end;
  if !s1.valid then
    undefine s1.port;
    undefine s1.slot;
    undefine s1.replay;
  end;
  if !s2.valid then
    undefine s2;
    s2.valid := false;
  elsif !s2.victim_hit then
    undefine s2.victim_entry;
  end;
  for i := 0 to QUEUE-1 do
    if i >= queue_count then undefine queue[i]; end;
  end;
  if queue_count = 0 then undefine head_must_hit; end;

  if kind = NO_WORK then
    undefine miss;
  else
    if kind = MOVE then
      undefine miss.keep;
      undefine miss.evicted;
      undefine miss.written;
      undefine miss.op;
      undefine miss.beat;
    elsif !miss.keep then
      undefine miss.evicted;
    end;
    if kind != SWAP then undefine miss.entry; end;
    if kind != FETCH then
      undefine miss.crossed;
      undefine miss.l2_wait;
      undefine miss.version;
    end;
    if miss.starting then
      undefine miss.op;
      undefine miss.beat;
    end;
    if miss.clear_in = 0 & !VALID_CLEAR_AFTER_WRITE then undefine miss.written; end;
  end;
end;

-- START
startstate "reset"
begin
  for p : Port do
    for s : Slot do
      reads[p][s].state := FREE;
    end;
  end;
  req_ready := true;
  s1.valid := false;
  s2.valid := false;
  queue_count := 0;
  head_wait := false;
  for w : Way do
    for s : Set do
      valid[w][s] := false;
    end;
  end;
  for s : Set do
    mode[s] := false;
    counter[s] := 0;
  end;
  for e : Entry do
    victim_valid[e] := false;
  end;
  victim_ptr := 0;
  victim_write.valid := false;
  victim_en := true;
  for l : Line do
    memory[l] := 0;
  end;
  kind := NO_WORK;
  fill_register.valid := false;
  fill_ready := false;
  waiting := 0;
  scrub();
end;

-- CLOCK EDGE
-- One rising edge. Every decision reads the state of the cycle that ends at
-- this edge. arrive is req_valid with the read's port, slot and line, fill
-- is fill_valid, config a configuration pulse and corrupt a tag write error.
procedure edge(arrive : boolean; p : Port; s : Slot; l : Line; fill : boolean;
               config : Config; corrupt : boolean);
var
  lookup     : Stage2;
  free_edge  : boolean;
  offer      : boolean;
  line       : Line;
  hits       : 0..WAYS;
  hit_way    : Way;
  start      : boolean;
  last_write : boolean;
  way_write  : boolean;
  op_waits   : boolean;
  head_waits : boolean;
  head_next  : boolean;
  w          : Way;
  idx        : Set;
  n          : Set;
  k          : Beat;
begin
  free_edge := !s1.valid;
  offer := offered();
  hits := 0;
  undefine hit_way;
  start := false;
  last_write := false;
  way_write := false;
  head_next := head_wait;

  -- S1 LOOKUP
  -- Valid bits, mode bit and victim tags are taken before this edge's miss
  -- work changes them.
  undefine lookup;
  lookup.valid := s1.valid;
  if s1.valid then
    line := reads[s1.port][s1.slot].line;
    lookup.port := s1.port;
    lookup.slot := s1.slot;
    lookup.replay := s1.replay;
    lookup.index := index_of(line);
    for v : Way do
      lookup.way_valid[v] := valid[v][lookup.index];
    end;
    lookup.victim_hit := false;
    for e : Entry do
      if victim_en & victim_valid[e] then
        if victim_tag[e] = line then
          lookup.victim_hit := true;
          lookup.victim_entry := e;
        end;
      end;
    end;
  end;

  -- ANSWER COUNT
  -- The crossbar's count falls one edge after resp_valid.
  for q : Port do
    for t : Slot do
      if reads[q][t].state = ANSWERED then reads[q][t].state := FREE; end;
    end;
  end;

  -- S2 TAG COMPARE
  if s2.valid then
    line := reads[s2.port][s2.slot].line;
    idx := s2.index;
    for v : Way do
      if s2.way_valid[v] then
        if tag_good[v][idx] & tag[v][idx] = line then
          hits := hits + 1;
          hit_way := v;
        end;
      end;
    end;
    if hits = WAYS then error "both ways hit"; end;

    if !s2.replay & queue_count >= QUEUE - (QUEUE_SHORT ? 1 : 0) then
      error "miss queue has no free tail entry";
    end;
    if s2.replay then
      assert queue[0].port = s2.port & queue[0].slot = s2.slot "replay of a read other than the head";
    end;

    if hits = 1 then
      for b : Beat do
        if isundefined(data[hit_way][idx][b]) then
          error "hit returns rows never written";
        end;
        if data[hit_way][idx][b] % LINES != line then
          error "hit returns rows of another line";
        end;
        if data[hit_way][idx][b] / LINES != memory[line]
           & data[hit_way][idx][b] / LINES != reads[s2.port][s2.slot].version then
          error "hit returns stale data";
        end;
      end;
      if reads[s2.port][s2.slot].state != PENDING then
        error "answer for a read that is not outstanding";
      end;
      reads[s2.port][s2.slot].state := ANSWERED;
      if s2.replay then
        for i := 0 to QUEUE-2 do
          queue[i] := queue[i+1];
        end;
        undefine queue[QUEUE-1];
        queue_count := queue_count - 1;
        head_must_hit := false;
        head_next := queue_count > 0;
      end;
    elsif s2.replay then
      if head_must_hit then error "replay misses after its own fetch or swap"; end;
      start := true;
    else
      if queue_count = 0 then
        head_must_hit := false;
        start := true;
      end;
      queue[queue_count].port := s2.port;
      queue[queue_count].slot := s2.slot;
      queue_count := queue_count + 1;
    end;
  end;

  -- MISS WORK
  if kind != NO_WORK then
    w := miss.way;
    idx := miss.index;
    n := normal_index(miss.line);

    if victim_write.valid then
      if isundefined(victim_write.data) then
        undefine victim_data[victim_write.entry][victim_write.beat];
      else
        victim_data[victim_write.entry][victim_write.beat] := victim_write.data;
      end;
      if victim_write.last then
        victim_tag[victim_ptr] := miss.evicted;
        victim_valid[victim_ptr] := true;
        victim_ptr := (victim_ptr + 1) % VICTIMS;
      end;
      victim_write.valid := false;
    end;

    if miss.clear_in > 0 then
      miss.clear_in := miss.clear_in - 1;
      if miss.clear_in = 0 then valid[w][idx] := false; end;
    end;

    if miss.starting then
      miss.starting := false;
      switch kind
      case MOVE:
        valid[0][idx] := false;
        valid[1][idx] := false;
        mode[n] := true;
        counter[n] := 0;
        last_write := true;
      case SWAP:
        miss.op := SWAP_READ;
        miss.beat := 0;
      case FETCH:
        miss.op := miss.keep ? EVICT_READ : FILL_WRITE;
        miss.beat := 0;
      end;

    elsif offer & free_edge then
      k := miss.beat;
      switch miss.op
      case EVICT_READ:
        victim_write.valid := true;
        victim_write.entry := victim_ptr;
        victim_write.beat := k;
        victim_write.data := data[w][idx][k];
        victim_write.last := k = BEATS-1;
        if k = BEATS-1 then
          miss.op := FILL_WRITE;
          miss.beat := 0;
        else
          miss.beat := k + 1;
        end;

      case SWAP_READ:
        assert !victim_write.valid "victim SRAM read and written at one edge";
        if isundefined(victim_data[miss.entry][k]) then
          undefine victim_out;
        else
          victim_out := victim_data[miss.entry][k];
        end;
        victim_write.valid := true;
        victim_write.entry := miss.entry;
        victim_write.beat := k;
        victim_write.last := false;
        if isundefined(data[w][idx][k]) then
          undefine victim_write.data;
        else
          victim_write.data := data[w][idx][k];
          if VICTIM_WRITE_THROUGH then victim_out := data[w][idx][k]; end;
        end;
        miss.op := SWAP_WRITE;

      case SWAP_WRITE:
        way_write := true;
        if isundefined(victim_out) then
          undefine data[w][idx][k];
        else
          data[w][idx][k] := victim_out;
        end;
        if k = BEATS-1 then
          last_write := true;
          if miss.keep then
            victim_tag[miss.entry] := miss.evicted;
            victim_valid[miss.entry] := true;
          else
            victim_valid[miss.entry] := false;
          end;
          if !mode[n] then counter[n] := counter[n] + 1; end;
        else
          miss.op := SWAP_READ;
          miss.beat := k + 1;
        end;

      case FILL_WRITE:
        assert fill_register.beat = k "fill register holds another beat";
        way_write := true;
        data[w][idx][k] := miss.line + LINES * miss.version;
        fill_register.valid := false;
        if k = BEATS-1 then
          last_write := true;
        else
          miss.beat := k + 1;
        end;
      end;
    end;

    if way_write & VALID_CLEAR_AFTER_WRITE & !miss.written then
      miss.clear_in := 1;
    end;
    if way_write then miss.written := true; end;

    if last_write & kind != MOVE then
      tag[w][idx] := corrupt ? flipped(miss.line) : miss.line;
      tag_good[w][idx] := !corrupt;
      valid[w][idx] := true;
      lru[idx] := 1 - w;
    end;
  end;
  if way_write & !free_edge then error "way SRAM written at a lookup edge"; end;

  -- LRU
  -- When a hit and the last write of miss work meet on one set, the miss
  -- work's value stays, so the line just written is the most recent.
  if hits = 1 then
    if !(last_write & kind != MOVE & s2.index = miss.index) then
      lru[s2.index] := 1 - hit_way;
    end;
  end;

  -- GUARD
  op_waits := offer & !free_edge;
  head_waits := head_wait & arrive;
  if op_waits | head_waits then
    waiting := waiting + 1;
  else
    waiting := 0;
  end;
  if op_waits & waiting > G + 1 then
    error "SRAM operation waits through more than G+1 lookups";
  end;
  if head_waits & waiting > G then
    error "waiting head passed over by more than G dispatches";
  end;

  if last_write then
    head_must_hit := kind != MOVE & !corrupt;
    head_next := true;
    kind := NO_WORK;
  end;

  -- FILL REGISTER
  if kind = FETCH then
    if miss.l2_wait > 0 then miss.l2_wait := miss.l2_wait - 1; end;
    if fill & fill_ready then
      if fill_register.valid then
        error "fill beat overwrites a beat not yet written";
      end;
      fill_register.valid := true;
      fill_register.beat := miss.crossed;
      miss.crossed := miss.crossed + 1;
    end;
  end;

  -- S1 LOAD
  if arrive then
    reads[p][s].state := PENDING;
    reads[p][s].line := l;
    reads[p][s].version := memory[l];
    s1.valid := true;
    s1.port := p;
    s1.slot := s;
    s1.replay := false;
  elsif head_wait then
    s1.valid := true;
    s1.port := queue[0].port;
    s1.slot := queue[0].slot;
    s1.replay := true;
    head_next := false;
  else
    s1.valid := false;
  end;
  head_wait := head_next;

  -- MISS EDGE
  -- The way is chosen from the valid bits that the lookup registered. The
  -- work itself starts at E+1.
  if start then
    assert kind = NO_WORK "miss work for a second read";
    line := reads[s2.port][s2.slot].line;
    idx := s2.index;
    n := normal_index(line);
    if !s2.way_valid[0] then
      w := 0;
    elsif !s2.way_valid[1] then
      w := 1;
    elsif !tag_good[0][idx] then
      w := 0;
    elsif !tag_good[1][idx] then
      w := 1;
    else
      w := lru[idx];
    end;
    undefine miss;
    miss.line := line;
    miss.index := idx;
    miss.way := w;
    miss.keep := s2.way_valid[w] & (tag_good[w][idx] | EVICT_BAD_PARITY) & victim_en;
    if miss.keep then miss.evicted := tag[w][idx]; end;
    miss.starting := true;
    miss.clear_in := VALID_CLEAR_AFTER_WRITE ? 0 : VALID_CLEAR;
    miss.written := false;
    if s2.victim_hit & !mode[n] & counter[n] + 1 > THRESHOLD then
      kind := MOVE;
      miss.clear_in := 0;
    elsif s2.victim_hit then
      kind := SWAP;
      miss.entry := s2.victim_entry;
    else
      kind := FETCH;
      miss.crossed := 0;
      miss.l2_wait := L2_WAIT;
      miss.version := memory[line];
    end;
  end;
  s2 := lookup;

  -- CONFIGURATION
  -- The invalidate bumps the version of every line, which the L2 then
  -- returns.
  if config = INVALIDATE then
    for v : Way do
      for t : Set do
        valid[v][t] := false;
      end;
    end;
    for e : Entry do
      victim_valid[e] := false;
    end;
    for m : Line do
      memory[m] := (memory[m] + 1) % VERSIONS;
    end;
  elsif config = TOGGLE_VICTIM then
    victim_en := !victim_en;
    if !victim_en then
      for e : Entry do
        victim_valid[e] := false;
      end;
    end;
  end;

  -- FLOPS
  req_ready := NO_GUARD | waiting != G;
  fill_ready := kind = FETCH & !miss.starting & miss.crossed < BEATS
              & (FILL_READY_IN_EVICTION | miss.op = FILL_WRITE & !victim_write.valid)
              & (FILL_READY_LATE | !fill_register.valid | !s1.valid);

  scrub();
end;

-- RULES
-- A configuration pulse reaches the bank only while it is idle, which stands
-- for the drain.
function config_allowed(fill : boolean; config : Config) : boolean;
begin
  return config = NO_CONFIG
       | CONFIG_EVENTS & !fill
         & (bank_idle() | UNDRAINED_INVALIDATE & config = INVALIDATE);
end;

ruleset fill : boolean; config : Config; corrupt : boolean do
  rule "edge"
    (!fill | fill_offered()) & config_allowed(fill, config)
    & (!corrupt | PARITY_ERRORS & tag_write_now())
  ==>
  var p : Port;
      s : Slot;
      l : Line;
  begin
    undefine p;
    undefine s;
    undefine l;
    edge(false, p, s, l, fill, config, corrupt);
  end;
end;

ruleset p : Port; s : Slot; l : Line; fill : boolean; corrupt : boolean do
  rule "edge with a read"
    req_ready & outstanding(p) < R & reads[p][s].state = FREE & (!fill | fill_offered())
    & (!corrupt | PARITY_ERRORS & tag_write_now())
  ==>
  begin
    edge(true, p, s, l, fill, NO_CONFIG, corrupt);
  end;
end;

-- PROPERTIES
invariant "every outstanding read is held exactly once"
  forall p : Port do forall s : Slot do
    (reads[p][s].state = PENDING) = (held(p, s) = 1) & held(p, s) <= 1
  endforall endforall;

invariant "a line is held in at most one place"
  forall l : Line do places(l) <= 1 endforall;

invariant "a valid way sits at its line's current index"
  forall w : Way do forall t : Set do
    valid[w][t] & tag_good[w][t] -> t = index_of(tag[w][t])
  endforall endforall;

invariant "victim buffer empty while disabled"
  !victim_en -> forall e : Entry do !victim_valid[e] endforall;

invariant "miss work only for the head of the queue"
  kind != NO_WORK -> queue_count > 0 & !head_wait;

liveness "every read is answered and the bank drains"
  !DRAIN_CHECK | bank_idle();

cover "set move" kind = MOVE;
cover "swap" kind = SWAP;
cover "fetch with eviction" kind = FETCH & miss.keep;
cover "miss queue full" queue_count = QUEUE;
cover "guard drops req_ready" !req_ready;
cover "operation waits through G+1 lookups" waiting = G + 1;
cover "head waits through G dispatches" head_wait & waiting = G;
cover "fill beat waits under a lookup" fill_register.valid & s1.valid;
cover "lookup took the old valid bit of the replaced way"
  kind != NO_WORK & s2.valid & !s2.replay & s2.index = miss.index & s2.way_valid[miss.way];
cover "hit of the other port during miss work"
  kind != NO_WORK & s2.valid & !s2.replay & s2.port != queue[0].port;

-- At one set or three lines these two cannot occur and count as hit.
cover "lookup matches the victim entry being overwritten"
  LINES < 4
  | kind = FETCH & miss.keep & !miss.starting & (miss.op = EVICT_READ | victim_write.valid)
    & s2.valid & s2.victim_hit & s2.victim_entry = victim_ptr;
cover "both sets full after a move"
  SETS = 1 | forall t : Set do valid[0][t] & valid[1][t] endforall;

-- Only in the runs with configuration pulses and tag errors
cover "tag with bad parity"
  !PARITY_ERRORS | exists w : Way do exists t : Set do valid[w][t] & !tag_good[w][t] endexists endexists;
cover "invalidated"
  !CONFIG_EVENTS | memory[0] != 0;
cover "victim buffer disabled with a line cached"
  !CONFIG_EVENTS | !victim_en & exists w : Way do exists t : Set do valid[w][t] endexists endexists;
