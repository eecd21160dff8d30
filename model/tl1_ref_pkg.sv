package tl1_ref_pkg;

  localparam int BANKS = 4;
  localparam int WAYS = 2;
  localparam int SETS = 64;
  localparam int VICTIM_ENTRIES = 32;
  localparam int COUNTER_MAX = 15;

  // L2 CONTENT
  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Content of one quad of a line as the L2 holds it in a given epoch; the epoch
  // advances at every invalidate-all.
  function automatic logic [127:0] line_data(logic [25:0] line, logic [1:0] quad, int unsigned epoch);
    logic [127:0] data;
    for (int word = 0; word < 4; word++) begin
      logic [31:0] seed;
      seed = {line, quad, 2'(word), 2'b01};
      data[32*word +: 32] = mix32(mix32(seed) + epoch * 32'h9e3779b9);
    end
    return data;
  endfunction

  // TAG WORDS
  function automatic logic [27:0] tag_word(logic [25:0] line);
    return {^line[25:13], ^line[12:0], line};
  endfunction

  function automatic bit parity_ok(logic [27:0] word);
    return ((^{word[27], word[25:13]}) == 1'b0) && ((^{word[26], word[12:0]}) == 1'b0);
  endfunction

  function automatic logic [5:0] normal_index(logic [25:0] line);
    return line[7:2];
  endfunction

  function automatic logic [5:0] alternate_index(logic [25:0] line);
    return line[7:2] ^ line[13:8];
  endfunction

  function automatic logic [1:0] bank_of(logic [25:0] line);
    return line[1:0];
  endfunction

  // OUTCOMES
  typedef enum int {
    HIT,
    SWAP,
    FETCH,
    MOVE,
    PARKED
  } step_t;

  // A read parked in a bank's miss queue
  typedef struct {
    int unsigned id;
    logic [25:0] line;
    logic [1:0]  quad;
  } parked_t;

  // Miss work of the queue head, from its miss edge E to its last edge L
  typedef struct {
    bit          active;
    step_t       kind;
    int          way;
    logic [5:0]  idx;
    logic [5:0]  n;
    logic [25:0] line;
    int          entry;
    bit          keep;                      // the replaced line moves to the victim buffer
    logic [25:0] old_line;
    int          miss_edge;
    bit          cleared;                   // valid bits changed at E+1
  } work_t;

  // ONE BANK
  // Lookups are applied in the order in which the bank makes them, each at the edge that ends its
  // S1 cycle (r). Miss work changes the valid bits or the set at E+1 and writes the line at L, and
  // a lookup sees a change only from the edge after it.
  class tl1_ref_bank;
    logic [27:0] tags [WAYS][SETS];
    bit          valid [WAYS][SETS];
    bit          lru [SETS];
    bit          mode [SETS];
    int unsigned counter [SETS];
    logic [25:0] victim_line [VICTIM_ENTRIES];
    bit          victim_valid [VICTIM_ENTRIES];
    int unsigned pointer;
    bit          victim_en;
    int unsigned threshold;
    int unsigned threshold_before;          // in force until the change reaches the bank
    int          threshold_from;            // first miss edge that may use the new value
    int          threshold_until;           // first miss edge that must use it
    logic [27:0] flip_mask;                 // applied to the next tag write only
    logic [25:0] fetches [$];                // L2 requests still to be seen, in order
    parked_t     queue [$];                 // miss queue, head first
    work_t       work;
    int          replay_from;               // cycle from which the head waits to replay, -1 while it has work
    int          last_edge;                 // L of the last miss work
    bit          uncertain;                 // a miss chose between two settings that the bank may have had
    int unsigned hits, swaps, fetch_count, moves, evictions, drops, parks;

    function new();
      reset();
      for (int w = 0; w < WAYS; w++)
        for (int s = 0; s < SETS; s++)
          tags[w][s] = '0;
      for (int e = 0; e < VICTIM_ENTRIES; e++)
        victim_line[e] = '0;
      hits = 0;
      swaps = 0;
      fetch_count = 0;
      moves = 0;
      evictions = 0;
      drops = 0;
      parks = 0;
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        valid[0][s] = 0;
        valid[1][s] = 0;
        lru[s] = 0;
        mode[s] = 0;
        counter[s] = 0;
      end
      for (int e = 0; e < VICTIM_ENTRIES; e++)
        victim_valid[e] = 0;
      pointer = 0;
      victim_en = 1;
      threshold = 8;
      threshold_before = 8;
      threshold_from = 0;
      threshold_until = 0;
      flip_mask = '0;
      fetches.delete();
      queue.delete();
      work.active = 0;
      replay_from = -1;
      last_edge = -1;
      uncertain = 0;
    endfunction

    function bit busy();
      return queue.size() > 0;
    endfunction

    function void invalidate();
      for (int s = 0; s < SETS; s++) begin
        valid[0][s] = 0;
        valid[1][s] = 0;
      end
      for (int e = 0; e < VICTIM_ENTRIES; e++)
        victim_valid[e] = 0;
    endfunction

    function void set_victim_en(bit enable);
      victim_en = enable;
      if (!enable)
        for (int e = 0; e < VICTIM_ENTRIES; e++)
          victim_valid[e] = 0;
    endfunction

    // The packet is consumed at edge consumed; the bank's pin register takes it a few edges later.
    function void set_threshold(int unsigned value, int consumed);
      threshold_before = (consumed < threshold_until) ? threshold_before : threshold;
      threshold = value;
      threshold_from = consumed + 1;
      threshold_until = consumed + 5;
    endfunction

    function logic [5:0] index_of(logic [25:0] line);
      return mode[normal_index(line)] ? alternate_index(line) : normal_index(line);
    endfunction

    function int way_hit(logic [25:0] line);
      logic [5:0] idx = index_of(line);
      for (int w = 0; w < WAYS; w++)
        if (valid[w][idx] && parity_ok(tags[w][idx]) && tags[w][idx][25:0] == line)
          return w;
      return -1;
    endfunction

    function int victim_hit(logic [25:0] line);
      if (!victim_en)
        return -1;
      for (int e = 0; e < VICTIM_ENTRIES; e++)
        if (victim_valid[e] && victim_line[e] == line)
          return e;
      return -1;
    endfunction

    // replacement: first invalid way, else first way with bad parity, else LRU
    function int replace_way(logic [5:0] idx);
      for (int w = 0; w < WAYS; w++)
        if (!valid[w][idx])
          return w;
      for (int w = 0; w < WAYS; w++)
        if (!parity_ok(tags[w][idx]))
          return w;
      return int'(lru[idx]);
    endfunction

    function void write_tag(int w, logic [5:0] idx, logic [25:0] line);
      tags[w][idx] = tag_word(line) ^ flip_mask;
      flip_mask = '0;
      valid[w][idx] = 1;
      lru[idx] = (w == 0);
    endfunction

    function bit keeps(int w, logic [5:0] idx);
      return valid[w][idx] && parity_ok(tags[w][idx]);
    endfunction

    function bit moves_set(int entry, logic [5:0] n, int unsigned limit);
      return entry >= 0 && !mode[n] && counter[n] + 1 > limit;
    endfunction

    // changes at E+1, seen by lookups whose S1 cycle ends at E+2 or later
    function void settle(int r);
      if (!work.active || work.cleared || r < work.miss_edge + 2)
        return;
      work.cleared = 1;
      if (work.kind == MOVE) begin
        valid[0][work.idx] = 0;
        valid[1][work.idx] = 0;
        mode[work.n] = 1;
        counter[work.n] = 0;
        work.active = 0;
        last_edge = work.miss_edge + 1;
        replay_from = last_edge;
      end else begin
        valid[work.way][work.idx] = 0;
      end
    endfunction

    // the head's lookup at E-1 decides its miss work
    function step_t start_work(logic [25:0] line, int miss_edge);
      logic [5:0] n = normal_index(line);
      logic [5:0] idx = index_of(line);
      int entry = victim_hit(line);
      bit moving = moves_set(entry, n, threshold);

      if (miss_edge >= threshold_from && miss_edge < threshold_until
          && moving != moves_set(entry, n, threshold_before))
        uncertain = 1;
      work.active = 1;
      work.cleared = 0;
      work.miss_edge = miss_edge;
      work.line = line;
      work.n = n;
      work.idx = idx;
      work.entry = entry;
      replay_from = -1;
      if (moving) begin
        work.kind = MOVE;
        moves++;
        return MOVE;
      end
      work.way = replace_way(idx);
      work.old_line = tags[work.way][idx][25:0];
      if (entry >= 0) begin
        work.kind = SWAP;
        work.keep = keeps(work.way, idx);
        swaps++;
        return SWAP;
      end
      work.kind = FETCH;
      work.keep = keeps(work.way, idx) && victim_en;
      if (work.keep)
        evictions++;
      else if (valid[work.way][idx])
        drops++;
      fetches.push_back(line);
      fetch_count++;
      return FETCH;
    endfunction

    // A lookup whose S1 cycle ends at edge r: a read just dispatched, or the head's replay.
    function step_t lookup(int unsigned id, logic [25:0] line, logic [1:0] quad, int r, bit replay);
      int hit_way;
      parked_t entry;

      settle(r);
      hit_way = way_hit(line);
      if (hit_way >= 0) begin
        lru[index_of(line)] = (hit_way == 0);
        hits++;
        if (replay) begin
          void'(queue.pop_front());
          replay_from = r + 1;
        end
        return HIT;
      end
      if (replay)
        return start_work(line, r + 1);
      entry.id = id;
      entry.line = line;
      entry.quad = quad;
      queue.push_back(entry);
      parks++;
      if (queue.size() == 1)
        return start_work(line, r + 1);
      return PARKED;
    endfunction

    // the last write of a swap or a fetch, with the tag, at edge L
    function void finish(int edge_l);
      settle(edge_l + 2);
      if (work.kind == SWAP) begin
        if (work.keep) begin
          victim_line[work.entry] = work.old_line;
          victim_valid[work.entry] = 1;
        end else begin
          victim_valid[work.entry] = 0;
        end
        if (!mode[work.n] && counter[work.n] < COUNTER_MAX)
          counter[work.n]++;
      end else if (work.keep) begin
        victim_line[pointer] = work.old_line;
        victim_valid[pointer] = 1;
        pointer = (pointer + 1) % VICTIM_ENTRIES;
      end
      write_tag(work.way, work.idx, work.line);
      work.active = 0;
      last_edge = edge_l;
      replay_from = edge_l;
    endfunction

    function bit waits_to_replay();
      return queue.size() > 0 && !work.active && replay_from >= 0;
    endfunction
  endclass

  // THE FOUR BANKS
  class tl1_ref_cache;
    tl1_ref_bank banks [BANKS];
    int unsigned epoch;                     // L2 content that a read dispatched now must return

    function new();
      for (int b = 0; b < BANKS; b++)
        banks[b] = new();
      epoch = 0;
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++)
        banks[b].reset();
    endfunction

    // Applied at the end of the drain's cycle D. No L2 request is outstanding then, so every read after it
    // misses on its first access and returns the content that the L2 holds from D on.
    function void invalidate();
      for (int b = 0; b < BANKS; b++)
        banks[b].invalidate();
      epoch++;
    endfunction

    function void set_victim_en(bit enable);
      for (int b = 0; b < BANKS; b++)
        banks[b].set_victim_en(enable);
    endfunction

    function void set_threshold(int unsigned value, int consumed);
      for (int b = 0; b < BANKS; b++)
        banks[b].set_threshold(value, consumed);
    endfunction

    function bit busy();
      for (int b = 0; b < BANKS; b++)
        if (banks[b].busy())
          return 1;
      return 0;
    endfunction

    function bit cached(logic [25:0] line);
      return banks[bank_of(line)].way_hit(line) >= 0;
    endfunction

    function int pending_fetches();
      int total = 0;
      for (int b = 0; b < BANKS; b++)
        total += banks[b].fetches.size();
      return total;
    endfunction
  endclass

endpackage
