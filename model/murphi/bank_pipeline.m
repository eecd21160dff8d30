-- SIZES
const
  WAYS      : 2;
  SETS      : 2;
  LINES     : 4;
  VICTIMS   : 2;       -- victim entries (16 in the design)
  BEATS     : 2;       -- beats per line (4 in the design)
  QUEUE     : 3;
  THRESHOLD : 1;
  VERSIONS  : 2;
  ORDER     : 4;       -- more than can be in flight

  -- Fault switches. UNDRAINED_INVALIDATE lets the invalidate pulse arrive while
  -- miss work is in flight; EVICT_BAD_PARITY moves a way with a parity error
  -- into the victim buffer like a good one.
  UNDRAINED_INVALIDATE : false;
  EVICT_BAD_PARITY     : false;

-- TYPES
type
  Way     : 0..WAYS-1;
  Set     : 0..SETS-1;
  Line    : 0..LINES-1;
  Entry   : 0..VICTIMS-1;
  Beat    : 0..BEATS-1;
  Version : 0..VERSIONS-1;
  Order   : 0..ORDER-1;

  Data : record
    line    : Line;
    version : Version;
  end;

  TagWord : record
    line : Line;
    good : boolean;        -- parity checks
  end;

  Stage1 : record
    valid : boolean;
    line  : Line;
    order : Order;
  end;

  Stage2 : record
    valid  : boolean;
    line   : Line;
    order  : Order;
    index  : Set;
    vhit   : boolean;
    ventry : Entry;
  end;

  Held : record
    line  : Line;
    order : Order;
  end;

  Work : enum { IDLE, MOVE, SWAP, EVICT, FILL, REPLAY };

  Miss : record
    line    : Line;
    index   : Set;
    way     : Way;
    entry   : Entry;       -- swap partner
    keep    : boolean;     -- the way's line goes to the victim buffer
    evicted : Line;
    version : Version;     -- what the L2 returns
    step    : 0..2*BEATS-1;
    taken   : 0..BEATS;
  end;

  Config : enum { NO_CONFIG, INVALIDATE, TOGGLE_VICTIM };

-- STATE
var
  s1          : Stage1;
  s2          : Stage2;
  queue       : array [0..QUEUE-1] of Held;
  queue_count : 0..QUEUE;

  valid       : array [Way] of array [Set] of boolean;
  tag         : array [Way] of array [Set] of TagWord;
  data        : array [Way] of array [Set] of array [Beat] of Data;
  lru         : array [Set] of Way;
  mode        : array [Set] of boolean;
  counter     : array [Set] of 0..THRESHOLD;

  vvalid      : array [Entry] of boolean;
  vtag        : array [Entry] of Line;
  vdata       : array [Entry] of array [Beat] of Data;
  vptr        : Entry;
  victim_en   : boolean;

  work        : Work;
  miss        : Miss;
  fill_reg    : boolean;
  fill_ready  : boolean;
  ready       : boolean;

  memory      : array [Line] of Version;
  next_order  : Order;

-- ADDRESSING
-- Lines 0 to 2 share normal index 0 and line 3 has index 1. Lines 0 and 2
-- keep index 0 under the hash, line 1 moves to index 1.
function normal_index(l : Line) : Set;
begin
  if l = 3 then return 1; else return 0; end;
end;

function alternate_index(l : Line) : Set;
begin
  if l = 0 | l = 2 then return 0; else return 1; end;
end;

function index_of(l : Line) : Set;
begin
  if mode[normal_index(l)] then
    return alternate_index(l);
  else
    return normal_index(l);
  end;
end;

-- a single bit flip of the address
function flipped(l : Line) : Line;
begin
  return (l + 1) % 2 + (l / 2) * 2;
end;

function way_holds(w : Way; s : Set; l : Line) : boolean;
begin
  return valid[w][s] & tag[w][s].good & tag[w][s].line = l;
end;

function bank_idle() : boolean;
begin
  return !s1.valid & !s2.valid & queue_count = 0 & work = IDLE & !fill_reg;
end;

function places(l : Line) : 0..WAYS*SETS+VICTIMS;
var count : 0..WAYS*SETS+VICTIMS;
begin
  count := 0;
  for w : Way do
    for s : Set do
      if way_holds(w, s, l) then count := count + 1; end;
    end;
  end;
  for e : Entry do
    if vvalid[e] then
      if vtag[e] = l then count := count + 1; end;
    end;
  end;
  return count;
