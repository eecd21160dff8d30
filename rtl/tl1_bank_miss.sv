// Bank miss sequencer with replay queue, set move, swap, eviction and fill.
module tl1_bank_miss #(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  req_valid,
  input  logic [32:0]           req_request,      // {addr, quad, port, slot}
  output logic                  req_ready,
  input  logic                  fill_valid,
  output logic                  fill_ready,
  output logic                  fill_take,
  output logic                  miss_valid,
  output logic [25:0]           miss_addr,
  output logic                  idle,
  input  logic                  victim_enable,

  input  logic                  s1_valid,
  input  logic [32:0]           s1_request,
  input  logic                  s2_valid,
  input  logic [32:0]           s2_request,
  input  logic [5:0]            s2_index,
  input  logic                  s2_mode,
  input  logic [1:0]            hit,
  input  logic                  replace_way,
  input  logic                  replace_clean,
  input  logic [25:0]           evict_addr,
  input  logic                  victim_hit,
  input  logic [ENTRY_BITS-1:0] victim_entry,
  input  logic [ENTRY_BITS-1:0] victim_pointer,
  input  logic [3:0]            set_count,
  input  logic                  set_due,
  output logic                  next_valid,
  output logic [32:0]           next_request,
  output logic                  flush,

  output logic [5:0]            miss_index,
  output logic                  miss_way,
  output logic [1:0]            data_ce,
  output logic [1:0]            data_we,
  output logic [1:0]            data_beat,
  output logic                  data_from_victim,
  output logic [1:0]            tag_write,
  output logic                  victim_ce,
  output logic                  victim_we,
  output logic [1:0]            victim_beat,
  output logic [ENTRY_BITS-1:0] victim_select,
  output logic                  victim_tag_write,
  output logic                  victim_tag_valid,
  output logic                  victim_advance,
  output logic [25:0]           victim_tag,
  output logic [1:0]            line_clear,
  output logic [1:0]            line_set,
  output logic                  set_move,
  output logic                  set_bump,
  output logic [3:0]            bump_count
);

  // MISS DETECTION
  logic miss;

  assign miss = s2_valid & ~hit[0] & ~hit[1];
  assign flush = miss;

  // PHASES
  logic       phase_start;                          // decision cycle after the miss
  logic       phase_swap;
  logic       phase_evict;
  logic       phase_fill;
  logic       last_command;                         // final write executes at the next edge
  logic       busy;
  logic       done;
  logic       evict_end;
  logic [2:0] step;

  assign busy = phase_start | phase_swap | phase_evict | phase_fill;
  assign evict_end = phase_evict & (step == 3'd4);

  // REPLAY QUEUE
  logic [1:0]  queue_count;
  logic [32:0] queue0;
  logic [32:0] queue1;
  logic [32:0] queue2;
  logic        pop;
  logic        drained;

  assign pop = (queue_count != 2'd0) & (~busy | done);
  assign drained = (queue_count == 2'd0) | ((queue_count == 2'd1) & pop);

  assign next_valid = pop | req_valid;
  assign next_request = pop ? queue0 : req_request;

  // A miss always finds the queue drained, so the entries load on every S2 request while drained
  // and only the count waits for the late hit result.
  always_ff @(posedge clk) begin
    if (s2_valid & drained) begin
      queue0 <= s2_request;
      queue1 <= s1_valid ? s1_request : next_request;
      queue2 <= next_request;
    end else if (pop) begin
      queue0 <= queue1;
      queue1 <= queue2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else if (miss) begin
      queue_count <= 2'd1 + 2'(s1_valid) + 2'(next_valid);
    end else if (pop) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  assign miss_addr = queue0[32:7];

  // MISS CAPTURE
  // Loaded from every S2 request, which keeps the hit result off the enable. Nothing enters S2
  // while busy, so the values of the missing request stay.
  logic                  way_q;
  logic                  keep_q;                    // evicted line goes to the victim buffer
  logic                  victim_hit_q;
  logic                  move_q;
  logic                  mode_q;
  logic [3:0]            set_count_q;
  logic [5:0]            index_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic [25:0]           evict_line;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      way_q        <= replace_way;
      keep_q       <= replace_clean & victim_enable;
      victim_hit_q <= victim_hit;
      move_q       <= victim_hit & ~s2_mode & set_due;
      mode_q       <= s2_mode;
      set_count_q  <= set_count;
      index_q      <= s2_index;
      entry_q      <= victim_hit ? victim_entry : victim_pointer;
      evict_line   <= evict_addr;
    end
  end

  logic [1:0] way_mask;
  logic       fetch;

  assign way_mask = way_q ? 2'b10 : 2'b01;
  assign fetch = ~victim_hit_q;
  assign done = last_command | (phase_start & move_q);

  // FILL HANDSHAKE
  logic [1:0] beats_taken;

  assign fill_take = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_ready  <= 1'b0;
      beats_taken <= 2'd0;
    end else begin
      if ((phase_start & fetch & ~keep_q) | evict_end) begin
        fill_ready <= 1'b1;
      end else if (fill_take & (beats_taken == 2'd3)) begin
        fill_ready <= 1'b0;
      end
      if (fill_take) begin
        beats_taken <= beats_taken + 2'd1;
      end
    end
  end

  // PHASE REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_start <= 1'b0;
      phase_swap  <= 1'b0;
      phase_evict <= 1'b0;
      phase_fill  <= 1'b0;
    end else begin
      phase_start <= miss;
      phase_swap  <= (phase_start & victim_hit_q & ~move_q) | (phase_swap & ~last_command);
      phase_evict <= (phase_start & fetch & keep_q) | (phase_evict & ~evict_end);
      phase_fill  <= (phase_start & fetch & ~keep_q) | evict_end | (phase_fill & ~last_command);
    end
  end

  always_ff @(posedge clk) begin
    if (phase_start) begin
      step <= 3'd0;
    end else if (phase_swap | phase_evict) begin
      step <= step + 3'd1;
    end
  end

  // SRAM COMMANDS
  // Commands are registered one cycle ahead, so the SRAM pins see flops behind the row mux. A swap
  // reads and then cross-writes each beat, and an eviction reads beat k while beat k-1 is written
  // into the victim rows.
  logic [1:0] data_ce_d;
  logic [1:0] data_we_d;
  logic [1:0] data_beat_d;
  logic [1:0] tag_write_d;
  logic       victim_ce_d;
  logic       victim_we_d;
  logic [1:0] victim_beat_d;
  logic       last_command_d;
  logic [2:0] swap_next;

  assign swap_next = step + 3'd1;

  always_comb begin
    data_ce_d      = 2'b00;
    data_we_d      = 2'b00;
    data_beat_d    = 2'd0;
    tag_write_d    = 2'b00;
    victim_ce_d    = 1'b0;
    victim_we_d    = 1'b0;
    victim_beat_d  = 2'd0;
    last_command_d = 1'b0;

    // first read of swap or eviction
    if (phase_start & ~move_q & (victim_hit_q | keep_q)) begin
      data_ce_d   = way_mask;
      victim_ce_d = victim_hit_q;
    end

    // swap
    if (phase_swap & ~last_command) begin
      data_ce_d     = way_mask;
      data_we_d     = swap_next[0] ? way_mask : 2'b00;
      data_beat_d   = swap_next[2:1];
      victim_ce_d   = 1'b1;
      victim_we_d   = swap_next[0];
      victim_beat_d = swap_next[2:1];
      if (swap_next == 3'd7) begin
        tag_write_d    = way_mask;
        last_command_d = 1'b1;
      end
    end

    // eviction
    if (phase_evict & ~evict_end) begin
      data_ce_d     = (step == 3'd3) ? 2'b00 : way_mask;
      data_beat_d   = step[1:0] + 2'd1;
      victim_ce_d   = 1'b1;
      victim_we_d   = 1'b1;
      victim_beat_d = step[1:0];
    end

    // fill beat
    if (fill_take) begin
      data_ce_d   = way_mask;
      data_we_d   = way_mask;
      data_beat_d = beats_taken;
      if (beats_taken == 2'd3) begin
        tag_write_d    = way_mask;
        last_command_d = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_ce      <= 2'b00;
      data_we      <= 2'b00;
      tag_write    <= 2'b00;
      victim_ce    <= 1'b0;
      victim_we    <= 1'b0;
      last_command <= 1'b0;
    end else begin
      data_ce      <= data_ce_d;
      data_we      <= data_we_d;
      tag_write    <= tag_write_d;
      victim_ce    <= victim_ce_d;
      victim_we    <= victim_we_d;
      last_command <= last_command_d;
    end
  end

  always_ff @(posedge clk) begin
    data_beat   <= data_beat_d;
    victim_beat <= victim_beat_d;
  end

  assign miss_index = index_q;
  assign miss_way = way_q;
  assign data_from_victim = phase_swap;
  assign victim_select = entry_q;
  assign victim_tag = evict_line;

  // STATE UPDATES
  assign line_clear = (phase_start & move_q) ? 2'b11 : ((phase_start & fetch) ? way_mask : 2'b00);
  assign line_set = last_command ? way_mask : 2'b00;
  assign victim_tag_write = evict_end | (last_command & phase_swap);
  assign victim_tag_valid = keep_q;
  assign victim_advance = evict_end;
  assign set_move = phase_start & move_q;
  assign set_bump = last_command & phase_swap & ~mode_q;

  // A swap only counts while count + 1 does not exceed the 4-bit threshold, so the counter never
  // needs to saturate.
  assign bump_count = set_count_q + 4'd1;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready  <= 1'b0;
      miss_valid <= 1'b0;
      idle       <= 1'b1;
    end else begin
      req_ready  <= ~miss & drained;
      miss_valid <= miss & ~victim_hit;
      idle       <= (queue_count == 2'd0) & ~s1_valid & ~s2_valid & ~req_valid;
    end
  end

  // CHECKS
  queue_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !miss || drained);
  busy_queued: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    queue_count != 2'd0 || !busy);
  request_ready: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !req_valid || req_ready);
  fill_offer: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !fill_valid || (phase_start && fetch) || phase_evict || fill_ready);
  sram_owner: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !s1_valid || (data_ce == 2'b00 && tag_write == 2'b00 && !victim_ce));

endmodule
