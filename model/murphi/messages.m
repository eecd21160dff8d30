-- SIZES
const
  PORTS          : 2;
  BANKS          : 2;
  LINES_PER_BANK : 1;
  SLOTS          : 2;      -- reorder slots per port (8 in the design)
  CREDITS        : 2;      -- fill buffer entries and L2 credits (8 in the design)
  BEATS          : 2;      -- fill beats per line (4 in the design)
  VERSIONS       : 2;
  R              : 2;      -- admission count per port and bank (4 in the design)
  INFLIGHT       : PORTS * R;
  QUEUE          : PORTS * R;

  -- Fault switches. Setting REGISTERED_READY loads the L2 request register from
  -- a flopped l2_req_ready; setting UNDRAINED_INVALIDATE applies an invalidate
  -- as soon as it reaches the head of port 0, without the drain.
  REGISTERED_READY     : false;
  UNDRAINED_INVALIDATE : false;

-- TYPES
type
  Port    : 0..PORTS-1;
  Bank    : 0..BANKS-1;
  Line    : 0..BANKS*LINES_PER_BANK-1;
  Address : 0..BANKS*LINES_PER_BANK+BANKS-1;   -- and one line per bank that always hits
  Slot    : 0..SLOTS-1;
  Tag     : 0..1;
  Version : 0..VERSIONS-1;
  Beat    : 0..BEATS-1;

  SlotEntry : record
    written : boolean;
    tag     : Tag;
    bank    : Bank;
  end;

  PortState : record
    count      : 0..SLOTS;
    issue      : Slot;
    drain      : Slot;
    next_tag   : Tag;
    expect_tag : Tag;
    slots      : array [Slot] of SlotEntry;
  end;

  Request : record
    port : Port;
    slot : Slot;
    line : Address;
  end;

  Work  : enum { NONE, SWAP, EVICT, FILL };
  Place : enum { ABSENT, IN_WAY, IN_VICTIM };

  CacheLine : record
    place   : Place;
    version : Version;
  end;

  BankState : record
    inflight       : array [0..INFLIGHT-1] of Request;   -- dispatched, not looked up
    inflight_count : 0..INFLIGHT;
    queue          : array [0..QUEUE-1] of Request;
    queue_count    : 0..QUEUE;
    work           : Work;
    miss_line      : Line;
    beats          : 0..BEATS;
    fill_version   : Version;
  end;

  FillBeat : record
    id      : Bank;
    beat    : Beat;
    version : Version;
  end;

-- STATE
var
  ports        : array [Port] of PortState;
  config_head  : boolean;
  banks        : array [Bank] of BankState;
  cache        : array [Line] of CacheLine;
  memory       : array [Line] of Version;

  pending      : array [Bank] of boolean;
  l2_valid     : boolean;
  l2_id        : Bank;
  l2_line      : Line;
  round_robin  : Bank;
  ready_q      : boolean;

  owed         : array [Bank] of 0..BEATS;
  owed_line    : array [Bank] of Line;
  fill_open    : array [Bank] of boolean;
  fifo         : array [0..CREDITS-1] of FillBeat;
  fifo_count   : 0..CREDITS;
  credits      : -1..CREDITS+1;

-- HELPERS
function bank_of(line : Address) : Bank;
begin
  return line % BANKS;
end;

function stalled() : boolean;
begin
  return config_head;
end;

function bank_idle(b : Bank) : boolean;
begin
  return banks[b].inflight_count = 0 & banks[b].queue_count = 0 & banks[b].work = NONE;
end;

function all_written() : boolean;
begin
  for p : Port do
    for i := 0 to SLOTS-1 do
      if i < ports[p].count then
        if !ports[p].slots[(ports[p].drain + i) % SLOTS].written then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Reads of port p that bank b has not answered yet
function in_bank(p : Port; b : Bank) : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for i := 0 to SLOTS-1 do
    if i < ports[p].count then
      alias e : ports[p].slots[(ports[p].drain + i) % SLOTS] do
        if !e.written then
          if e.bank = b then count := count + 1; end;
        end;
      end;
    end;
  end;
  return count;