end;

procedure scrub();
begin
  for w : Way do
    for s : Set do
      if !valid[w][s] & !((work = SWAP | work = EVICT | work = FILL) & w = miss.way & s = miss.index) then
        undefine tag[w][s];
        undefine data[w][s];
      end;
    end;
  end;
  for e : Entry do
    if !vvalid[e] & !(work = SWAP & e = miss.entry) & !(work = EVICT & e = vptr) then
      undefine vtag[e];
      undefine vdata[e];
    end;
  end;
  if !s1.valid then undefine s1.line; undefine s1.order; end;
  if !s2.valid then
    undefine s2.line; undefine s2.order; undefine s2.index; undefine s2.vhit; undefine s2.ventry;
  elsif !s2.vhit then
    undefine s2.ventry;
  end;
  if work = IDLE | work = REPLAY then undefine miss; end;
end;

-- Acceptance numbers count from the oldest unanswered request, so an answer
-- must carry 0 and every number still held drops by one.
procedure renumber();
begin
  if s1.valid then s1.order := s1.order - 1; end;
  for i := 0 to QUEUE-1 do
    if i < queue_count then queue[i].order := queue[i].order - 1; end;
  end;
  next_order := next_order - 1;
end;

procedure check_line(l : Line; d : Data);
begin
  if isundefined(d.line) | isundefined(d.version) then
    error "hit returns data never written";
  end;
  assert d.line = l "hit returns another line's data";
  assert d.version = memory[l] "hit returns stale data";
end;

-- START
startstate "reset"
begin
  s1.valid := false;
  s2.valid := false;
  undefine queue;
  queue_count := 0;
  for w : Way do
    for s : Set do
      valid[w][s] := false;
    end;
  end;
  for s : Set do
    lru[s] := 0;
    mode[s] := false;
    counter[s] := 0;
  end;
  for e : Entry do
    vvalid[e] := false;
  end;
  vptr := 0;
  victim_en := true;
  work := IDLE;
  fill_reg := false;
  fill_ready := false;
  ready := true;
  for l : Line do
    memory[l] := 0;
  end;
  next_order := 0;
  scrub();
end;

