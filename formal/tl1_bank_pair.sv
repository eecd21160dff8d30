// The original bank and one mutant side by side, on the same legal inputs and the same SRAM contents.
module tl1_bank_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   scan_in,
  input  logic         req_valid,
  input  logic [25:0]  req_addr,
  input  logic [1:0]   req_quad,
  input  logic [1:0]   req_port,
  input  logic [2:0]   req_slot,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic         cfg_victim_en,
  input  logic [3:0]   cfg_threshold,
  input  logic         cfg_invalidate,
  input  logic [127:0] data_rdata0,                 // data SRAM outputs, any value in every cycle
  input  logic [127:0] data_rdata1,
  input  logic [127:0] victim_rdata                 // victim SRAM outputs, any value in every cycle
);

  // BANKS
  logic [3:0]   scan_out [2];
  logic         req_ready [2];
  logic         resp_valid [2];
  logic [127:0] resp_data [2];
  logic [1:0]   resp_port [2];
  logic [2:0]   resp_slot [2];
  logic         miss_valid [2];
  logic [25:0]  miss_addr [2];
  logic         fill_ready [2];
  logic         idle [2];

  tl1_bank u_orig (
    .clk, .rst_n, .scan_en (1'b0), .scan_in,
    .req_valid, .req_addr, .req_quad, .req_port, .req_slot,
    .req_ready (req_ready[0]), .resp_valid (resp_valid[0]), .resp_data (resp_data[0]),
    .resp_port (resp_port[0]), .resp_slot (resp_slot[0]), .miss_valid (miss_valid[0]), .miss_addr (miss_addr[0]),
    .fill_valid, .fill_data, .fill_ready (fill_ready[0]),
    .cfg_victim_en, .cfg_threshold, .cfg_invalidate,
    .idle (idle[0]), .scan_out (scan_out[0])
  );

  tl1_bank_mut u_mut (
    .clk, .rst_n, .scan_en (1'b0), .scan_in,
    .req_valid, .req_addr, .req_quad, .req_port, .req_slot,
    .req_ready (req_ready[1]), .resp_valid (resp_valid[1]), .resp_data (resp_data[1]),
    .resp_port (resp_port[1]), .resp_slot (resp_slot[1]), .miss_valid (miss_valid[1]), .miss_addr (miss_addr[1]),
    .fill_valid, .fill_data, .fill_ready (fill_ready[1]),
    .cfg_victim_en, .cfg_threshold, .cfg_invalidate,
    .idle (idle[1]), .scan_out (scan_out[1])
  );

  // START
  // Both copies power up in one common, unknown state with the bank's reset register low, and rst_n is low in the
  // first two cycles.
  logic [1:0] age = 2'd0;
  logic       first;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  assign first = age == 2'd0;

  // TAG SRAMS
  // One memory per way, written and read through the original's pins only. A read shows the row after the edge, a
  // write leaves the output as it was, and with ce low the output holds (Sintra-TL1 specification, Addressing and
  // memories).
  logic [27:0] tag_rdata [2];

  for (genvar w = 0; w < 2; w++) begin : g_tag
    logic        ce;
    logic        we;
    logic [5:0]  addr;
    logic [27:0] wdata;
    logic [27:0] rows [64];
    logic [27:0] rdata;

    assign ce = u_orig.u_tags.g_way[w].u_tag.u_ram.ce_in;
    assign we = u_orig.u_tags.g_way[w].u_tag.u_ram.we_in;
    assign addr = u_orig.u_tags.g_way[w].u_tag.u_ram.addr_in;
    assign wdata = u_orig.u_tags.g_way[w].u_tag.u_ram.wd_in;

    always_ff @(posedge clk) begin
      if (ce) begin
        if (we) begin
          rows[addr] <= wdata;
        end else begin
          rdata <= rows[addr];
        end
      end
    end

    assign tag_rdata[w] = rdata;
    assign u_orig.u_tags.g_way[w].u_tag.u_ram.rd_out = rdata;
    assign u_mut.u_tags.g_way[w].u_tag.u_ram.rd_out = rdata;

    always_comb begin
      assert (u_mut.u_tags.g_way[w].u_tag.u_ram.ce_in == ce);
      if (ce) begin
        assert (u_mut.u_tags.g_way[w].u_tag.u_ram.we_in == we);
        assert (u_mut.u_tags.g_way[w].u_tag.u_ram.addr_in == addr);
      end
      if (ce && we) begin
        assert (u_mut.u_tags.g_way[w].u_tag.u_ram.wd_in == wdata);
      end
    end
  end

  // DATA AND VICTIM SRAMS
  // Their contents never decide a control path, so each output is a free value shared by both copies.
  assign u_orig.u_data.g_way[0].u_data.u_ram.rd_out = data_rdata0;
  assign u_mut.u_data.g_way[0].u_data.u_ram.rd_out = data_rdata0;
  assign u_orig.u_data.g_way[1].u_data.u_ram.rd_out = data_rdata1;
  assign u_mut.u_data.g_way[1].u_data.u_ram.rd_out = data_rdata1;
  assign u_orig.u_victim.u_ram_low.u_ram.rd_out = victim_rdata[63:0];
  assign u_mut.u_victim.u_ram_low.u_ram.rd_out = victim_rdata[63:0];
  assign u_orig.u_victim.u_ram_high.u_ram.rd_out = victim_rdata[127:64];
  assign u_mut.u_victim.u_ram_high.u_ram.rd_out = victim_rdata[127:64];

  `define SAME_PINS(ram) \
    assert (u_mut.ram.ce_in == u_orig.ram.ce_in); \
    if (u_orig.ram.ce_in) begin \
      assert (u_mut.ram.we_in == u_orig.ram.we_in); \
      assert (u_mut.ram.addr_in == u_orig.ram.addr_in); \
    end \
    if (u_orig.ram.ce_in && u_orig.ram.we_in) begin \
      assert (u_mut.ram.wd_in == u_orig.ram.wd_in); \
    end

  always_comb begin
    `SAME_PINS(u_data.g_way[0].u_data.u_ram)
    `SAME_PINS(u_data.g_way[1].u_data.u_ram)
    `SAME_PINS(u_victim.u_ram_low.u_ram)
    `SAME_PINS(u_victim.u_ram_high.u_ram)
  end

  // ENVIRONMENT
  // The spine's count of the bank's reads and the L2's beats still due to it. Both are cleared at the bank's reset
  // edges, since every spine region enters and leaves reset at the same edge as the bank (Sintra-TL1 specification,
  // Reset).
  logic [4:0] outstanding;                          // reads dispatched and not yet answered
  logic [2:0] beats_due;                            // fill beats of the bank's line not yet taken
  logic       victim_en_last;
  logic       rst_n_last;
  logic       rst_n_before;

  always_ff @(posedge clk) begin
    if (first || !u_orig.reset_n) begin
      outstanding <= '0;
      beats_due   <= '0;
    end else begin
      outstanding <= outstanding + 5'(req_valid) - 5'(resp_valid[0]);
      if (miss_valid[0]) begin
        beats_due <= 3'd4;
      end else if (fill_valid && fill_ready[0]) begin
        beats_due <= beats_due - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    victim_en_last <= cfg_victim_en;
    rst_n_last     <= rst_n;
    rst_n_before   <= rst_n_last;
  end

  always_comb begin
    // Sintra-TL1 interface specification, Reset: rst_n is low for at least two cycles.
    if (age < 2'd2) begin
      assume (!rst_n);
    end else if (!rst_n_last && rst_n_before) begin
      assume (!rst_n);
    end

    // Sintra-TL1 specification, Units, Spine: a read is dispatched only while the bank's req_ready is 1. Admission
    // and the queue depth: each port holds at most R = 4 reads in the bank, so the bank holds at most 16. Only that
    // total is assumed here, which also allows the reads of one port beyond four.
    if (req_valid) begin
      assume (req_ready[0]);
      assume (outstanding < 5'd16);
    end

    // Sintra-TL1 interface specification, L2 requests and Fills and credits: exactly four beats answer each line
    // request, and a beat for a bank with no outstanding request is not allowed.
    if (fill_valid) begin
      assume (beats_due != 3'd0);
    end

    // Sintra-TL1 specification, Configuration in the bank: victim enable changes and invalidate pulses only while
    // the block is drained, parked reads included, and no read is dispatched in that cycle.
    if (!first && (cfg_victim_en != victim_en_last || cfg_invalidate)) begin
      assume (outstanding == 5'd0 && beats_due == 3'd0 && !req_valid);
    end

    if (first) begin
      assume (!u_orig.reset_n);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (scan_out[1] == scan_out[0]);
    assert (req_ready[1] == req_ready[0]);
    assert (resp_valid[1] == resp_valid[0]);
    assert (resp_data[1] == resp_data[0]);
    assert (resp_port[1] == resp_port[0]);
    assert (resp_slot[1] == resp_slot[0]);
    assert (miss_valid[1] == miss_valid[0]);
    assert (miss_addr[1] == miss_addr[0]);
    assert (fill_ready[1] == fill_ready[0]);
    assert (idle[1] == idle[0]);
  end

  // ORIGINAL
  // Invariants of the original bank that the relations below rest on. They also prove the RTL's own checks of the
  // sequencer. The mutant's merged registers are the original's, so the invariants that name only those hold for
  // both copies.
  logic [5:0] line_set_index;                       // the normal index of the miss work's line
  logic [5:0] s2_set_index;
  logic       s1_new;
  logic       s2_new;
  logic       s1_head;
  logic       s2_head;
  logic [4:0] reads_held;

  assign line_set_index = u_orig.u_miss.line_q[7:2];
  assign s2_set_index = u_orig.s2_request[14:9];
  assign s1_new = u_orig.s1_valid && !u_orig.s1_replay;
  assign s2_new = u_orig.s2_valid && !u_orig.s2_replay;
  assign s1_head = u_orig.s1_valid && u_orig.s1_replay;
  assign s2_head = u_orig.s2_valid && u_orig.s2_replay;
  assign reads_held = u_orig.u_miss.count_q + 5'(s1_new) + 5'(s2_new) + 5'(u_orig.u_data.resp_valid);

  // The set of a line under the mode bits, and its tag word (Sintra-TL1 specification, Addressing and memories)
  function automatic logic [5:0] set_of(logic [25:0] line, logic [63:0] mode);
    return line[7:2] ^ (line[13:8] & {6{mode[line[7:2]]}});
  endfunction

  function automatic logic [27:0] word_of(logic [25:0] line);
    return {^line[25:13], ^line[12:0], line};
  endfunction

  logic [25:0] head_line;
  logic [5:0]  head_set;
  logic [1:0]  line_valid_now;                      // the valid bits of the S2 read's set as they are now

  assign head_line = u_orig.u_miss.head_request[32:7];
  assign head_set = set_of(head_line, u_orig.u_conflict.mode);
  assign line_valid_now = {u_orig.u_tags.valid1_q[u_orig.s2_index], u_orig.u_tags.valid0_q[u_orig.s2_index]};

  always_comb begin
    if (!first) begin
      // every dispatched read is in S1, S2, the queue or the output register until it is answered
      assert (outstanding <= 5'd16);
      assert (reads_held == outstanding);
      assert (u_orig.u_miss.count_q <= 5'd16);
      assert (u_orig.u_miss.tail_q == u_orig.u_miss.head_q + u_orig.u_miss.count_q[3:0]);

      // the queue head waits, is in S1 or S2 as a replay, or has its miss work, one at a time
      assert (!u_orig.s1_replay || u_orig.s1_valid);
      assert (!u_orig.s2_replay || u_orig.s2_valid);
      assert (!s1_head || u_orig.s1_request == u_orig.u_miss.head_request);
      assert (!s2_head || u_orig.s2_request == u_orig.u_miss.head_request);
      if (u_orig.u_miss.count_q == 5'd0) begin
        assert (!u_orig.u_miss.work_q && !u_orig.u_miss.head_wait_q && !s1_head && !s2_head);
      end else begin
        assert (4'(u_orig.u_miss.work_q) + 4'(u_orig.u_miss.head_wait_q) + 4'(s1_head) + 4'(s2_head) == 4'd1);
      end

      // miss work, for the head's line in the head's set
      assert (!u_orig.u_miss.start_q || u_orig.u_miss.work_q);
      assert (!u_orig.u_miss.start_q || !u_orig.u_miss.ops_q);
      assert (!u_orig.u_miss.ops_q || u_orig.u_miss.work_q);
      if (u_orig.u_miss.work_q) begin
        assert (head_line == u_orig.u_miss.line_q);
        assert (u_orig.u_miss.index_q == head_set);
      end

      // S2 holds the set and tag words that its lookup read, and a replay's valid bits are still current
      if (u_orig.s2_valid) begin
        assert (u_orig.s2_index == (u_orig.s2_request[14:9] ^ (u_orig.s2_request[20:15] & {6{u_orig.s2_mode}})));
        assert (tag_rdata[0] == g_tag[0].rows[u_orig.s2_index]);
        assert (tag_rdata[1] == g_tag[1].rows[u_orig.s2_index]);
        if (u_orig.s2_mode != u_orig.u_conflict.mode[s2_set_index]) begin
          assert (u_orig.u_miss.count_q != 5'd0 && !u_orig.s2_replay);
        end
      end
      if (s2_head) begin
        assert (u_orig.u_tags.line_valid == line_valid_now);
      end

      // invalidate pulses only while the bank is drained
      assert (!u_orig.invalidate_q || outstanding == 5'd0);

      // the sequencer: a set move ends after its miss edge, a swap or fetch runs its operations
      if (u_orig.u_miss.work_q) begin
        assert (u_orig.u_miss.start_q || u_orig.u_miss.ops_q);
        assert (!u_orig.u_miss.move_q || u_orig.u_miss.victim_hit_q);
      end
      if (u_orig.u_miss.ops_q) begin
        assert (u_orig.u_miss.swap_q == u_orig.u_miss.victim_hit_q);
      end
      if (u_orig.u_miss.start_q || (u_orig.u_miss.ops_q && (u_orig.u_miss.swap_q || !u_orig.u_miss.step_q[2]))) begin
        assert (u_orig.u_miss.crossed_q == 3'd0 && !u_orig.u_miss.fill_full_q && !u_orig.u_miss.fill_ready);
      end
      if (u_orig.u_miss.ops_q && !u_orig.u_miss.swap_q) begin
        if (u_orig.u_miss.step_q[2]) begin
          assert (u_orig.u_miss.crossed_q == 3'(u_orig.u_miss.step_q[1:0]) + 3'(u_orig.u_miss.fill_full_q));
        end else begin
          assert (u_orig.u_miss.keep_q);
        end
      end
      if (u_orig.u_miss.fill_ready) begin
        assert (u_orig.u_miss.ops_q && !u_orig.u_miss.swap_q && u_orig.u_miss.step_q[2]);
        assert (u_orig.u_miss.crossed_q != 3'd4);
        assert (!u_orig.u_miss.fill_full_q || !u_orig.s1_valid);
      end

      // the guard drops req_ready when W reaches 8, and W passes 9 only with miss work waiting
      assert (!u_orig.u_miss.req_ready || u_orig.u_miss.wait_q != 4'd8);
      assert (u_orig.u_miss.wait_q <= 4'd9);
      if (u_orig.u_miss.wait_q == 4'd9) begin
        assert (!s1_new && !u_orig.u_miss.head_wait_q && u_orig.u_miss.work_q);
      end

      // a line request only while no beat is due, and the beats of a fetch counted on both sides
      assert (!u_orig.u_miss.miss_valid || u_orig.u_miss.start_q);
      if (u_orig.u_miss.work_q && !u_orig.u_miss.victim_hit_q) begin
        if (u_orig.u_miss.miss_valid) begin
          assert (beats_due == 3'd0 && u_orig.u_miss.crossed_q == 3'd0);
        end else begin
          assert (beats_due + u_orig.u_miss.crossed_q == 3'd4);
        end
      end else begin
        assert (!u_orig.u_miss.miss_valid && beats_due == 3'd0);
        assert (u_orig.u_miss.crossed_q == 3'd0 && !u_orig.u_miss.fill_full_q && !u_orig.u_miss.fill_ready);
      end

      // mode bits are only ever set, and a registered mode bit was read from them
      assert (!(u_orig.s2_valid && u_orig.s2_mode) || u_orig.u_conflict.mode[s2_set_index]);
      assert (!(u_orig.u_miss.work_q && u_orig.u_miss.mode_q) || u_orig.u_conflict.mode[line_set_index]);
    end
  end

`ifdef MUTANT_MODE_CAPTURE
  // MODE CAPTURE
  // The copies' counters may differ only in moved sets, where no lookup reads them.
  always_comb begin
    if (!first) begin
      for (int g = 0; g < 64; g++) begin
        if (!u_orig.u_conflict.mode[g]) begin
          assert (u_mut.u_conflict.count_q[g] == u_orig.u_conflict.count_q[g]);
        end
      end
      if (u_orig.s2_valid && !u_orig.s2_mode) begin
        assert (u_mut.u_conflict.count_q[s2_set_index] == u_orig.u_conflict.count_q[s2_set_index]);
      end
      if (u_orig.u_miss.work_q) begin
        assert (!u_mut.u_miss.mode_q);
        if (!u_orig.u_conflict.mode[line_set_index]) begin
          assert (u_mut.u_miss.set_count_q == u_orig.u_miss.set_count_q);
        end
      end
    end
  end
`endif

`ifdef MUTANT_LRU_WRITE
  // LRU WRITE
  // The mutant misses the LRU write at L, so from L the set of the miss work may differ until the head's replay hits
  // the new line and writes the same bit in both copies. No miss work runs in that time.
  logic       lru_apart;
  logic [1:0] head_present;                         // [way] holds the head's line, valid

  assign lru_apart = u_mut.u_tags.lru_q != u_orig.u_tags.lru_q;

  for (genvar w = 0; w < 2; w++) begin : g_present
    logic [63:0] valid;

    assign valid = w == 0 ? u_orig.u_tags.valid0_q : u_orig.u_tags.valid1_q;
    assign head_present[w] = valid[head_set] && g_tag[w].rows[head_set] == word_of(head_line);
  end

  always_comb begin
    if (!first) begin
      for (int s = 0; s < 64; s++) begin
        if (u_mut.u_tags.lru_q[s] != u_orig.u_tags.lru_q[s]) begin
          assert (6'(s) == head_set);
        end
      end
      if (lru_apart) begin
        assert (!u_orig.u_miss.work_q && u_orig.u_miss.count_q != 5'd0 && head_present != 2'b00);
      end
      if (u_orig.u_miss.work_q) begin
        assert (u_mut.u_miss.way_q == u_orig.u_miss.way_q);
        assert (u_mut.u_miss.evict_line_q == u_orig.u_miss.evict_line_q);
      end
    end
  end
`endif

endmodule