end;

function fifo_beats(b : Bank) : 0..CREDITS;
var count : 0..CREDITS;
begin
  count := 0;
  for i := 0 to CREDITS-1 do
    if i < fifo_count then
      if fifo[i].id = b then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function drained() : boolean;
begin
  return (forall b : Bank do bank_idle(b) & !pending[b] endforall)
       & fifo_count = 0 & !l2_valid & all_written();
end;

function quiescent() : boolean;
begin
  return drained() & credits = CREDITS
       & (forall b : Bank do owed[b] = 0 & !fill_open[b] endforall)
       & !config_head & (forall p : Port do ports[p].count = 0 endforall);
end;

-- START
startstate "reset"
begin
  for p : Port do
    ports[p].count := 0;
    ports[p].issue := 0;
    ports[p].drain := 0;
    ports[p].next_tag := 0;
    ports[p].expect_tag := 0;
    undefine ports[p].slots;
  end;
  for b : Bank do
    undefine banks[b].inflight;
    banks[b].inflight_count := 0;
    undefine banks[b].queue;
    banks[b].queue_count := 0;
    banks[b].work := NONE;
    undefine banks[b].miss_line;
    banks[b].beats := 0;
    undefine banks[b].fill_version;
    pending[b] := false;
    owed[b] := 0;
    undefine owed_line[b];
    fill_open[b] := false;
  end;
  for l : Line do
    cache[l].place := ABSENT;
    undefine cache[l].version;
    memory[l] := 0;
  end;
  config_head := false;
  l2_valid := false;
  undefine l2_id;
  undefine l2_line;
  round_robin := 0;
  ready_q := false;
  if !REGISTERED_READY then
    undefine ready_q;
  end;
  undefine fifo;
  fifo_count := 0;
  credits := CREDITS;
end;

-- REQUEST PORTS
-- An invalidate packet at the head of port 0 holds back port 0's later reads
-- and stops issue on every port until it is applied.
rule "port 0 offers an invalidate"
  !config_head
==>
begin
  config_head := true;
end;

ruleset p : Port; l : Address do
  rule "crossbar issues"
    ports[p].count < SLOTS & !stalled() & in_bank(p, bank_of(l)) < R
  ==>
  var b : Bank;
      s : Slot;
  begin
    b := bank_of(l);
    s := ports[p].issue;
    alias e : ports[p].slots[s] do
      e.written := false;
      e.tag := ports[p].next_tag;
      e.bank := b;
    end;
    ports[p].next_tag := (ports[p].next_tag + 1) % 2;
    ports[p].issue := (s + 1) % SLOTS;
    ports[p].count := ports[p].count + 1;

    alias r : banks[b].inflight[banks[b].inflight_count] do
      r.port := p;
      r.slot := s;
      r.line := l;
    end;
    banks[b].inflight_count := banks[b].inflight_count + 1;
  end;
end;

-- RETURN PORTS
ruleset p : Port do
  rule "reorder buffer drains"
    ports[p].count > 0 & ports[p].slots[ports[p].drain].written
  ==>
  begin
    assert ports[p].slots[ports[p].drain].tag = ports[p].expect_tag "return out of request order";
    undefine ports[p].slots[ports[p].drain];
    ports[p].drain := (ports[p].drain + 1) % SLOTS;
    ports[p].count := ports[p].count - 1;
    ports[p].expect_tag := (ports[p].expect_tag + 1) % 2;
  end;
end;

-- BANK ACCEPTANCE
-- A line past the tracked ones stands for the other lines of the bank, which
-- are present and never change.
function present(a : Address) : boolean;
begin
  if a > BANKS*LINES_PER_BANK-1 then return true; end;
  return cache[a].place = IN_WAY;
end;

