module tl1_tb;
  import tl1_ref_pkg::*;

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n;
  logic         scan_en;
  logic [25:0]  scan_in;
  logic [25:0]  scan_out;
  logic         req_valid [4];
  logic [25:0]  req_addr [4];
  logic [1:0]   req_quad [4];
  logic [5:0]   req_tag [4];
  logic         req_ready [4];
  logic         req0_cfg;
  logic         ret_valid [4];
  logic [127:0] ret_data [4];
  logic [5:0]   ret_tag [4];
  logic         l2_req_valid;
  logic [25:0]  l2_req_addr;
  logic [1:0]   l2_req_id;
  logic         l2_req_ready;
  logic         l2_fill_valid;
  logic [1:0]   l2_fill_id;
  logic [127:0] l2_fill_data;
  logic         l2_fill_credit;
  logic         pt_in_valid;
  logic [287:0] pt_in_data;
  logic         pt_out_valid;
  logic [287:0] pt_out_data;

  tl1_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req0_valid     (req_valid[0]),
    .req0_addr      (req_addr[0]),
    .req0_quad      (req_quad[0]),
    .req0_tag       (req_tag[0]),
    .req0_cfg       (req0_cfg),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_addr      (req_addr[1]),
    .req1_quad      (req_quad[1]),
    .req1_tag       (req_tag[1]),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_addr      (req_addr[2]),
    .req2_quad      (req_quad[2]),
    .req2_tag       (req_tag[2]),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_addr      (req_addr[3]),
    .req3_quad      (req_quad[3]),
    .req3_tag       (req_tag[3]),
    .req3_ready     (req_ready[3]),
    .ret0_valid     (ret_valid[0]),
    .ret0_data      (ret_data[0]),
    .ret0_tag       (ret_tag[0]),
    .ret1_valid     (ret_valid[1]),
    .ret1_data      (ret_data[1]),
    .ret1_tag       (ret_tag[1]),
    .ret2_valid     (ret_valid[2]),
    .ret2_data      (ret_data[2]),
    .ret2_tag       (ret_tag[2]),
    .ret3_valid     (ret_valid[3]),
    .ret3_data      (ret_data[3]),
    .ret3_tag       (ret_tag[3]),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_req_ready   (l2_req_ready),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data)
  );

  // TYPES
  typedef logic [25:0] line_q_t [$];

  typedef struct {
    int unsigned id;
    bit          cfg;
    logic [25:0] addr;
    logic [1:0]  quad;
    logic [5:0]  tag;
    int          gap;
  } packet_t;

  // A read or configuration packet from its acceptance to its return. Edges and cycles follow the
  // interface: cycle t ends at edge t+1.
  typedef struct {
    int unsigned id;
    int          port;
    int          bank;
    bit          cfg;
    logic [25:0] addr;
    logic [1:0]  quad;
    logic [5:0]  tag;
    int          accepted;        // edge at which it was taken
    int          head;            // first cycle at its port's head, -1 while unknown
    int          dispatched;      // edge at which it entered S1, -1 before
    int          first_lookup;    // edge that ends its S1 cycle
    int          final_lookup;    // the lookup that hit
    int          answered;        // edge of its bank's answer
    int          returned;
    step_t       outcome;         // of its first lookup
    bit          exact;           // its bank's model was exact from dispatch to answer
    bit          judged;          // its wait at the head was classified
    int          others;          // c: reads of other ports granted ahead of it
    int          guards;          // g
    int          stalls;          // s
    int          phase;           // miss work of its bank at its first lookup, -1 for none
    int unsigned epoch;           // L2 content when it was dispatched
    int unsigned order;
    int          want_latency;
    bit          passed;          // a read taken later was granted ahead of it in its collision
  } item_t;

  typedef struct {
    logic [25:0] addr;
    logic [1:0]  id;
    int unsigned epoch;
    int          due;
    int          beats;
  } fill_t;

  typedef struct {
    int          bank;
    int          sent;            // cycle in which the L2 drove it
    logic [25:0] line;
  } beat_t;

  // Miss work of one bank as seen at its SRAM pins
  typedef struct {
    bit          active;
    step_t       kind;
    bit          keep;
    int          miss_edge;
    logic [5:0]  idx;
    int          free_edges;      // free edges from E+2 on
    int          swap_ops;        // swap operations executed: read k is 2k, write k is 2k+1
    int          swap_offered;    // edge from which the next swap operation is offered
    int          swap_read_edge;  // edge of the last swap read, -1 before the first
    int          evict_reads;
    int          victim_beats;
    int          ready_from;      // first cycle of fill_ready, -1 while unknown
    int          crossed;         // beats that entered the bank
    int          written;         // fill writes
    int          last_write;
    int          waiting [$];     // crossing edges of beats not yet written
  } bank_work_t;

  typedef struct {
    int unsigned id;
    int          sel;
    int          value;
    int          head;            // cycle X in which it reached the head, -1 while unknown
  } drain_t;

  // A read or packet in its port's skid buffer, kept a few cycles after it leaves the head
  typedef struct {
    int unsigned id;
    bit          cfg;
    int          bank;
    int          accepted;        // edge at which it was taken
    int          left;            // edge at which it left the head, -1 while unknown
  } passage_t;

  // Reads of several ports taken at one edge by an idle bank, and every read of that bank taken after them while
  // one of them may still wait at its head
  typedef struct {
    bit          open;
    int          from;            // cycle in which the members reach their heads
    int unsigned members [$];
    int unsigned reads [$];       // members first, then in order of acceptance
    int unsigned behind [$];      // read of this list right ahead of each at its port, else 0
  } collision_t;

  localparam int RING = 1024;
  localparam int ALARM_HOLD = 16;
  localparam int PHASES = 7;
  localparam string PHASE_NAME [PHASES] = '{"eviction", "L2 wait", "fill beats", "fill beats with the buffer holding several",
                                           "swap", "set move", "replay"};

  // RUN STATE
  string       test_name;
  int          seed;
  int          max_cycles;
  int          max_errors;
  int          edge_count;
  int          errors;
  bit          verbose;
  string       bad_case;            // +bad: a deliberately wrong stimulus or expectation
  tl1_ref_cache refc;
  bit          model_valid;         // the reference holds the state since the last reset

  // north ports
  packet_t     port_queue [4][$];
  packet_t     current [4];
  bit          presenting [4];
  bit          waiting [4];
  int          gap_left [4];
  item_t       items [int unsigned];
  int unsigned skid [4][$];          // taken and not yet dispatched or consumed
  int unsigned outstanding [4][$];   // reads still to return, oldest first
  int unsigned recent [4][$];        // the port's last reads, for its admission counts
  int          last_leave [4];       // edge at which the port's last item left its head
  int          last_return [4];
  int unsigned next_id;
  int          latency_of [int unsigned];
  int          ruled_latency [int unsigned];  // latency of each hit under the latency rule
  int unsigned epoch_of [int unsigned];  // L2 content that each returned read showed
  int          accepted_at [int unsigned];
  int          accepted_count [4];
  bit          dropped [int unsigned];
  bit          rotate_port [4];
  line_q_t     rotate_pool [4];
  bit          random_bank;              // rotating ports draw the bank of each read at random
  bit          junk_on;
  int          outstanding_lines [logic [25:0]];

  // bank observation
  collision_t  collisions [4];
  int          collision_timed;          // collision members whose exact latency was checked
  int          collision_passed;         // of them, those granted behind a read taken later
  int          age_grants;               // grants that went against the tie order of their cycle
  int          lookup_ring [4][RING];    // 0 none, 1 a dispatched read, 2 a replay
  int          dispatch_ring [4][RING];  // port whose read entered S1 at that edge, else -1
  bit          busy_ring [4][RING];      // miss work or parked reads in that cycle
  bit          alarm_ring [RING];        // sensor alarm after that edge
  bit          stall_ring [RING];        // alarm stall after that edge, as the bench predicts it
  int          hold_ring [RING];         // hold count after that edge
  bank_work_t  work [4];
  int          guard_cycle [4];
  int          guard_count [4];
  int          guard_cycles [4][$];      // cycles of the guard in each bank, in order
  int          lookups_seen;
  drain_t      drains [$];
  int          drain_from [$];
  int          drain_to [$];
  int          drain_length;             // D - X of the last drain that the bench followed

  // take rule
  passage_t    trail [4][$];             // each port's items in order
  int          trail_left [4];           // edge at which the item ahead of the first in the trail left the head
  bit          ready_seen [4][RING];     // reqP_ready in that cycle
  bit          valid_ring [4][RING];     // reqP_valid in that cycle
  int          take_unsure_until;        // last cycle in which the bench may not know every head
  int          ready_checked;
  int          ready_skipped;
  int          ready_mismatches;
  int          parked_banks;             // banks with a parked read, summed over the judged cycles
  int          risk_banks;               // of them, banks at risk
  int          risk_cycles;              // cycles with a bank at risk
  int          packet_cycles;            // a packet entered the head of port 0
  int          stall_checked;            // cycles judged by the alarm stall's clause
  int          stall_skipped;
  int          due_takes;                // ready up with a due read at the head
  int          held_due;                 // of them, a read that stayed at its head
  bit          parked_ring [4][RING];    // the port holds a parked read in that cycle
  int          late_grants;              // grants where the late class overrode age
  int          valve_cycles;             // cycles with a starved bank
  int          starved_cycles [4];       // [bank] cycles in which it was starved
  int          starved_starts [4];       // [bank] times it became starved
  bit          starved_last [4];         // [bank] starved in the last cycle judged
  int          valve_stops;              // ports held by term 2 alone
  int          valve_takes;              // ports that took beside a starved bank
  int          late_waits;               // late reads whose wait was judged
  int          late_others_max;          // most grants to other ports that one of them waited through

  // alarm unit
  bit          pin_low;                  // rst_n sampled low at the last edge
  bit          alarm_known;              // a centre reset edge has set the prediction
  bit          alarm_reg;                // alarm register after the edge ahead
  int          hold_count;
  int          hold_fall;                // last fall of the sensor's alarm, -1 for none
  int          hold_resume;              // first dispatch after it, -1 while none
  int          hold_starts;
  int          hold_ends_low;
  int          hold_ends_high;
  int          resume_checks;            // ends of a stall at which waiting reads were checked
  int          drain_head;               // cycle X of the last drain that ended
  int          drain_end;                // its cycle D, -1 for none
  int          dispatch_total;
  int          hold_worst;               // measured hold furthest from ALARM_HOLD, -1 before the first

  // configuration shadows
  int unsigned shadow_trim;
  int unsigned shadow_level;
  int unsigned l2_epoch;            // content of the L2 model, changed when an invalidate takes effect
  int          cfg_unconfirmed;
  int unsigned port0_order;
  int unsigned cfg_last_order;
  int          cfg_seen [8];

  // returns and figures
  int          window_from;
  int          window_to;
  int          window_returns;
  int          window_port_returns [4];
  int          covered_latency_max;
  int          covered_count;
  int          slow_hits;               // hits above 9 cycles that no exception covers
  int          excused_count [string];  // hits left out of the latency rule, by exception
  int          miss_return [4];         // cycle of the port's last return of a read that missed
  int          judged_count;
  int          returns_total;
  int          last_progress;
  int          idle_streak;
  int          alarm_edge;
  int          alarm_until;
  int          alarm_last_issue;
  bit          alarm_arm;
  int          alarm_base [4];
  int          accepted_prev [4];
  int          alarm_cycles;
  int          phase_worst [PHASES];
  int          phase_count [PHASES];
  int          phase_other [PHASES];    // hits in that phase that an exception of the latency rule covers
  int          port_hit_worst [4];
  bit          ret_known [4];           // a return was seen on the port since the checks began
  logic [127:0] ret_last_data [4];
  logic [5:0]  ret_last_tag [4];
  int          ret_cut [4];             // oldest read due in cycle c+3 of a reset: 1 yes, 0 no, -1 not known
  logic [127:0] ret_cut_data [4];
  logic [5:0]  ret_cut_tag [4];
  int          ret_quiet_cycles;
  int          ret_cut_loads;

  // L2 model
  fill_t       l2_fills [$];
  beat_t       fill_fifo [$];       // beats in the block's input register and fill buffer
  int          fill_pop_edge;       // edge at which the last beat left the buffer
  int          fill_held_max;       // most beats in the block at once
  int          credits;
  bit          credit_seen;
  bit          l2_hold_check;
  logic [25:0] l2_prev_addr;
  logic [1:0]  l2_prev_id;
  int          l2_lat_min;
  int          l2_lat_max;
  int          l2_ready_mode;       // 0 always, 1 random, 2 stretches
  int          l2_ready_pct;
  int          l2_stretch;
  bit          l2_stretch_high;
  int          l2_fill_idle_pct;
  int          l2_requests;
  int          l2_beats;
  int          l2_accepted [logic [25:0]];

  // reset tracking
  bit          in_reset;
  bit          held;
  bit          checks_on;
  int          reset_first;
  int          reset_last;
  int          reset_left;
  int          reset_count;

  // pass-through
  bit          pt_hist_valid [4];
  logic [287:0] pt_hist_data [4];
  int          pt_check_from;
  int          pt_rate;
  bit          pt_seen;
  logic [287:0] pt_last;
  int          pt_words;

  // sensor and tag error hooks
  logic [5:0]  droop_next;
  logic [27:0] flip_next;
  bit          flip_request;
  bit          flip_active;
  int unsigned flip_base;

  // ERRORS
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", edge_count, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("[%0d] %s", edge_count, message);
  endfunction

  // INITIAL STATE
  function automatic void clear_tracking();
    for (int p = 0; p < 4; p++) begin
      skid[p].delete();
      outstanding[p].delete();
      recent[p].delete();
      last_leave[p] = -100;
      last_return[p] = -100;
      miss_return[p] = -100;
    end
    items.delete();
    outstanding_lines.delete();
    for (int b = 0; b < 4; b++) begin
      collisions[b].open = 0;
      guard_cycle[b] = -100;
      work[b].active = 0;
      work[b].waiting.delete();
      for (int i = 0; i < RING; i++) begin
        lookup_ring[b][i] = 0;
        dispatch_ring[b][i] = -1;
        busy_ring[b][i] = 0;
      end
    end
    drains.delete();
    drain_from.delete();
    drain_to.delete();
    drain_length = -1;
    for (int p = 0; p < 4; p++) begin
      trail[p].delete();
      trail_left[p] = -100;
    end
    fill_fifo.delete();
    fill_pop_edge = -100;
  endfunction

  function automatic void init_state();
    edge_count = 0;
    errors = 0;
    next_id = 1;
    junk_on = 0;
    random_bank = 0;
    model_valid = 0;
    shadow_trim = 32;
    shadow_level = 63;
    l2_epoch = 0;
    cfg_unconfirmed = 0;
    port0_order = 0;
    cfg_last_order = 0;
    window_from = -1;
    window_to = -1;
    window_returns = 0;
    covered_latency_max = 0;
    covered_count = 0;
    slow_hits = 0;
    excused_count.delete();
    judged_count = 0;
    returns_total = 0;
    last_progress = 0;
    idle_streak = 0;
    alarm_edge = -1;
    alarm_until = -1;
    alarm_last_issue = -1;
    alarm_arm = 0;
    alarm_cycles = 0;
    pin_low = 0;
    alarm_known = 0;
    alarm_reg = 0;
    hold_count = 0;
    hold_fall = -1;
    hold_resume = -1;
    hold_starts = 0;
    hold_ends_low = 0;
    hold_ends_high = 0;
    resume_checks = 0;
    drain_head = -1;
    drain_end = -1;
    dispatch_total = 0;
    hold_worst = -1;
    lookups_seen = 0;
    collision_timed = 0;
    collision_passed = 0;
    age_grants = 0;
    take_unsure_until = -1;
    ready_checked = 0;
    ready_skipped = 0;
    ready_mismatches = 0;
    parked_banks = 0;
    risk_banks = 0;
    risk_cycles = 0;
    packet_cycles = 0;
    stall_checked = 0;
    stall_skipped = 0;
    due_takes = 0;
    held_due = 0;
    late_grants = 0;
    valve_cycles = 0;
    starved_cycles = '{default: 0};
    starved_starts = '{default: 0};
    starved_last = '{default: 0};
    valve_stops = 0;
    valve_takes = 0;
    late_waits = 0;
    late_others_max = 0;
    ret_quiet_cycles = 0;
    ret_cut_loads = 0;
    fill_held_max = 0;
    credits = 8;
    credit_seen = 0;
    l2_hold_check = 0;
    l2_prev_addr = '0;
    l2_prev_id = '0;
    l2_lat_min = 4;
    l2_lat_max = 12;
    l2_ready_mode = 0;
    l2_ready_pct = 100;
    l2_stretch = 0;
    l2_stretch_high = 1;
    l2_fill_idle_pct = 0;
    l2_requests = 0;
    l2_beats = 0;
    in_reset = 0;
    held = 0;
    checks_on = 0;
    reset_first = 0;
    reset_last = 0;
    reset_left = 0;
    reset_count = 0;
    pt_check_from = 1 << 30;
    pt_rate = 50;
    pt_seen = 0;
    pt_last = '0;
    pt_words = 0;
    droop_next = '0;
    flip_next = '0;
    flip_request = 0;
    flip_active = 0;
    flip_base = 0;
    clear_tracking();
    for (int i = 0; i < RING; i++) begin
      alarm_ring[i] = 0;
      stall_ring[i] = 0;
      hold_ring[i] = 0;
    end
    for (int b = 0; b < 4; b++)
      guard_count[b] = 0;
    for (int i = 0; i < PHASES; i++) begin
      phase_worst[i] = 0;
      phase_count[i] = 0;
      phase_other[i] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      presenting[p] = 0;
      waiting[p] = 0;
      gap_left[p] = 0;
      accepted_count[p] = 0;
      accepted_prev[p] = 0;
      alarm_base[p] = 0;
      rotate_port[p] = 0;
      window_port_returns[p] = 0;
      port_hit_worst[p] = 0;
      ret_known[p] = 0;
      ret_cut[p] = 0;
      pt_hist_valid[p] = 0;
      pt_hist_data[p] = '0;
    end
    for (int s = 0; s < 8; s++)
      cfg_seen[s] = 0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    req0_cfg = 1'b0;
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_quad[p] = '0;
      req_tag[p] = '0;
    end
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_data = '0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    tl1_sim_pkg::tag_flip_mask = '0;
    tl1_sim_pkg::sensor_droop = '0;
  endfunction

  // HELPERS
  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [287:0] random288();
    logic [287:0] value;
    for (int w = 0; w < 9; w++)
      value[32*w +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(0, 99) < pct;
  endfunction

  function automatic int ring(int edge_index);
    return ((edge_index % RING) + RING) % RING;
  endfunction

  function automatic bit exact_bank(int b);
    return model_valid && !refc.banks[b].uncertain;
  endfunction

  // RESET TRACKING
  // rst_n is registered at the pin and once more per region, so the state
  // of the device only reflects the reset from the second edge on.
  function automatic void flush_after_reset();
    clear_tracking();
    refc.reset();
    model_valid = 1;
    shadow_trim = 32;
    shadow_level = 63;
    cfg_unconfirmed = 0;
    l2_fills.delete();
    credits = 8;
    l2_hold_check = 0;
    if (!checks_on && pt_check_from > edge_count)
      pt_check_from = edge_count;
    checks_on = 1;
    reset_count++;
  endfunction

  function automatic void track_reset();
    if (rst_n == 1'b0 && !junk_on) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_first = edge_count;
      end
      reset_last = edge_count;
    end
    held = in_reset && (edge_count - reset_first >= 2) && (edge_count <= reset_last + 2);
    if (in_reset && edge_count == reset_first + 2)
      flush_after_reset();
    if (in_reset && rst_n == 1'b1 && edge_count > reset_last + 2)
      in_reset = 0;
  endfunction

  // ALARM STALL
  // The alarm register takes the sensor's alarm one edge late and the stall flop is registered, so the stall after
  // edge e+1 is known at edge e. The centre region resets at the second edge after the pin sampled rst_n low, which
  // is also known one edge ahead. Before the first such edge the model holds no state and predicts no stall.
  function automatic void predict_stall();
    int  e = edge_count;
    bit  alarm_next = tl1_sim_pkg::sensor_alarm;
    int  hold_next;

    alarm_ring[ring(e)] = alarm_next;
    if (checks_on && !in_reset && alarm_ring[ring(e - 1)] && !alarm_next) begin
      hold_fall = e;
      hold_resume = -1;
    end

    if (pin_low) begin
      alarm_known = 1;
      alarm_reg = 0;
      hold_count = 0;
    end else begin
      if (hold_count != 0) begin
        hold_next = hold_count - 1;
        if (hold_next == 0 && alarm_known && checks_on) begin
          if (alarm_next)
            hold_ends_high++;
          else
            hold_ends_low++;
        end
      end else if (alarm_reg && !alarm_next) begin
        hold_next = ALARM_HOLD;
        if (checks_on)
          hold_starts++;
      end else begin
        hold_next = 0;
      end
      alarm_reg = alarm_next;
      hold_count = hold_next;
    end
    pin_low = rst_n == 1'b0;
    stall_ring[ring(e + 1)] = alarm_known && (alarm_reg || hold_count != 0);
    hold_ring[ring(e + 1)] = alarm_known ? hold_count : 0;
  endfunction

  function automatic string stall_cause(int x);
    if (hold_ring[ring(x)] != 0)
      return $sformatf("hold count %0d", hold_ring[ring(x)]);
    return "alarm register up";
  endfunction

  // BANK OBSERVATION
  // The SRAM models report every access. A lookup reads both tag SRAMs and both data SRAMs at the
  // edge r that ends its S1 cycle, so the read in S1 entered it at r-1: a read dispatched at r-1, or
  // the head of the miss queue replaying. Every other access is miss work at a free edge.

  // dispatch stopped in cycle x for the alarm or a drain
  function automatic bit drain_stalls(int x);
    foreach (drain_from[i])
      if (x >= drain_from[i] && (drain_to[i] < 0 || x <= drain_to[i]))
        return 1;
    return 0;
  endfunction

  function automatic bit stalled(int x);
    return stall_ring[ring(x)] || drain_stalls(x);
  endfunction

  // Reads of port p in bank b that hold its admission count for a dispatch at edge d: the count
  // falls at the edge after the bank's answer, and a registered flag frees the next dispatch one
  // edge later.
  function automatic int bank_count(int p, int b, int d);
    int count = 0;
    foreach (recent[p][i]) begin
      int unsigned id = recent[p][i];
      if (items.exists(id) && items[id].bank == b && items[id].dispatched >= 0 && items[id].dispatched < d
          && (items[id].answered < 0 || items[id].answered >= d - 1))
        count++;
    end
    return count;
  endfunction

  // Reads of port p that count against its 8 for a dispatch at edge d. A read counts until the edge that loads its
  // return, so one returned in cycle d-1 no longer counts and another read can be dispatched at the end of that cycle.
  function automatic int port_count(int p, int d);
    int count = 0;
    foreach (recent[p][i]) begin
      int unsigned id = recent[p][i];
      if (items.exists(id) && items[id].dispatched >= 0 && items[id].dispatched < d
          && (items[id].returned < 0 || items[id].returned >= d))
        count++;
    end
    return count;
  endfunction

  // A cycle in which a waiting read was neither granted nor held back must be a guard cycle: its bank
  // made 8 lookups in a row up to it while miss work waited, at least 9 cycles after the last one.
  // An operation counts lookups at edges x-7 to x, a head waiting to replay counts dispatches at those edges, which
  // are the lookups of edges x-6 to x+1.
  function automatic void judge_guard(int b, int x, int unsigned id);
    int run = 0;
    int head_run = 0;
    if (guard_cycle[b] == x)
      return;
    for (int y = x - 7; y <= x; y++) begin
      if (lookup_ring[b][ring(y)] != 0)
        run++;
      if (lookup_ring[b][ring(y + 1)] != 0)
        head_run++;
    end
    if (head_run > run)
      run = head_run;
    if (x - guard_cycle[b] < 9)
      fail($sformatf("read %0d of port %0d waited for a guard cycle of bank %0d in cycle %0d, %0d cycles after the last one in cycle %0d; the guard falls at most once in 9 cycles",
                     id, items[id].port, b, x, x - guard_cycle[b], guard_cycle[b]));
    else if (run < 8 || !busy_ring[b][ring(x)])
      fail($sformatf("read %0d of port %0d waited in cycle %0d with no grant to another port in bank %0d and no stall, and no guard fits there (%0d of 8 lookups before it, miss work %0d, last guard cycle %0d)",
                     id, items[id].port, x, b, run, busy_ring[b][ring(x)], guard_cycle[b]));
    guard_cycle[b] = x;
    guard_count[b]++;
    guard_cycles[b].push_back(x);
  endfunction

  // every cycle at the head before dispatch is a grant to another port (c), a stall (s) or a guard cycle (g)
  function automatic void judge_wait(int unsigned id);
    int b = items[id].bank;
    if (items[id].head < 0 || items[id].dispatched - items[id].head > RING / 2)
      return;
    for (int x = items[id].head; x <= items[id].dispatched - 2; x++) begin
      int q = dispatch_ring[b][ring(x + 1)];
      int p = items[id].port;
      if (port_count(p, x + 1) >= 8 || bank_count(p, b, x + 1) >= 4)
        items[id].stalls++;
      else if (q >= 0 && q != p)
        items[id].others++;
      else if (stalled(x))
        items[id].stalls++;
      else begin
        items[id].guards++;
        judge_guard(b, x, id);
      end
    end
    items[id].judged = 1;
    judged_count++;

    // a late read goes after every read that is not, so only the valve bounds its wait
    if (late_at(items[id].port, items[id].head, items[id].dispatched - 1)) begin
      late_waits++;
      if (items[id].others > late_others_max)
        late_others_max = items[id].others;
    end else if (items[id].others > 3)
      fail($sformatf("read %0d of port %0d waited through %0d grants of other ports in bank %0d; the take rule allows 3",
                     id, items[id].port, items[id].others, b));
  endfunction

  // When a stall ends before edge d, the oldest read of every port that could go at d must enter its bank at d, or
  // another port's read must. A bank with miss work or parked reads is left out, since a guard cycle can fall there.
  function automatic void check_resume(int d);
    resume_checks++;
    for (int q = 0; q < 4; q++)
      foreach (skid[q][i]) begin
        int unsigned id = skid[q][i];
        int b;
        if (!items.exists(id))
          break;
        if (items[id].cfg)
          continue;
        b = items[id].bank;
        if (items[id].accepted <= d - 1 && last_leave[q] <= d - 1 && items[id].head >= 0 && items[id].head <= d - 1
            && bank_count(q, b, d) < 4 && port_count(q, d) < 8 && exact_bank(b)
            && !busy_ring[b][ring(d - 1)] && !busy_ring[b][ring(d)] && dispatch_ring[b][ring(d)] < 0)
          fail($sformatf("dispatch may resume at edge %0d after the stall (hold count %0d before it), but read %0d of port %0d, at its head from cycle %0d, did not enter bank %0d and no read did",
                         d, hold_ring[ring(d - 2)], id, q, items[id].head, b));
        break;
      end
  endfunction

  // TAKE RULE
  // The dispatches at edge t+1 are seen at the lookups of edge t+2, so reqP_ready in cycle t+1 is judged in cycle t+2.
  function automatic void trail_add(int p, int unsigned id, bit cfg, int bank, int at);
    passage_t step;
    step.id = id;
    step.cfg = cfg;
    step.bank = bank;
    step.accepted = at;
    step.left = -1;
    trail[p].push_back(step);
  endfunction

  function automatic void trail_leave(int p, int unsigned id, int edge_left);
    foreach (trail[p][i])
      if (trail[p][i].id == id) begin
        trail[p][i].left = edge_left;
        return;
      end
  endfunction

  // first cycle at the head, -1 while the item ahead has not left
  function automatic int trail_head(int p, int i);
    int ahead = (i == 0) ? trail_left[p] : trail[p][i - 1].left;
    if (i > 0 && ahead < 0)
      return -1;
    return (ahead > trail[p][i].accepted) ? ahead : trail[p][i].accepted;
  endfunction

  // tie: 0 in cycle c+L+2 after a reset, up by one every cycle
  function automatic int count_in(int y);
    return ((y - reset_last - 2) % 4 + 4) % 4;
  endfunction

  // place of port p in the order that starts at port 'first'
  function automatic int place(int p, int first);
    return ((p - first) % 4 + 4) % 4;
  endfunction

  // A read at the head of port p1 from cycle h1 is older than one of port p2 from cycle h2. Reads that entered at one
  // edge are ordered from tie in the cycle before it.
  function automatic bit older(int p1, int h1, int p2, int h2);
    if (h1 != h2)
      return h1 < h2;
    return place(p1, count_in(h1 - 1)) < place(p2, count_in(h1 - 1));
  endfunction

  // a read dispatched at edge t-3 or earlier and not answered in cycle t-1 or earlier
  function automatic bit parked_read(int unsigned id, int t);
    return items.exists(id) && items[id].dispatched >= 0 && items[id].dispatched <= t - 3
           && (items[id].answered < 0 || items[id].answered >= t);
  endfunction

  function automatic bit bank_parked(int b, int t);
    for (int q = 0; q < 4; q++)
      foreach (recent[q][i])
        if (parked_read(recent[q][i], t) && items[recent[q][i]].bank == b)
          return 1;
    return 0;
  endfunction

  function automatic bit port_parked(int q, int t);
    foreach (recent[q][i])
      if (parked_read(recent[q][i], t))
        return 1;
    return 0;
  endfunction

  // A read at the head of port q from cycle h is late in cycle x when the port held a parked read in a cycle from
  // h-1 to x-1.
  function automatic bit late_at(int q, int h, int x);
    for (int y = (h - 1 > x - RING / 2) ? h - 1 : x - RING / 2; y <= x - 1; y++)
      if (parked_ring[q][ring(y)])
        return 1;
    return 0;
  endfunction

  // reads that are not late go first, then the older
  function automatic bit goes_before(int p1, int h1, bit late1, int p2, int h2, bit late2);
    if (late1 != late2)
      return late2;
    return older(p1, h1, p2, h2);
  endfunction

  // The late read at the head of port q in cycle t-1, if it was offered and passed over in each of the cycles t-8 to
  // t-1, else 0. Dispatches at edge t are known by then.
  function automatic int unsigned starving_read(int q, int t);
    foreach (trail[q][i]) begin
      int h = trail_head(q, i);
      int gone = trail[q][i].left;
      if (gone >= 0 && gone <= t - 1)
        continue;
      if (trail[q][i].accepted > t - 1 || h < 0 || h > t - 1)
        return 0;
      if (trail[q][i].cfg || h > t - 8 || (gone >= 0 && gone <= t) || !late_at(q, h, t - 8))
        return 0;
      for (int y = t - 8; y <= t - 1; y++)
        if (!below_limits(q, trail[q][i].bank, y))
          return 0;
      return trail[q][i].id;
    end
    return 0;
  endfunction

  function automatic void check_ready();
    int  n = edge_count;
    int  t = n - 2;
    int  tie;
    bit  stall_next;
    bit  parked [4];             // [bank] in cycle t
    bit  risk [4];               // [bank] a guard can fall in cycles t+1 to t+5
    bit  any_risk = 0;
    int  now [4];                // trail index of the head in cycle t, -1 for none
    int  next [4];               // trail index of the head in cycle t+1
    int  second [4];             // trail index of the second entry in cycle t
    int  free_item [4];          // what enters a free head at edge t+1: the second entry, else the request taken
    bit  second_next [4];        // the second entry is in use after edge t+1
    int  kept [4];
    int  head_bank [4];          // bank of the read at the head in cycle t, -1 for none
    int  free_bank [4];
    bit  due [4];
    bit  own [4];                // term 1
    int  next_bank [4];          // bank of the read at the head after edge t+1, -1 for none
    bit  starved [4];            // [bank] term 2
    bit  any_starved = 0;
    string starving = "";
    bit [3:0] holds;             // the port holds a parked read in cycle t
    int  head_from [4];          // cycle from which the head of cycle t is there
    bit  late_next [4];          // class of that head in cycle t+1
    string heads [4];
    bit  want [4];

    for (int p = 0; p < 4; p++) begin
      ready_seen[p][ring(n)] = req_ready[p];
      parked_ring[p][ring(t)] = checks_on && port_parked(p, t);
    end
    if (!checks_on)
      return;

    // around a reset: low from cycle c+2 to c+L+1, up in cycle c+L+2
    if (t + 1 >= reset_first + 1 && t + 1 <= reset_last + 2) begin
      for (int p = 0; p < 4; p++)
        if (ready_seen[p][ring(t + 1)] != (t + 1 == reset_last + 2))
          ready_fail($sformatf("req%0d_ready is %0d in cycle %0d, %0d cycles after the pin's reset began (cycles %0d to %0d)",
                               p, ready_seen[p][ring(t + 1)], t + 1, t + 2 - reset_first, reset_first - 1, reset_last - 1));
      ready_checked++;
      return;
    end

    // In cycles c and c+1 the block runs as before, but the bench stops following dispatches from edge c on. The
    // stall's clause needs none of edge t+1 and, when the stall also held in cycle t-1, there is none at edge t.
    stall_next = stall_ring[ring(t + 1)];
    if (!drain_tracked() || t <= take_unsure_until
        || (in_reset && t + 1 >= reset_first - 1 && !(stall_next && (t + 1 == reset_first - 1 || stall_ring[ring(t - 1)])))) begin
      ready_skipped++;
      if (stall_next)
        stall_skipped++;
      return;
    end
    tie = count_in(t);

    // PORTS IN CYCLES T AND T+1
    for (int q = 0; q < 4; q++) begin
      while (trail[q].size() > 1 && trail[q][0].left >= 0 && trail[q][0].left < t - 4) begin
        trail_left[q] = trail[q][0].left;
        void'(trail[q].pop_front());
      end
      now[q] = -1;
      next[q] = -1;
      second[q] = -1;
      free_item[q] = -1;
      second_next[q] = 0;
      kept[q] = 0;
      foreach (trail[q][i]) begin
        int h = trail_head(q, i);
        int gone = trail[q][i].left;
        if (trail[q][i].accepted > t + 1)
          break;
        // kept: entries in use after edge t+1 if no read of the port left at that edge
        if (gone < 0 || gone > t + 1 || (gone == t + 1 && !trail[q][i].cfg))
          kept[q]++;
        if (gone >= 0 && gone <= t)
          continue;
        if (h >= 0 && h <= t) begin
          now[q] = i;
        end else begin
          if (trail[q][i].accepted <= t && second[q] < 0)
            second[q] = i;
          if (free_item[q] < 0)
            free_item[q] = i;
        end
        if (gone < 0 || gone > t + 1) begin
          if (h >= 0 && h <= t + 1)
            next[q] = i;
          else
            second_next[q] = 1;
        end
      end
      head_bank[q] = (now[q] >= 0 && !trail[q][now[q]].cfg) ? trail[q][now[q]].bank : -1;
      free_bank[q] = (free_item[q] >= 0 && !trail[q][free_item[q]].cfg) ? trail[q][free_item[q]].bank : -1;
      holds[q] = parked_ring[q][ring(t)];
      head_from[q] = (head_bank[q] >= 0) ? trail_head(q, now[q]) : -1;
      late_next[q] = head_from[q] >= 0 && late_at(q, head_from[q], t + 1);
    end
    for (int b = 0; b < 4; b++) begin
      parked[b] = bank_parked(b, t);
      risk[b] = parked[b] && dispatch_ring[b][ring(t - 2)] >= 0 && dispatch_ring[b][ring(t - 1)] >= 0
                && dispatch_ring[b][ring(t)] >= 0;
      any_risk = any_risk | risk[b];
      if (parked[b])
        parked_banks++;
      if (risk[b])
        risk_banks++;
    end
    if (any_risk)
      risk_cycles++;

    // TERM 1
    for (int p = 0; p < 4; p++) begin
      int i = next[p];
      int h;
      int b;
      due[p] = 0;
      next_bank[p] = -1;
      if (second_next[p]) begin
        own[p] = 0;
        heads[p] = "second entry in use";
        continue;
      end
      if (i < 0) begin
        own[p] = 1;
        heads[p] = "empty";
        continue;
      end
      h = trail_head(p, i);
      if (trail[p][i].cfg) begin
        own[p] = p == 0 && h == t + 1;
        heads[p] = (h == t + 1) ? "a packet entering" : "a packet held";
        continue;
      end
      b = trail[p][i].bank;
      next_bank[p] = b;
      due[p] = !risk[b] && below_limits(p, b, t + 1);
      if (h == t + 1) begin
        int count = 0;
        bit leaves = 1;
        for (int q = 0; q < 4; q++)
          if (head_bank[q] == b) begin
            count++;
            if (trail[q][now[q]].left != t + 1)
              leaves = 0;
          end
        if (count > 1 || !leaves)
          due[p] = 0;
        // entering reads take the class of their ports in cycle t
        for (int q = 0; q < 4; q++)
          if (q != p && free_bank[q] == b
              && ((!holds[q] && holds[p]) || (holds[q] == holds[p] && place(q, tie) < place(p, tie))))
            due[p] = 0;
      end else begin
        int ahead = 0;
        for (int q = 0; q < 4; q++)
          if (q != p && head_bank[q] == b && goes_before(q, head_from[q], late_next[q], p, h, late_next[p])) begin
            ahead++;
            if (trail[q][now[q]].left != t + 1)
              due[p] = 0;
          end
        if (ahead > 1)
          due[p] = 0;

        // a read entering another head at edge t+1 can pass a late read that stays
        if (late_next[p])
          due[p] = 0;
      end
      own[p] = due[p];
      heads[p] = $sformatf("a %0sread of bank %0d %s, %0sdue", (h <= t && late_next[p]) ? "late " : "", b,
                           (h == t + 1) ? "entering" : "held", due[p] ? "" : "not ");
    end

    // TERM 2
    for (int b = 0; b < 4; b++)
      starved[b] = 0;
    for (int q = 0; q < 4; q++) begin
      int unsigned id = starving_read(q, t);
      if (id != 0) begin
        starved[items[id].bank] = 1;
        any_starved = 1;
        starving = {starving, $sformatf("%0slate read %0d of port %0d in bank %0d", (starving == "") ? "" : ", ", id, q,
                                        items[id].bank)};
      end
    end
    if (any_starved)
      starving = {starving, $sformatf(" passed over in cycles %0d to %0d", t - 8, t - 1)};
    else
      starving = "no bank starved";
    if (any_starved && !stall_next)
      valve_cycles++;
    for (int b = 0; b < 4; b++) begin
      if (starved[b] && !stall_next)
        starved_cycles[b]++;
      if (starved[b] && !starved_last[b])
        starved_starts[b]++;
      starved_last[b] = starved[b];
    end

    ready_checked++;
    if (stall_next)
      stall_checked++;
    for (int p = 0; p < 4; p++) begin
      if (p == 0 && heads[p] == "a packet entering")
        packet_cycles++;
      if (stall_next) begin
        want[p] = kept[p] < 2;
        if (ready_seen[p][ring(t + 1)] != want[p])
          ready_fail($sformatf("req%0d_ready is %0d in cycle %0d, which the alarm stall holds (%s), and the port's second entry is %0s after edge %0d with its reads kept (%0d entries)",
                               p, ready_seen[p][ring(t + 1)], t + 1, stall_cause(t + 1), want[p] ? "free" : "in use",
                               t + 1, kept[p]));
        continue;
      end
      want[p] = own[p] && (!any_starved || (due[p] && !starved[next_bank[p]]));
      if (any_starved && own[p]) begin
        if (want[p])
          valve_takes++;
        else
          valve_stops++;
      end
      if (want[p] && due[p]) begin
        due_takes++;
        if (now[p] == next[p])
          held_due++;
      end
      if (ready_seen[p][ring(t + 1)] != want[p])
        ready_fail($sformatf("req%0d_ready is %0d in cycle %0d, the take rule gives %0d from cycle %0d: head after edge %0d %s; banks at risk %0d%0d%0d%0d, with a parked read %0d%0d%0d%0d; ports with a parked read %b; %s; tie %0d",
                             p, ready_seen[p][ring(t + 1)], t + 1, want[p], t, t + 1, heads[p], risk[0], risk[1], risk[2],
                             risk[3], parked[0], parked[1], parked[2], parked[3], holds, starving, tie));
    end
  endfunction

  function automatic void ready_fail(string message);
    ready_mismatches++;
    if (ready_mismatches <= 3)
      fail(message);
  endfunction

  // CONFIGURATION PACKETS AT THE HEAD OF PORT 0
  function automatic void set_head(int unsigned id, int cycle);
    items[id].head = (cycle > items[id].accepted) ? cycle : items[id].accepted;
    if (!items[id].cfg && collisions[items[id].bank].open)
      replay_collision(items[id].bank);
  endfunction

  function automatic void leave_head(int q, int edge_left);
    last_leave[q] = edge_left;
    if (skid[q].size() > 0 && items[skid[q][0]].head < 0)
      set_head(skid[q][0], edge_left);
    if (q == 0)
      take_packets();
  endfunction

  // A packet that applies at once is consumed at the end of the cycle X in which it reaches the head.
  // One that needs a drain stops dispatch from X+1 and is applied to the reference at the first
  // dispatch after that.
  function automatic void take_packets();
    while (skid[0].size() > 0 && items[skid[0][0]].cfg && items[skid[0][0]].head >= 0) begin
      int unsigned id = skid[0][0];
      int sel = int'(items[id].addr[10:8]);
      int value = int'(items[id].addr[5:0]);
      int x = items[id].head;
      if (sel == 0 || sel == 4) begin
        drain_t drain;
        if (drains.size() > 0 && drains[$].id == id)
          return;
        drain.id = id;
        drain.sel = sel;
        drain.value = value;
        drain.head = x;
        drains.push_back(drain);
        drain_from.push_back(x + 1);
        drain_to.push_back(-1);
        if (drain_from.size() > 16) begin
          void'(drain_from.pop_front());
          void'(drain_to.pop_front());
        end
        return;
      end
      if (sel == 1)
        refc.set_threshold(value[3:0], x + 1);
      void'(skid[0].pop_front());
      items.delete(id);
      last_leave[0] = x + 1;
      trail_leave(0, id, x + 1);
      if (skid[0].size() > 0 && items[skid[0][0]].head < 0)
        set_head(skid[0][0], x + 1);
    end
  endfunction

  // The first dispatch after a drain's stop ends the stall.
  function automatic void close_drains(int d);
    foreach (drain_from[i])
      if (drain_to[i] < 0 && d >= drain_from[i] + 1)
        drain_to[i] = d - 2;
  endfunction

  function automatic void invalidate_now();
    refc.invalidate();
    if (bad_case != "inval_at_accept")
      l2_epoch++;
  endfunction

  // DRAIN END
  // Cycle D is the first from X+2 on in which every bank's registered idle flag is up (no lookup at edges
  // D-1 and D, nothing parked) and the L2 side is quiet. The L2 model and the reference change together at
  // edge D+1. Once a bank's prediction has been given up, D is taken from the first dispatch after the stop
  // instead (apply_drains), which the L2 cannot tell apart because it has no request in between.
  function automatic bit drain_tracked();
    if (!model_valid)
      return 0;
    for (int b = 0; b < 4; b++)
      if (refc.banks[b].uncertain)
        return 0;
    return 1;
  endfunction

  // dispatch is stopped in cycle x by a drain that the bench follows
  function automatic bit drain_holds(int x);
    foreach (drain_from[i])
      if (x >= drain_from[i] && ((drain_to[i] >= 0) ? x <= drain_to[i] : drain_tracked()))
        return 1;
    return 0;
  endfunction

  function automatic void watch_drain();
    int d = edge_count;
    drain_t drain;
    if (!checks_on || in_reset || drains.size() == 0 || !drain_tracked() || drains[0].head < 0)
      return;
    if (d < drains[0].head + 2 || l2_req_valid || l2_fills.size() > 0 || fill_fifo.size() > 0)
      return;
    for (int b = 0; b < 4; b++)
      if (lookup_ring[b][ring(d)] != 0 || lookup_ring[b][ring(d - 1)] != 0 || refc.banks[b].busy())
        return;

    // with +bad=drain_early the bench expects dispatch one cycle before the block resumes it
    if (bad_case == "drain_early")
      d--;
    drain = drains.pop_front();
    foreach (drain_from[i])
      if (drain_from[i] == drain.head + 1 && drain_to[i] < 0)
        drain_to[i] = d + 1;
    drain_length = d - drain.head;
    drain_head = drain.head;
    drain_end = d;
    note($sformatf("drain of register %0d, at the head in cycle %0d, ends in cycle %0d", drain.sel, drain.head, d));
    if (drain.sel == 4)
      invalidate_now();
    else
      refc.set_victim_en(drain.value[0]);

    // the packet leaves the head at D+1, and a packet behind it is handled from D+2
    if (skid[0].size() > 0 && skid[0][0] == drain.id) begin
      items.delete(drain.id);
      void'(skid[0].pop_front());
    end
    last_leave[0] = d + 1;
    trail_leave(0, drain.id, d + 1);
    if (skid[0].size() > 0)
      set_head(skid[0][0], items[skid[0][0]].cfg ? d + 2 : d + 1);
    take_packets();
  endfunction

  // drains whose dispatch stop began before edge d-1; d < 0 when the block is idle
  function automatic void apply_drains(int d);
    while (drains.size() > 0 && drains[0].head >= 0
           && ((d < 0 && edge_count >= drains[0].head + 2) || (d >= 0 && d >= drains[0].head + 2))) begin
      drain_t drain = drains.pop_front();
      int done = (d < 0) ? edge_count : d - 1;
      drain_head = drain.head;
      drain_end = done;
      note($sformatf("drain of register %0d, at the head in cycle %0d, applied before edge %0d", drain.sel, drain.head, done + 1));
      if (drain.sel == 4)
        invalidate_now();
      else
        refc.set_victim_en(drain.value[0]);
      if (skid[0].size() > 0 && items[skid[0][0]].cfg) begin
        trail_leave(0, skid[0][0], done);
        items.delete(skid[0][0]);
        void'(skid[0].pop_front());
      end
      take_unsure_until = (d < 0) ? edge_count + 2 : d + 2;
      // D is not seen at the pins, so the next item's head is known only if it is another packet
      last_leave[0] = done;
      if (skid[0].size() > 0 && items[skid[0][0]].cfg) begin
        set_head(skid[0][0], done);
        take_packets();
      end
    end
  endfunction

  // DISPATCH
  // The oldest read of port q, if it is at the head in cycle x and offered to bank b
  function automatic bit below_limits(int q, int b, int x);
    return bank_count(q, b, x + 1) < 4 && port_count(q, x + 1) < 8;
  endfunction

  function automatic int unsigned offered_read(int q, int b, int x);
    foreach (skid[q][i]) begin
      int unsigned id = skid[q][i];
      if (items[id].cfg)
        continue;
      if (items[id].bank != b || items[id].accepted > x || last_leave[q] > x)
        return 0;
      if (items[id].head >= 0 && items[id].head > x)
        return 0;
      return below_limits(q, b, x) ? id : 0;
    end
    return 0;
  endfunction

  function automatic bit same_row(int unsigned id, int idx, int quad);
    return (idx == int'(normal_index(items[id].addr)) || idx == int'(alternate_index(items[id].addr)))
           && quad == int'(items[id].quad);
  endfunction

  // The arbiter grants the offered reads that are not late before the late ones, each class oldest first. A lookup
  // that matches no offered head is the queue's head replaying. With +bad=no_age the bench orders the offered reads
  // from tie in the grant's cycle alone.
  function automatic int granted_port(int b, int e, int idx, int quad);
    int x = e - 2;
    int unsigned heads [4];
    bit late [4];
    int winner = -1;
    int eldest = -1;
    int first = -1;
    int other = -1;
    bit known = 1;
    tl1_ref_bank m = refc.banks[b];

    // no grant between the drain's stop and its end, which needs every bank idle
    if (drains.size() > 0 && drains[0].head >= 0 && x >= drains[0].head + 1 && refc.busy())
      return -1;
    if (drain_holds(x))
      return -1;
    for (int k = 0; k < 4; k++) begin
      int q = (count_in(x) + k) % 4;
      heads[q] = offered_read(q, b, x);
      if (heads[q] == 0)
        continue;
      if (first < 0)
        first = q;
      if (items[heads[q]].head < 0) begin
        known = 0;
        continue;
      end
      late[q] = late_at(q, items[heads[q]].head, x);
      if (winner < 0 || goes_before(q, items[heads[q]].head, late[q], winner, items[heads[winner]].head, late[winner]))
        winner = q;
      if (eldest < 0 || older(q, items[heads[q]].head, eldest, items[heads[eldest]].head))
        eldest = q;
    end
    if (bad_case == "no_age")
      winner = first;
    if (known && winner >= 0 && same_row(heads[winner], idx, quad)) begin
      if (winner != first)
        age_grants++;
      if (winner != eldest)
        late_grants++;
      return winner;
    end

    for (int q = 0; q < 4 && other < 0; q++)
      if (heads[q] != 0 && same_row(heads[q], idx, quad))
        other = q;
    if (other < 0)
      return -1;
    m.settle(e);
    if (m.waits_to_replay() && int'(m.index_of(m.queue[0].line)) == idx && int'(m.queue[0].quad) == quad)
      return -1;
    if (known && exact_bank(b))
      fail($sformatf("bank %0d looked up read %0d of port %0d (at its head from cycle %0d, %0slate) at edge %0d, but the arbiter should have granted read %0d of port %0d (from cycle %0d, %0slate) in cycle %0d, tie %0d",
                     b, heads[other], other, items[heads[other]].head, late[other] ? "" : "not ", e, heads[winner],
                     winner, items[heads[winner]].head, late[winner] ? "" : "not ", x, count_in(x)));
    return other;
  endfunction

  function automatic int unsigned take_dispatch(int q, int b, int e);
    int unsigned id;
    // a packet ahead of a dispatched read has been consumed, at the latest in cycle e-3
    while (items[skid[q][0]].cfg) begin
      int unsigned front = skid[q][0];
      if (items[front].head < 0) begin
        set_head(front, e - 3);
        take_packets();
      end
      if (skid[q][0] == front) begin
        if (drains.size() > 0 && drains[0].head > e - 3)
          drains[0].head = e - 3;
        apply_drains(e - 1);
      end
      if (skid[q][0] == front) begin
        items.delete(front);
        void'(skid[q].pop_front());
        trail_leave(q, front, e - 2);
        take_unsure_until = edge_count + 2;
      end
    end
    id = skid[q].pop_front();
    if (stall_ring[ring(e - 2)])
      fail($sformatf("read %0d of port %0d entered bank %0d at edge %0d, but the alarm held dispatch in cycle %0d (%s)",
                     id, q, b, e - 1, e - 2, stall_cause(e - 2)));
    if (hold_fall >= 0 && hold_resume < 0 && e - 1 > hold_fall)
      hold_resume = e - 1;
    dispatch_total++;
    items[id].dispatched = e - 1;
    trail_leave(q, id, e - 1);
    items[id].epoch = refc.epoch;
    dispatch_ring[b][ring(e - 1)] = q;
    leave_head(q, e - 1);
    return id;
  endfunction

  // MISS-WORK PHASE SEEN BY A LOOKUP OF ANOTHER PORT
  function automatic int miss_phase(int b, int r, int port);
    int buffered = fill_fifo.size();
    tl1_ref_bank m = refc.banks[b];
    m.settle(r);
    if (m.queue.size() == 0 || !items.exists(m.queue[0].id) || items[m.queue[0].id].port == port)
      return -1;
    if (m.work.active) begin
      if (r <= m.work.miss_edge)
        return -1;
      case (m.work.kind)
        MOVE: return 5;
        SWAP: return 4;
        default: begin
          if (work[b].crossed > 0)
            return (buffered >= 2) ? 3 : 2;
          if (work[b].keep && work[b].victim_beats < 4)
            return 0;
          return 1;
        end
      endcase
    end
    if (m.waits_to_replay())
      return 6;
    return -1;
  endfunction

  // MISS WORK AT THE SRAM PINS
  function automatic void start_work(int b, int e, step_t kind);
    tl1_ref_bank m = refc.banks[b];
    work[b].active = (kind != MOVE);
    work[b].kind = kind;
    work[b].keep = m.work.keep;
    work[b].miss_edge = e + 1;
    work[b].idx = m.work.idx;
    work[b].free_edges = 0;
    work[b].swap_ops = 0;
    work[b].swap_offered = e + 3;
    work[b].swap_read_edge = -1;
    work[b].evict_reads = 0;
    work[b].victim_beats = 0;
    work[b].ready_from = (kind == FETCH && !m.work.keep) ? e + 2 : -1;
    work[b].crossed = 0;
    work[b].written = 0;
    work[b].last_write = -1;
    work[b].waiting.delete();
  endfunction

  function automatic void finish_work(int b, int e);
    work[b].active = 0;
    if (refc.banks[b].work.active && refc.banks[b].work.kind != MOVE)
      refc.banks[b].finish(e);
  endfunction

  function automatic void check_work(int b, int e, bit lookup);
    tl1_sim_pkg::sram_record_t tags = tl1_sim_pkg::sram_edge[b][tl1_sim_pkg::TAG_SRAM];
    tl1_sim_pkg::sram_record_t data = tl1_sim_pkg::sram_edge[b][tl1_sim_pkg::DATA_SRAM];
    tl1_sim_pkg::sram_record_t victim = tl1_sim_pkg::sram_edge[b][tl1_sim_pkg::VICTIM_SRAM];
    int  data_reads = lookup ? int'(data.reads) - 2 : int'(data.reads);
    bit  exact = exact_bank(b);
    bit  free_edge = !lookup;
    bit  used = 0;
    string what = "";

    if (!work[b].active || e < work[b].miss_edge + 2) begin
      if (exact && (tags.writes > 0 || data.writes > 0 || data_reads > 0 || victim.reads > 0 || victim.writes > 0))
        fail($sformatf("bank %0d used its SRAMs at edge %0d with no miss work at a free edge (tag writes %0d, data reads %0d and writes %0d, victim reads %0d and writes %0d)",
                       b, e, tags.writes, data_reads, data.writes, victim.reads, victim.writes));
      return;
    end

    // swap: read k at the first free edge A from its offer; at A+1 its victim write, whatever that edge
    // carries; write k offered from A+2 and executed at the first free edge from there; read k+1 offered
    // from the edge after write k; the tag write with write 3 at L
    if (work[b].kind == SWAP) begin
      int k = work[b].swap_ops / 2;
      bit victim_due = work[b].swap_read_edge >= 0 && e == work[b].swap_read_edge + 1;
      bit due = free_edge && e >= work[b].swap_offered && work[b].swap_ops < 8;
      if (free_edge)
        work[b].free_edges++;
      if (exact && victim_due != (victim.writes == 2))
        fail($sformatf("bank %0d: victim write of swap read %0d %s at edge %0d (victim writes %0d, read at edge %0d)",
                       b, (work[b].swap_ops - 1) / 2, victim_due ? "missing" : "not expected", e, victim.writes,
                       work[b].swap_read_edge));
      if (exact && !victim_due && victim.writes != 0)
        fail($sformatf("bank %0d: victim writes at edge %0d outside a swap step", b, e));
      if (due && work[b].swap_ops % 2 == 0) begin
        used = data_reads == 1 && victim.reads == 2 && data.read_row == {work[b].idx, 2'(k)} && data.writes == 0;
        what = $sformatf("swap read %0d", k);
        work[b].swap_read_edge = e;
        work[b].swap_offered = e + 2;
        work[b].swap_ops++;
      end else if (due) begin
        used = data.writes == 1 && victim.reads == 0 && data_reads == 0 && data.write_row == {work[b].idx, 2'(k)};
        what = $sformatf("swap write %0d", k);
        work[b].swap_offered = e + 1;
        work[b].swap_ops++;
      end else begin
        used = 1;
        if (exact && (data_reads > 0 || data.writes > 0 || victim.reads > 0))
          fail($sformatf("bank %0d: SRAM access at edge %0d that is no step of its swap (data reads %0d writes %0d, victim reads %0d, free %0d, next operation offered from %0d)",
                         b, e, data_reads, data.writes, victim.reads, free_edge, work[b].swap_offered));
      end
      if (exact && !used)
        fail($sformatf("bank %0d: %s not at free edge %0d (data reads %0d writes %0d row %0d, victim reads %0d writes %0d)",
                       b, what, e, data_reads, data.writes, data.write_row, victim.reads, victim.writes));
      if (tags.writes > 0 || (due && work[b].swap_ops == 8)) begin
        if (exact && (!due || work[b].swap_ops != 8 || tags.writes != 1 || tags.write_row != int'(work[b].idx)))
          fail($sformatf("bank %0d: swap with E = %0d has its tag write at edge %0d? %0d, after %0d operations; expected with swap write 3",
                         b, work[b].miss_edge, e, tags.writes, work[b].swap_ops));
        if (tags.writes > 0 || work[b].swap_ops == 8)
          finish_work(b, e);
      end
      return;
    end

    // fetch: eviction reads, their victim writes, then one fill write for each beat that crossed
    if (victim.writes == 2 && work[b].keep && work[b].victim_beats < 4) begin
      work[b].victim_beats++;
      if (work[b].victim_beats == 4)
        work[b].ready_from = e;
    end else if (victim.writes > 0 || victim.reads > 0) begin
      if (exact)
        fail($sformatf("bank %0d: victim SRAM access at edge %0d outside an eviction", b, e));
    end
    if (free_edge && work[b].keep && work[b].evict_reads < 4) begin
      if (exact && !(data_reads == 1 && data.read_row == {work[b].idx, 2'(work[b].evict_reads)}))
        fail($sformatf("bank %0d: eviction read %0d not at free edge %0d", b, work[b].evict_reads, e));
      work[b].evict_reads++;
    end else if (free_edge && work[b].waiting.size() > 0 && work[b].waiting[0] + 1 <= e) begin
      int crossed = work[b].waiting.pop_front();
      if (exact && !(data.writes == 1 && data.write_row == {work[b].idx, 2'(work[b].written)}))
        fail($sformatf("bank %0d: fill write %0d of the beat that crossed at edge %0d is missing at free edge %0d",
                       b, work[b].written, crossed, e));
      if (exact && e - crossed > 10)
        fail($sformatf("bank %0d: a fill beat waited in the fill register from edge %0d to %0d, through more than 9 lookups",
                       b, crossed, e));
      work[b].written++;
      work[b].last_write = e;
      if (work[b].written == 4) begin
        if (exact && (tags.writes != 1 || tags.write_row != int'(work[b].idx)))
          fail($sformatf("bank %0d: no tag write with the last fill write at edge %0d", b, e));
        finish_work(b, e);
      end
    end else if (exact && (data.writes > 0 || data_reads > 0 || tags.writes > 0)) begin
      fail($sformatf("bank %0d: SRAM access at edge %0d that is no step of its fetch (data reads %0d writes %0d, tag writes %0d, free %0d)",
                     b, e, data_reads, data.writes, tags.writes, free_edge));
    end
    if (tags.writes > 0 && work[b].active) begin
      if (exact)
        fail($sformatf("bank %0d: tag write at edge %0d before the last fill write", b, e));
      finish_work(b, e);
    end
  endfunction

  // EVERY EDGE
  function automatic void observe_banks();
    int  row [4];
    int  quad [4];
    bit  lookup [4];
    int  port [4];
    int unsigned took [4];
    int  e = edge_count;

    if (!checks_on || in_reset) begin
      tl1_sim_pkg::clear_sram_edge();
      return;
    end

    // what each bank read at edge e
    for (int b = 0; b < 4; b++) begin
      tl1_sim_pkg::sram_record_t tags = tl1_sim_pkg::sram_edge[b][tl1_sim_pkg::TAG_SRAM];
      tl1_sim_pkg::sram_record_t data = tl1_sim_pkg::sram_edge[b][tl1_sim_pkg::DATA_SRAM];
      lookup[b] = tags.reads > 0;
      row[b] = tags.read_row;
      quad[b] = data.read_row % 4;
      port[b] = -1;
      if (lookup[b] && (tags.reads != 2 || tags.read_row_other >= 0 || data.reads < 2 || data.read_row_other >= 0
                        || data.read_row / 4 != tags.read_row))
        fail($sformatf("bank %0d: SRAM reads at edge %0d are not one lookup (tag reads %0d rows %0d %0d, data reads %0d rows %0d %0d)",
                       b, e, tags.reads, tags.read_row, tags.read_row_other, data.reads, data.read_row, data.read_row_other));
      if (verbose && tags.reads + tags.writes + data.reads + data.writes
                     + tl1_sim_pkg::sram_edge[b][tl1_sim_pkg::VICTIM_SRAM].reads + tl1_sim_pkg::sram_edge[b][tl1_sim_pkg::VICTIM_SRAM].writes > 0)
        note($sformatf("bank %0d SRAMs: tag reads %0d row %0d writes %0d, data reads %0d row %0d writes %0d row %0d, victim reads %0d writes %0d",
                       b, tags.reads, tags.read_row, tags.writes, data.reads, data.read_row, data.writes, data.write_row,
                       tl1_sim_pkg::sram_edge[b][tl1_sim_pkg::VICTIM_SRAM].reads, tl1_sim_pkg::sram_edge[b][tl1_sim_pkg::VICTIM_SRAM].writes));
      if (lookup[b]) begin
        lookups_seen++;
        port[b] = granted_port(b, e, row[b], quad[b]);
      end
    end

    // a drain is applied before the first lookup of a read dispatched after it
    for (int b = 0; b < 4; b++)
      if (port[b] >= 0) begin
        apply_drains(e - 1);
        close_drains(e - 1);
        break;
      end

    for (int b = 0; b < 4; b++) begin
      tl1_ref_bank m = refc.banks[b];
      took[b] = 0;
      if (lookup[b] && port[b] >= 0) begin
        int unsigned id = take_dispatch(port[b], b, e);
        step_t step;
        took[b] = id;
        items[id].phase = miss_phase(b, e, port[b]);
        step = m.lookup(id, items[id].addr, items[id].quad, e, 0);
        items[id].first_lookup = e;
        items[id].outcome = step;
        items[id].exact = exact_bank(b);
        if (step == HIT) begin
          items[id].final_lookup = e;
          items[id].answered = e + 1;
        end else if (step != PARKED) begin
          start_work(b, e, step);
        end
        note($sformatf("bank %0d edge %0d: read %0d of port %0d row %0d quad %0d, %s", b, e, id, port[b], row[b], quad[b], step.name()));
      end else if (lookup[b]) begin
        int unsigned id;
        step_t step;
        m.settle(e);
        if (!m.waits_to_replay() || int'(m.index_of(m.queue[0].line)) != row[b] || int'(m.queue[0].quad) != quad[b]) begin
          if (exact_bank(b))
            fail($sformatf("bank %0d looked up row %0d quad %0d at edge %0d with no read dispatched and no head waiting to replay it (%0d parked)",
                           b, row[b], quad[b], e, m.queue.size()));
          m.uncertain = 1;
        end else begin
          id = m.queue[0].id;
          for (int x = m.replay_from + 1; x <= e - 2; x++)
            if (dispatch_ring[b][ring(x)] < 0 && exact_bank(b))
              fail($sformatf("bank %0d: the head waited to replay from cycle %0d, but entered S1 only at edge %0d while edge %0d was free",
                             b, m.replay_from, e - 1, x));
          if (e - 1 < m.replay_from + 1 && exact_bank(b))
            fail($sformatf("bank %0d: the head replayed at edge %0d, before its miss work ended at edge %0d", b, e - 1, m.replay_from));
          step = m.lookup(id, m.queue[0].line, m.queue[0].quad, e, 1);
          if (items.exists(id)) begin
            if (step == HIT) begin
              items[id].final_lookup = e;
              items[id].answered = e + 1;
              items[id].exact = items[id].exact && exact_bank(b);
            end
          end
          if (step != HIT)
            start_work(b, e, step);
          note($sformatf("bank %0d edge %0d: replay of read %0d row %0d, %s", b, e, id, row[b], step.name()));
        end
      end
      check_work(b, e, lookup[b]);
      lookup_ring[b][ring(e)] = !lookup[b] ? 0 : (port[b] >= 0) ? 1 : 2;
      if (port[b] < 0)
        dispatch_ring[b][ring(e - 1)] = -1;
      busy_ring[b][ring(e)] = m.busy();
    end
    if (tl1_sim_pkg::sensor_alarm)
      alarm_cycles++;
    if (stalled(e - 3) && !stalled(e - 2))
      check_resume(e - 1);

    for (int b = 0; b < 4; b++)
      if (took[b] != 0)
        judge_wait(took[b]);
    tl1_sim_pkg::clear_sram_edge();
  endfunction

  // LATENCY RULE EXCEPTIONS
  // A hit is excused when an older read of its port that missed had not returned in the cycle in which the hit was
  // taken, or when the alarm stall or a drain stopped dispatch in a cycle from that one to its dispatch.
  function automatic string excuse(int p, int unsigned id);
    int taken = items[id].accepted - 1;
    if (miss_return[p] > taken)
      return "an older miss of its port";
    if (items[id].dispatched < 0 || items[id].dispatched - taken > RING / 2)
      return "";
    for (int x = taken; x < items[id].dispatched; x++)
      if (stall_ring[ring(x)])
        return "the alarm stall";
    for (int x = taken; x < items[id].dispatched; x++)
      if (drain_stalls(x))
        return "a drain";
    return "";
  endfunction

  // RETURN CHECK
  // A read returns three edges after the lookup that hit, or in the cycle after its port's previous
  // return if that is later. A hit taken in cycle t that was at its port's head in cycle t+1 and not
  // held behind that return takes 6 + c + g + s cycles.
  function automatic void check_return(int p, int unsigned id);
    int  lat = edge_count - items[id].accepted + 1;
    int  b = items[id].bank;
    int  first = items[id].first_lookup;
    int  sum = items[id].others + items[id].guards + items[id].stalls;
    bit  hit;
    bit  ruled;
    int  expected;
    string excused;

    if (ret_tag[p] != items[id].tag)
      fail($sformatf("port %0d read %0d: tag %h, expected %h", p, id, ret_tag[p], items[id].tag));
    epoch_of[id] = items[id].epoch;
    if (ret_data[p] != line_data(items[id].addr, items[id].quad, items[id].epoch)) begin
      fail($sformatf("port %0d read %0d line %h quad %0d: data %h, expected %h (content %0d, dispatched at edge %0d)",
                     p, id, items[id].addr, items[id].quad, ret_data[p],
                     line_data(items[id].addr, items[id].quad, items[id].epoch), items[id].epoch, items[id].dispatched));
      epoch_of[id] = '1;
      for (int unsigned e = 0; e <= refc.epoch + 1; e++)
        if (ret_data[p] == line_data(items[id].addr, items[id].quad, e))
          epoch_of[id] = e;
    end

    // return cycle
    if (first < 0) begin
      fail($sformatf("port %0d read %0d to bank %0d returned, but its lookup was never seen", p, id, b));
    end else if (items[id].exact && items[id].final_lookup >= 0) begin
      expected = items[id].final_lookup + 3;
      if (last_return[p] + 1 > expected)
        expected = last_return[p] + 1;
      if (edge_count != expected)
        fail($sformatf("port %0d read %0d to bank %0d returned in cycle %0d, expected %0d (lookup that hit at edge %0d, previous return in cycle %0d)",
                       p, id, b, edge_count, expected, items[id].final_lookup, last_return[p]));
    end else if (edge_count < first + 3) begin
      fail($sformatf("port %0d read %0d to bank %0d returned in cycle %0d, less than three edges after its lookup at edge %0d",
                     p, id, b, edge_count, first));
    end
    if (items[id].exact)
      hit = items[id].outcome == HIT;
    else
      hit = first >= 0 && edge_count == ((first + 3 > last_return[p] + 1) ? first + 3 : last_return[p] + 1);
    if (items[id].want_latency != 0) begin
      collision_timed++;
      if (items[id].passed)
        collision_passed++;
      if (lat != items[id].want_latency)
        fail($sformatf("port %0d read %0d to bank %0d: latency %0d, expected %0d", p, id, b, lat, items[id].want_latency));
    end

    // latency rule
    excused = excuse(p, id);
    ruled = hit && items[id].judged && items[id].head == items[id].accepted && last_return[p] + 1 <= first + 3;
    if (ruled) begin
      if (lat != 6 + sum)
        fail($sformatf("port %0d hit %0d to bank %0d took %0d cycles, 6 + c + g + s is %0d (c %0d, g %0d, s %0d)",
                       p, id, b, lat, 6 + sum, items[id].others, items[id].guards, items[id].stalls));
      if (items[id].guards > 1)
        fail($sformatf("port %0d hit %0d to bank %0d met %0d guard cycles", p, id, b, items[id].guards));
    end
    if (hit && excused == "") begin
      if (lat > 9) begin
        slow_hits++;
        if (slow_hits <= 5)
          fail($sformatf("port %0d hit %0d to bank %0d took %0d cycles, the latency rule allows 9 (taken at edge %0d, at its head from cycle %0d, dispatched at edge %0d, c %0d, g %0d, s %0d)",
                         p, id, b, lat, items[id].accepted, items[id].head, items[id].dispatched, items[id].others,
                         items[id].guards, items[id].stalls));
      end
      ruled_latency[id] = lat;
      if (lat > covered_latency_max)
        covered_latency_max = lat;
      if (lat > port_hit_worst[p])
        port_hit_worst[p] = lat;
      covered_count++;
    end else if (hit) begin
      excused_count[excused]++;
    end

    // hits of other ports during miss work
    if (hit && items[id].phase >= 0) begin
      if (excused == "") begin
        phase_count[items[id].phase]++;
        if (lat > phase_worst[items[id].phase])
          phase_worst[items[id].phase] = lat;
      end else begin
        phase_other[items[id].phase]++;
      end
    end
    if (!hit)
      miss_return[p] = edge_count;
    latency_of[id] = lat;

    // bookkeeping
    items[id].returned = edge_count;
    last_return[p] = edge_count;
    outstanding_lines[items[id].addr]--;
    if (p == 0) begin
      if (cfg_unconfirmed > 0 && items[id].order > cfg_last_order)
        cfg_unconfirmed = 0;
    end
    returns_total++;
    last_progress = edge_count;
    if (edge_count >= window_from && edge_count < window_to) begin
      window_returns++;
      window_port_returns[p]++;
    end
    if (alarm_edge >= 0 && items[id].dispatched >= alarm_edge && items[id].dispatched <= alarm_until)
      if (items[id].dispatched > alarm_last_issue)
        alarm_last_issue = items[id].dispatched;
  endfunction

  function automatic void observe_returns();
    for (int p = 0; p < 4; p++) begin
      if (!ret_valid[p] || !checks_on)
        continue;
      if (held) begin
        fail($sformatf("port %0d returned data while reset was held", p));
        continue;
      end
      if (outstanding[p].size() == 0) begin
        fail($sformatf("port %0d returned data with no read outstanding", p));
        continue;
      end
      check_return(p, outstanding[p].pop_front());
    end
  endfunction

  // RETURN REGISTERS WHILE VALID IS LOW
  // A reset can load them once more, at its first reset edge, with the oldest read of the port if that read
  // was due to return in cycle c+3. The reset drops the read.
  function automatic void observe_ret_idle();
    bit cut_cycle = in_reset && edge_count == reset_first + 2;
    for (int p = 0; p < 4; p++) begin
      if (!checks_on)
        continue;
      if (ret_valid[p]) begin
        if (!held) begin
          ret_known[p] = 1;
          ret_last_data[p] = ret_data[p];
          ret_last_tag[p] = ret_tag[p];
        end
        continue;
      end
      if (!ret_known[p])
        continue;
      if (cut_cycle && ret_cut[p] != 0 && bad_case != "reset_hold") begin
        bit loaded = ret_data[p] === ret_cut_data[p] && ret_tag[p] === ret_cut_tag[p];
        bit kept = ret_data[p] === ret_last_data[p] && ret_tag[p] === ret_last_tag[p];
        if (ret_cut[p] > 0 ? !loaded : !loaded && !kept)
          fail($sformatf("port %0d: in the first cycle of a reset ret%0d_data %h and tag %h are not the dropped read's %h and %h",
                         p, p, ret_data[p], ret_tag[p], ret_cut_data[p], ret_cut_tag[p]));
        if (loaded && !kept)
          ret_cut_loads++;
        ret_last_data[p] = ret_data[p];
        ret_last_tag[p] = ret_tag[p];
        continue;
      end
      ret_quiet_cycles++;
      if (ret_data[p] !== ret_last_data[p] || ret_tag[p] !== ret_last_tag[p])
        fail($sformatf("port %0d: ret%0d_data %h and tag %h while ret%0d_valid was low, last return %h and %h",
                       p, p, ret_data[p], ret_tag[p], p, ret_last_data[p], ret_last_tag[p]));
    end

    // the oldest read of each port in cycle c+2, the last one before the south region resets
    if (in_reset && edge_count == reset_first + 1)
      for (int p = 0; p < 4; p++) begin
        ret_cut[p] = 0;
        if (outstanding[p].size() > 0 && items.exists(outstanding[p][0])) begin
          int unsigned id = outstanding[p][0];
          int due = items[id].final_lookup + 3;
          if (last_return[p] + 1 > due)
            due = last_return[p] + 1;
          ret_cut_data[p] = line_data(items[id].addr, items[id].quad, items[id].epoch);
          ret_cut_tag[p] = items[id].tag;
          if (!items[id].exact)
            ret_cut[p] = (items[id].first_lookup >= 0) ? -1 : 0;
          else if (items[id].final_lookup >= 0 && due == edge_count + 1)
            ret_cut[p] = 1;
        end
      end
  endfunction

  // OUTPUTS WHILE RESET IS HELD
  function automatic void observe_quiet();
    if (!held)
      return;
    if (l2_req_valid)
      fail("l2_req_valid while reset was held");
    if (l2_fill_credit)
      fail("l2_fill_credit while reset was held");
    // ready governs the next edge, which is out of reset after the last one
    if (edge_count <= reset_last + 1)
      for (int p = 0; p < 4; p++)
        if (req_ready[p])
          fail($sformatf("req%0d_ready while reset was held", p));
  endfunction

  // true when the edge ahead is one at which every region holds its reset
  function automatic bit reset_held_next();
    return in_reset && edge_count + 1 >= reset_first + 2
           && (edge_count + 1 <= reset_last + 2 || reset_left > 0);
  endfunction

  // COLLISIONS ON AN IDLE BANK
  // The members' latencies follow from the bank's age order over every read that reaches the arbiter before the last
  // member is granted. A read of another port taken later is younger, but it can be granted between them while a
  // member's port is at its limit. The bench replays that arbitration from what the ports show, at every edge until
  // the members have returned, and never from the bank's own grants.
  function automatic void join_collision(int b, int unsigned id, int unsigned ahead, bit member);
    bit done = 1;
    foreach (collisions[b].members[i])
      if (items.exists(collisions[b].members[i]) && items[collisions[b].members[i]].returned < 0)
        done = 0;
    if (done && !member) begin
      collisions[b].open = 0;
      return;
    end
    if (member)
      collisions[b].members.push_back(id);
    collisions[b].reads.push_back(id);
    collisions[b].behind.push_back(in_collision(b, ahead) ? ahead : 0);
  endfunction

  function automatic bit in_collision(int b, int unsigned id);
    foreach (collisions[b].reads[i])
      if (collisions[b].reads[i] == id)
        return 1;
    return 0;
  endfunction

  // Reorder slots that port q holds for a grant in cycle x, with its reads of the collision as the replay granted them.
  // A read counts until the edge that loads its return, so a grant in its return cycle is dispatched at the end of it.
  function automatic int replay_slots(int b, int q, int x, int granted [int unsigned]);
    int count = 0;
    foreach (recent[q][i]) begin
      int unsigned id = recent[q][i];
      if (!items.exists(id))
        continue;
      if (in_collision(b, id)) begin
        if (granted.exists(id) && granted[id] < x)
          count++;
      end else if (items[id].dispatched >= 0 && items[id].dispatched <= x
                   && (items[id].returned < 0 || items[id].returned >= x + 1)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void replay_collision(int b);
    int granted [int unsigned];
    int left = collisions[b].members.size();
    int last = collisions[b].from + 16;

    if (edge_count + 8 > last)
      last = edge_count + 8;

    // one grant a cycle, to the oldest read at a head whose port is below its limit
    for (int x = collisions[b].from; left > 0 && x < last; x++) begin
      int winner = -1;
      int winner_head = -1;
      int unsigned winner_id = 0;
      bit winner_member = 0;

      // stalls are known only up to this edge, and none is assumed after it
      // with +bad=replay_no_hold the replay does not see the hold
      bit stop = x - 1 <= edge_count && stalled(x) && !(bad_case == "replay_no_hold" && hold_ring[ring(x)] != 0);

      for (int q = 0; q < 4; q++)
        foreach (collisions[b].reads[i]) begin
          int unsigned id = collisions[b].reads[i];
          int unsigned ahead = collisions[b].behind[i];
          int head;
          bit member = i < collisions[b].members.size();
          if (!items.exists(id) || items[id].port != q || granted.exists(id))
            continue;
          if (ahead != 0)
            head = !granted.exists(ahead) ? -1 : (granted[ahead] + 1 > items[id].accepted) ? granted[ahead] + 1
                                                                                             : items[id].accepted;
          else
            head = items[id].head;
          if (head >= 0 && head <= x && !stop && replay_slots(b, q, x, granted) < 8
              && (winner < 0 || older(q, head, winner, winner_head))) begin
            winner = q;
            winner_head = head;
            winner_id = id;
            winner_member = member;
          end
          break;
        end
      if (winner >= 0) begin
        granted[winner_id] = x;
        if (winner_member)
          left--;
      end
    end

    // a grant in cycle x is a dispatch at edge x+1 and a return in cycle x+5
    foreach (collisions[b].members[i]) begin
      int unsigned id = collisions[b].members[i];
      if (!items.exists(id))
        continue;
      items[id].passed = 0;
      items[id].want_latency = 0;
      if (!granted.exists(id)) begin
        fail($sformatf("bench: read %0d of port %0d is never granted in the replay of its collision in bank %0d", id, items[id].port, b));
        continue;
      end
      items[id].want_latency = granted[id] + 6 - items[id].accepted;
      for (int j = collisions[b].members.size(); j < collisions[b].reads.size(); j++)
        if (granted.exists(collisions[b].reads[j]) && granted[collisions[b].reads[j]] < granted[id])
          items[id].passed = 1;
    end
  endfunction

  // replayed at every edge, since stalls and returns that free a reorder slot change it
  function automatic void follow_collision(int b);
    foreach (collisions[b].members[i])
      if (items.exists(collisions[b].members[i]) && items[collisions[b].members[i]].returned < 0) begin
        replay_collision(b);
        return;
      end
    collisions[b].open = 0;
  endfunction

  // NORTH ACCEPTANCE
  function automatic item_t new_item(int p, packet_t pkt, int at);
    item_t it;
    it.id = pkt.id;
    it.port = p;
    it.bank = int'(pkt.addr[1:0]);
    it.cfg = pkt.cfg;
    it.addr = pkt.addr;
    it.quad = pkt.quad;
    it.tag = pkt.tag;
    it.accepted = at;
    it.head = -1;
    it.dispatched = -1;
    it.first_lookup = -1;
    it.final_lookup = -1;
    it.answered = -1;
    it.returned = -1;
    it.outcome = PARKED;
    it.exact = 0;
    it.judged = 0;
    it.others = 0;
    it.guards = 0;
    it.stalls = 0;
    it.phase = -1;
    it.epoch = 0;
    it.order = 0;
    it.want_latency = 0;
    it.passed = 0;
    return it;
  endfunction

  function automatic void enter_skid(int p, int unsigned id);
    skid[p].push_back(id);
    if (skid[p].size() == 1) begin
      set_head(id, last_leave[p]);
      if (p == 0)
        take_packets();
    end
  endfunction

  function automatic void accept_cfg(packet_t pkt, int at);
    int sel = int'(pkt.addr[10:8]);
    logic [5:0] value = pkt.addr[5:0];
    case (sel)
      2: shadow_trim = int'(value);
      3: shadow_level = int'(value);
      4: if (bad_case == "inval_at_accept")
           l2_epoch++;
      default: ;
    endcase
    cfg_seen[sel]++;
    cfg_unconfirmed++;
    port0_order++;
    cfg_last_order = port0_order;
    items[pkt.id] = new_item(0, pkt, at);
    trail_add(0, pkt.id, 1, -1, at);
    enter_skid(0, pkt.id);
    note($sformatf("configuration %0d <= %0d", sel, value));
  endfunction

  function automatic void accept_read(int p, packet_t pkt, int at);
    item_t it = new_item(p, pkt, at);
    if (p == 0) begin
      port0_order++;
      it.order = port0_order;
    end
    items[pkt.id] = it;
    trail_add(p, pkt.id, 0, it.bank, at);
    enter_skid(p, pkt.id);
    outstanding[p].push_back(pkt.id);
    recent[p].push_back(pkt.id);
    if (recent[p].size() > 12) begin
      int unsigned old = recent[p].pop_front();
      if (items.exists(old) && items[old].returned >= 0)
        items.delete(old);
    end
    if (outstanding_lines.exists(pkt.addr))
      outstanding_lines[pkt.addr]++;
    else
      outstanding_lines[pkt.addr] = 1;
    accepted_at[pkt.id] = at;
  endfunction
  function automatic packet_t rotation_packet(int p);
    packet_t pkt;
    int b = random_bank ? $urandom_range(0, 3) : (p + edge_count) % 4;
    pkt.id = next_id++;
    pkt.cfg = 0;
    pkt.addr = rotate_pool[b][$urandom_range(0, rotate_pool[b].size() - 1)];
    pkt.quad = 2'($urandom);
    pkt.tag = 6'($urandom);
    pkt.gap = 0;
    return pkt;
  endfunction

  function automatic void drive_ports();
    int batch [$];
    int at = edge_count + 1;

    // a reset drops whatever the ports still hold
    if (reset_left > 0) begin
      for (int p = 0; p < 4; p++) begin
        port_queue[p].delete();
        presenting[p] = 0;
        waiting[p] = 0;
      end
    end

    for (int p = 0; p < 4; p++) begin
      if (!presenting[p] && !waiting[p]) begin
        if (port_queue[p].size() > 0) begin
          current[p] = port_queue[p].pop_front();
          waiting[p] = 1;
          gap_left[p] = current[p].gap;
        end else if (rotate_port[p] && rotate_pool[(p + edge_count) % 4].size() > 0) begin
          current[p] = rotation_packet(p);
          waiting[p] = 1;
          gap_left[p] = 0;
        end
      end
      if (waiting[p]) begin
        if (gap_left[p] == 0) begin
          waiting[p] = 0;
          presenting[p] = 1;
        end else begin
          gap_left[p]--;
        end
      end
      if (presenting[p]) begin
        req_valid[p] = 1'b1;
        req_addr[p] = current[p].addr;
        req_quad[p] = current[p].quad;
        req_tag[p] = current[p].tag;
        if (p == 0)
          req0_cfg = current[p].cfg;
        if (req_ready[p]) begin
          presenting[p] = 0;
          accepted_count[p]++;
          last_progress = edge_count;
          batch.push_back(p);
        end
      end else begin
        req_valid[p] = reset_held_next() ? 1'($urandom) : 1'b0;
        req_addr[p] = 26'($urandom);
        req_quad[p] = 2'($urandom);
        req_tag[p] = 6'($urandom);
        if (p == 0)
          req0_cfg = 1'($urandom);
      end
    end

    for (int p = 0; p < 4; p++)
      valid_ring[p][ring(edge_count)] = req_valid[p];

    // A handshake at an edge where the north region applies its reset would
    // lose the request, so reqP_ready must be low in that cycle.
    if (in_reset && at >= reset_first + 2 && at <= reset_last + 2) begin
      foreach (batch[i]) begin
        fail($sformatf("req%0d_ready high in the cycle before edge %0d, at which the north region is still in reset (reset held for edges %0d to %0d)",
                       batch[i], at, reset_first, reset_last));
        dropped[current[batch[i]].id] = 1;
      end
      batch.delete();
    end

    // reads of one edge, grouped by bank
    for (int b = 0; b < 4; b++) begin
      int members [$];
      bit group_exact;
      for (int i = 0; i < batch.size(); i++)
        if (!current[batch[i]].cfg && int'(current[batch[i]].addr[1:0]) == b)
          members.push_back(batch[i]);
      if (members.size() == 0)
        continue;

      // a collision on an idle bank: hits, nothing else of the bank outstanding
      group_exact = members.size() > 1 && exact_bank(b) && !refc.banks[b].busy() && cfg_unconfirmed == 0
                    && !tl1_sim_pkg::sensor_alarm;
      foreach (members[i]) begin
        if (!refc.cached(current[members[i]].addr) || outstanding[members[i]].size() > 0)
          group_exact = 0;
        for (int q = 0; q < 4; q++)
          foreach (outstanding[q][j])
            if (items[outstanding[q][j]].bank == b)
              group_exact = 0;
      end
      if (group_exact) begin
        collisions[b].open = 1;
        collisions[b].from = at;
        collisions[b].members.delete();
        collisions[b].reads.delete();
        collisions[b].behind.delete();
      end
      foreach (members[i]) begin
        int p = members[i];
        int unsigned ahead = (skid[p].size() > 0) ? skid[p][$] : 0;
        accept_read(p, current[p], at);
        if (collisions[b].open)
          join_collision(b, current[p].id, ahead, group_exact);
      end
      if (collisions[b].open)
        replay_collision(b);
    end
    for (int i = 0; i < batch.size(); i++)
      if (current[batch[i]].cfg)
        accept_cfg(current[batch[i]], at);
  endfunction

  // L2 MODEL
  function automatic void accept_l2(logic [25:0] addr, logic [1:0] id);
    fill_t fill;
    int    b = int'(id);
    l2_requests++;
    last_progress = edge_count;
    if (addr[1:0] != id)
      fail($sformatf("L2 request for line %h carries id %0d", addr, id));
    foreach (l2_fills[i])
      if (l2_fills[i].id == id)
        fail($sformatf("L2 id %0d requested again (line %h) before the fill of line %h was sent", id, addr, l2_fills[i].addr));
    foreach (fill_fifo[i])
      if (fill_fifo[i].bank == b)
        fail($sformatf("L2 id %0d requested again (line %h) before its fill beats were taken", id, addr));
    if (exact_bank(b)) begin
      if (refc.banks[b].fetches.size() == 0) begin
        fail($sformatf("L2 request for line %h from bank %0d, but the reference predicts no miss", addr, b));
      end else begin
        logic [25:0] expected = refc.banks[b].fetches.pop_front();
        if (expected != addr)
          fail($sformatf("L2 request for line %h from bank %0d, expected line %h", addr, b, expected));
      end
    end else if (!outstanding_lines.exists(addr) || outstanding_lines[addr] <= 0) begin
      fail($sformatf("L2 request for line %h that no outstanding read wants", addr));
    end
    fill.addr = addr;
    fill.id = id;
    fill.epoch = l2_epoch;
    fill.due = edge_count + 1 + $urandom_range(l2_lat_min, l2_lat_max);
    fill.beats = 0;
    l2_fills.push_back(fill);
    if (l2_accepted.exists(addr))
      l2_accepted[addr]++;
    else
      l2_accepted[addr] = 1;
    note($sformatf("L2 request line %h id %0d", addr, id));
  endfunction

  function automatic void observe_l2();
    credit_seen = 0;
    if (!checks_on || in_reset)
      return;
    if (l2_hold_check && (!l2_req_valid || l2_req_addr != l2_prev_addr || l2_req_id != l2_prev_id))
      fail("L2 request changed or dropped before it was accepted");
    credit_seen = l2_fill_credit;
  endfunction

  // FILL PATH
  // A beat sent in cycle s is at the fill buffer's head from cycle h = s+2, or from the edge at which
  // the beat ahead of it left. It crosses into its bank at the first edge after h that the bank
  // allows: after its eviction (or from E+2) for the first beat, else at or after the write of the
  // beat before it. The credit pulse is in the cycle that starts at the crossing.
  int fill_late_sent = -1;

  function automatic int fill_gate(int b);
    if (!exact_bank(b) || !work[b].active || work[b].kind != FETCH || work[b].crossed >= 4)
      return -1;
    if (work[b].crossed == 0)
      return (work[b].ready_from < 0) ? (1 << 30) : work[b].ready_from + 1;
    if (work[b].written < work[b].crossed)
      return 1 << 30;
    return work[b].last_write;
  endfunction

  function automatic void check_fill();
    beat_t beat;
    int    head;
    int    gate;
    int    expected;
    if (fill_fifo.size() == 0)
      return;
    beat = fill_fifo[0];
    head = (beat.sent + 2 > fill_pop_edge) ? beat.sent + 2 : fill_pop_edge;
    gate = fill_gate(beat.bank);
    expected = (gate < 0) ? -1 : (head + 1 > gate) ? head + 1 : gate;
    if (credit_seen) begin
      if (expected >= 0 && edge_count != expected)
        fail($sformatf("fill beat %0d for bank %0d, sent in cycle %0d, crossed at edge %0d, expected %0d (buffer head from cycle %0d, bank open from edge %0d)",
                       work[beat.bank].crossed, beat.bank, beat.sent, edge_count, expected, head, gate));
      if (gate >= 0 && work[beat.bank].crossed > 0 && edge_count - head > 10)
        fail($sformatf("bank %0d held the fill buffer's head from cycle %0d to edge %0d, more than 9 cycles", beat.bank, head, edge_count));
      fill_hold_beat(beat.bank, head, gate >= 0);
      fill_pop_edge = edge_count;
      if (work[beat.bank].active && work[beat.bank].kind == FETCH) begin
        work[beat.bank].crossed++;
        work[beat.bank].waiting.push_back(edge_count);
      end
    end else if (expected >= 0 && expected <= edge_count && fill_late_sent != beat.sent) begin
      fill_late_sent = beat.sent;
      fail($sformatf("fill beat %0d for bank %0d, sent in cycle %0d, did not cross at edge %0d (buffer head from cycle %0d, bank open from edge %0d)",
                     work[beat.bank].crossed, beat.bank, beat.sent, expected, head, gate));
    end
  endfunction

  function automatic void drive_l2();
    bit ready;
    int ready_lines [$];
    beat_t beat;

    l2_fill_valid = 1'b0;
    l2_fill_id = 2'($urandom);
    l2_fill_data = random128();
    if (!checks_on || in_reset) begin
      l2_req_ready = 1'($urandom);
      l2_hold_check = 0;
      // beats that reach the block while its reset is held must be ignored
      if (reset_held_next())
        l2_fill_valid = 1'($urandom);
      return;
    end

    // request side
    case (l2_ready_mode)
      0: ready = 1;
      1: ready = chance(l2_ready_pct);
      default: begin
        if (l2_stretch == 0) begin
          l2_stretch_high = !l2_stretch_high;
          l2_stretch = l2_stretch_high ? $urandom_range(1, 60) : $urandom_range(1, 6);
        end
        l2_stretch--;
        ready = l2_stretch_high ? !chance(3) : chance(20);
      end
    endcase
    l2_req_ready = ready;
    if (l2_req_valid && ready)
      accept_l2(l2_req_addr, l2_req_id);
    l2_hold_check = l2_req_valid && !ready;
    l2_prev_addr = l2_req_addr;
    l2_prev_id = l2_req_id;

    // fill side
    if (credits > 0 && !chance(l2_fill_idle_pct)) begin
      foreach (l2_fills[i])
        if (l2_fills[i].due <= edge_count + 1)
          ready_lines.push_back(i);
      if (ready_lines.size() > 0) begin
        int i = ready_lines[$urandom_range(0, ready_lines.size() - 1)];
        l2_fill_valid = 1'b1;
        l2_fill_id = l2_fills[i].id;
        l2_fill_data = line_data(l2_fills[i].addr, 2'(l2_fills[i].beats), l2_fills[i].epoch);
        beat.bank = int'(l2_fills[i].id);
        beat.sent = edge_count;
        beat.line = l2_fills[i].addr;
        fill_fifo.push_back(beat);
        if (fill_fifo.size() > fill_held_max)
          fill_held_max = fill_fifo.size();
        l2_fills[i].beats++;
        credits--;
        l2_beats++;
        last_progress = edge_count;
        if (l2_fills[i].beats == 4)
          l2_fills.delete(i);
      end
    end

    // credit seen at this edge is spent from the next one on
    check_fill();
    if (credit_seen) begin
      if (fill_fifo.size() == 0)
        fail("l2_fill_credit with no fill beat in the block");
      else
        void'(fill_fifo.pop_front());
      credits++;
      if (credits > 8)
        fail("more than 8 fill credits returned");
    end
  endfunction

  // PASS-THROUGH
  function automatic void observe_pt();
    int slot = (edge_count + 2) % 4;
    if (edge_count < pt_check_from)
      return;
    if (pt_out_valid != pt_hist_valid[slot])
      fail($sformatf("pt_out_valid %0d, expected %0d", pt_out_valid, pt_hist_valid[slot]));
    else if (pt_out_valid) begin
      pt_words++;
      if (pt_out_data != pt_hist_data[slot])
        fail("pt_out_data differs from pt_in_data two cycles earlier");
      pt_last = pt_out_data;
      pt_seen = 1;
    end else if (pt_seen && pt_out_data != pt_last) begin
      fail("pt_out_data changed while pt_out_valid was low");
    end
  endfunction

  function automatic void drive_pt();
    pt_in_valid = chance(pt_rate);
    pt_in_data = random288();
    pt_hist_valid[edge_count % 4] = pt_in_valid;
    pt_hist_data[edge_count % 4] = pt_in_data;
  endfunction

  // JUNK BEFORE THE FIRST RESET
  function automatic void drive_junk();
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'($urandom);
      req_addr[p] = 26'($urandom);
      req_quad[p] = 2'($urandom);
      req_tag[p] = 6'($urandom);
    end
    req0_cfg = 1'($urandom);
    l2_req_ready = 1'($urandom);
    l2_fill_valid = 1'b0;
    l2_fill_id = 2'($urandom);
    l2_fill_data = random128();
    drive_pt();
  endfunction

  // SENSOR, TAG ERROR AND RESET PINS
  function automatic void drive_misc();
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    if (droop_next != tl1_sim_pkg::sensor_droop && alarm_arm) begin
      alarm_arm = 0;
      alarm_edge = edge_count + 1;
      alarm_until = 1 << 30;
      alarm_last_issue = -1;
      for (int p = 0; p < 4; p++)
        alarm_base[p] = accepted_prev[p];
    end
    tl1_sim_pkg::sensor_droop = droop_next;
    if (flip_active && tl1_sim_pkg::tag_write_count != flip_base) begin
      tl1_sim_pkg::tag_flip_mask = '0;
      flip_active = 0;
    end
    if (flip_request) begin
      tl1_sim_pkg::tag_flip_mask = flip_next;
      flip_base = tl1_sim_pkg::tag_write_count;
      flip_active = 1;
      flip_request = 0;
    end
  endfunction

  function automatic bit block_idle();
    if (in_reset || !checks_on || l2_req_valid || l2_fills.size() > 0 || fill_fifo.size() > 0 || credits != 8)
      return 0;
    for (int p = 0; p < 4; p++)
      if (port_queue[p].size() > 0 || presenting[p] || waiting[p] || outstanding[p].size() > 0 || rotate_port[p])
        return 0;
    return 1;
  endfunction

  // EVERY CYCLE
  // Outputs are sampled and inputs driven at the falling edge, so a handshake
  // seen here completes at the next rising edge.
  always @(negedge clk) begin
    edge_count++;
    track_reset();
    predict_stall();
    if (junk_on) begin
      drive_junk();
      tl1_sim_pkg::clear_sram_edge();
    end else begin
      observe_banks();
      observe_returns();
      check_ready();
      observe_ret_idle();
      observe_l2();
      observe_quiet();
      observe_pt();
      for (int p = 0; p < 4; p++)
        accepted_prev[p] = accepted_count[p];
      drive_ports();
      drive_l2();
      drive_pt();
      watch_drain();
      for (int b = 0; b < 4; b++)
        if (collisions[b].open)
          follow_collision(b);
    end
    drive_misc();

    if (block_idle()) begin
      idle_streak++;
      if (idle_streak >= 20) begin
        cfg_unconfirmed = 0;
        apply_drains(-1);
      end
    end else begin
      idle_streak = 0;
    end

    // watchdog
    if (edge_count > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (!checks_on || in_reset || block_idle())
      last_progress = edge_count;
    if (edge_count - last_progress > 2000) begin
      fail($sformatf("watchdog: nothing moved for 2000 cycles; outstanding %0d %0d %0d %0d, queued %0d %0d %0d %0d, %0d fills pending, %0d credits",
                     outstanding[0].size(), outstanding[1].size(), outstanding[2].size(), outstanding[3].size(),
                     port_queue[0].size(), port_queue[1].size(), port_queue[2].size(), port_queue[3].size(),
                     l2_fills.size(), credits));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // TEST STEPS
  function automatic logic [25:0] make_line(int bank, int set, int upper);
    logic [25:0] line;
    line[1:0] = 2'(bank);
    line[7:2] = 6'(set);
    line[25:8] = 18'(upper);
    return line;
  endfunction

  function automatic logic [25:0] random_line(int bank, int set);
    return make_line(bank, set, $urandom_range(0, 262143));
  endfunction

  function automatic int unsigned push_read(int port, logic [25:0] addr, int gap = 0);
    packet_t pkt;
    pkt.id = next_id++;
    pkt.cfg = 0;
    pkt.addr = addr;
    pkt.quad = 2'($urandom);
    pkt.tag = 6'($urandom);
    pkt.gap = gap;
    port_queue[port].push_back(pkt);
    return pkt.id;
  endfunction

  function automatic void push_cfg(int sel, int value, int gap = 0);
    packet_t pkt;
    pkt.id = next_id++;
    pkt.cfg = 1;
    pkt.addr = 26'($urandom);
    pkt.addr[10:8] = 3'(sel);
    pkt.addr[5:0] = 6'(value);
    pkt.quad = 2'($urandom);
    pkt.tag = 6'($urandom);
    pkt.gap = gap;
    port_queue[0].push_back(pkt);
  endfunction

  function automatic int random_gap(int pct, int most);
    return chance(pct) ? $urandom_range(1, most) : 0;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    @(posedge clk);
    while (idle_streak < 4) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("watchdog: block did not go idle");
        $display("BENCH FAIL");
        $finish;
      end
    end
    for (int b = 0; b < 4; b++)
      if (exact_bank(b) && refc.banks[b].fetches.size() > 0) begin
        fail($sformatf("bank %0d never requested line %h that the reference predicts as a miss",
                       b, refc.banks[b].fetches[0]));
        refc.banks[b].fetches.delete();
      end
  endtask

  // configuration packets are known applied once the block has idled for a while
  task automatic fence();
    wait_idle();
    while (cfg_unconfirmed > 0 || idle_streak < 4)
      @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic set_cfg(int sel, int value);
    wait_idle();
    push_cfg(sel, value);
    fence();
  endtask

  task automatic apply_reset(int length);
    int previous = reset_count;
    reset_left = length;
    while (reset_count == previous || in_reset)
      @(posedge clk);
  endtask

  task automatic wait_returned(int unsigned id, int limit = 5000);
    int waited = 0;
    while (!latency_of.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("watchdog: read %0d did not return", id));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_l2_request(logic [25:0] line, int limit = 2000);
    int waited = 0;
    while (!l2_accepted.exists(line)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("watchdog: no L2 request for line %h", line));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  function automatic line_q_t conflict_pool(int bank, int sets, int per_set, int extra);
    line_q_t pool;
    for (int s = 0; s < sets; s++) begin
      int set = $urandom_range(0, 63);
      for (int i = 0; i < per_set; i++)
        pool.push_back(random_line(bank, set));
    end
    for (int i = 0; i < extra; i++)
      pool.push_back(random_line(bank, $urandom_range(0, 63)));
    return pool;
  endfunction

  function automatic logic [25:0] pick(line_q_t pool);
    return pool[$urandom_range(0, pool.size() - 1)];
  endfunction

  // each bank read by one port, so bank order equals port order
  task automatic exact_phase(line_q_t pools [4], int reads, int gap_pct);
    int owner [4];
    for (int b = 0; b < 4; b++)
      owner[b] = $urandom_range(0, 3);
    for (int p = 0; p < 4; p++) begin
      int banks [$];
      for (int b = 0; b < 4; b++)
        if (owner[b] == p)
          banks.push_back(b);
      if (banks.size() == 0)
        continue;
      for (int i = 0; i < reads * banks.size(); i++) begin
        int b = banks[$urandom_range(0, banks.size() - 1)];
        void'(push_read(p, pick(pools[b]), random_gap(gap_pct, 4)));
      end
    end
    wait_idle();
  endtask

  task automatic loose_phase(line_q_t pools [4], int reads, int gap_pct);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < reads; i++)
        void'(push_read(p, pick(pools[$urandom_range(0, 3)]), random_gap(gap_pct, 4)));
    wait_idle();
  endtask

  task automatic warm(line_q_t lines);
    foreach (lines[i])
      void'(push_read(int'(lines[i][1:0]), lines[i]));
    wait_idle();
  endtask

  task automatic warm1(logic [25:0] line, int port = -1);
    void'(push_read((port < 0) ? int'(line[1:0]) : port, line));
    wait_idle();
  endtask

  task automatic measure_start();
    window_from = edge_count + 1;
    window_to = 1 << 30;
    window_returns = 0;
    for (int p = 0; p < 4; p++)
      window_port_returns[p] = 0;
  endtask

  function automatic real measure_stop();
    window_to = edge_count + 1;
    return real'(window_returns) / real'(window_to - window_from);
  endfunction

  function automatic void ref_summary();
    int hits = 0, swaps = 0, fetches = 0, moves = 0, evictions = 0, drops = 0;
    for (int b = 0; b < 4; b++) begin
      hits += refc.banks[b].hits;
      swaps += refc.banks[b].swaps;
      fetches += refc.banks[b].fetch_count;
      moves += refc.banks[b].moves;
      evictions += refc.banks[b].evictions;
      drops += refc.banks[b].drops;
    end
    $display("reference: %0d hits, %0d fetches, %0d swaps, %0d set moves, %0d evictions, %0d drops",
             hits, fetches, swaps, moves, evictions, drops);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    line_q_t lines;
    real     rate;
    int      requests_before;
    real     from_ns, to_ns;
    int      worst;

    pt_rate = 0;
    l2_lat_min = 4;
    l2_lat_max = 10;
    for (int b = 0; b < 4; b++) begin
      rotate_pool[b].delete();
      for (int s = 0; s < 16; s++) begin
        int set = 4 * s + $urandom_range(0, 3);
        for (int w = 0; w < 2; w++) begin
          logic [25:0] line = random_line(b, set);
          rotate_pool[b].push_back(line);
          lines.push_back(line);
        end
      end
    end
    warm(lines);

    // rotating permutation: cycle t, port p reads bank (p + t) mod 4
    requests_before = l2_requests;
    for (int p = 0; p < 4; p++)
      rotate_port[p] = 1;
    wait_cycles(40);
    measure_start();
    from_ns = $realtime;
    wait_cycles(2400);
    rate = measure_stop();
    to_ns = $realtime;
    for (int p = 0; p < 4; p++)
      rotate_port[p] = 0;
    wait_idle();
    if (l2_requests != requests_before)
      fail($sformatf("%0d L2 requests during an all-hit stream", l2_requests - requests_before));
    $display("FIGURE hit_quads_per_cycle %0.3f", rate);

    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
    if (rate < 3.8)
      fail($sformatf("rotating hit stream returned %0.3f quads per cycle, below 3.8", rate));
    if (covered_count < 8000)
      fail($sformatf("only %0d hits judged by the latency rule", covered_count));

    // contention, after the power window
    contention_phases(worst);
    $display("workload contention: hits of other ports behind a miss in at most %0d cycles", worst);
  endtask

  // STREAMS AND BANK CONFLICTS
  task automatic test_stream();
    line_q_t lines;
    line_q_t pool [4];
    real     rate;
    int      ids [4];

    l2_lat_min = 4;
    l2_lat_max = 10;
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 4; s++) begin
        int set = $urandom_range(0, 63);
        for (int w = 0; w < 2; w++) begin
          logic [25:0] line = random_line(b, set);
          pool[b].push_back(line);
          lines.push_back(line);
        end
      end
    warm(lines);
    for (int b = 0; b < 4; b++)
      for (int i = pool[b].size() - 1; i >= 0; i--)
        if (!refc.cached(pool[b][i]))
          pool[b].delete(i);

    // one port, one bank
    for (int i = 0; i < 300; i++)
      void'(push_read(0, pick(pool[0])));
    wait_cycles(30);
    measure_start();
    wait_cycles(200);
    rate = measure_stop();
    wait_idle();
    $display("FIGURE stream_one_port_quads_per_cycle %0.3f", rate);
    if (rate < 0.95)
      fail($sformatf("port 0 streaming to bank 0 returned %0.3f quads per cycle", rate));

    // every port to its own bank, four mappings
    for (int shift = 0; shift < 4; shift++) begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 200; i++)
          void'(push_read(p, pick(pool[(p + shift) % 4])));
      wait_cycles(30);
      measure_start();
      wait_cycles(150);
      rate = measure_stop();
      wait_idle();
      $display("stream shift %0d: %0.3f quads per cycle", shift, rate);
      if (rate < 3.8)
        fail($sformatf("four streams to four banks (shift %0d) returned %0.3f quads per cycle", shift, rate));
      for (int p = 0; p < 4; p++)
        if (real'(window_port_returns[p]) / real'(window_to - window_from) < 0.95)
          fail($sformatf("port %0d streaming to bank %0d fell below one quad per cycle", p, (p + shift) % 4));
    end
    $display("FIGURE stream_quads_per_cycle %0.3f", rate);

    // bank conflicts: same edge, same bank, all hits
    for (int round = 0; round < 12; round++) begin
      int b = round % 4;
      int mask = (round < 4) ? 15 : $urandom_range(3, 15);
      int count = 0;
      int first_edge = -1;
      int lat [$];
      if ($countones(mask) < 2)
        mask = mask | 5;
      wait_idle();
      for (int p = 0; p < 4; p++) begin
        ids[p] = 0;
        if (mask[p]) begin
          ids[p] = push_read(p, pick(pool[b]));
          count++;
        end
      end
      for (int p = 0; p < 4; p++)
        if (ids[p] != 0) begin
          wait_returned(ids[p]);
          lat.push_back(latency_of[ids[p]]);
          if (first_edge < 0)
            first_edge = accepted_at[ids[p]];
          else if (accepted_at[ids[p]] != first_edge)
            fail("bench: conflict reads were not accepted at one edge");
        end
      lat.sort();
      for (int i = 0; i < lat.size(); i++)
        if (lat[i] != 6 + i)
          fail($sformatf("%0d-way conflict on bank %0d: latencies %p, expected 6 to %0d", count, b, lat, 5 + count));
      if (count == 4)
        $display("four-way conflict on bank %0d: last port after %0d cycles", b, lat[3]);
    end
    wait_idle();

    // with miss work waiting
    for (int b = 0; b < 4; b++)
      guard_stream(b);
    for (int b = 0; b < 4; b++)
      contention_with_misses(b);

    // take rule throughput
    take_random();
    beside_parked();
    beside_contention();
    late_valve();
    late_head();
    own_bank_valve();
    late_bound();
  endtask

  // RANDOM TRAFFIC
  task automatic dr2_phase(int port, int miss_bank);
    line_q_t warm_lines;
    logic [25:0] miss_line;
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;
    int keep_mode = l2_ready_mode;
    int start;

    for (int b = 0; b < 4; b++)
      if (b != miss_bank)
        for (int i = 0; i < 3; i++)
          warm_lines.push_back(random_line(b, $urandom_range(0, 63)));
    foreach (warm_lines[i])
      void'(push_read(port, warm_lines[i]));
    wait_idle();
    do
      miss_line = random_line(miss_bank, $urandom_range(0, 63));
    while (refc.cached(miss_line));

    // the miss holds its slot, so seven hits behind it issue and the next waits at the head, unoffered, which keeps
    // the port's ready low
    l2_lat_min = 80;
    l2_lat_max = 80;
    l2_ready_mode = 0;
    start = accepted_count[port];
    void'(push_read(port, miss_line));
    for (int i = 0; i < 24; i++)
      void'(push_read(port, pick(warm_lines)));
    wait_l2_request(miss_line);
    wait_cycles(40);
    if (accepted_count[port] - start != 9)
      fail($sformatf("port %0d took %0d requests while a miss held its oldest slot, expected 9",
                     port, accepted_count[port] - start));
    wait_idle();
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
    l2_ready_mode = keep_mode;
  endtask

  task automatic test_random();
    line_q_t pool [4];
    int segments = 4;

    case (seed % 3)
      0: begin
        l2_lat_min = 20;
        l2_lat_max = 120;
        l2_ready_mode = 1;
        l2_ready_pct = 30;
        l2_fill_idle_pct = 40;
      end
      1: begin
        l2_lat_min = 2;
        l2_lat_max = 40;
        l2_ready_mode = 2;
        l2_fill_idle_pct = 10;
      end
      default: begin
        l2_lat_min = 1;
        l2_lat_max = 8;
        l2_ready_mode = 2;
        l2_fill_idle_pct = 0;
      end
    endcase
    for (int segment = 0; segment < segments; segment++) begin
      for (int b = 0; b < 4; b++)
        pool[b] = conflict_pool(b, 3, 4, 12);
      exact_phase(pool, 40, 30);
      dr2_phase(segment % 4, (segment * 3 + seed) % 4);
      exact_phase(pool, 40, 10);
      loose_phase(pool, 50, 30);
      ref_summary();
      apply_reset(2);
    end
  endtask

  // VICTIM BUFFER AND SET MOVES
  task automatic thrash(int port, line_q_t hot, line_q_t spill);
    for (int i = 0; i < 40; i++)
      void'(push_read(port, hot[i % 5], random_gap(20, 3)));
    for (int i = 0; i < 60; i++)
      void'(push_read(port, pick(hot), random_gap(20, 3)));
    foreach (spill[i])
      void'(push_read(port, spill[i]));
    for (int i = 0; i < 40; i++)
      void'(push_read(port, chance(50) ? pick(hot) : pick(spill), random_gap(10, 3)));
  endtask

  // Miss work with a fixed L2 latency of one cycle, each read alone on an idle bank. A fetch that
  // evicts returns in cycle 20, also right after a swap into an empty way, a swap in cycle 22 (its
  // replay looks up at E+14) and a set move followed by its swap in cycle 26 (the replay after the
  // move looks up at E+2, four edges after the first lookup).
  task automatic timed_miss_work(int bank);
    int set = $urandom_range(0, 63);
    int other = (set + $urandom_range(1, 63)) % 64;
    logic [25:0] p, q, r, u, v, w;
    int unsigned id;
    int evict_ref;
    int move_latency;
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;
    int keep_mode = l2_ready_mode;
    int keep_idle = l2_fill_idle_pct;

    do
      p = random_line(bank, set);
    while (int'(alternate_index(p)) == set || int'(alternate_index(p)) == other);
    q = random_line(bank, set);
    r = random_line(bank, set);
    u = random_line(bank, other);
    v = random_line(bank, other);
    w = random_line(bank, other);
    l2_lat_min = 1;
    l2_lat_max = 1;
    l2_ready_mode = 0;
    l2_fill_idle_pct = 0;
    set_cfg(1, 0);
    warm1(u);
    warm1(v);
    warm1(p);
    warm1(q);

    // fetch that evicts p
    id = push_read(bank, r);
    wait_idle();
    evict_ref = latency_of[id];
    if (evict_ref != 20)
      fail($sformatf("bank %0d: fetch with eviction took %0d cycles, expected 20", bank, evict_ref));

    // p moves its set, then swaps into an empty way of the alternate set
    id = push_read(bank, p);
    wait_idle();
    move_latency = latency_of[id];
    if (move_latency != 26)
      fail($sformatf("bank %0d: read served by a set move and a swap took %0d cycles, expected 26", bank, move_latency));

    // fetch that evicts u, right after that swap
    id = push_read(bank, w);
    wait_idle();
    if (latency_of[id] != evict_ref)
      fail($sformatf("bank %0d: fetch with eviction after a swap took %0d cycles, %0d after a fetch", bank, latency_of[id], evict_ref));

    // plain swap of u
    set_cfg(1, 15);
    id = push_read(bank, u);
    wait_idle();
    if (latency_of[id] != 22)
      fail($sformatf("bank %0d: read served by a swap took %0d cycles, expected 22", bank, latency_of[id]));
    $display("bank %0d miss work: fetch with eviction %0d cycles, set move %0d, swap %0d", bank, evict_ref, move_latency, latency_of[id]);
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
    l2_ready_mode = keep_mode;
    l2_fill_idle_pct = keep_idle;
  endtask

  task automatic test_victim();
    int thresholds [5] = '{1, 0, 3, 8, 15};
    line_q_t hot [4];
    line_q_t spill [4];

    l2_lat_min = 2;
    l2_lat_max = 20;
    l2_ready_mode = 2;
    for (int round = 0; round < 5; round++) begin
      if (round > 0)
        apply_reset(2);
      if (thresholds[round] != 8)
        set_cfg(1, thresholds[round]);

      // five lines on one set, three lines on the alternate sets of the first
      // three, and a spill that overruns the victim buffer
      for (int b = 0; b < 4; b++) begin
        int set = $urandom_range(0, 63);
        hot[b].delete();
        spill[b].delete();
        for (int i = 0; i < 5; i++)
          hot[b].push_back(random_line(b, set));
        for (int i = 0; i < 3; i++)
          hot[b].push_back(random_line(b, int'(alternate_index(hot[b][i]))));
        for (int i = 0; i < 24; i++)
          spill[b].push_back(random_line(b, (set + 1 + i % 3) % 64));
      end
      for (int b = 0; b < 4; b++)
        thrash((b + round) % 4, hot[b], spill[b]);
      wait_idle();

      // mode bits survive an invalidate
      set_cfg(4, 0);
      for (int b = 0; b < 4; b++)
        thrash((b + round + 1) % 4, hot[b], spill[b]);
      wait_idle();
      ref_summary();
    end

    // every set of every bank counts to the highest threshold and moves
    apply_reset(2);
    set_cfg(1, 15);
    for (int set = 0; set < 64; set++)
      for (int b = 0; b < 4; b++) begin
        logic [25:0] lines [3];
        for (int i = 0; i < 3; i++)
          lines[i] = random_line(b, set);
        for (int i = 0; i < 22; i++)
          void'(push_read(b, lines[i % 3]));
      end
    wait_idle(100000);
    ref_summary();

    apply_reset(2);
    for (int b = 0; b < 4; b++)
      timed_miss_work(b);

    // the line that miss work takes out of its set, read at each offset
    apply_reset(2);
    for (int kind = 0; kind < 3; kind++)
      replaced_line_offsets((kind + 1) % 4, kind);
    for (int b = 0; b < 4; b++) begin
      queue_full_case(b);
      fill_crossing_sweep(b);
    end
  endtask

  // CONFIGURATION
  task automatic dr4_mid_miss(int bank);
    logic [25:0] a = random_line(bank, $urandom_range(0, 63));
    logic [25:0] c = random_line(bank, $urandom_range(0, 63));
    int keep = l2_lat_min;
    int keep_max = l2_lat_max;

    warm1(c);
    l2_lat_min = 40;
    l2_lat_max = 40;
    void'(push_read(0, a));
    wait_l2_request(a);
    push_cfg(4, 0);
    void'(push_read(0, a));
    void'(push_read(0, c));
    fence();
    for (int p = 1; p < 4; p++)
      void'(push_read(p, a));
    wait_idle();
    void'(push_read(3, c));
    wait_idle();
    l2_lat_min = keep;
    l2_lat_max = keep_max;
  endtask

  task automatic dr4_mid_swap(int bank);
    int set = $urandom_range(0, 63);
    logic [25:0] x = random_line(bank, set);
    logic [25:0] y = random_line(bank, set);
    logic [25:0] z = random_line(bank, set);

    warm1(x);
    warm1(y);
    warm1(z);
    if (refc.cached(x))
      fail("bench: swap line still cached");
    void'(push_read(0, x));
    push_cfg(4, 0);
    void'(push_read(0, x));
    void'(push_read(0, y));
    void'(push_read(0, z));
    fence();
  endtask

  // The read of y evicts x and sits in the bank while the invalidate drains, so x must come back
  // from the L2 with the data of the new epoch.
  task automatic inval_behind_read(int bank, int gap);
    int set = $urandom_range(0, 63);
    logic [25:0] x = random_line(bank, set);
    logic [25:0] z = random_line(bank, set);
    logic [25:0] y;
    int previous;

    do
      y = random_line(bank, set);
    while (y == x || y == z);
    warm1(x);
    warm1(z);
    if (refc.banks[bank].way_hit(x) != refc.banks[bank].replace_way(refc.banks[bank].index_of(x)))
      fail("bench: stale line is not in the replacement way");
    previous = l2_accepted.exists(x) ? l2_accepted[x] : 0;
    void'(push_read(1, y));
    push_cfg(4, 0, gap);
    fence();
    warm1(x, 2);
    warm1(y, 3);
    if (l2_accepted[x] != previous + 1)
      fail($sformatf("line %h not fetched again after an invalidate behind a read (gap %0d)", x, gap));
  endtask

  // Port 0 reads a cached line, sends an invalidate 4 cycles later and reads the line again right behind it.
  // Ports 1 and 3 read the cached line and port 2 a missing one, 'offset' cycles from the packet (port 3 one
  // cycle later). A read dispatched by cycle X gets the content from before the drain, a later one the
  // content from after it, and nothing else.
  task automatic inval_gaps(int bank, output int ahead, output int behind, output string outcome);
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;
    int shortest = 1 << 30;
    int longest = 0;

    ahead = 0;
    behind = 0;
    outcome = "";
    l2_lat_min = 2;
    l2_lat_max = 6;
    for (int offset = -4; offset <= 8; offset++) begin
      logic [25:0] hot = random_line(bank, $urandom_range(0, 31));
      logic [25:0] cold;
      int unsigned older;
      int unsigned ids [4];
      int unsigned epoch;
      string marks = "";

      do
        cold = random_line(bank, $urandom_range(32, 63));
      while (refc.cached(cold));
      warm1(hot);
      epoch = refc.epoch;
      older = push_read(0, hot);
      push_cfg(4, 0, 3);
      ids[0] = push_read(0, hot);
      ids[1] = push_read(1, hot, 4 + offset);
      ids[2] = push_read(2, cold, 4 + offset);
      ids[3] = push_read(3, hot, 5 + offset);
      fence();
      if (drain_length < shortest)
        shortest = drain_length;
      if (drain_length > longest)
        longest = drain_length;

      if (!epoch_of.exists(older) || epoch_of[older] != epoch)
        fail($sformatf("bank %0d, offset %0d: port 0's read older than the invalidate did not return the content before it", bank, offset));
      if (!epoch_of.exists(ids[0]) || epoch_of[ids[0]] != epoch + 1)
        fail($sformatf("bank %0d, offset %0d: port 0's read younger than the invalidate did not return the content after it", bank, offset));
      for (int p = 1; p < 4; p++) begin
        if (!epoch_of.exists(ids[p]))
          fail($sformatf("bench: read %0d of port %0d has no return", ids[p], p));
        else if (epoch_of[ids[p]] == epoch) begin
          ahead++;
          marks = {marks, "o"};
        end else begin
          behind++;
          marks = {marks, "n"};
        end
      end
      outcome = {outcome, $sformatf(" %0d:%s", offset, marks)};

      // every line is fetched again after the invalidate
      void'(push_read(1, hot));
      void'(push_read(2, cold));
      wait_idle();
    end
    outcome = {outcome, $sformatf(", D - X from %0d to %0d cycles", shortest, longest)};
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
  endtask

  // With the victim buffer off, the line that a miss drops shows at the L2 when it is read again,
  // so a wrong LRU bit in any set changes the request order.
  task automatic lru_per_set();
    logic [25:0] first [4][64];
    logic [25:0] second [4][64];
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;
    int keep_mode = l2_ready_mode;

    apply_reset(2);
    set_cfg(0, 0);
    l2_lat_min = 2;
    l2_lat_max = 6;
    l2_ready_mode = 0;
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 64; set++) begin
        first[b][set] = random_line(b, set);
        second[b][set] = random_line(b, set);
        void'(push_read(b, first[b][set]));
        void'(push_read(b, second[b][set]));
      end
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 64; set++)
        void'(push_read(b, first[b][set]));
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 64; set++)
        void'(push_read(b, random_line(b, set)));
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 64; set++) begin
        void'(push_read(b, second[b][set]));
        void'(push_read(b, first[b][set]));
      end
    wait_idle();
    set_cfg(0, 1);
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
    l2_ready_mode = keep_mode;
  endtask

  task automatic victim_off_on(int bank);
    int set = $urandom_range(0, 63);
    logic [25:0] x = random_line(bank, set);
    logic [25:0] y = random_line(bank, set);
    logic [25:0] z = random_line(bank, set);
    int previous;

    // x evicted, buffer off, x fetched again, buffer on, x evicted again, x read
    warm1(x);
    warm1(y);
    warm1(z);
    set_cfg(0, 0);
    previous = l2_requests;
    warm1(x);
    if (l2_requests != previous + 1)
      fail("line not fetched again with the victim buffer off");
    set_cfg(0, 1);
    warm1(y);
    warm1(z);
    previous = l2_requests;
    warm1(x);
    if (l2_requests != previous)
      fail("line not found in the victim buffer after it was enabled again");

    // turning the buffer off empties it
    set_cfg(0, 0);
    set_cfg(0, 1);
    previous = l2_requests;
    warm1(y);
    if (l2_requests != previous + 1)
      fail("victim buffer kept a line while it was off");
  endtask

  task automatic test_config();
    line_q_t pool [4];

    l2_lat_min = 4;
    l2_lat_max = 30;
    l2_ready_mode = 2;

    // changes in mid-traffic
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < 4; b++)
        pool[b] = conflict_pool(b, 2, 4, 10);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 60; i++) begin
          void'(push_read(p, pick(pool[$urandom_range(0, 3)]), random_gap(30, 3)));
          if (p == 0 && i % 6 == 5) begin
            int sel = $urandom_range(0, 7);
            int value = $urandom_range(0, 63);
            if (sel == 0)
              value = (i % 12 == 5) ? 0 : 1;
            if (sel == 2)
              value = $urandom_range(0, 32);
            if (sel == 3)
              value = $urandom_range(32, 63);
            push_cfg(sel, value, random_gap(30, 3));
          end
        end
      wait_idle();
      push_cfg(0, 1);
      push_cfg(4, 0);
      push_cfg(2, 32);
      fence();
      apply_reset(2);
    end

    // invalidate while a miss and while a swap are in flight
    for (int b = 0; b < 4; b++) begin
      dr4_mid_miss(b);
      dr4_mid_swap(b);
    end

    // invalidate, victim buffer off and on, each while reads are parked behind a slow fetch
    for (int b = 0; b < 4; b++) begin
      parked_cfg(b, 4, 0);
      parked_cfg(b, 0, 0);
      parked_cfg(b, 0, 1);
    end

    // invalidate behind a read that misses in the bank's input register
    for (int b = 0; b < 4; b++)
      for (int gap = 0; gap < 4; gap++)
        inval_behind_read(b, gap);

    // reads of ports 1 to 3 at offsets around an invalidate, in every bank
    for (int b = 0; b < 4; b++) begin
      int ahead;
      int behind;
      string outcome;
      inval_gaps(b, ahead, behind, outcome);
      $display("invalidate in bank %0d, ports 1 to 3 at offsets -4 to 8 (o before the drain, n after):%s", b, outcome);
      if (ahead == 0 || behind == 0)
        fail($sformatf("bench: reads around the invalidate in bank %0d fell %0d before it and %0d after it", b, ahead, behind));
    end

    // victim buffer off and on
    for (int b = 0; b < 4; b++)
      victim_off_on(b);
    lru_per_set();

    // registers without effect
    for (int sel = 5; sel < 8; sel++) begin
      push_cfg(sel, $urandom_range(0, 63));
      for (int b = 0; b < 4; b++)
        void'(push_read(0, random_line(b, $urandom_range(0, 63))));
    end
    fence();
    for (int sel = 0; sel < 8; sel++)
      if (cfg_seen[sel] == 0)
        fail($sformatf("bench: no configuration packet for register %0d", sel));
    ref_summary();
  endtask

  // TAG PARITY
  task automatic parity_case(int bank, int bit_index, int slot);
    int set = 10 * slot + $urandom_range(0, 3);
    logic [25:0] a = random_line(bank, set);
    logic [25:0] c = random_line(bank, set);
    logic [25:0] twin;
    logic [27:0] mask = 28'(1) << bit_index;

    twin = (bit_index < 26) ? (a ^ mask[25:0]) : a;
    wait_idle();
    refc.banks[bank].flip_mask = mask;
    flip_next = mask;
    flip_request = 1;
    wait_cycles(2);
    warm1(a);
    if (flip_active)
      fail("bench: the armed tag error was never written");
    warm1(a);
    warm1(c);
    warm1(twin);
    warm1(a);
    warm1(twin);
    warm1(c);
    warm1(twin);
    warm1(a);
  endtask

  // A tag error written by the fill of a read with reads of other ports parked behind it on the
  // same set; all are read again afterwards
  task automatic parity_parked(int bank, int bit_index);
    int set = $urandom_range(0, 63);
    logic [25:0] lines [4];
    logic [27:0] mask = 28'(1) << bit_index;
    for (int i = 0; i < 4; i++)
      lines[i] = random_line(bank, set);
    wait_idle();
    refc.banks[bank].flip_mask = mask;
    flip_next = mask;
    flip_request = 1;
    wait_cycles(2);
    for (int p = 0; p < 4; p++)
      void'(push_read(p, lines[p]));
    wait_idle();
    if (flip_active)
      fail("bench: the armed tag error was never written");
    for (int p = 0; p < 4; p++)
      void'(push_read(p, lines[(p + 1) % 4]));
    wait_idle();
  endtask

  task automatic test_parity();
    int bits [6] = '{20, 3, 26, 27, 10, 0};
    l2_lat_min = 2;
    l2_lat_max = 12;
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 4; b++)
        foreach (bits[i])
          parity_case(b, bits[i], i);
      ref_summary();
      apply_reset(2);
    end
    for (int b = 0; b < 4; b++)
      parity_parked(b, 5 + 7 * b);
  endtask

  // ALARM
  // Reads of port p taken at edge k or later, given how many it held in cycle k-1 and how many it dispatched from
  // edge k on. A port that presents a read in every cycle ends the stall with both skid entries full.
  function automatic int alarm_takes(int p, int k);
    int held = 0;
    int sent = 0;
    foreach (recent[p][i]) begin
      int unsigned id = recent[p][i];
      if (!items.exists(id))
        continue;
      if (items[id].accepted <= k - 1 && (items[id].dispatched < 0 || items[id].dispatched >= k))
        held++;
      if (items[id].dispatched >= k)
        sent++;
    end
    return 2 - held + sent;
  endfunction

  task automatic alarm_episode(int clear_kind, int droop, int trim, int level, output int stall);
    int resumed;
    int cleared;
    int parked;
    int least;

    for (int p = 1; p < 4; p++)
      rotate_port[p] = 1;
    wait_cycles(60);
    alarm_arm = 1;
    droop_next = 6'(droop);
    wait_cycles(40);

    // configuration packets are consumed during the alarm
    push_cfg(1, $urandom_range(0, 15));
    push_cfg(6, 0);
    push_cfg(2, trim);
    wait_cycles(20);
    alarm_until = edge_count;
    stall = (alarm_last_issue < 0) ? 0 : alarm_last_issue - alarm_edge + 1;
    $display("alarm episode %0d: requests issued for %0d cycles after the alarm edge", clear_kind, stall);
    if (stall > 2)
      fail($sformatf("requests issued for %0d cycles after the alarm edge", stall));
    if (skid[0].size() != 0 || tl1_sim_pkg::sensor_alarm == 0)
      fail($sformatf("alarm episode %0d: %0d packets of port 0 not consumed while the alarm stood (alarm %0d)",
                     clear_kind, skid[0].size(), tl1_sim_pkg::sensor_alarm));

    // ready stays up through the stall until the skid buffer is full
    for (int p = 1; p < 4; p++) begin
      int expected = alarm_takes(p, alarm_edge);
      $display("alarm episode %0d: port %0d took %0d requests from the alarm edge on and holds %0d", clear_kind, p,
               accepted_count[p] - alarm_base[p], skid[p].size());
      if (accepted_count[p] - alarm_base[p] != expected || skid[p].size() != 2)
        fail($sformatf("port %0d accepted %0d requests from the alarm edge on and holds %0d, expected %0d and a full skid buffer",
                       p, accepted_count[p] - alarm_base[p], skid[p].size(), expected));
    end

    // the stream resumes after the hold that the fall starts
    cleared = edge_count;
    case (clear_kind)
      0: push_cfg(3, 63);
      1: push_cfg(2, 0);
      default: droop_next = 6'd0;
    endcase
    measure_hold(cleared, $sformatf("episode %0d", clear_kind));

    // The held reads leave first and the stream then runs as before. While a bank is at risk one port is left out,
    // which can cost a quarter of the takes.
    resumed = returns_total;
    parked = risk_cycles;
    wait_cycles(40);
    least = (risk_cycles != parked) ? 45 : 60;
    $display("alarm episode %0d: %0d returns in the 40 cycles after the hold, %0d of them with a bank at risk", clear_kind,
             returns_total - resumed, risk_cycles - parked);
    if (returns_total - resumed < least)
      fail($sformatf("stream did not resume after the alarm was cleared (%0d returns in the 40 cycles after the hold, expected %0d)",
                     returns_total - resumed, least));
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 0;
    alarm_edge = -1;
    wait_idle();
    droop_next = 6'd0;
    fence();
    set_cfg(3, level);
    set_cfg(2, trim);
  endtask

  task automatic stream(bit on);
    for (int p = 1; p < 4; p++)
      rotate_port[p] = on;
  endtask

  // The first dispatch after a fall at edge j must come at j+2+ALARM_HOLD, with reads waiting throughout.
  task automatic measure_hold(int after, string what);
    int waited = 0;
    int hold;
    while (hold_fall <= after || hold_resume < 0) begin
      @(posedge clk);
      if (++waited > 400) begin
        fail($sformatf("%s: no fall of the alarm after edge %0d with a dispatch after it", what, after));
        return;
      end
    end
    hold = hold_resume - hold_fall - 2;
    $display("alarm hold, %s: alarm fell at edge %0d, first dispatch at edge %0d, %0d cycles later than release 1.1",
             what, hold_fall, hold_resume, hold);
    if (hold_worst < 0 || (hold - ALARM_HOLD) ** 2 > (hold_worst - ALARM_HOLD) ** 2)
      hold_worst = hold;
    if (hold != ALARM_HOLD)
      fail($sformatf("%s: the alarm fell at edge %0d and dispatch resumed at edge %0d, a hold of %0d cycles, expected %0d",
                     what, hold_fall, hold_resume, hold, ALARM_HOLD));
  endtask

  task automatic alarm_pulse(int edges, int droop);
    int from;
    stream(1);
    wait_cycles(30);
    from = edge_count;
    droop_next = 6'(droop);
    wait_cycles(edges);
    droop_next = 6'd0;
    measure_hold(from, $sformatf("%0d-cycle pulse", edges));
    if (hold_fall - from - 2 != edges)
      fail($sformatf("bench: the pulse of %0d cycles fell at edge %0d, %0d edges after it was driven",
                     edges, hold_fall, hold_fall - from));
    wait_cycles(20);
    stream(0);
    wait_idle();
  endtask

  // The first read of each streaming port after a reset with rst_n low in cycles c to c+L-1 is taken at edge c+L+3
  // and must enter its bank at the next edge, which a stall left over from before the reset would delay.
  task automatic first_dispatch_after_reset(string what);
    int unsigned first [4];
    int taken;
    while (!in_reset)
      @(posedge clk);
    while (in_reset)
      @(posedge clk);
    taken = reset_last + 3;
    for (int p = 1; p < 4; p++) begin
      first[p] = (outstanding[p].size() > 0) ? outstanding[p][0] : 0;
      if (first[p] == 0 || accepted_at[first[p]] != taken) begin
        fail($sformatf("reset with %s: port %0d took no read at edge %0d, the first after the reset", what, p, taken));
        first[p] = 0;
      end
    end
    wait_cycles(3);
    for (int p = 1; p < 4; p++)
      if (first[p] != 0 && items.exists(first[p]) && items[first[p]].dispatched != taken + 1)
        fail($sformatf("reset with %s: read %0d of port %0d, taken at edge %0d, entered its bank at edge %0d, expected %0d",
                       what, first[p], p, taken, items[first[p]].dispatched, taken + 1));
    note($sformatf("reset with %s: centre reset edges %0d to %0d, first dispatch at edge %0d", what, reset_first + 2,
                   reset_last + 2, taken + 1));
  endtask

  task automatic test_alarm();
    line_q_t lines;
    int stall;
    int worst = 0;
    int hits_before;
    int pulses [5] = '{1, 2, 3, 8, 30};

    l2_lat_min = 2;
    l2_lat_max = 10;
    for (int b = 0; b < 4; b++) begin
      rotate_pool[b].delete();
      for (int s = 0; s < 8; s++) begin
        logic [25:0] line = random_line(b, 8 * s + $urandom_range(0, 7));
        rotate_pool[b].push_back(line);
        lines.push_back(line);
      end
    end
    warm(lines);

    // reset values: trim 32 and level 63 never raise the alarm
    droop_next = 6'd63;
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 1;
    wait_cycles(200);
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 0;
    wait_idle();
    droop_next = 6'd0;
    if (alarm_cycles != 0 || covered_count < 400)
      fail($sformatf("alarm raised with the reset values of trim and level (%0d alarm cycles, %0d hits within the rule)", alarm_cycles, covered_count));

    // trim 40 and level 20: droop 13 reads 21
    set_cfg(2, 40);
    set_cfg(3, 20);
    for (int kind = 0; kind < 3; kind++) begin
      // in the second episode, reads of port 0 are parked in bank 0 behind slow fetches
      if (kind == 1) begin
        l2_lat_min = 60;
        l2_lat_max = 60;
        for (int i = 0; i < 3; i++)
          void'(push_read(0, random_line(0, 20 * i + $urandom_range(0, 9))));
      end
      alarm_episode(kind, 13, 40, 20, stall);
      l2_lat_min = 2;
      l2_lat_max = 10;
      if (stall > worst)
        worst = stall;
    end

    // trim 48 and level 30: droop 14 reads exactly the level, droop 15 reads one above it
    set_cfg(2, 48);
    set_cfg(3, 30);
    hits_before = covered_count;
    stall = alarm_cycles;
    droop_next = 6'd14;
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 1;
    wait_cycles(120);
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 0;
    wait_idle();
    droop_next = 6'd0;
    if (alarm_cycles != stall || covered_count - hits_before < 200)
      fail($sformatf("alarm raised at trim 48, level 30 and droop 14 (%0d alarm cycles, %0d hits within the rule)",
                     alarm_cycles - stall, covered_count - hits_before));
    alarm_episode(1, 15, 48, 30, stall);
    if (stall > worst)
      worst = stall;
    $display("FIGURE alarm_stall_cycles %0d", worst);

    // pulses of one cycle and of many
    foreach (pulses[i])
      alarm_pulse(pulses[i], 15);
    $display("FIGURE alarm_hold_cycles %0d", hold_worst);

    // a reset clears an alarm that no packet can reach
    set_cfg(3, 0);
    droop_next = 6'd40;
    stream(1);
    wait_cycles(10);
    reset_left = 2;
    first_dispatch_after_reset("the alarm standing at level 0");
    stream(0);
    wait_idle();
    warm(lines);
    stall = covered_count;
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 1;
    wait_cycles(100);
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 0;
    wait_idle();
    droop_next = 6'd0;
    if (covered_count - stall < 250)
      fail("stream after the reset did not run at full rate");

    test_alarm_hold("");
  endtask

  // ALARM HOLD
  // trim 40 and level 20, at which droop 13 reads 21 and raises the alarm
  localparam logic [5:0] DROOP_UP = 6'd13;

  function automatic string alarm_run(bit up, int edges);
    string run = "";
    repeat (edges)
      run = {run, up ? "1" : "0"};
    return run;
  endfunction

  // Character i of the pattern sets the sensor's alarm after edge c+i+2, c being edge_count at the call. With
  // reset_index >= 0 the pin's reset of 2 cycles starts so that the centre region's first reset edge is c+reset_index+4.
  task automatic drive_alarm(string pattern, int reset_index = -1);
    foreach (pattern[i]) begin
      droop_next = (pattern[i] == "1") ? DROOP_UP : 6'd0;
      if (i == reset_index)
        reset_left = 2;
      @(posedge clk);
    end
    droop_next = 6'd0;
  endtask

  task automatic wait_unstalled(int edges = 8, int limit = 600);
    int clear = 0;
    int waited = 0;
    while (clear < edges) begin
      @(posedge clk);
      clear = stalled(edge_count) ? 0 : clear + 1;
      if (++waited > limit) begin
        fail("watchdog: dispatch did not resume after the alarm");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  function automatic line_q_t hold_lines();
    line_q_t lines;
    for (int b = 0; b < 4; b++) begin
      rotate_pool[b].delete();
      for (int s = 0; s < 8; s++) begin
        logic [25:0] line = random_line(b, 8 * s + $urandom_range(0, 7));
        rotate_pool[b].push_back(line);
        lines.push_back(line);
      end
    end
    return lines;
  endfunction

  task automatic hold_setup(line_q_t lines);
    stream(0);
    droop_next = 6'd0;
    l2_lat_min = 2;
    l2_lat_max = 10;
    wait_idle();
    warm(lines);
    set_cfg(2, 40);
    set_cfg(3, 20);
  endtask

  // CHATTER
  // A fall starts the hold, and the chatter of the given period, phase and high time follows it.
  task automatic chatter_case(int period, int phase, int high);
    string pattern = alarm_run(1, 6);
    for (int t = 0; t < 48; t++)
      pattern = {pattern, ((t + phase) % period < high) ? "1" : "0"};
    pattern = {alarm_run(0, 12), pattern};
    drive_alarm(pattern);
    wait_unstalled();
  endtask

  // A level packet behind a read at port 0's head can only be consumed once the read is dispatched. The alarm falls
  // at edge j and stands again at j+16, so the first hold ends high. Its fall at j+19 starts a second hold from j+20
  // to j+35, with pulses inside it and one on its last edge, and that hold ends low, so the read goes at j+37.
  task automatic level_behind_read();
    logic [25:0] line = rotate_pool[0][0];
    string pattern;
    int unsigned id;
    int from;
    int fall;
    int dispatched = -1;
    int level_edge;

    pattern = {alarm_run(1, 8), alarm_run(0, 14), alarm_run(1, 5), alarm_run(0, 70)};
    for (int offset = 22; offset <= 34; offset += 4)
      pattern[8 + offset] = "1";
    for (int offset = 39; offset < 90; offset += 5)
      pattern[8 + offset] = "1";
    stream(1);
    wait_cycles(12);
    from = edge_count;
    fall = from + 2 + 8;
    fork
      drive_alarm(pattern);
      begin
        wait_cycles(6);
        id = push_read(0, line);
        push_cfg(3, 63);
        while (!items.exists(id) || items[id].dispatched < 0)
          @(posedge clk);
        dispatched = items[id].dispatched;
      end
    join
    wait_unstalled();
    level_edge = dispatched + 2;
    $display("alarm hold, level packet behind a read: alarm fell at edge %0d, read dispatched at edge %0d", fall,
             dispatched);
    // The other ports stream, so their reads may take bank 0 first at the resume edge; the wait checks judge each
    // such cycle, and at most three can come ahead, one older head of each other port.
    if (dispatched < fall + 37 || dispatched > fall + 40)
      fail($sformatf("the read ahead of the level packet entered its bank at edge %0d, expected %0d to %0d after the second hold",
                     dispatched, fall + 37, fall + 40));
    if (!alarm_ring[ring(fall + 34)])
      fail("the level packet took effect before the read ahead of it was dispatched");
    for (int e = level_edge; e <= edge_count; e++)
      if (alarm_ring[ring(e)])
        fail($sformatf("the alarm stood after edge %0d, but the level packet behind read %0d (dispatched at edge %0d) should have set level 63 from edge %0d",
                       e, id, dispatched, level_edge));
    stream(0);
    wait_idle();
    set_cfg(3, 20);
  endtask

  // Every hold ends with the alarm up, so dispatch stays stopped through many falls, and only a reset recovers it.
  task automatic alarm_for_good();
    string pattern = alarm_run(1, 8);
    int from;
    int counted;
    int late;
    int holds = hold_starts;
    repeat (8)
      pattern = {pattern, "0", alarm_run(1, ALARM_HOLD)};
    stream(1);
    wait_cycles(12);
    from = edge_count;

    // The alarm rises at from+2, so no read may enter a bank from from+4 on. The bench sees no dispatch once the
    // pin's reset is seen, so the count stops there.
    fork
      drive_alarm({pattern, alarm_run(1, 30)}, pattern.len() + 10);
      first_dispatch_after_reset("the alarm up at the end of every hold");
      begin
        while (edge_count < from + 4)
          @(posedge clk);
        counted = dispatch_total;
        while (!in_reset)
          @(posedge clk);
        late = dispatch_total - counted;
      end
    join
    $display("alarm hold, alarm up at the end of every hold: %0d holds, %0d dispatches from edge %0d to the reset at edge %0d, then from edge %0d",
             hold_starts - holds, late, from + 4, reset_first + 2, first_dispatch_after(reset_first));
    if (late != 0)
      fail($sformatf("%0d reads entered their banks after edge %0d, though the alarm stood at the end of every hold up to the reset at edge %0d",
                     late, from + 3, reset_first + 2));
    if (hold_starts - holds != 8)
      fail($sformatf("bench: %0d holds of the alarm that stands at the end of each, expected 8", hold_starts - holds));
    wait_cycles(30);
    stream(0);
    wait_idle();
  endtask

  task automatic test_alarm_chatter(line_q_t lines);
    int cases = 0;
    int starts = hold_starts;
    int low = hold_ends_low;
    int high = hold_ends_high;
    int checks = resume_checks;
    hold_setup(lines);
    stream(1);
    for (int period = 2; period <= 20; period++)
      for (int phase = 0; phase < period; phase += (period + 3) / 4) begin
        chatter_case(period, phase, 1);
        cases++;
        if (period >= 4) begin
          chatter_case(period, phase, period / 2);
          cases++;
        end
      end
    stream(0);
    wait_idle();
    $display("alarm chatter: %0d cases, %0d holds, %0d ended with the alarm register low and %0d high, %0d stall ends checked",
             cases, hold_starts - starts, hold_ends_low - low, hold_ends_high - high, resume_checks - checks);
    if (hold_ends_low == low || hold_ends_high == high)
      fail("bench: the chatter cases did not end holds both low and high");
    level_behind_read();
    alarm_for_good();
  endtask

  // RAISE AFTER A FALL
  // A raise k edges after the fall for some edges. The first dispatch after the fall comes at j+18, unless the alarm
  // stands at j+16, when its next fall starts another hold. At k = 17 dispatch resumes for a single edge.
  task automatic raise_case(int offset, int edges, output int resume);
    int from = edge_count;
    int fall = from + 2 + 8;
    int expected;
    drive_alarm({alarm_run(1, 8), alarm_run(0, offset), alarm_run(1, edges), alarm_run(0, 4)});
    wait_unstalled();
    if (offset <= ALARM_HOLD && offset + edges > ALARM_HOLD)
      expected = fall + offset + edges + ALARM_HOLD + 2;
    else
      expected = fall + ALARM_HOLD + 2;
    if (hold_fall < fall || !alarm_ring[ring(fall - 1)] || alarm_ring[ring(fall)])
      fail($sformatf("bench: the alarm of the raise case did not fall at edge %0d", fall));
    resume = first_dispatch_after(fall) - fall;
    if (first_dispatch_after(fall) != expected)
      fail($sformatf("alarm raised %0d edges after its fall at edge %0d for %0d edges: first dispatch after the fall at edge %0d, expected %0d",
                     offset, fall, edges, first_dispatch_after(fall), expected));
  endtask

  function automatic int first_dispatch_after(int e);
    for (int d = e + 1; d <= edge_count; d++)
      for (int b = 0; b < 4; b++)
        if (dispatch_ring[b][ring(d)] >= 0)
          return d;
    return -1;
  endfunction

  // Reads of every port to one idle bank, taken at one edge during a hold, are granted in the tie order of that edge
  // once it ends.
  task automatic hold_collision(int bank);
    int timed = collision_timed;
    int unsigned ids [4];
    stream(0);
    wait_idle();
    fork
      drive_alarm({alarm_run(1, 8), alarm_run(0, 4)});
      begin
        wait_cycles(12);
        for (int p = 0; p < 4; p++)
          ids[p] = push_read(p, rotate_pool[bank][p]);
      end
    join
    for (int p = 0; p < 4; p++)
      wait_returned(ids[p]);
    if (collision_timed - timed != 4)
      fail($sformatf("bench: %0d reads of the collision in a hold in bank %0d were timed exactly, expected 4",
                     collision_timed - timed, bank));
  endtask

  task automatic test_alarm_raise(line_q_t lines);
    int checks = resume_checks;
    hold_setup(lines);
    stream(1);
    wait_cycles(12);
    for (int edges = 1; edges <= 4; edges += 3) begin
      string resumes = "";
      for (int offset = 1; offset <= ALARM_HOLD + 1; offset++) begin
        int resume;
        raise_case(offset, edges, resume);
        resumes = {resumes, $sformatf(" %0d", resume)};
      end
      $display("alarm raise for %0d cycles at offsets 1 to %0d after the fall at j, first dispatch at j+:%s", edges,
               ALARM_HOLD + 1, resumes);
    end
    stream(0);
    for (int b = 0; b < 4; b++)
      hold_collision(b);
    $display("alarm raise after a fall: offsets 1 to %0d for 1 and 4 cycles, %0d stall ends checked, collisions in a hold in every bank",
             ALARM_HOLD + 1, resume_checks - checks);
  endtask

  // RESET IN A HOLD
  // The centre region's first reset edge comes offset edges after the fall. The hold count there is 18 - offset
  // from offset 2 to 17.
  task automatic reset_in_hold(line_q_t lines, int offset);
    int from;
    int fall;
    int count;
    hold_setup(lines);
    stream(1);
    wait_cycles(12);
    from = edge_count;
    fall = from + 2 + 8;
    fork
      drive_alarm({alarm_run(1, 8), alarm_run(0, (offset > 2) ? offset - 1 : 1)}, offset + 6);
      first_dispatch_after_reset($sformatf("a reset %0d edges after the fall", offset));
    join
    count = hold_ring[ring(fall + offset - 1)];
    $display("alarm hold, reset %0d edges after the fall at edge %0d: hold count %0d before the reset edge %0d",
             offset, fall, count, reset_first + 2);
    if (reset_first + 2 != fall + offset)
      fail($sformatf("bench: the reset edge %0d is not %0d edges after the fall at edge %0d", reset_first + 2,
                     offset, fall));
    if (count != ((offset >= 2 && offset <= ALARM_HOLD + 1) ? ALARM_HOLD + 2 - offset : 0))
      fail($sformatf("bench: hold count %0d before the reset %0d edges after the fall", count, offset));
    wait_cycles(30);
  endtask

  task automatic test_alarm_reset(line_q_t lines);
    int offsets [8] = '{1, 2, 5, 15, 16, 17, 18, 25};
    hold_setup(lines);
    set_cfg(3, 0);
    droop_next = 6'd40;
    stream(1);
    wait_cycles(20);
    reset_left = 2;
    first_dispatch_after_reset("the alarm standing at level 0 and droop 40");
    wait_cycles(30);
    droop_next = 6'd0;
    foreach (offsets[i])
      reset_in_hold(lines, offsets[i]);
    stream(0);
    wait_idle();
  endtask

  // PACKETS IN A HOLD
  // Packets that apply at once are consumed during the hold, so the read behind them goes as it ends.
  task automatic packets_in_hold();
    int from;
    int fall;
    int unsigned id;
    stream(0);
    wait_idle();
    from = edge_count;
    fall = from + 2 + 8;
    drive_alarm({alarm_run(1, 8), alarm_run(0, 3)});
    push_cfg(1, $urandom_range(0, 15));
    push_cfg(6, 0);
    id = push_read(0, rotate_pool[0][1]);
    wait_returned(id);
    if (items[id].dispatched != fall + ALARM_HOLD + 2)
      fail($sformatf("read %0d behind two packets taken in a hold entered its bank at edge %0d, expected %0d",
                     id, items[id].dispatched, fall + ALARM_HOLD + 2));
    wait_idle();
  endtask

  // An invalidate in a hold: its drain ends inside the hold, or after it behind slow fetches.
  task automatic invalidate_in_hold(line_q_t lines, bit slow);
    int from;
    int fall;
    int head;
    int resume;
    int expected;
    hold_setup(lines);
    if (slow) begin
      l2_lat_min = 60;
      l2_lat_max = 60;
      void'(push_read(0, random_line(0, $urandom_range(0, 63))));
    end
    stream(1);
    wait_cycles(12);
    from = edge_count;
    fall = from + 2 + 8;
    drive_alarm({alarm_run(1, 8), alarm_run(0, 2)});
    push_cfg(4, 0);
    drain_end = -1;
    wait_unstalled(8, 1000);
    resume = first_dispatch_after(fall);
    expected = (drain_end + 3 > fall + ALARM_HOLD + 2) ? drain_end + 3 : fall + ALARM_HOLD + 2;
    head = drain_head;
    $display("alarm hold, invalidate in it: alarm fell at edge %0d, packet at the head in cycle %0d, drain ended in cycle %0d, first dispatch at edge %0d",
             fall, head, drain_end, resume);
    if (drain_end < 0 || head <= fall || head > fall + ALARM_HOLD)
      fail($sformatf("bench: the invalidate did not reach the head in the hold (cycle %0d)", head));
    else if (slow != (drain_end + 3 > fall + ALARM_HOLD + 2))
      fail($sformatf("bench: the drain ended in cycle %0d, %s the hold", drain_end, slow ? "inside" : "after"));
    if (resume != expected)
      fail($sformatf("invalidate in a hold: first dispatch at edge %0d, expected %0d (alarm fell at edge %0d, drain ended in cycle %0d)",
                     resume, expected, fall, drain_end));
    stream(0);
    l2_lat_min = 2;
    l2_lat_max = 10;
    wait_idle();
  endtask

  task automatic test_alarm_packets(line_q_t lines);
    hold_setup(lines);
    packets_in_hold();
    invalidate_in_hold(lines, 0);
    invalidate_in_hold(lines, 1);
  endtask

  // Sign-off takes twelve runs at most, so +test=alarm runs every case of the hold after its own.
  task automatic test_alarm_hold(string part);
    line_q_t lines = hold_lines();
    if (part == "" || part == "chatter")
      test_alarm_chatter(lines);
    if (part == "" || part == "raise")
      test_alarm_raise(lines);
    if (part == "" || part == "reset")
      test_alarm_reset(lines);
    if (part == "" || part == "packets")
      test_alarm_packets(lines);
  endtask

  // RESET
  task automatic first_access_after_reset(int length);
    int ids [4];
    int release_edge;
    reset_left = length;
    while (!in_reset)
      @(posedge clk);
    while (reset_left > 0)
      @(posedge clk);
    release_edge = edge_count;
    for (int p = 0; p < 4; p++)
      ids[p] = push_read(p, random_line(p, $urandom_range(0, 63)));
    for (int p = 0; p < 4; p++) begin
      while (!accepted_at.exists(ids[p]) && !dropped.exists(ids[p]))
        @(posedge clk);
      if (dropped.exists(ids[p]))
        continue;
      wait_returned(ids[p]);
      note($sformatf("port %0d took its first request %0d cycles after reset was released",
                     p, accepted_at[ids[p]] - release_edge));
      if (accepted_at[ids[p]] > release_edge + 5)
        fail($sformatf("port %0d took its first request %0d cycles after reset was released",
                       p, accepted_at[ids[p]] - release_edge));
    end
  endtask

  // Each read waits for the one before it in its bank, so that every read from the fourth on is a victim hit. Reads
  // that follow each other closely can park behind a swap and hit, and then ten rounds do not always reach the move.
  task automatic reset_defaults();
    line_q_t hot [4];
    int unsigned ids [4];
    for (int b = 0; b < 4; b++) begin
      int set = $urandom_range(0, 63);
      for (int i = 0; i < 3; i++)
        hot[b].push_back(random_line(b, set));
    end
    // victim buffer on: the third line evicts the first into it
    // threshold 8: the ninth victim hit on the set moves it
    for (int i = 0; i < 30; i++) begin
      for (int b = 0; b < 4; b++)
        ids[b] = push_read(b, hot[b][i % 3]);
      for (int b = 0; b < 4; b++)
        wait_returned(ids[b]);
    end
  endtask

  // A reset of minimum length lands in the miss work of bank 0. At offset 0 the bank's first reset
  // edge is the one that captures the miss. Afterwards every line of that work must miss again, and
  // no L2 request may come before those reads.
  task automatic reset_into_miss(int kind, int offset);
    int set = $urandom_range(0, 63);
    logic [25:0] lines [3];
    logic [25:0] target;
    int touched;
    int unsigned id;
    int requests;
    int fetched [3];

    for (int i = 0; i < 3; i++)
      do
        lines[i] = random_line(0, set);
      while (i > 0 && (lines[i] == lines[0] || lines[i] == lines[i - 1]));
    apply_reset(2);

    // kind 0 fills an empty way, kind 1 evicts lines[0] and fills, kind 2 swaps lines[0] back in
    case (kind)
      0: begin
        target = lines[0];
        touched = 1;
      end
      1: begin
        warm1(lines[0]);
        warm1(lines[1]);
        target = lines[2];
        touched = 3;
        if (!refc.banks[0].keeps(refc.banks[0].replace_way(set), set))
          fail("bench: the fetch of the reset case evicts nothing");
      end
      default: begin
        warm1(lines[0]);
        warm1(lines[1]);
        warm1(lines[2]);
        target = lines[0];
        touched = 3;
        if (refc.banks[0].victim_hit(target) < 0)
          fail("bench: the line of the reset case is not in the victim buffer");
      end
    endcase

    id = push_read(0, target);
    // reads of other ports parked behind it, dropped by the reset
    for (int p = 1; p < 4; p++)
      void'(push_read(p, random_line(0, (set + 7 * p) % 64)));
    while (!accepted_at.exists(id))
      @(posedge clk);
    wait_cycles(offset);
    reset_left = 2;
    while (!in_reset)
      @(posedge clk);
    while (in_reset)
      @(posedge clk);

    // no L2 request without a read
    requests = l2_requests;
    wait_cycles(24);
    if (l2_requests != requests)
      fail($sformatf("reset at offset %0d of miss work %0d: L2 request after the reset with no read", offset, kind));

    for (int i = 0; i < touched; i++) begin
      fetched[i] = l2_accepted.exists(lines[i]) ? l2_accepted[lines[i]] : 0;
      warm1(lines[i]);
      if (!l2_accepted.exists(lines[i]) || l2_accepted[lines[i]] != fetched[i] + 1)
        fail($sformatf("reset at offset %0d of miss work %0d: line %h was not fetched again", offset, kind, lines[i]));
    end
  endtask

  task automatic test_reset();
    line_q_t pool [4];

    // random start: inputs toggle at random before any reset
    junk_on = 1;
    wait_cycles(40);
    junk_on = 0;
    first_access_after_reset(2);

    l2_lat_min = 4;
    l2_lat_max = 40;
    l2_ready_mode = 2;
    reset_defaults();
    wait_idle();
    for (int b = 0; b < 4; b++)
      if (refc.banks[b].moves == 0)
        fail("bench: reset defaults case made no set move");
    ref_summary();

    // an idle block shows ready before a reset; the first cycle after a
    // reset of minimum length must not take a request
    wait_idle();
    first_access_after_reset(2);
    wait_idle();

    // reset in mid-traffic, each time followed by exact traffic
    for (int round = 0; round < 6; round++) begin
      for (int b = 0; b < 4; b++)
        pool[b] = conflict_pool(b, 2, 4, 8);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 30; i++)
          void'(push_read(p, pick(pool[$urandom_range(0, 3)]), random_gap(20, 3)));
      if (round == 2)
        push_cfg(4, 0, 5);
      if (round == 3) begin
        push_cfg(3, 0, 2);
        droop_next = 6'd50;
      end
      wait_cycles($urandom_range(10, 60));
      first_access_after_reset(2 + (round % 2));
      droop_next = 6'd0;
      wait_idle();
      exact_phase(pool, 20, 20);
    end
    ref_summary();

    // resets from the miss edge until the read has returned, at an L2 latency of one cycle
    l2_lat_min = 1;
    l2_lat_max = 1;
    l2_ready_mode = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= 16; offset++)
        reset_into_miss(kind, offset);
    ref_summary();
  endtask

  // PASS-THROUGH
  task automatic pt_after_reset(int rate_in_reset);
    pt_rate = rate_in_reset;
    reset_left = 2;
    while (reset_left > 0)
      @(posedge clk);
    pt_rate = 100;
    wait_cycles(3);
    pt_rate = 0;
    wait_cycles(4);
    wait_idle();
  endtask

  task automatic test_passthru();
    line_q_t pool [4];
    int rates [5] = '{100, 90, 50, 10, 0};

    // words in the first cycles after a reset of minimum length
    pt_after_reset(0);
    pt_after_reset(100);
    for (int round = 0; round < 12; round++) begin
      pt_rate = rates[round % 5];
      for (int b = 0; b < 4; b++)
        pool[b] = conflict_pool(b, 2, 3, 4);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 20; i++)
          void'(push_read(p, pick(pool[p]), random_gap(50, 5)));
      wait_cycles($urandom_range(20, 120));
      apply_reset($urandom_range(2, 5));
      wait_cycles($urandom_range(1, 30));
      wait_idle();
    end
    pt_rate = 50;
    if (pt_words < 300)
      fail($sformatf("only %0d pass-through words checked", pt_words));
  endtask

  // HIT BEHIND A MISS
  // MISS WORK AGAINST HITS OF OTHER PORTS
  // Lines of bank b in distinct sets, none of them a set of the miss work or the alternate of one
  function automatic line_q_t hot_lines(int b, int avoid_a, int avoid_b, int count);
    line_q_t pool;
    int used [int];
    while (pool.size() < count) begin
      int set = $urandom_range(0, 63);
      logic [25:0] line = random_line(b, set);
      int alt = int'(alternate_index(line));
      if (used.exists(set) || set == avoid_a || set == avoid_b || alt == avoid_a || alt == avoid_b)
        continue;
      used[set] = 1;
      pool.push_back(line);
    end
    return pool;
  endfunction

  // Prepares miss work of one kind in set 'set' of bank b and gives the line whose read starts it:
  // 0 a fetch that evicts, 1 a swap, 2 a set move and its swap. 'replaced' is the line that the miss
  // work takes out of the set (kind 2: a line of the set that the move drops).
  task automatic miss_setup(int b, int kind, int set, output logic [25:0] line, output logic [25:0] replaced);
    logic [25:0] x = random_line(b, set);
    logic [25:0] y;
    logic [25:0] z;
    do
      y = random_line(b, set);
    while (y == x);
    do
      z = random_line(b, set);
    while (z == x || z == y);
    set_cfg(1, (kind == 2) ? 0 : 15);
    warm1(x);
    warm1(y);
    if (kind == 0) begin
      line = z;
      replaced = x;
      if (!refc.banks[b].keeps(refc.banks[b].replace_way(6'(set)), 6'(set)) || refc.banks[b].way_hit(x) < 0)
        fail("bench: the fetch of the miss-work case evicts nothing");
    end else begin
      warm1(z);
      line = x;
      replaced = (kind == 1) ? y : z;
      if (refc.banks[b].victim_hit(x) < 0 || refc.banks[b].way_hit(replaced) < 0)
        fail("bench: the line of the swap case is not in the victim buffer");
    end
  endtask

  // Port 0 misses in bank b while ports 1 to 3 send hits to bank b, one every 'spacing' + 1 cycles
  // each, staggered so that at spacing 2 the bank looks up in every cycle and the guard fires. Every
  // port then reads the line that the miss work wrote.
  task automatic phase_case(int b, int kind, int spacing, int lat, int reads);
    int set = $urandom_range(0, 63);
    logic [25:0] m;
    logic [25:0] gone;
    line_q_t hot;
    int unsigned miss_id;
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;

    miss_setup(b, kind, set, m, gone);
    hot = hot_lines(b, set, int'(alternate_index(m)), 6);
    warm(hot);
    l2_lat_min = lat;
    l2_lat_max = lat;
    miss_id = push_read(0, m);
    for (int p = 1; p < 4; p++)
      for (int i = 0; i < reads; i++)
        void'(push_read(p, pick(hot), (i == 0) ? p : spacing));
    wait_returned(miss_id);
    wait_idle();
    for (int p = 1; p < 4; p++)
      for (int q = 0; q < 2; q++)
        void'(push_read(p, m));
    wait_idle();
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
    apply_reset(2);
  endtask

  // A single collision of hits at bank b while its miss work waits for the L2: no guard cycle, at most 9 cycles.
  // The miss is parked, and port 0 is made the port left out, so of the four hits presented together those of ports
  // 1 to 3 collide. Port 0's hit returns after its own miss, and the bench's return check times all four.
  task automatic collision_case(int b, output int worst);
    int set = $urandom_range(0, 63);
    logic [25:0] m;
    logic [25:0] gone;
    line_q_t hot;
    int unsigned miss_id;
    int unsigned ids [4];
    int guards = guard_count[b];
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;

    miss_setup(b, 0, set, m, gone);
    hot = hot_lines(b, set, int'(alternate_index(m)), 4);
    warm(hot);
    l2_lat_min = 40;
    l2_lat_max = 40;
    miss_id = push_read(0, m);
    wait_l2_request(m);

    // port 0 holds its parked miss, so its hit is late and goes after the other three
    for (int p = 0; p < 4; p++)
      ids[p] = push_read(p, hot[p]);
    for (int p = 0; p < 4; p++)
      wait_returned(ids[p]);
    wait_returned(miss_id);
    worst = 0;
    for (int p = 1; p < 4; p++)
      if (latency_of[ids[p]] > worst)
        worst = latency_of[ids[p]];
    $display("collision in bank %0d during its miss work: ports 1 to 3 in %0d, %0d and %0d cycles, port 0 behind its miss in %0d",
             b, latency_of[ids[1]], latency_of[ids[2]], latency_of[ids[3]], latency_of[ids[0]]);
    if (worst > 9)
      fail($sformatf("collision in bank %0d during miss work: a hit took %0d cycles, more than 9", b, worst));
    if (worst < 8)
      fail($sformatf("bench: the hits of ports 1 to 3 in bank %0d did not collide (worst %0d cycles)", b, worst));
    if (guard_count[b] != guards)
      fail($sformatf("bank %0d: a guard cycle during a single collision", b));
    wait_idle();
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
    apply_reset(2);
  endtask

  // Ports 1 to 3 stream hits to bank b, a read offered in every cycle, while port 0's fetch there waits for free edges.
  // The bank looks up in every cycle, so the guard fires, and the miss work ends. After a guard cycle one read waits
  // behind each new one, so a second guard cycle makes a hit of 8 cycles, and the rule allows 9.
  task automatic guard_stream(int b);
    int set = $urandom_range(0, 63);
    logic [25:0] m;
    logic [25:0] gone;
    line_q_t hot;
    int unsigned miss_id;
    int unsigned ids [$];
    int guards = guard_count[b];
    int worst = 0;
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;
    string gaps = "";

    miss_setup(b, 0, set, m, gone);
    hot = hot_lines(b, set, int'(alternate_index(m)), 4);
    warm(hot);
    l2_lat_min = 4;
    l2_lat_max = 4;
    miss_id = push_read(0, m);
    wait_cycles(2);
    for (int i = 0; i < 60; i++)
      for (int p = 1; p < 4; p++)
        ids.push_back(push_read(p, pick(hot)));
    wait_returned(miss_id, 400);
    wait_idle();
    foreach (ids[i])
      if (latency_of[ids[i]] > worst)
        worst = latency_of[ids[i]];
    for (int i = guards + 1; i < guard_count[b]; i++)
      gaps = {gaps, $sformatf(" %0d", guard_cycles[b][i] - guard_cycles[b][i - 1])};
    $display("hit streams of ports 1 to 3 in bank %0d with a fetch waiting: %0d guard cycles, hits in at most %0d cycles, miss in %0d, cycles between guard cycles:%s",
             b, guard_count[b] - guards, worst, latency_of[miss_id], gaps);
    if (guard_count[b] == guards)
      fail($sformatf("bank %0d: no guard cycle under a hit a cycle with a fetch waiting", b));
    if (worst > 9)
      fail($sformatf("bank %0d: a hit of the streams took %0d cycles with a fetch waiting, more than 9", b, worst));
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
    apply_reset(2);
  endtask

  // Four ports stream reads to bank b without pause while port 0 misses now and then: the hits of ports 1 to 3 take
  // at most 9 cycles, at least one of them 8 or more, and the miss work ends.
  task automatic contention_with_misses(int b);
    line_q_t hot = hot_lines(b, -1, -1, 8);
    int hot_sets [int];
    logic [25:0] misses [$];
    int unsigned ids [$];
    int unsigned miss_ids [$];
    int guards = guard_count[b];
    int worst = 0;
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;

    foreach (hot[i]) begin
      hot_sets[int'(normal_index(hot[i]))] = 1;
      hot_sets[int'(alternate_index(hot[i]))] = 1;
    end
    while (misses.size() < 6) begin
      int set = $urandom_range(0, 63);
      logic [25:0] line = random_line(b, set);
      if (!hot_sets.exists(set) && !hot_sets.exists(int'(alternate_index(line))))
        misses.push_back(line);
    end
    set_cfg(1, 15);
    warm(hot);
    l2_lat_min = 10;
    l2_lat_max = 30;
    for (int i = 0; i < 120; i++)
      for (int p = 0; p < 4; p++)
        if (p == 0 && i % 20 == 5)
          miss_ids.push_back(push_read(0, misses[i / 20]));
        else if (p == 0)
          void'(push_read(0, pick(hot)));
        else
          ids.push_back(push_read(p, pick(hot)));
    wait_idle();
    foreach (ids[i])
      if (latency_of[ids[i]] > worst)
        worst = latency_of[ids[i]];
    $display("four ports streaming to bank %0d with misses of port 0: hits of ports 1 to 3 in at most %0d cycles, %0d guard cycles, %0d misses served",
             b, worst, guard_count[b] - guards, miss_ids.size());
    if (worst > 9)
      fail($sformatf("bank %0d under sustained contention with misses: a hit took %0d cycles, more than 9", b, worst));
    if (worst < 8)
      fail($sformatf("bench: the contention case in bank %0d did not reach steady state (worst %0d cycles)", b, worst));
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
    apply_reset(2);
  endtask

  // A read of another port of the line that miss work takes out of its set, with its lookup at each
  // offset from the miss: the reference decides whether it hits the old line or misses, and the bench
  // checks the return's data and cycle.
  task automatic replaced_line_offsets(int b, int kind);
    string lats = "";
    for (int o = 0; o <= 22; o++) begin
      int set = $urandom_range(0, 63);
      logic [25:0] m;
      logic [25:0] gone;
      int unsigned id;
      miss_setup(b, kind, set, m, gone);
      void'(push_read(0, m));
      id = push_read(1, gone, o);
      wait_returned(id);
      wait_idle();
      lats = {lats, $sformatf(" %0d", latency_of[id])};
      if (kind == 2)
        apply_reset(2);
    end
    $display("bank %0d, miss work %0d: latency of the replaced line's read at gaps 0 to 22:%s", b, kind, lats);
    apply_reset(2);
  endtask

  // Sixteen reads of four ports miss in bank b at consecutive edges while the L2 takes no request:
  // 15 are parked behind the head, and the queue has room for all (the protocol model's QUEUE_SHORT).
  task automatic queue_full_case(int b);
    line_q_t lines = hot_lines(b, -1, -1, 16);
    int keep_mode = l2_ready_mode;
    int keep_pct = l2_ready_pct;
    int unsigned ids [$];
    wait_idle();
    l2_ready_mode = 1;
    l2_ready_pct = 0;
    for (int i = 0; i < 16; i++)
      ids.push_back(push_read(i % 4, lines[i]));
    wait_cycles(60);
    l2_ready_mode = keep_mode;
    l2_ready_pct = keep_pct;
    foreach (ids[i])
      wait_returned(ids[i]);
    wait_idle();
    for (int i = 0; i < 16; i++)
      void'(push_read((i + 1) % 4, lines[i]));
    wait_idle();
  endtask

  // A hit of port 1 dispatched to bank b at or near each crossing of a fill's beats, which arrive
  // back to back: a beat must not cross while the one ahead of it waits in the fill register (the
  // protocol model's FILL_READY_LATE). The line is read four times afterwards.
  task automatic fill_crossing_sweep(int b);
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;
    int keep_idle = l2_fill_idle_pct;
    line_q_t hot = hot_lines(b, -1, -1, 2);
    warm(hot);
    l2_lat_min = 1;
    l2_lat_max = 1;
    l2_fill_idle_pct = 0;
    for (int gap = 4; gap <= 16; gap++) begin
      logic [25:0] a;
      do
        a = random_line(b, $urandom_range(0, 63));
      while (refc.cached(a) || a == hot[0] || a == hot[1]);
      void'(push_read(0, a));
      void'(push_read(1, hot[gap % 2], gap));
      wait_idle();
      for (int q = 0; q < 4; q++)
        void'(push_read(2 + q % 2, a));
      wait_idle();
    end
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
    l2_fill_idle_pct = keep_idle;
  endtask

  // Reads parked in bank b behind a slow fetch while a configuration packet is taken
  task automatic parked_cfg(int b, int sel, int value);
    line_q_t lines = hot_lines(b, -1, -1, 4);
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;
    wait_idle();
    l2_lat_min = 30;
    l2_lat_max = 30;
    for (int p = 1; p < 4; p++)
      void'(push_read(p, lines[p]));
    void'(push_read(1, lines[0], 2));
    push_cfg(sel, value, 6);
    void'(push_read(0, lines[1]));
    void'(push_read(0, lines[2]));
    fence();
    for (int p = 0; p < 4; p++)
      void'(push_read(p, lines[p]));
    wait_idle();
    l2_lat_min = keep_min;
    l2_lat_max = keep_max;
  endtask

  // HIT AHEAD OF A MISS IN ONE SET
  // Line a fills way 0 of an empty set and line c way 1, so lru names way 0. One port hits a and another
  // misses on m in the same set, issued 'offset' cycles apart. The miss replaces the way that lru names in its
  // S2 cycle, which includes the write of a hit that looked up at an earlier edge: c if the hit looked up
  // first, else a. Later reads show which: the kept line and m hit in 6 cycles, and the replaced line misses,
  // fetched again with the victim buffer off and swapped back without an L2 request with it on.
  task automatic lru_race(int b, int set, int offset, bit hit_first, bit victim_on, output string outcome);
    logic [25:0] a = random_line(b, set);
    logic [25:0] c;
    logic [25:0] m;
    logic [25:0] kept;
    logic [25:0] replaced;
    int hit_port;
    int miss_port;
    int unsigned hit_id;
    int unsigned miss_id;
    int unsigned id;
    int distance;
    int requests;
    bit hit_ahead;

    do
      c = random_line(b, set);
    while (c == a);
    do
      m = random_line(b, set);
    while (m == a || m == c);
    warm1(a);
    warm1(c);
    if (refc.banks[b].way_hit(a) != 0 || refc.banks[b].way_hit(c) != 1 || refc.banks[b].replace_way(6'(set)) != 0)
      fail($sformatf("bench: set %0d of bank %0d is not filled as the LRU case needs", set, b));

    // At offset 0 both reads enter their heads at one edge, taken with a gap of 2 at edge_count + 4, so the port that
    // comes first from tie in the cycle before takes the read that should look up first.
    hit_port = hit_first ? count_in(edge_count + 3) : (count_in(edge_count + 3) + 1) % 4;
    miss_port = hit_first ? (count_in(edge_count + 3) + 1) % 4 : count_in(edge_count + 3);
    miss_id = push_read(miss_port, m, 2);
    hit_id = push_read(hit_port, a, 2 + offset);
    wait_returned(hit_id);
    wait_returned(miss_id);
    wait_idle();
    if (!items.exists(hit_id) || !items.exists(miss_id)) begin
      fail("bench: the reads of the LRU case are no longer tracked");
      return;
    end
    distance = items[hit_id].first_lookup - items[miss_id].first_lookup;
    if (distance != ((offset != 0) ? offset : hit_first ? -1 : 1))
      fail($sformatf("bench: in bank %0d the hit issued at offset %0d looked up %0d edges from the miss", b, offset, distance));
    if (items[hit_id].outcome != HIT)
      fail($sformatf("bank %0d: the read of line a at offset %0d from the miss did not hit", b, offset));

    // with +bad=lru_race the rule is misread as leaving out a hit whose write falls on the miss's S2 edge
    hit_ahead = (bad_case == "lru_race") ? distance < -1 : distance < 0;
    kept = hit_ahead ? a : c;
    replaced = hit_ahead ? c : a;

    requests = l2_accepted[kept];
    id = push_read(hit_port, kept);
    wait_idle();
    if (latency_of[id] != 6 || l2_accepted[kept] != requests)
      fail($sformatf("bank %0d, offset %0d, lookups %0d edges apart: line %s should have stayed, but its read took %0d cycles and %0d L2 requests",
                     b, offset, distance, hit_ahead ? "a" : "c", latency_of[id], l2_accepted[kept] - requests));
    id = push_read(miss_port, m);
    wait_idle();
    if (latency_of[id] != 6)
      fail($sformatf("bank %0d, offset %0d: the missed line did not hit afterwards (%0d cycles)", b, offset, latency_of[id]));
    requests = l2_accepted[replaced];
    id = push_read(hit_port, replaced);
    wait_idle();
    if (victim_on ? (latency_of[id] == 6 || l2_accepted[replaced] != requests) : l2_accepted[replaced] != requests + 1)
      fail($sformatf("bank %0d, offset %0d, lookups %0d edges apart: line %s should have been replaced, but its read took %0d cycles and %0d L2 requests",
                     b, offset, distance, hit_ahead ? "c" : "a", latency_of[id], l2_accepted[replaced] - requests));
    outcome = $sformatf(" %0d (lookups %0d apart) %s out,", offset, distance, hit_ahead ? "c" : "a");
  endtask

  task automatic lru_offsets(int b);
    int sets [$];
    for (int set = 0; set < 64; set++)
      sets.push_back(set);
    sets.shuffle();
    apply_reset(2);
    for (int victim_on = 1; victim_on >= 0; victim_on--) begin
      string outcomes = "";
      if (!victim_on)
        set_cfg(0, 0);
      for (int offset = -2; offset <= 2; offset++)
        for (int order = 0; order < ((offset == 0) ? 2 : 1); order++) begin
          string outcome;
          lru_race(b, sets.pop_front(), offset, order == 0, victim_on, outcome);
          outcomes = {outcomes, outcome};
        end
      $display("LRU in bank %0d, victim buffer %0s, hit of way 0 at offsets -2 to 2 from a miss in its set:%s",
               b, victim_on ? "on" : "off", outcomes.substr(0, outcomes.len() - 2));
    end
    set_cfg(0, 1);
  endtask

  // Ports 0 and 1 meet in bank 2 with a miss, so the pair runs outside the exact checks and a
  // reset restores them for the next trial.
  task automatic test_hit_behind_miss();
    int worst = 0;

    for (int trial = 0; trial < 4; trial++) begin
      int set = $urandom_range(0, 63);
      logic [25:0] x = random_line(2, set);
      logic [25:0] y = random_line(2, set);
      logic [25:0] m;
      logic [25:0] h;
      int unsigned miss_id;
      int unsigned hit_id;
      int latency;

      do
        h = random_line(2, $urandom_range(0, 63));
      while (int'(h[7:2]) == set);
      do
        m = random_line(2, set);
      while (m == x || m == y);
      warm1(x);
      warm1(y);
      warm1(h);
      if (!refc.cached(x) || !refc.cached(y) || !refc.cached(h))
        fail("bench: lines of the hit-behind-miss case were not cached");

      miss_id = push_read(0, m);
      hit_id = push_read(1, h, 1);
      wait_returned(hit_id);
      wait_returned(miss_id);
      if (accepted_at[hit_id] != accepted_at[miss_id] + 1)
        fail("bench: the hit was not taken one cycle after the miss");
      latency = latency_of[hit_id];
      $display("hit behind miss, trial %0d: miss %0d cycles, hit %0d cycles", trial, latency_of[miss_id], latency);
      if (latency > worst)
        worst = latency;
      wait_idle();
      apply_reset(2);
    end

    // a hit at offsets -2 to 2 from a miss in its set, in every bank
    for (int b = 0; b < 4; b++)
      lru_offsets(b);

    // hits of ports 1 to 3 in every phase of the miss work of each kind, dense (the guard fires) and sparse
    for (int kind = 0; kind < 3; kind++) begin
      phase_case(kind + 1, kind, 2, 30, 50);
      phase_case(kind, kind, 3, 30, 36);
    end
    phase_case(3, 0, 2, 2, 50);
    for (int b = 0; b < 4; b++) begin
      int c;
      collision_case(b, c);
      if (c > worst)
        worst = c;
    end
    for (int i = 0; i < PHASES; i++) begin
      $display("hits of other ports during %s: %0d with c + g + s of 3 or less, worst %0d cycles; %0d more with more contention",
               PHASE_NAME[i], phase_count[i], phase_worst[i], phase_other[i]);
      if (phase_count[i] == 0)
        fail($sformatf("no hit of another port was seen during %s", PHASE_NAME[i]));
      if (phase_worst[i] > worst)
        worst = phase_worst[i];
    end
    $display("FIGURE hit_behind_miss_cycles %0d", worst);
    for (int b = 0; b < 4; b++)
      fill_hold_case(b);
    $display("FIGURE fill_hold_cycles %0d", fill_hold_worst);
  endtask

  // CONTENTION
  // Each port of the mask streams reads of its own line of bank b, a read offered in every cycle; with misses, every
  // twentieth read of port 3 is a line of bank b that is not present. Returns the worst latency of the hits.
  task automatic contention_stream(int b, int mask, line_q_t hot, line_q_t misses, string what);
    int unsigned ids [$];
    int lat [int];
    int worst = 0;
    int best = 1 << 30;
    int ports = $countones(mask);
    real rate;

    for (int i = 0; i < 200; i++)
      for (int p = 0; p < 4; p++)
        if (mask[p]) begin
          if (p == 3 && misses.size() > 0 && i % 20 == 10)
            void'(push_read(3, misses[i / 20]));
          else
            ids.push_back(push_read(p, hot[p]));
        end
    wait_cycles(40);
    measure_start();
    wait_cycles(200 * ports - 100);
    rate = measure_stop();
    wait_idle();
    foreach (ids[i])
      if (ruled_latency.exists(ids[i])) begin
        int l = ruled_latency[ids[i]];
        lat[l] = lat.exists(l) ? lat[l] + 1 : 1;
        if (l > worst)
          worst = l;
        if (l < best)
          best = l;
      end
    begin
      string spread = "";
      foreach (lat[l])
        spread = {spread, $sformatf(" %0d:%0d", l, lat[l])};
      $display("contention in bank %0d, %s: %0.3f quads a cycle, hits in %0d to %0d cycles (cycles:count%s)", b, what, rate,
               best, worst, spread);
    end

    // With no parked read the bank answers a read in every cycle, and each port takes as soon as its head read is
    // next, so in steady state every read waits for one read of each other port.
    if (misses.size() == 0) begin
      $display("FIGURE contention_%0d_ports_quads_per_cycle %0.3f", ports, rate);
      if (worst != 5 + ports)
        fail($sformatf("contention of %0d ports in bank %0d: hits in %0d to %0d cycles, expected at most and in steady state %0d",
                       ports, b, best, worst, 5 + ports));
      if (rate < 0.99)
        fail($sformatf("contention of %0d ports in bank %0d: %0.3f quads a cycle, below one a cycle", ports, b, rate));
    end
  endtask

  // Also run at the end of the workload, whose figure of the hit latency must see the contention.
  task automatic contention_phases(output int worst);
    int b = $urandom_range(0, 3);
    line_q_t hot = hot_lines(b, -1, -1, 4);
    line_q_t none;
    line_q_t misses;
    int hot_sets [int];
    int miss_sets [int];

    foreach (hot[i]) begin
      hot_sets[int'(normal_index(hot[i]))] = 1;
      hot_sets[int'(alternate_index(hot[i]))] = 1;
    end
    while (misses.size() < 10) begin
      int set = $urandom_range(0, 63);
      logic [25:0] line = random_line(b, set);
      if (!hot_sets.exists(set) && !hot_sets.exists(int'(alternate_index(line))) && !miss_sets.exists(set)) begin
        miss_sets[set] = 1;
        misses.push_back(line);
      end
    end

    // after a reset of 2 cycles, each port reads its line once
    apply_reset(2);
    for (int p = 0; p < 4; p++)
      void'(push_read(p, hot[p]));
    wait_idle();
    for (int p = 0; p < 4; p++)
      if (!refc.cached(hot[p]))
        fail($sformatf("bench: line %h of port %0d is not present in bank %0d", hot[p], p, b));
    foreach (misses[i])
      if (refc.cached(misses[i]))
        fail($sformatf("bench: line %h that should miss is present in bank %0d", misses[i], b));

    contention_stream(b, 4'b0011, hot, none, "ports 0 and 1");
    contention_stream(b, 4'b0111, hot, none, "ports 0 to 2");
    contention_stream(b, 4'b1111, hot, none, "ports 0 to 3");
    contention_stream(b, 4'b1111, hot, misses, "ports 0 to 3 with misses of port 3");
    worst = 0;
    for (int i = 0; i < PHASES; i++) begin
      $display("hits of other ports during %s: %0d under the latency rule, worst %0d cycles; %0d excused", PHASE_NAME[i],
               phase_count[i], phase_worst[i], phase_other[i]);
      if (phase_worst[i] > worst)
        worst = phase_worst[i];
    end
    if (phase_count[1] == 0)
      fail("no hit of another port was seen while port 3's fetch waited for the L2");
  endtask

  task automatic test_contention();
    int worst;
    contention_phases(worst);
    $display("FIGURE hit_behind_miss_cycles %0d", worst);
  endtask

  // TAKE RULE THROUGHPUT
  // After a 2-cycle reset, four lines of each bank are read once, so that all 16 are present.
  task automatic take_setup(output line_q_t lines [4]);
    apply_reset(2);
    for (int b = 0; b < 4; b++) begin
      lines[b] = hot_lines(b, -1, -1, 4);
      warm(lines[b]);
      foreach (lines[b][i])
        if (!refc.cached(lines[b][i]))
          fail($sformatf("bench: line %h of the take rule's inputs is not present in bank %0d", lines[b][i], b));
    end
  endtask

  // return cycles of one port's reads, from the first read's return to the last one's
  function automatic real return_rate(int unsigned ids [$]);
    int first = accepted_at[ids[0]] + latency_of[ids[0]] - 1;
    int last = accepted_at[ids[$]] + latency_of[ids[$]] - 1;
    return real'(ids.size()) / real'(last - first + 1);
  endfunction

  // Every port streams hits, each to a bank drawn at random.
  task automatic take_random();
    line_q_t lines [4];
    int early;
    real rate;
    real early_rate;

    take_setup(lines);
    for (int b = 0; b < 4; b++)
      rotate_pool[b] = lines[b];
    random_bank = 1;
    for (int p = 0; p < 4; p++)
      rotate_port[p] = 1;
    wait_cycles(40);
    measure_start();
    wait_cycles(4000);
    early = window_returns;
    wait_cycles(16000);
    rate = measure_stop();
    for (int p = 0; p < 4; p++)
      rotate_port[p] = 0;
    wait_idle();
    random_bank = 0;

    // Over 4,000 cycles the rate of an input-queued switch still moves by about 0.02 from draw to draw, which is as
    // much as its margin over 2.6, so only the 20,000-cycle window is held to the bound.
    early_rate = real'(early) / 4000.0;
    $display("FIGURE take_random_quads_per_cycle %0.3f", rate);
    $display("FIGURE take_random_first_4000_cycles_quads_per_cycle %0.3f", early_rate);
    $display("random banks: ports 0 to 3 returned %0d, %0d, %0d and %0d quads in 20000 cycles, %0d quads in the first 4000",
             window_port_returns[0], window_port_returns[1], window_port_returns[2], window_port_returns[3], early);
    if (rate < 2.6)
      fail($sformatf("four ports streaming hits to random banks returned %0.3f quads a cycle over 20000 cycles, below 2.6",
                     rate));
  endtask

  // Port 1 misses in bank m and the L2 takes no request, so its read stays parked while port 0 streams hits to bank a.
  task automatic beside_parked();
    line_q_t lines [4];
    int a = $urandom_range(0, 3);
    int m = (a + $urandom_range(1, 3)) % 4;
    logic [25:0] miss;
    int unsigned miss_id;
    int unsigned ids [$];
    int keep_mode = l2_ready_mode;
    int keep_pct = l2_ready_pct;
    real rate;

    take_setup(lines);
    do
      miss = random_line(m, $urandom_range(0, 63));
    while (refc.cached(miss) || l2_accepted.exists(miss));
    l2_ready_mode = 1;
    l2_ready_pct = 0;
    miss_id = push_read(1, miss);
    wait_cycles(20);
    for (int i = 0; i < 300; i++)
      ids.push_back(push_read(0, lines[a][0]));
    wait_returned(ids[$]);
    if (latency_of.exists(miss_id) || l2_accepted.exists(miss))
      fail("bench: the miss of port 1 was served before port 0's stream ended");
    rate = return_rate(ids);
    l2_ready_mode = keep_mode;
    l2_ready_pct = keep_pct;
    wait_returned(miss_id);
    wait_idle();
    $display("FIGURE beside_parked_port0_quads_per_cycle %0.3f", rate);
    $display("port 0 streamed 300 hits to bank %0d beside a parked miss in bank %0d at %0.3f quads a cycle", a, m, rate);
    if (rate < 1.0)
      fail($sformatf("beside a parked miss: port 0 returned %0.3f quads a cycle from bank %0d, below 1 (miss in bank %0d)",
                     rate, a, m));
  endtask

  // Port 0 streams hits to bank a while ports 1 and 2 stream hits to bank c, each to its own line.
  task automatic beside_contention();
    line_q_t lines [4];
    int a = $urandom_range(0, 3);
    int c = (a + $urandom_range(1, 3)) % 4;
    int unsigned ids [3][$];
    real rate;

    take_setup(lines);
    for (int i = 0; i < 300; i++) begin
      ids[0].push_back(push_read(0, lines[a][0]));
      ids[1].push_back(push_read(1, lines[c][1]));
      ids[2].push_back(push_read(2, lines[c][2]));
    end
    for (int p = 0; p < 3; p++)
      wait_returned(ids[p][$]);
    wait_idle();
    rate = return_rate(ids[0]);
    $display("FIGURE beside_contention_port0_quads_per_cycle %0.3f", rate);
    $display("port 0 streamed 300 hits to bank %0d beside contention in bank %0d at %0.3f quads a cycle, ports 1 and 2 at %0.3f and %0.3f",
             a, c, rate, return_rate(ids[1]), return_rate(ids[2]));
    if (rate < 1.0)
      fail($sformatf("beside contention: port 0 returned %0.3f quads a cycle from bank %0d, below 1 (ports 1 and 2 in bank %0d)",
                     rate, a, c));
  endtask

  // Port v parks a miss in bank m, the L2 taking no request, and its next read is a hit to bank a, where the other
  // three ports stream hits. That read is late and every other head goes before it. After it has been passed over
  // in 8 cycles in a row bank a is starved, the ports stop taking reads of it, and at most four reads go ahead of it.
  // A late read is dispatched within 13 cycles of turning late, and within 16 of reaching its head, as up to three
  // older reads can pass it before it turns late.
  localparam int LATE_WAIT_MOST = 16;
  localparam int LATE_AFTER_MOST = 13;

  int late_wait_less = 0;           // +late_wait_less=N lowers LATE_WAIT_MOST by N, the bound's bad case

  initial
    void'($value$plusargs("late_wait_less=%d", late_wait_less));

  function automatic int late_wait_bound();
    return LATE_WAIT_MOST - late_wait_less;
  endfunction

  // first cycle from h to x in which the read at the head of port q from h is late, -1 for none
  function automatic int late_edge(int q, int h, int x);
    for (int y = h; y <= x; y++)
      if (late_at(q, h, y))
        return y;
    return -1;
  endfunction

  task automatic late_valve();
    line_q_t lines [4];
    int a = $urandom_range(0, 3);
    int m = (a + $urandom_range(1, 3)) % 4;
    int v = $urandom_range(0, 3);
    logic [25:0] miss;
    int unsigned miss_id;
    int unsigned late_id;
    int unsigned ids [4][$];
    int keep_mode = l2_ready_mode;
    int keep_pct = l2_ready_pct;
    int valve_from = valve_cycles;
    int late_wait;
    int late_after = -1;
    int low_run = 0;
    int low_most = 0;

    take_setup(lines);
    do
      miss = random_line(m, $urandom_range(0, 63));
    while (refc.cached(miss) || l2_accepted.exists(miss));
    l2_ready_mode = 1;
    l2_ready_pct = 0;
    miss_id = push_read(v, miss);
    wait_cycles(20);

    // the streams settle before the late read arrives
    for (int i = 0; i < 200; i++)
      for (int p = 0; p < 4; p++)
        if (p != v)
          ids[p].push_back(push_read(p, lines[a][p]));
    wait_cycles(30);
    late_id = push_read(v, lines[a][v]);
    for (int k = 0; k < 600 && !(items.exists(late_id) && items[late_id].dispatched >= 0); k++)
      wait_cycles(1);
    if (latency_of.exists(miss_id) || l2_accepted.exists(miss))
      fail("bench: the miss of the valve's port was served before its late read left the head");
    if (!items.exists(late_id) || items[late_id].dispatched < 0 || items[late_id].head < 0) begin
      fail($sformatf("late read %0d of port %0d to bank %0d was not dispatched within 600 cycles while three ports streamed there",
                     late_id, v, a));
      late_wait = 600;
    end else begin
      late_wait = items[late_id].dispatched - items[late_id].head;
      late_after = late_edge(v, items[late_id].head, items[late_id].dispatched - 1);
      if (late_after >= 0)
        late_after = items[late_id].dispatched - late_after;

      // every streaming port's ready low together, cycle by cycle, from the late read's head to its dispatch
      for (int y = items[late_id].head; y <= items[late_id].dispatched; y++) begin
        bit low = 1;
        for (int p = 0; p < 4; p++)
          if (p != v && ready_seen[p][ring(y)])
            low = 0;
        low_run = low ? low_run + 1 : 0;
        if (low_run > low_most)
          low_most = low_run;
      end
    end
    l2_ready_mode = keep_mode;
    l2_ready_pct = keep_pct;
    wait_returned(miss_id);
    wait_returned(late_id);
    for (int p = 0; p < 4; p++)
      if (p != v)
        wait_returned(ids[p][$]);
    wait_idle();

    $display("FIGURE late_read_wait_cycles %0d", late_wait);
    $display("late read of port %0d to bank %0d beside a parked miss in bank %0d: dispatched %0d cycles after reaching its head and %0d after turning late, the other ports' ready low together for at most %0d cycles in a row, a bank starved in %0d cycles",
             v, a, m, late_wait, late_after, low_most, valve_cycles - valve_from);
    if (late_wait > late_wait_bound())
      fail($sformatf("late read %0d of port %0d waited %0d cycles at its head in bank %0d before dispatch; the valve allows %0d",
                     late_id, v, late_wait, a, late_wait_bound()));
    if (late_after > LATE_AFTER_MOST)
      fail($sformatf("late read %0d of port %0d was dispatched %0d cycles after turning late in bank %0d; the valve allows %0d after it turns late",
                     late_id, v, late_after, a, LATE_AFTER_MOST));
    if (late_after < 0 && late_wait < 600)
      fail($sformatf("bench: late read %0d of port %0d was not late at its head", late_id, v));
    if (late_wait < 9)
      fail($sformatf("bench: late read %0d of port %0d was dispatched %0d cycles after reaching its head, before the valve could act",
                     late_id, v, late_wait));
    if (low_most < 2)
      fail($sformatf("the valve: ports other than %0d never held ready low together for 2 cycles while late read %0d waited",
                     v, late_id));
    if (valve_cycles == valve_from)
      fail("the valve: the ready model never saw a late read passed over in 8 cycles in a row");
  endtask

  // Port v parks a miss in bank m and fills its 8 reorder slots with hits behind it, so its next read, a hit to bank
  // a, waits at its head as a late read that is not offered. The other ports stream hits to bank a, and port v's next
  // read, a hit to bank b, stands at its pins. Once the miss has returned the late read is offered, and at each edge
  // the one read ahead of it leaves while another enters and goes before it, so it waits for the valve. Its port
  // must take nothing while it stays, and the read of bank b, taken with no older miss of its port outstanding, must
  // return within 9 cycles.
  task automatic late_head();
    line_q_t lines [4];
    int banks [$] = '{0, 1, 2, 3};
    int ports [$];
    int v = $urandom_range(0, 3);
    int m, a, b, d;
    logic [25:0] miss;
    int unsigned miss_id;
    int unsigned late_id;
    int unsigned follow_id;
    int unsigned ids [$];
    int keep_mode = l2_ready_mode;
    int keep_pct = l2_ready_pct;
    int late_from = -1;
    int late_out = -1;
    int follow_taken = -1;
    bit was_late;
    int high_cycle = -1;
    int miss_back;
    int passed = 0;
    int lat;
    int worst = 0;
    int ruled = 0;

    banks.shuffle();
    m = banks[0];
    a = banks[1];
    b = banks[2];
    d = banks[3];
    for (int p = 0; p < 4; p++)
      if (p != v)
        ports.push_back(p);
    ports.shuffle();

    take_setup(lines);
    do
      miss = random_line(m, $urandom_range(0, 63));
    while (refc.cached(miss) || l2_accepted.exists(miss));
    l2_ready_mode = 1;
    l2_ready_pct = 0;
    miss_id = push_read(v, miss);
    for (int i = 0; i < 7; i++)
      void'(push_read(v, (i % 2 == 0) ? lines[b][v] : lines[d][v]));
    late_id = push_read(v, lines[a][v]);
    follow_id = push_read(v, lines[b][(v + 1) % 4]);

    // Each other port offers a read of bank a every third cycle, one port after another, so one read enters a head
    // of bank a at every edge and leaves at the next. The streams go on until the late read has left.
    for (int k = 0; k < 3000 && late_out < 0; k++) begin
      if (k == 40)
        l2_ready_pct = 100;
      for (int i = 0; i < 3; i++)
        if (k == i)
          ids.push_back(push_read(ports[i], lines[a][ports[i]]));
        else if (k > i && port_queue[ports[i]].size() == 0)
          ids.push_back(push_read(ports[i], lines[a][ports[i]], 2));
      wait_cycles(1);
      if (items.exists(late_id) && items[late_id].head >= 0)
        late_from = items[late_id].head;
      if (items.exists(late_id) && items[late_id].dispatched >= 0)
        late_out = items[late_id].dispatched;
      if (items.exists(follow_id) && follow_taken < 0)
        follow_taken = items[follow_id].accepted;
    end
    l2_ready_mode = keep_mode;
    l2_ready_pct = keep_pct;
    if (late_out < 0 || late_from < 0) begin
      fail($sformatf("late head: read %0d of port %0d to bank %0d was not dispatched within 3000 cycles", late_id, v, a));
      return;
    end

    // a take in cycle y lands behind the late read unless that read leaves at edge y+1
    was_late = late_at(v, late_from, late_out - 1);
    for (int y = late_from; y <= late_out - 2; y++)
      if (ready_seen[v][ring(y)] && high_cycle < 0)
        high_cycle = y;

    wait_returned(miss_id);
    wait_returned(follow_id);
    foreach (ids[i])
      wait_returned(ids[i]);
    wait_idle();
    if (follow_taken < 0)
      follow_taken = accepted_at[follow_id];
    lat = latency_of[follow_id];
    miss_back = accepted_at[miss_id] + latency_of[miss_id] - 1;
    for (int y = miss_back; y < late_out; y++)
      if (dispatch_ring[a][ring(y)] >= 0 && dispatch_ring[a][ring(y)] != v)
        passed++;
    ids.push_back(follow_id);
    foreach (ids[i])
      if (ruled_latency.exists(ids[i])) begin
        ruled++;
        if (ruled_latency[ids[i]] > worst)
          worst = ruled_latency[ids[i]];
      end
    $display("late head: port %0d, miss in bank %0d returned in cycle %0d, late read of bank %0d at its head from cycle %0d, dispatched at edge %0d, passed over by %0d reads after the return; read of bank %0d taken in cycle %0d, returned after %0d cycles; %0d hits under the latency rule, worst %0d cycles",
             v, m, miss_back, a, late_from, late_out, passed, b, follow_taken - 1, lat, ruled, worst);
    $display("FIGURE late_head_wait_after_return_cycles %0d", late_out - miss_back);
    $display("FIGURE late_head_next_read_cycles %0d", lat);

    // the situation: a late read that stays after its port's miss has returned, passed by reads entering its bank
    if (!was_late || miss_back < late_from || miss_back >= late_out - 4 || passed < 3)
      fail($sformatf("bench: late head: read %0d of port %0d was %0slate at its head from cycle %0d to edge %0d, its port's miss returned in cycle %0d, and %0d reads of bank %0d passed it after that",
                     late_id, v, was_late ? "" : "not ", late_from, late_out, miss_back, passed, a));
    if (miss_back > follow_taken - 1)
      fail($sformatf("bench: late head: read %0d of port %0d was taken in cycle %0d, before its port's miss returned in cycle %0d",
                     follow_id, v, follow_taken - 1, miss_back));
    if (!ruled_latency.exists(follow_id))
      fail($sformatf("bench: late head: read %0d of port %0d is not under the latency rule", follow_id, v));

    if (high_cycle >= 0)
      fail($sformatf("late head: req%0d_ready was 1 in cycle %0d while late read %0d stayed at its head in bank %0d until edge %0d",
                     v, high_cycle, late_id, a, late_out));
    if (follow_taken < late_out)
      fail($sformatf("late head: port %0d took read %0d in cycle %0d behind late read %0d, which left its head at edge %0d",
                     v, follow_id, follow_taken - 1, late_id, late_out));
    if (lat > 9)
      fail($sformatf("late head: read %0d of port %0d to bank %0d took %0d cycles, taken in cycle %0d behind late read %0d dispatched at edge %0d; the latency rule allows 9",
                     follow_id, v, b, lat, follow_taken - 1, late_id, late_out));
  endtask

  // OWN BANK BESIDE A STARVED BANK
  // Port 0 streams hits to line A of bank 0 while ports 1 to 3 read lines of bank 2. Port 3 parks a miss in bank 3
  // first, so its reads of bank 2 are late and starve that bank over and over while the miss waits for the L2. The
  // streams start in cycle 0.
  logic [25:0] valve_lines [4];     // A, C1, C2, C3
  int          valve_start;

  task automatic valve_setup(logic [25:0] lines [$]);
    apply_reset(2);
    warm(lines);
    foreach (lines[i])
      if (!refc.cached(lines[i]))
        fail($sformatf("bench: line %h of the valve's inputs is not present", lines[i]));
    l2_ready_mode = 0;
    l2_lat_min = 60;
    l2_lat_max = 60;
    l2_fill_idle_pct = 0;
  endtask

  function automatic logic [25:0] new_miss(int b, bit used [logic [25:0]]);
    logic [25:0] line;
    do
      line = random_line(b, $urandom_range(0, 63));
    while (refc.cached(line) || l2_accepted.exists(line) || outstanding_lines.exists(line) || used.exists(line));
    return line;
  endfunction

  // ports 1 and 2 read C1 and C2 until port 0 has taken its last read
  task automatic valve_streams(int unsigned ids [$], int count, int unsigned miss_id, output int miss_back,
                               output int starts);
    int from = starved_starts[2];
    miss_back = -1;
    starts = 0;
    for (int i = 0; i < count; i++) begin
      void'(push_read(1, valve_lines[1]));
      void'(push_read(2, valve_lines[2]));
    end
    while (!accepted_at.exists(ids[$])) begin
      wait_cycles(1);
      if (miss_back < 0 && latency_of.exists(miss_id)) begin
        miss_back = edge_count - valve_start;
        starts = starved_starts[2] - from;
      end
    end
    for (int p = 1; p < 4; p++)
      port_queue[p].delete();
    wait_returned(ids[$]);
  endtask

  task automatic own_bank_valve();
    line_q_t c = hot_lines(2, -1, -1, 4);
    logic [25:0] lines [$];
    bit used [logic [25:0]];
    int unsigned ids [$];
    int unsigned miss_id;
    int unsigned first_miss;
    int miss_back;
    int starts;
    int starved_from;
    int takes_from;
    int misses = 0;
    int keep [5] = '{l2_ready_mode, l2_ready_pct, l2_lat_min, l2_lat_max, l2_fill_idle_pct};
    real rate;
    real rate_misses;
    line_q_t a = hot_lines(0, -1, -1, 1);

    valve_lines[0] = a[0];
    for (int i = 1; i < 4; i++)
      valve_lines[i] = c[i];
    lines = '{valve_lines[0], valve_lines[1], valve_lines[2], valve_lines[3]};
    valve_setup(lines);

    // ONE MISS
    // Port 3 offers M in cycle 20, nothing in cycle 21 and reads of C3 from cycle 22.
    starved_from = starved_cycles[2];
    takes_from = valve_takes;
    valve_start = edge_count + 1;
    for (int i = 0; i < 300; i++)
      ids.push_back(push_read(0, valve_lines[0]));
    miss_id = push_read(3, new_miss(3, used), 20);
    void'(push_read(3, valve_lines[3], 1));
    for (int i = 0; i < 300; i++)
      void'(push_read(3, valve_lines[3]));
    valve_streams(ids, 300, miss_id, miss_back, starts);
    rate = return_rate(ids);
    wait_idle();
    $display("FIGURE own_bank_valve_port0_quads_per_cycle %0.3f", rate);
    $display("own bank beside a starved bank: port 0 took 300 reads of bank 0 in cycles 0 to %0d (from cycle %0d of the run) and returned %0.3f quads a cycle; port 3's miss in bank 3 taken at edge %0d, returned in cycle %0d; bank 2 starved in %0d cycles, %0d times before the miss returned; %0d takes beside a starved bank",
             accepted_at[ids[$]] - 1 - valve_start, valve_start, rate, accepted_at[miss_id] - valve_start, miss_back,
             starved_cycles[2] - starved_from, starts, valve_takes - takes_from);
    if (accepted_at[miss_id] != valve_start + 21)
      fail($sformatf("bench: own bank: port 3's miss was taken at edge %0d, not 21", accepted_at[miss_id] - valve_start));
    if (starts < 3)
      fail($sformatf("bench: own bank: bank 2 was starved %0d times while port 3's miss was parked, expected 3 at least",
                     starts));
    if (valve_takes == takes_from)
      fail("bench: own bank: no port took beside a starved bank");
    if (rate < 1.0)
      fail($sformatf("own bank beside a starved bank: port 0 returned %0.3f quads a cycle from bank 0, below 1 (port 3 late in bank 2)",
                     rate));

    // A MISS IN EIGHT
    // Port 3 offers a read in every cycle. The first and one in eight of the rest at random are new missing lines of
    // bank 3, the others reads of C3.
    starved_from = starved_cycles[2];
    takes_from = valve_takes;
    ids.delete();
    valve_start = edge_count + 1;
    for (int i = 0; i < 600; i++)
      ids.push_back(push_read(0, valve_lines[0]));
    for (int i = 0; i < 600; i++)
      if ($urandom_range(0, 7) == 0 || i == 0) begin
        logic [25:0] line = new_miss(3, used);
        used[line] = 1;
        miss_id = push_read(3, line);
        if (i == 0)
          first_miss = miss_id;
        misses++;
      end else begin
        void'(push_read(3, valve_lines[3]));
      end
    valve_streams(ids, 600, first_miss, miss_back, starts);
    rate_misses = return_rate(ids);
    wait_idle();
    $display("FIGURE own_bank_valve_misses_port0_quads_per_cycle %0.3f", rate_misses);
    $display("own bank beside misses: port 0 took 600 reads of bank 0 in cycles 0 to %0d and returned %0.3f quads a cycle; port 3 offered %0d misses of bank 3 among 600 reads; bank 2 starved in %0d cycles; %0d takes beside a starved bank",
             accepted_at[ids[$]] - 1 - valve_start, rate_misses, misses, starved_cycles[2] - starved_from,
             valve_takes - takes_from);
    if (starved_cycles[2] == starved_from)
      fail("bench: own bank beside misses: bank 2 was never starved");
    if (rate_misses < 1.0)
      fail($sformatf("own bank beside misses: port 0 returned %0.3f quads a cycle from bank 0, below 1 (port 3 missing in bank 3)",
                     rate_misses));
    l2_ready_mode = keep[0];
    l2_ready_pct = keep[1];
    l2_lat_min = keep[2];
    l2_lat_max = keep[3];
    l2_fill_idle_pct = keep[4];
  endtask

  // LATE READ BOUND
  // Ports 1 to 3 stream hits to C1 to C3 of bank 2 from cycle 0. Port 0 offers a miss of bank 3 in cycle 'start',
  // nothing for 'gap' cycles, then a hit H to C0. H reaches its head before its port's miss is parked, so up to three
  // older reads pass it before it turns late.
  task automatic late_bound_case(logic [25:0] lines [$], int start, int gap, output int wait_head,
                                 output int wait_late, output int starved);
    int unsigned h_id;
    int unsigned miss_id;
    int unsigned ids [$];
    int starved_from = starved_cycles[2];
    int head = -1;
    int out = -1;
    int late = -1;
    bit used [logic [25:0]];

    valve_setup(lines);
    valve_start = edge_count + 1;
    for (int p = 1; p < 4; p++)
      for (int i = 0; i < 100; i++)
        ids.push_back(push_read(p, lines[p]));
    miss_id = push_read(0, new_miss(3, used), start);
    h_id = push_read(0, lines[0], gap);
    for (int k = 0; k < 300 && out < 0; k++) begin
      wait_cycles(1);
      if (items.exists(h_id) && items[h_id].dispatched >= 0) begin
        head = items[h_id].head;
        out = items[h_id].dispatched;
        late = late_edge(0, head, out - 1);
      end
    end
    for (int p = 1; p < 4; p++)
      port_queue[p].delete();
    wait_returned(h_id);
    wait_returned(miss_id);
    wait_idle();
    starved = starved_cycles[2] - starved_from;
    wait_head = (out < 0) ? 300 : out - head;
    wait_late = (late < 0) ? -1 : out - late;
    $display("late bound: start %0d, gap %0d: H taken at edge %0d, at its head from %0d, %0s, dispatched at edge %0d, %0d cycles after reaching its head and %0s; bank 2 starved in %0d cycles",
             start, gap, accepted_at[h_id] - valve_start, head - valve_start,
             (late < 0) ? "never late" : $sformatf("late from %0d", late - valve_start), out - valve_start, wait_head,
             (late < 0) ? "none late" : $sformatf("%0d after turning late", wait_late), starved);
    if (accepted_at[miss_id] != valve_start + start + 1 || accepted_at[h_id] != valve_start + start + gap + 2)
      fail($sformatf("bench: late bound: port 0's reads were taken at edges %0d and %0d, not %0d and %0d",
                     accepted_at[miss_id] - valve_start, accepted_at[h_id] - valve_start, start + 1, start + gap + 2));
    if (out < 0)
      fail($sformatf("late bound: read %0d of port 0 to bank 2 was not dispatched within 300 cycles (start %0d, gap %0d)",
                     h_id, start, gap));
    if (wait_head > late_wait_bound())
      fail($sformatf("late bound: read %0d of port 0 waited %0d cycles at its head in bank 2 before dispatch (start %0d, gap %0d); the valve allows %0d",
                     h_id, wait_head, start, gap, late_wait_bound()));
    if (wait_late > LATE_AFTER_MOST)
      fail($sformatf("late bound: read %0d of port 0 was dispatched %0d cycles after turning late (start %0d, gap %0d); the valve allows %0d",
                     h_id, wait_late, start, gap, LATE_AFTER_MOST));
  endtask

  task automatic late_bound();
    line_q_t lines = hot_lines(2, -1, -1, 4);
    int keep [5] = '{l2_ready_mode, l2_ready_pct, l2_lat_min, l2_lat_max, l2_fill_idle_pct};
    int worst = 0;
    int worst_late = 0;
    int valve_cases = 0;
    int cases = 0;

    for (int start = 20; start < 32; start++)
      for (int gap = 1; gap <= 3; gap++) begin
        int wait_head;
        int wait_late;
        int starved;
        late_bound_case(lines, start, gap, wait_head, wait_late, starved);
        cases++;
        if (wait_head > worst)
          worst = wait_head;
        if (wait_late > worst_late)
          worst_late = wait_late;
        if (starved > 0)
          valve_cases++;
      end
    l2_ready_mode = keep[0];
    l2_ready_pct = keep[1];
    l2_lat_min = keep[2];
    l2_lat_max = keep[3];
    l2_fill_idle_pct = keep[4];
    $display("FIGURE late_bound_wait_cycles %0d", worst);
    $display("FIGURE late_bound_wait_after_late_cycles %0d", worst_late);
    $display("late bound: %0d cases, bank 2 starved in %0d of them, H dispatched at most %0d cycles after reaching its head and %0d after turning late",
             cases, valve_cases, worst, worst_late);
    if (valve_cases == 0)
      fail("bench: late bound: bank 2 was never starved");
  endtask

  `include "tl1_tb_fill_hold.svh"

  // MAIN
  // The design's assertions are guarded by its own registered resets, which hold
  // random values in the first cycles of a run from a random start state, so they
  // are switched on only once the first reset has reached every register.
  initial begin
    $assertoff;
    wait (reset_count > 0);
    @(posedge clk);
    $asserton;
  end

  initial begin
    init_state();
    refc = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 200000;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 5;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("bad=%s", bad_case))
      bad_case = "";
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (bad_case != "")
      $display("bad case %s", bad_case);

    // the bench follows the banks through the SRAM models, six in each bank
    #1;
    for (int b = 0; b < 4; b++)
      if (tl1_sim_pkg::sram_models[b] != 6)
        fail($sformatf("bank %0d has %0d SRAM models with the access hook, expected 6", b, tl1_sim_pkg::sram_models[b]));
    if (tl1_sim_pkg::sram_lost != 0)
      fail($sformatf("%0d SRAM models outside any bank", tl1_sim_pkg::sram_lost));

    if (test_name == "passthru")
      pt_check_from = 3;
    if (test_name != "reset") begin
      reset_left = 3;
      while (!checks_on || in_reset)
        @(posedge clk);
    end

    case (test_name)
      "workload": test_workload();
      "stream":   test_stream();
      "random":   test_random();
      "victim":   test_victim();
      "config":   test_config();
      "parity":   test_parity();
      "alarm":    test_alarm();
      "alarm_chatter": test_alarm_hold("chatter");
      "alarm_raise": test_alarm_hold("raise");
      "alarm_reset": test_alarm_hold("reset");
      "alarm_packets": test_alarm_hold("packets");
      "reset":    test_reset();
      "passthru": test_passthru();
      "hit_behind_miss": test_hit_behind_miss();
      "contention": test_contention();
      "take_random": take_random();
      "beside_parked": beside_parked();
      "beside_contention": beside_contention();
      "late_valve": late_valve();
      "late_head": late_head();
      "own_bank_valve": own_bank_valve();
      "late_bound": late_bound();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    if (credits != 8)
      fail($sformatf("L2 holds %0d credits at the end", credits));
    $display("FIGURE cycles %0d", edge_count);
    if (returns_total > 0 && lookups_seen == 0)
      fail("the SRAM models reported no lookup");
    $display("FIGURE hit_latency_max_cycles %0d", covered_latency_max);
    $display("take rule: reqP_ready checked in %0d cycles (%0d held by the alarm stall, %0d with a bank at risk, %0d with a starved bank, %0d with a packet entering the head of port 0), not judged in %0d (%0d of them held by the alarm stall); banks with a parked read %0d times, at risk %0d times; ready up on a due read %0d times (%0d of them a read held at its head); %0d grants where age overrode the tie order, %0d where the late class overrode age; %0d late reads judged, waiting through at most %0d grants of other ports",
             ready_checked, stall_checked, risk_cycles, valve_cycles, packet_cycles, ready_skipped, stall_skipped,
             parked_banks, risk_banks, due_takes, held_due, age_grants, late_grants, late_waits, late_others_max);
    $display("valve: banks 0 to 3 starved in %0d, %0d, %0d and %0d cycles; ports held by term 2 alone %0d times, taking beside a starved bank %0d times",
             starved_cycles[0], starved_cycles[1], starved_cycles[2], starved_cycles[3], valve_stops, valve_takes);
    if (ready_mismatches > 3)
      fail($sformatf("reqP_ready differed from the take rule %0d times in all", ready_mismatches));
    if (returns_total > 0 && ready_checked == 0)
      fail("reqP_ready was never checked against the take rule");
    if (slow_hits > 5)
      fail($sformatf("%0d hits in all took more than 9 cycles with no exception of the latency rule", slow_hits));
    begin
      string excused = "";
      foreach (excused_count[reason])
        excused = {excused, $sformatf(", %0d behind %s", excused_count[reason], reason)};
      $display("latency rule: %0d hits, worst %0d cycles%s", covered_count, covered_latency_max, excused);
    end
    $display("%0d returns, %0d hits under the latency rule (worst %0d cycles), %0d waits judged, guard cycles %0d %0d %0d %0d, %0d L2 requests, %0d fill beats (at most %0d in the block), %0d pass-through words, %0d resets, %0d collision reads timed exactly (collision_timed), %0d of them granted behind a later read of another port (collision_passed)",
             returns_total, covered_count, covered_latency_max, judged_count, guard_count[0], guard_count[1], guard_count[2], guard_count[3],
             l2_requests, l2_beats, fill_held_max, pt_words, reset_count, collision_timed, collision_passed);
    $display("return registers held through %0d cycles with valid low, %0d resets loaded a dropped read", ret_quiet_cycles, ret_cut_loads);
    errors += int'(tl1_sim_pkg::monitor_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
