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
    MOVE
  } step_t;

  // ONE BANK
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
    logic [27:0] flip_mask;                 // applied to the next tag write only
    logic [25:0] fetches [$];                // L2 requests still to be seen, in order
    step_t       steps [$];                 // outcome of every lookup of the last access
    int unsigned hits, swaps, fetch_count, moves, evictions, drops;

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
      flip_mask = '0;
      fetches.delete();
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

    // One read, with every replay, until it hits. Returns the outcome of its
    // first lookup; steps holds them all.
    function step_t access(logic [25:0] line);
      steps.delete();
      for (int round = 0; round < 8; round++) begin
        logic [5:0] n = normal_index(line);
        logic [5:0] idx = index_of(line);
        int hit_way = way_hit(line);
        int entry;
        int w;

        if (hit_way >= 0) begin
          lru[idx] = (hit_way == 0);
          hits++;
          steps.push_back(HIT);
          return steps[0];
        end

        entry = victim_hit(line);

        // set move
        if (entry >= 0 && !mode[n] && counter[n] + 1 > threshold) begin
          valid[0][idx] = 0;
          valid[1][idx] = 0;
          mode[n] = 1;
          counter[n] = 0;
          moves++;
          steps.push_back(MOVE);
          continue;
        end

        w = replace_way(idx);

        // swap with the victim entry
        if (entry >= 0) begin
          if (keeps(w, idx)) begin
            victim_line[entry] = tags[w][idx][25:0];
            victim_valid[entry] = 1;
          end else begin
            victim_valid[entry] = 0;
          end
          write_tag(w, idx, line);
          if (!mode[n] && counter[n] < COUNTER_MAX)
            counter[n]++;
          swaps++;
          steps.push_back(SWAP);
          continue;
        end

        // fetch from L2
        if (keeps(w, idx) && victim_en) begin
          victim_line[pointer] = tags[w][idx][25:0];
          victim_valid[pointer] = 1;
          pointer = (pointer + 1) % VICTIM_ENTRIES;
          evictions++;
        end else if (valid[w][idx]) begin
          drops++;
        end
        valid[w][idx] = 0;
        fetches.push_back(line);
        fetch_count++;
        write_tag(w, idx, line);
        steps.push_back(FETCH);
      end
      $display("ERROR reference: line %h did not settle", line);
      return steps[0];
    endfunction
  endclass

  // THE FOUR BANKS
  class tl1_ref_cache;
    tl1_ref_bank banks [BANKS];

    function new();
      for (int b = 0; b < BANKS; b++)
        banks[b] = new();
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++)
        banks[b].reset();
    endfunction

    function void invalidate();
      for (int b = 0; b < BANKS; b++)
        banks[b].invalidate();
    endfunction

    function void set_victim_en(bit enable);
      for (int b = 0; b < BANKS; b++)
        banks[b].set_victim_en(enable);
    endfunction

    function void set_threshold(int unsigned value);
      for (int b = 0; b < BANKS; b++)
        banks[b].threshold = value;
    endfunction

    function step_t access(logic [25:0] line);
      return banks[bank_of(line)].access(line);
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