procedure answer(b : Bank; r : Request);
begin
  if r.line <= BANKS*LINES_PER_BANK-1 then
    if isundefined(cache[r.line].version) then
      error "hit on a line that holds no data";
    end;
    assert cache[r.line].version = memory[r.line] "hit returns stale data";
  end;

  alias e : ports[r.port].slots[r.slot] do
    if isundefined(e.written) then
      error "answer for a free reorder slot";
    end;
    if e.written then
      error "second answer for one reorder slot";
    end;
    if e.bank != b then
      error "answer from a bank other than the one issued to";
    end;
    e.written := true;
    undefine e.bank;
  end;
end;

procedure start_work(b : Bank; x : Line);
begin
  assert banks[b].work = NONE "miss work for a second read";
  banks[b].miss_line := x;
  if cache[x].place = IN_VICTIM then
    banks[b].work := SWAP;
  else
    if pending[b] then
      error "miss pulse while the previous one is pending";
    end;
    pending[b] := true;
    banks[b].work := EVICT;
    banks[b].beats := 0;
  end;
end;

-- A read looks up in dispatch order. A hit is answered at once, also while
-- the bank works on a miss, and a miss is parked at the queue's tail. Miss
-- work runs only for the queue's head.
ruleset b : Bank do
  rule "bank looks up a read"
    banks[b].inflight_count > 0
  ==>
  var r : Request;
  begin
    r := banks[b].inflight[0];
    for i := 0 to INFLIGHT-2 do
      banks[b].inflight[i] := banks[b].inflight[i+1];
    end;
    undefine banks[b].inflight[INFLIGHT-1];
    banks[b].inflight_count := banks[b].inflight_count - 1;

    if present(r.line) then
      answer(b, r);
    else
      if banks[b].queue_count >= QUEUE then
        error "miss queue overflow";
      end;
      banks[b].queue[banks[b].queue_count] := r;
      banks[b].queue_count := banks[b].queue_count + 1;
      if banks[b].queue_count = 1 then
        start_work(b, r.line);
      end;
    end;
  end;

  rule "bank replays the head"
    banks[b].work = NONE & banks[b].queue_count > 0
  ==>
  var r : Request;
  begin
    r := banks[b].queue[0];
    if present(r.line) then
      answer(b, r);
      for i := 0 to QUEUE-2 do
        banks[b].queue[i] := banks[b].queue[i+1];
      end;
      undefine banks[b].queue[QUEUE-1];
      banks[b].queue_count := banks[b].queue_count - 1;
    else
      start_work(b, r.line);
    end;
  end;
end;

-- MISS WORK
ruleset b : Bank do
  rule "swap completes"
    banks[b].work = SWAP
  ==>
  begin
    cache[banks[b].miss_line].place := IN_WAY;
    banks[b].work := NONE;
    undefine banks[b].miss_line;
  end;

  rule "eviction completes"
    banks[b].work = EVICT
  ==>
  begin
    banks[b].work := FILL;
  end;
end;

-- Lines leave their ways and the victim buffer through the misses of other
-- lines of the bank, which the model leaves out. They may leave at any time
-- the bank has no miss work.
ruleset l : Line; fate : Place do
  rule "line leaves"
    banks[bank_of(l)].work = NONE & fate != IN_WAY & cache[l].place != ABSENT
    & cache[l].place != fate
  ==>
  begin
    cache[l].place := fate;
    if fate = ABSENT then
      undefine cache[l].version;
    end;
  end;
end;

-- FILL BUFFER
-- A beat at the head waits while its bank evicts. A beat for a bank that has
-- no fetch open is a message the bank does not expect.
rule "bank takes a fill beat"
  fifo_count > 0 & banks[fifo[0].id].work != EVICT
==>
var f : FillBeat;
begin
  f := fifo[0];
  alias k : banks[f.id] do
    if k.work != FILL | k.beats >= BEATS then
      error "fill beat for a bank without an open fetch";
    end;
    assert f.beat = k.beats "fill beats out of order";
    if k.beats = 0 then
      k.fill_version := f.version;
    else
      assert f.version = k.fill_version "fill beats of one line from two versions";
    end;
    k.beats := k.beats + 1;

    if k.beats = BEATS then
      cache[k.miss_line].place := IN_WAY;
      cache[k.miss_line].version := k.fill_version;
      fill_open[f.id] := false;
      k.work := NONE;
      k.beats := 0;
      undefine k.miss_line;
      undefine k.fill_version;
    end;
  end;

  for i := 0 to CREDITS-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[CREDITS-1];
  fifo_count := fifo_count - 1;

  credits := credits + 1;
  assert credits <= CREDITS "credit above the maximum";
