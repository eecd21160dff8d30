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
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;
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

  typedef struct {
    int unsigned id;
    logic [25:0] addr;
    logic [1:0]  quad;
    logic [5:0]  tag;
    int          accepted;
    int unsigned epoch_min;
    int unsigned order;
    bit          exact;
    bit          hit;
    bit          clean;
    int          want_latency;
  } read_t;

  typedef struct {
    logic [25:0] addr;
    logic [1:0]  id;
    int unsigned epoch;
    int          due;
    int          beats;
  } fill_t;

  // RUN STATE
  string       test_name;
  int          seed;
  int          max_cycles;
  int          edge_count;
  int          errors;
  bit          verbose;
  tl1_ref_cache refc;

  // north ports
  packet_t     port_queue [4][$];
  packet_t     current [4];
  bit          presenting [4];
  bit          waiting [4];
  int          gap_left [4];
  read_t       outstanding [4][$];
  int unsigned next_id;
  int          latency_of [int unsigned];
  int          accepted_at [int unsigned];
  int          accepted_count [4];
  bit          dropped [int unsigned];
  bit          rotate_port [4];
  line_q_t     rotate_pool [4];
  bit          junk_on;

  // exactness and contention
  bit          exact_mode;
  bit          bank_exact [4];
  int          bank_port_out [4][4];
  int          bank_nonhit [4];
  int          contention_edge;     // last miss or bank conflict seen anywhere
  int          disturb_edge;        // last reset, alarm or sensor change
  int          rr_next [4];
  bit          rr_known [4];
  int          outstanding_lines [logic [25:0]];

  // configuration shadows
  int unsigned shadow_trim;
  int unsigned shadow_level;
  int unsigned inval_accepted;
  int unsigned inval_known;
  int          cfg_unconfirmed;
  int unsigned port0_order;
  int unsigned cfg_last_order;
  int          cfg_confirm_edge;
  int          cfg_seen [8];

  // returns and figures
  int          window_from;
  int          window_to;
  int          window_returns;
  int          window_port_returns [4];
  int          clean_latency_max;
  int          clean_count;
  int          returns_total;
  int          last_progress;
  int          idle_streak;
  int          alarm_edge;
  int          alarm_until;
  int          alarm_last_issue;
  bit          alarm_arm;
  int          alarm_base [4];
  int          accepted_prev [4];

  // L2 model
  fill_t       l2_fills [$];
  logic [1:0]  l2_in_block [$];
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
    if (errors >= 5) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("[%0d] %s", edge_count, message);
  endfunction

  // INITIAL STATE
  function automatic void init_state();
    edge_count = 0;
    errors = 0;
    next_id = 1;
    junk_on = 0;
    exact_mode = 1;
    disturb_edge = 0;
    contention_edge = 0;
    shadow_trim = 32;
    shadow_level = 63;
    inval_accepted = 0;
    inval_known = 0;
    cfg_unconfirmed = 0;
    port0_order = 0;
    cfg_last_order = 0;
    cfg_confirm_edge = 0;
    window_from = -1;
    window_to = -1;
    window_returns = 0;
    clean_latency_max = 0;
    clean_count = 0;
    returns_total = 0;
    last_progress = 0;
    idle_streak = 0;
    alarm_edge = -1;
    alarm_until = -1;
    alarm_last_issue = -1;
    alarm_arm = 0;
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
    for (int p = 0; p < 4; p++) begin
      presenting[p] = 0;
      waiting[p] = 0;
      gap_left[p] = 0;
      accepted_count[p] = 0;
      accepted_prev[p] = 0;
      alarm_base[p] = 0;
      rotate_port[p] = 0;
      window_port_returns[p] = 0;
      bank_exact[p] = 1;
      bank_nonhit[p] = 0;
      rr_next[p] = 0;
      rr_known[p] = 1;
      for (int q = 0; q < 4; q++)
        bank_port_out[p][q] = 0;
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

  function automatic bit alarm_expected(logic [5:0] droop);
    int reading = int'(droop) + int'(shadow_trim) - 32;
    if (reading < 0)
      reading = 0;
    if (reading > 63)
      reading = 63;
    return reading > int'(shadow_level);
  endfunction

  // RESET TRACKING
  // rst_n is registered at the pin and once more per region, so the state
  // of the device only reflects the reset from the second edge on.
  function automatic void flush_after_reset();
    for (int p = 0; p < 4; p++) begin
      outstanding[p].delete();
      bank_exact[p] = 1;
      bank_nonhit[p] = 0;
      rr_next[p] = 0;
      rr_known[p] = 1;
      for (int q = 0; q < 4; q++)
        bank_port_out[p][q] = 0;
    end
    outstanding_lines.delete();
    refc.reset();
    shadow_trim = 32;
    shadow_level = 63;
    inval_known = inval_accepted;
    cfg_unconfirmed = 0;
    cfg_confirm_edge = edge_count;
    disturb_edge = edge_count;
    l2_fills.delete();
    l2_in_block.delete();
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

  // RETURN CHECK
  function automatic void check_return(int p, read_t r);
    int  lat = edge_count - r.accepted + 1;
    bit  data_ok = 0;
    int  b = int'(r.addr[1:0]);

    for (int unsigned e = r.epoch_min; e <= inval_accepted; e++)
      if (ret_data[p] == line_data(r.addr, r.quad, e))
        data_ok = 1;
    if (ret_tag[p] != r.tag)
      fail($sformatf("port %0d read %0d: tag %h, expected %h", p, r.id, ret_tag[p], r.tag));
    if (!data_ok)
      fail($sformatf("port %0d read %0d line %h quad %0d: data %h, expected %h (epoch %0d..%0d)",
                     p, r.id, r.addr, r.quad, ret_data[p], line_data(r.addr, r.quad, inval_accepted),
                     r.epoch_min, inval_accepted));
    if (r.want_latency != 0 && lat != r.want_latency)
      fail($sformatf("port %0d read %0d to bank %0d: latency %0d, expected %0d", p, r.id, b, lat, r.want_latency));
    if (r.clean) begin
      if (lat > 9)
        fail($sformatf("port %0d read %0d to bank %0d: uncontended hit took %0d cycles", p, r.id, b, lat));
      if (lat > clean_latency_max)
        clean_latency_max = lat;
      clean_count++;
    end
    latency_of[r.id] = lat;

    // bookkeeping
    outstanding_lines[r.addr]--;
    bank_port_out[b][p]--;
    if (!(r.exact && r.hit)) begin
      bank_nonhit[b]--;
      contention_edge = edge_count;
    end
    if (p == 0) begin
      if (cfg_unconfirmed > 0 && r.order > cfg_last_order) begin
        cfg_unconfirmed = 0;
        cfg_confirm_edge = edge_count;
      end
      if (r.epoch_min > inval_known)
        inval_known = r.epoch_min;
    end
    returns_total++;
    last_progress = edge_count;
    if (edge_count >= window_from && edge_count < window_to) begin
      window_returns++;
      window_port_returns[p]++;
    end
    if (alarm_edge >= 0 && edge_count - 4 >= alarm_edge && edge_count - 4 <= alarm_until)
      if (edge_count - 4 > alarm_last_issue)
        alarm_last_issue = edge_count - 4;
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

  // NORTH ACCEPTANCE
  function automatic void accept_cfg(packet_t pkt);
    int sel = int'(pkt.addr[10:8]);
    logic [5:0] value = pkt.addr[5:0];
    case (sel)
      0: refc.set_victim_en(value[0]);
      1: refc.set_threshold(int'(value[3:0]));
      2: shadow_trim = int'(value);
      3: shadow_level = int'(value);
      4: begin
        inval_accepted++;
        refc.invalidate();
      end
      default: ;
    endcase
    cfg_seen[sel]++;
    cfg_unconfirmed++;
    port0_order++;
    cfg_last_order = port0_order;
    note($sformatf("configuration %0d <= %0d", sel, value));
  endfunction

  function automatic read_t accept_read(int p, packet_t pkt, int at, int group, int position, bit group_exact);
    read_t r;
    int    b = int'(pkt.addr[1:0]);
    int    others = 0;
    int    nonhit_total;
    step_t step;

    r.id = pkt.id;
    r.addr = pkt.addr;
    r.quad = pkt.quad;
    r.tag = pkt.tag;
    r.accepted = at;
    r.want_latency = 0;
    if (p == 0) begin
      port0_order++;
      r.order = port0_order;
      r.epoch_min = inval_accepted;
    end else begin
      r.order = 0;
      r.epoch_min = inval_known;
    end
    for (int q = 0; q < 4; q++)
      if (q != p)
        others += bank_port_out[b][q];

    if (exact_mode) begin
      if (!bank_exact[b])
        fail($sformatf("bench: exact read of line %h on bank %0d after loose traffic", pkt.addr, b));
      step = refc.access(pkt.addr);
      r.exact = 1;
      r.hit = (step == HIT);
      if (others > 0 && (!r.hit || bank_nonhit[b] > 0))
        fail($sformatf("bench: ports share bank %0d with misses in an exact phase", b));
    end else begin
      bank_exact[b] = 0;
      rr_known[b] = 0;
      r.exact = 0;
      r.hit = 0;
    end

    // Uncontended: a predicted hit with no miss, bank conflict, reset, alarm or
    // configuration change anywhere in the block for the last 16 cycles. This
    // is a safe subset of the interface's definition, not all of it.
    nonhit_total = 0;
    for (int q = 0; q < 4; q++)
      nonhit_total += bank_nonhit[q];
    if (!(r.exact && r.hit) || group > 1)
      contention_edge = at;
    r.clean = r.exact && r.hit && group == 1 && !in_reset && checks_on && nonhit_total == 0
              && (at - contention_edge > 16) && (at - disturb_edge > 16)
              && cfg_unconfirmed == 0 && at > cfg_confirm_edge + 1;

    // arbitration order of a conflict on an idle bank
    if (group > 1) begin
      if (group_exact)
        r.want_latency = 6 + position;
    end else if (others == 0) begin
      rr_next[b] = (p + 1) % 4;
    end else begin
      rr_known[b] = 0;
    end

    bank_port_out[b][p]++;
    if (!(r.exact && r.hit))
      bank_nonhit[b]++;
    if (outstanding_lines.exists(pkt.addr))
      outstanding_lines[pkt.addr]++;
    else
      outstanding_lines[pkt.addr] = 1;
    accepted_at[pkt.id] = at;
    return r;
  endfunction

  function automatic packet_t rotation_packet(int p);
    packet_t pkt;
    int b = (p + edge_count) % 4;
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
      int last;
      for (int i = 0; i < batch.size(); i++)
        if (!current[batch[i]].cfg && int'(current[batch[i]].addr[1:0]) == b)
          members.push_back(batch[i]);
      if (members.size() == 0)
        continue;

      // a conflict on an idle bank with a known arbiter state has exact latencies
      group_exact = exact_mode && members.size() > 1 && rr_known[b]
                    && (at - disturb_edge > 12) && cfg_unconfirmed == 0;
      foreach (members[i]) begin
        if (!refc.cached(current[members[i]].addr) || outstanding[members[i]].size() > 0)
          group_exact = 0;
        for (int q = 0; q < 4; q++)
          if (bank_port_out[b][q] > 0)
            group_exact = 0;
      end
      if (members.size() > 1) begin
        contention_edge = at;
        if (!group_exact)
          rr_known[b] = 0;
      end

      last = members[0];
      foreach (members[i]) begin
        int p = members[i];
        int rank = 0;
        foreach (members[j])
          if ((members[j] - rr_next[b] + 4) % 4 < (p - rr_next[b] + 4) % 4)
            rank++;
        if ((p - rr_next[b] + 4) % 4 > (last - rr_next[b] + 4) % 4)
          last = p;
        outstanding[p].push_back(accept_read(p, current[p], at, members.size(), rank, group_exact));
      end
      if (members.size() > 1 && group_exact)
        rr_next[b] = (last + 1) % 4;
    end
    for (int i = 0; i < batch.size(); i++)
      if (current[batch[i]].cfg)
        accept_cfg(current[batch[i]]);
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
    foreach (l2_in_block[i])
      if (l2_in_block[i] == id)
        fail($sformatf("L2 id %0d requested again (line %h) before its fill beats were taken", id, addr));
    if (bank_exact[b]) begin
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
    fill.epoch = inval_accepted;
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

  function automatic void drive_l2();
    bit ready;
    int ready_lines [$];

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
        l2_in_block.push_back(l2_fills[i].id);
        l2_fills[i].beats++;
        credits--;
        l2_beats++;
        last_progress = edge_count;
        if (l2_fills[i].beats == 4)
          l2_fills.delete(i);
      end
    end

    // credit seen at this edge is spent from the next one on
    if (credit_seen) begin
      if (l2_in_block.size() == 0)
        fail("l2_fill_credit with no fill beat in the block");
      else
        void'(l2_in_block.pop_front());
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
    if (in_reset || !checks_on || l2_req_valid || l2_fills.size() > 0 || l2_in_block.size() > 0 || credits != 8)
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
    if (junk_on) begin
      drive_junk();
    end else begin
      observe_returns();
      observe_l2();
      observe_quiet();
      observe_pt();
      if (droop_next != tl1_sim_pkg::sensor_droop || alarm_expected(droop_next))
        disturb_edge = edge_count;
      for (int p = 0; p < 4; p++)
        accepted_prev[p] = accepted_count[p];
      drive_ports();
      drive_l2();
      drive_pt();
    end
    drive_misc();

    if (block_idle()) begin
      idle_streak++;
      if (idle_streak >= 20) begin
        cfg_unconfirmed = 0;
        inval_known = inval_accepted;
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
      if (bank_exact[b] && refc.banks[b].fetches.size() > 0) begin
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
    exact_mode = 1;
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
    exact_mode = 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < reads; i++)
        void'(push_read(p, pick(pools[$urandom_range(0, 3)]), random_gap(gap_pct, 4)));
    wait_idle();
    exact_mode = 1;
  endtask

  task automatic warm(line_q_t lines);
    exact_mode = 1;
    foreach (lines[i])
      void'(push_read(int'(lines[i][1:0]), lines[i]));
    wait_idle();
  endtask

  task automatic warm1(logic [25:0] line, int port = -1);
    exact_mode = 1;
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
    $display("FIGURE hit_latency_max_cycles %0d", clean_latency_max);
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
    if (rate < 3.8)
      fail($sformatf("rotating hit stream returned %0.3f quads per cycle, below 3.8", rate));
    if (clean_count < 8000)
      fail($sformatf("only %0d hits counted as uncontended", clean_count));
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
  endtask

  // RANDOM TRAFFIC
  task automatic dr2_phase(int port, int miss_bank);
    line_q_t warm_lines;
    logic [25:0] miss_line;
    int keep_min = l2_lat_min;
    int keep_max = l2_lat_max;
    int keep_mode = l2_ready_mode;
    int start;

    exact_mode = 1;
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

    // the miss holds its slot, so at most seven hits behind it issue and two wait
    l2_lat_min = 80;
    l2_lat_max = 80;
    l2_ready_mode = 0;
    start = accepted_count[port];
    void'(push_read(port, miss_line));
    for (int i = 0; i < 24; i++)
      void'(push_read(port, pick(warm_lines)));
    wait_l2_request(miss_line);
    wait_cycles(40);
    if (accepted_count[port] - start != 10)
      fail($sformatf("port %0d took %0d requests while a miss held its oldest slot, expected 10",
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
  // evicts returns in cycle 19, also right after a swap into an empty way, a swap in cycle 17 and a
  // set move followed by its swap in cycle 20.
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
    if (evict_ref != 19)
      fail($sformatf("bank %0d: fetch with eviction took %0d cycles, expected 19", bank, evict_ref));

    // p moves its set, then swaps into an empty way of the alternate set
    id = push_read(bank, p);
    wait_idle();
    move_latency = latency_of[id];
    if (move_latency != 20)
      fail($sformatf("bank %0d: read served by a set move and a swap took %0d cycles, expected 20", bank, move_latency));

    // fetch that evicts u, right after that swap
    id = push_read(bank, w);
    wait_idle();
    if (latency_of[id] != evict_ref)
      fail($sformatf("bank %0d: fetch with eviction after a swap took %0d cycles, %0d after a fetch", bank, latency_of[id], evict_ref));

    // plain swap of u
    set_cfg(1, 15);
    id = push_read(bank, u);
    wait_idle();
    if (latency_of[id] != 17)
      fail($sformatf("bank %0d: read served by a swap took %0d cycles, expected 17", bank, latency_of[id]));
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
      exact_mode = 1;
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
    exact_mode = 1;
    void'(push_read(1, y));
    push_cfg(4, 0, gap);
    fence();
    warm1(x, 2);
    warm1(y, 3);
    if (l2_accepted[x] != previous + 1)
      fail($sformatf("line %h not fetched again after an invalidate behind a read (gap %0d)", x, gap));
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
    exact_mode = 1;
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
      exact_mode = 0;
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

    // invalidate behind a read that misses in the bank's input register
    for (int b = 0; b < 4; b++)
      for (int gap = 0; gap < 4; gap++)
        inval_behind_read(b, gap);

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
  endtask

  // ALARM
  task automatic alarm_episode(int clear_kind, int droop, int trim, int level, output int stall);
    int resumed;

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
    // north ready stays up until the two skid entries are full
    for (int p = 1; p < 4; p++)
      if (accepted_count[p] - alarm_base[p] != stall + 1)
        fail($sformatf("port %0d accepted %0d requests from the alarm edge on, expected %0d",
                       p, accepted_count[p] - alarm_base[p], stall + 1));

    resumed = returns_total;
    case (clear_kind)
      0: push_cfg(3, 63);
      1: push_cfg(2, 0);
      default: droop_next = 6'd0;
    endcase
    wait_cycles(40);
    if (returns_total - resumed < 60)
      fail($sformatf("stream did not resume after the alarm was cleared (%0d returns)", returns_total - resumed));
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 0;
    alarm_edge = -1;
    wait_idle();
    droop_next = 6'd0;
    fence();
    set_cfg(3, level);
    set_cfg(2, trim);
  endtask

  task automatic test_alarm();
    line_q_t lines;
    int stall;
    int worst = 0;
    int hits_before;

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
    if (clean_count < 400)
      fail($sformatf("alarm raised with the reset values of trim and level (%0d uncontended hits)", clean_count));

    // trim 40 and level 20: droop 13 reads 21
    set_cfg(2, 40);
    set_cfg(3, 20);
    for (int kind = 0; kind < 3; kind++) begin
      alarm_episode(kind, 13, 40, 20, stall);
      if (stall > worst)
        worst = stall;
    end

    // trim 48 and level 30: droop 14 reads exactly the level, droop 15 reads one above it
    set_cfg(2, 48);
    set_cfg(3, 30);
    hits_before = clean_count;
    droop_next = 6'd14;
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 1;
    wait_cycles(120);
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 0;
    wait_idle();
    droop_next = 6'd0;
    if (clean_count - hits_before < 200)
      fail($sformatf("alarm raised at trim 48, level 30 and droop 14 (%0d uncontended hits)", clean_count - hits_before));
    alarm_episode(1, 15, 48, 30, stall);
    if (stall > worst)
      worst = stall;
    $display("FIGURE alarm_stall_cycles %0d", worst);

    // a reset clears an alarm that no packet can reach
    set_cfg(3, 0);
    droop_next = 6'd40;
    wait_cycles(10);
    apply_reset(2);
    warm(lines);
    stall = clean_count;
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 1;
    wait_cycles(100);
    for (int p = 1; p < 4; p++)
      rotate_port[p] = 0;
    wait_idle();
    droop_next = 6'd0;
    if (clean_count - stall < 250)
      fail("stream after the reset did not run at full rate");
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

  task automatic reset_defaults(int bank);
    int set = $urandom_range(0, 63);
    line_q_t hot;
    for (int i = 0; i < 3; i++)
      hot.push_back(random_line(bank, set));
    // victim buffer on: the third line evicts the first into it
    // threshold 8: the ninth victim hit on the set moves it
    for (int i = 0; i < 30; i++)
      void'(push_read(bank, hot[i % 3]));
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
    exact_mode = 1;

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
    exact_mode = 1;
    for (int b = 0; b < 4; b++)
      reset_defaults(b);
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
      exact_mode = 0;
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
      exact_mode = 1;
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
      exact_mode = 1;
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

      exact_mode = 0;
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
    $display("FIGURE hit_behind_miss_cycles %0d", worst);
  endtask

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
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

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
      "reset":    test_reset();
      "passthru": test_passthru();
      "hit_behind_miss": test_hit_behind_miss();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    if (credits != 8)
      fail($sformatf("L2 holds %0d credits at the end", credits));
    $display("FIGURE cycles %0d", edge_count);
    $display("%0d returns, %0d uncontended hits (worst %0d cycles), %0d L2 requests, %0d fill beats, %0d pass-through words, %0d resets",
             returns_total, clean_count, clean_latency_max, l2_requests, l2_beats, pt_words, reset_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