-- CLOCK EDGE
-- One rising edge. Every decision reads the state before the edge; the
-- inputs are the request arriving at the pins, the fill beat offered, a
-- configuration pulse and a parity error injected into a tag write.
ruleset arrive : 0..LINES; fill : boolean; config : Config; corrupt : boolean do
  rule "clock edge"
      (arrive = LINES | ready)
    & (!fill | (work = EVICT | work = FILL) & miss.taken < BEATS)
    & (config = NO_CONFIG
       | arrive = LINES & !fill & (bank_idle() | UNDRAINED_INVALIDATE & config = INVALIDATE))
    & (!corrupt
       | work = SWAP & miss.step = 2*BEATS-1
       | work = FILL & fill_reg & miss.taken = BEATS)
  ==>
  var hits       : 0..WAYS;
      hit_way    : Way;
      miss_now   : boolean;
      last_work  : boolean;
      replay_now : boolean;
      incoming   : Stage1;
      held       : array [0..QUEUE+2] of Held;
      count      : 0..QUEUE+3;
      tag_write  : array [Way] of boolean;
      data_write : array [Way] of boolean;
      x          : Line;
      idx        : Set;
      n          : Set;
      w          : Way;
      k          : Beat;
      swap_data  : Data;
      vhit       : boolean;
      ready_next : boolean;
      fill_next  : boolean;
      written    : 0..BEATS;
  begin
    miss_now := false;
    last_work := false;
    for v : Way do
      tag_write[v] := false;
      data_write[v] := false;
    end;
    undefine hit_way;

    -- S2 LOOKUP
    if s2.valid then
      assert work = IDLE | work = REPLAY "request in S2 during miss work";
      hits := 0;
      for v : Way do
        if way_holds(v, s2.index, s2.line) then
          hits := hits + 1;
          hit_way := v;
        end;
      end;
      if hits = WAYS then
        error "both ways hit";
      end;
      if hits = 1 then
        assert s2.order = 0 "bank answers out of acceptance order";
        renumber();
        for b : Beat do
          check_line(s2.line, data[hit_way][s2.index][b]);
        end;
        lru[s2.index] := 1 - hit_way;
      else
        miss_now := true;
      end;
    end;

    -- MISS WORK
    switch work
    case MOVE:
      valid[0][miss.index] := false;
      valid[1][miss.index] := false;
      n := normal_index(miss.line);
      mode[n] := true;
      counter[n] := 0;
      last_work := true;

    case SWAP:
      w := miss.way;
      k := miss.step / 2;
      if miss.step % 2 = 1 then
        data_write[w] := true;
        swap_data := data[w][miss.index][k];
        if isundefined(vdata[miss.entry][k].line) then
          undefine data[w][miss.index][k];
        else
          data[w][miss.index][k] := vdata[miss.entry][k];
        end;
        if isundefined(swap_data.line) then
          undefine vdata[miss.entry][k];
        else
          vdata[miss.entry][k] := swap_data;
        end;
      end;
      if miss.step = 2*BEATS-1 then
        tag_write[w] := true;
        if miss.keep then
          vtag[miss.entry] := miss.evicted;
          vvalid[miss.entry] := true;
        else
          vvalid[miss.entry] := false;
        end;
        tag[w][miss.index].line := miss.line;
        tag[w][miss.index].good := true;
        if corrupt then
          tag[w][miss.index].line := flipped(miss.line);
          tag[w][miss.index].good := false;
        end;
        valid[w][miss.index] := true;
        lru[miss.index] := 1 - w;
        n := normal_index(miss.line);
        if !mode[n] & counter[n] < THRESHOLD then
          counter[n] := counter[n] + 1;
        end;
        last_work := true;
      else
        miss.step := miss.step + 1;
      end;

    case EVICT:
      w := miss.way;
      k := miss.step / 2;
      if miss.step % 2 = 1 then
        vvalid[vptr] := false;
        vdata[vptr][k] := data[w][miss.index][k];
      end;
      if miss.step = 2*BEATS-1 then
        vtag[vptr] := miss.evicted;
        vvalid[vptr] := true;
        vptr := (vptr + 1) % VICTIMS;
        work := FILL;
        undefine miss.step;
      else
        miss.step := miss.step + 1;
      end;

    case FILL:
      w := miss.way;
      if fill_reg then
        written := miss.taken - 1;
        data_write[w] := true;
        data[w][miss.index][written].line := miss.line;
        data[w][miss.index][written].version := miss.version;
        if written = BEATS-1 then
          tag_write[w] := true;
          tag[w][miss.index].line := miss.line;
          tag[w][miss.index].good := true;
          if corrupt then
            tag[w][miss.index].line := flipped(miss.line);
            tag[w][miss.index].good := false;
          end;
          valid[w][miss.index] := true;
          lru[miss.index] := 1 - w;
          last_work := true;
        end;
      end;
    else
    end;

    -- FILL PINS
    -- fill_ready comes from a flop and the beat from the pin register, so the
    -- bank counts a beat that may be crossing at this edge as taken.
    fill_reg := false;
    fill_next := false;
    if work = EVICT | work = FILL then
      if fill & fill_ready then
        fill_reg := true;
        miss.taken := miss.taken + 1;
      end;
      if work = FILL & !last_work then
        fill_next := miss.taken - (fill_reg ? 1 : 0) + (fill_ready ? 1 : 0) < BEATS;
      end;
    end;

    -- INCOMING REQUEST
    replay_now := false;
    incoming.valid := false;
    undefine incoming.line;
    undefine incoming.order;
    if arrive < LINES then
      incoming.valid := true;
      incoming.line := arrive;
      incoming.order := next_order;
      next_order := next_order + 1;
    elsif (work = REPLAY | last_work) & queue_count > 0 then
      replay_now := true;
      incoming.valid := true;
      incoming.line := queue[0].line;
      incoming.order := queue[0].order;
      for i := 0 to QUEUE-2 do
        queue[i] := queue[i+1];
      end;
      undefine queue[QUEUE-1];
      queue_count := queue_count - 1;
    end;
    if last_work then
      work := REPLAY;
    end;

    -- PIPELINE
    if miss_now then
      x := s2.line;
      idx := s2.index;
      n := normal_index(x);

      count := 0;
      undefine held;
      held[count].line := s2.line;
      held[count].order := s2.order;
      count := count + 1;
      if s1.valid then
        held[count].line := s1.line;
        held[count].order := s1.order;
        count := count + 1;
      end;
      if incoming.valid then
        held[count].line := incoming.line;
        held[count].order := incoming.order;
        count := count + 1;
      end;
      for i := 0 to QUEUE-1 do
        if i < queue_count then
          held[count] := queue[i];
          count := count + 1;
        end;
      end;
      if count > QUEUE then
        error "replay queue overflow";
      end;
      undefine queue;
      for i := 0 to QUEUE-1 do
        if i < count then
          queue[i] := held[i];
        end;
      end;
      queue_count := count;
      s1.valid := false;
      s2.valid := false;

      -- replacement way
      if !valid[0][idx] then
        w := 0;
      elsif !valid[1][idx] then
        w := 1;
      elsif !tag[0][idx].good then
        w := 0;
      elsif !tag[1][idx].good then
        w := 1;
      else
        w := lru[idx];
      end;

      undefine miss;
      miss.line := x;
      miss.index := idx;
      miss.way := w;
      miss.keep := valid[w][idx] & (tag[w][idx].good | EVICT_BAD_PARITY) & victim_en;
      if miss.keep then
        miss.evicted := tag[w][idx].line;
      end;

      vhit := s2.vhit & victim_en;
      if vhit & !mode[n] & counter[n] + 1 > THRESHOLD then
        work := MOVE;
        undefine miss.keep;
        undefine miss.evicted;
      elsif vhit then
        work := SWAP;
        miss.entry := s2.ventry;
        miss.step := 0;
      else
        -- fetch: miss_valid goes out with this edge
        valid[w][idx] := false;
        miss.version := memory[x];
        miss.taken := 0;
        if miss.keep then
          work := EVICT;
          miss.step := 0;
        else
          work := FILL;
          fill_next := true;
        end;
      end;
    else
      if s1.valid then
        for v : Way do
          if tag_write[v] then error "tag SRAM read and written at one edge"; end;
          if data_write[v] then error "data SRAM read and written at one edge"; end;
        end;
        s2.valid := true;
        s2.line := s1.line;
        s2.order := s1.order;
        s2.index := index_of(s1.line);
        s2.vhit := false;
        undefine s2.ventry;
        if victim_en then
          for e : Entry do
            if vvalid[e] then
              if vtag[e] = s1.line then
                s2.vhit := true;
                s2.ventry := e;
              end;
            end;
          end;
        end;
      else
        s2.valid := false;
      end;
      s1 := incoming;
    end;

    if work = REPLAY & queue_count = 0 & !miss_now then
      work := IDLE;
    end;

    -- CONFIGURATION
    if config = INVALIDATE then
      for v : Way do
        for s : Set do
          valid[v][s] := false;
        end;
      end;
      for e : Entry do
        vvalid[e] := false;
      end;
      for l : Line do
        memory[l] := (memory[l] + 1) % VERSIONS;
      end;
    elsif config = TOGGLE_VICTIM then
      victim_en := !victim_en;
      if !victim_en then
        for e : Entry do
          vvalid[e] := false;
        end;
      end;
    end;

    -- READY FLOPS
    ready_next := work = IDLE;
    ready := ready_next;
    fill_ready := fill_next;
    if !(work = EVICT | work = FILL) then
      fill_ready := false;
    end;

    scrub();
  end;
