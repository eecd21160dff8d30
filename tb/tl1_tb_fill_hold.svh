  // FILL BUFFER HOLD
  // A line holds the L2 arbiter's fill buffer in the cycles in which one of its beats is at the buffer's head, from
  // the cycle h in which beat 0 gets there to the edge at which beat 3 leaves, less the cycles of other banks' beats
  // at the head in between. The bound is 31 cycles without an eviction, and E + 73 - h, or 31 if that is more, with
  // one.
  int fill_hold [4];                // cycles held so far by the line of each bank
  int fill_hold_first [4];          // cycle h of that line
  bit fill_hold_known [4];          // every beat of it followed at the bank's pins
  int fill_hold_limit [4];          // bound of the last line that left
  int fill_hold_worst = 0;
  int fill_hold_lines = 0;
  int fill_hold_less = 0;           // +fill_hold_less=N lowers every bound by N cycles, the check's bad case

  initial
    void'($value$plusargs("fill_hold_less=%d", fill_hold_less));

  function automatic int fill_hold_bound(int b);
    int bound = 31;
    if (work[b].keep && work[b].miss_edge + 73 - fill_hold_first[b] > bound)
      bound = work[b].miss_edge + 73 - fill_hold_first[b];
    return bound - fill_hold_less;
  endfunction

  // A beat of bank b, at the buffer's head from cycle 'head', crosses at this edge. 'known' is 1 when the bench
  // follows the bank's fetch exactly.
  function automatic void fill_hold_beat(int b, int head, bit known);
    int beat = work[b].crossed;
    if (!work[b].active || work[b].kind != FETCH) begin
      fill_hold_known[b] = 0;
      return;
    end
    if (beat == 0) begin
      fill_hold[b] = 0;
      fill_hold_first[b] = head;
      fill_hold_known[b] = 1;
    end
    fill_hold[b] += edge_count - head;
    fill_hold_known[b] &= known;
    if (beat == 3 && fill_hold_known[b]) begin
      int bound = fill_hold_bound(b);
      fill_hold_limit[b] = bound;
      fill_hold_lines++;
      if (fill_hold[b] > fill_hold_worst)
        fill_hold_worst = fill_hold[b];
      if (fill_hold[b] > bound)
        fail($sformatf("bank %0d held the fill buffer's head for %0d cycles with its line (first beat at the head in cycle %0d, miss edge %0d, %s), more than %0d",
                       b, fill_hold[b], fill_hold_first[b], work[b].miss_edge, work[b].keep ? "an eviction" : "no eviction", bound));
    end
  endfunction

  // Port 0's fetch in bank b evicts a line while ports 1 to 3 stream hits to bank b, a read offered in every cycle, so
  // every eviction read and every fill write waits for the guard. A fetch of port 0 in the
  // next bank, requested four cycles later, sends its beats in behind. With an L2 latency of 2 the first beat of bank
  // b is at the head long before fill_ready rises.
  task automatic fill_hold_case(int b);
    int c = (b + 1) % 4;
    int set = $urandom_range(0, 63);
    logic [25:0] m;
    logic [25:0] gone;
    logic [25:0] other;
    line_q_t hot;
    int unsigned miss_id;
    int behind = 0;
    int lines = fill_hold_lines;
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;
    int keep_idle = l2_fill_idle_pct;

    miss_setup(b, 0, set, m, gone);
    hot = hot_lines(b, set, int'(alternate_index(m)), 6);
    warm(hot);
    do
      other = random_line(c, $urandom_range(0, 63));
    while (refc.cached(other));
    l2_lat_min = 2;
    l2_lat_max = 2;
    l2_fill_idle_pct = 0;
    miss_id = push_read(0, m);
    void'(push_read(0, other, 4));
    for (int i = 0; i < 64; i++)
      for (int p = 1; p < 4; p++)
        void'(push_read(p, pick(hot)));

    // cycles in which a beat of another bank waits behind a beat of bank b at the head
    while (!latency_of.exists(miss_id)) begin
      @(posedge clk);
      if (fill_fifo.size() > 1 && fill_fifo[0].bank == b)
        foreach (fill_fifo[i])
          if (fill_fifo[i].bank != b) begin
            behind++;
            break;
          end
    end
    wait_idle();
    $display("fill buffer held by bank %0d for %0d cycles by a fetch that evicts under hits in every cycle (first beat at the head in cycle %0d, miss edge %0d, bound %0d); beats of bank %0d waited behind it for %0d cycles",
             b, fill_hold[b], fill_hold_first[b], work[b].miss_edge, fill_hold_limit[b] + fill_hold_less, c, behind);
    if (fill_hold_lines == lines || !fill_hold_known[b])
      fail($sformatf("bench: the fill of bank %0d was not followed exactly", b));
    if (behind == 0)
      fail($sformatf("bench: no beat of bank %0d waited behind the fill of bank %0d", c, b));
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
    l2_fill_idle_pct = keep_idle;
    apply_reset(2);
  endtask