end;

-- L2
-- One clock edge of the L2 request interface. The L2 picks its ready for the
-- cycle at random.
ruleset ready : boolean do
  rule "L2 request edge"
    true
  ==>
  var load  : boolean;
      found : boolean;
      pick  : Bank;
  begin
    if l2_valid & ready then
      if fill_open[l2_id] then
        error "id requested again before its fill completed";
      end;
      fill_open[l2_id] := true;
      owed[l2_id] := BEATS;
      owed_line[l2_id] := l2_line;
    end;

    if REGISTERED_READY then
      load := !l2_valid | ready_q;
      ready_q := ready;
    else
      load := !l2_valid | ready;
    end;

    if load then
      found := false;
      undefine pick;
      for i := 0 to BANKS-1 do
        if !found & pending[(round_robin + i) % BANKS] then
          found := true;
          pick := (round_robin + i) % BANKS;
        end;
      end;
      if found then
        l2_valid := true;
        l2_id := pick;
        l2_line := banks[pick].miss_line;
        pending[pick] := false;
        round_robin := (pick + 1) % BANKS;
      else
        l2_valid := false;
        undefine l2_id;
        undefine l2_line;
      end;
    end;
  end;
end;

ruleset b : Bank do
  rule "L2 sends a fill beat"
    owed[b] > 0 & credits > 0
  ==>
  begin
    if fifo_count >= CREDITS then
      error "fill beat into a full fill buffer";
    end;
    fifo[fifo_count].id := b;
    fifo[fifo_count].beat := BEATS - owed[b];
    fifo[fifo_count].version := memory[owed_line[b]];
    fifo_count := fifo_count + 1;
    credits := credits - 1;
    owed[b] := owed[b] - 1;
    if owed[b] = 0 then
      undefine owed_line[b];
    end;
  end;
end;

-- CONFIGURATION
rule "invalidate applied"
  config_head & (UNDRAINED_INVALIDATE | drained())
==>
begin
  for l : Line do
    memory[l] := (memory[l] + 1) % VERSIONS;
    cache[l].place := ABSENT;
    undefine cache[l].version;
  end;
  config_head := false;
end;

-- PROPERTIES
invariant "credits within range"
  credits >= 0 & credits <= CREDITS;

invariant "credits conserved"
  credits + fifo_count = CREDITS;

invariant "fill beats only for open fetches"
  forall i : 0..CREDITS-1 do
    i < fifo_count -> fill_open[fifo[i].id]
  endforall;

invariant "at most one line of beats per fetch"
  forall b : Bank do
    owed[b] + fifo_beats(b) + banks[b].beats <= BEATS
  endforall;

cover "fill buffer out of credits" credits = 0;
cover "beats of two lines interleaved" fifo_count = 2 & fifo[0].id != fifo[1].id;
cover "both banks fetching" fill_open[0] & fill_open[1];
cover "miss queue full" exists b : Bank do banks[b].queue_count = QUEUE endexists;
cover "younger read of a port answered first"
  exists p : Port do
    ports[p].count = SLOTS & !ports[p].slots[ports[p].drain].written
    & ports[p].slots[(ports[p].drain + 1) % SLOTS].written
  endexists;
cover "hit while its bank works on a miss"
  exists b : Bank do banks[b].work != NONE & banks[b].inflight_count > 0
    & present(banks[b].inflight[0].line) endexists;
cover "swap" exists b : Bank do banks[b].work = SWAP endexists;
cover "every reorder slot in use" forall p : Port do ports[p].count = SLOTS endforall;
cover "invalidated" memory[0] != 0;

liveness "every request is answered and the block drains"
  quiescent();