end;

-- PROPERTIES
invariant "a line is held in at most one place"
  forall l : Line do places(l) <= 1 endforall;

invariant "a line sits only at its current index"
  forall w : Way do forall s : Set do forall l : Line do
    way_holds(w, s, l) -> s = index_of(l)
  endforall endforall endforall;

invariant "an idle bank has answered every request"
  bank_idle() -> next_order = 0;

invariant "victim buffer empty while disabled"
  !victim_en -> forall e : Entry do !vvalid[e] endforall;

invariant "replay queue only during miss work"
  (work = IDLE) -> queue_count = 0;

cover "set move" work = MOVE;
cover "swap" work = SWAP;
cover "fetch with eviction" work = EVICT;
cover "replay queue full" queue_count = QUEUE;
cover "miss during replay" work = REPLAY & s2.valid & queue_count > 0;
cover "tag with bad parity" exists w : Way do exists s : Set do valid[w][s] & !tag[w][s].good endexists endexists;
cover "victim buffer disabled with a line cached" !victim_en & exists w : Way do exists s : Set do valid[w][s] endexists endexists;
cover "invalidated" memory[0] != 0;
cover "lines of two normal indices in one set"
  exists w : Way do way_holds(w, 1, 1) & way_holds(1 - w, 1, 3) endexists;

liveness "the bank answers everything and drains"
  bank_idle();
