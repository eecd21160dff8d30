// Bank miss sequencer with the miss queue, the SRAM command register and the guard.
module tl1_bank_miss #(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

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
  input  logic                  s2_valid,
  input  logic                  s2_replay,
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
  output logic                  next_replay,
  output logic [32:0]           next_request,

  output logic [5:0]            miss_index,
  output logic                  miss_way,
  output logic [1:0]            data_ce,
  output logic [1:0]            data_we,
  output logic [1:0]            data_beat,
  output logic                  fill_from_victim,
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

  localparam int         DEPTH = 16;
  localparam logic [3:0] GUARD = 4'd8;

  // LOOKUP RESULT
  logic hit_any;
  logic miss;
  logic park;                                       // a new read misses and joins the tail
  logic leave;                                      // the head's replay hits
  logic queue_empty;
  logic work_q;                                     // from the miss edge to the last edge of the work
  logic work_begin;
  logic work_end;

  assign hit_any = hit[0] | hit[1];
  assign miss = s2_valid & ~hit_any;
  assign park = miss & ~s2_replay;
  assign leave = s2_replay & hit_any;
  assign work_begin = miss & (s2_replay | queue_empty);

  // MISS QUEUE
  // Every new read in S2 is written into the tail entry, hit or miss, so the hit result moves only the pointers and
  // the count. The admission limit of the request crossbar keeps that entry free.
  logic [3:0]             head_q;
  logic [3:0]             tail_q;
  logic [4:0]             count_q;
  logic [DEPTH-1:0][32:0] queue_entry;
  logic [32:0]            head_request;
  logic                   tail_load;

  assign tail_load = s2_valid & ~s2_replay;
  assign queue_empty = count_q == 5'd0;
  assign head_request = queue_entry[head_q];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [32:0] request_q;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (tail_load & (tail_q == 4'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request_q <= s2_request;
    end

    assign queue_entry[i] = request_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q  <= 4'd0;
      tail_q  <= 4'd0;
      count_q <= 5'd0;
    end else begin
      if (park) begin
        tail_q  <= tail_q + 4'd1;
        count_q <= count_q + 5'd1;
      end
      if (leave) begin
        head_q  <= head_q + 4'd1;
        count_q <= count_q - 5'd1;
      end
    end
  end

  // REPLAY
  // A dispatched read takes S1 ahead of the waiting head. The unwritten queue entries stay off S1, so that no unknown
  // value reaches the victim compare after reset.
  logic head_wait_q;                                // the head waits to replay
  logic head_enter;

  assign head_enter = head_wait_q & ~req_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_wait_q <= 1'b0;
    end else if (work_end | (leave & (count_q != 5'd1))) begin
      head_wait_q <= 1'b1;
    end else if (head_enter) begin
      head_wait_q <= 1'b0;
    end
  end

  assign next_valid = req_valid | head_wait_q;
  assign next_replay = head_enter;
  assign next_request = head_enter ? head_request : req_request;

  // MISS CAPTURE
  // Loaded from every S2 read while no miss work runs, which keeps the hit result off the enable. The read that
  // starts the work is the last one loaded.
  logic                  capture;
  logic                  way_q;
  logic                  keep_q;                    // the replaced line goes to the victim buffer
  logic                  victim_hit_q;
  logic                  move_q;
  logic                  mode_q;
  logic [3:0]            set_count_q;
  logic [5:0]            index_q;
  logic [ENTRY_BITS-1:0] victim_q;                  // entry hit, or the pointer for an eviction
  logic [25:0]           evict_line_q;
  logic [25:0]           line_q;

  assign capture = s2_valid & ~work_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      way_q        <= replace_way;
      keep_q       <= replace_clean & victim_enable;
      victim_hit_q <= victim_hit;
      move_q       <= victim_hit & ~s2_mode & set_due;
      mode_q       <= s2_mode;
      set_count_q  <= set_count;
      index_q      <= s2_index;
      victim_q     <= victim_hit ? victim_entry : victim_pointer;
      evict_line_q <= evict_addr;
      line_q       <= s2_request[32:7];
    end
  end

  logic [1:0] way_mask;
  logic       fetch;

  assign way_mask = way_q ? 2'b10 : 2'b01;
  assign fetch = ~victim_hit_q;

  // COMMAND REGISTER
  // The operation executes at the end of a cycle in which S1 is empty. A fill write is offered only while its beat
  // is in the fill register.
  logic       start_q;                              // the cycle that starts at the miss edge
  logic       ops_q;
  logic       swap_q;
  logic [2:0] step_q;                               // swap: read and write by beat; fetch: evictions, then fills
  logic       fill_full_q;                          // the fill register holds a beat not yet written
  logic       cmd_valid;
  logic       cmd_write;
  logic       cmd_last;
  logic [1:0] cmd_beat;
  logic       copy_q;                               // victim write of the last read at this edge
  logic       exec;                                 // the operation executes at the next edge

  assign cmd_write = swap_q ? step_q[0] : step_q[2];
  assign cmd_beat = swap_q ? step_q[2:1] : step_q[1:0];
  assign cmd_last = step_q == 3'd7;
  assign cmd_valid = ops_q & (swap_q ? ~(step_q[0] & copy_q) : (~step_q[2] | fill_full_q));
  assign exec = cmd_valid & ~s1_valid;

  // A set move has no SRAM operation and ends at the edge after its miss edge.
  assign work_end = (exec & cmd_last) | (start_q & move_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      work_q  <= 1'b0;
      ops_q   <= 1'b0;
      swap_q  <= 1'b0;
      step_q  <= 3'd0;
    end else begin
      start_q <= work_begin;
      if (work_begin) begin
        work_q <= 1'b1;
      end else if (work_end) begin
        work_q <= 1'b0;
      end
      if (start_q & ~move_q) begin
        ops_q  <= 1'b1;
        swap_q <= victim_hit_q;
        step_q <= (victim_hit_q | keep_q) ? 3'd0 : 3'd4;
      end else if (exec) begin
        ops_q  <= ~cmd_last;
        step_q <= step_q + 3'd1;
      end
    end
  end

  assign data_ce = exec ? way_mask : 2'b00;
  assign data_we = (exec & cmd_write) ? way_mask : 2'b00;
  assign tag_write = (exec & cmd_last) ? way_mask : 2'b00;
  assign data_beat = cmd_beat;
  assign miss_index = index_q;
  assign miss_way = way_q;
  assign miss_addr = line_q;

  // VICTIM WRITE
  // The way's row read by an eviction or swap read is written to the victim rows at the next edge, whatever that edge
  // carries, because a lookup may replace the data SRAM output after it.
  logic [1:0] copy_beat_q;
  logic       copy_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_q <= 1'b0;
    end else begin
      copy_q <= exec & ~cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    if (exec) begin
      copy_beat_q <= cmd_beat;
    end
  end

  assign copy_last = copy_q & ~swap_q & (copy_beat_q == 2'd3);

  // A swap's victim data goes into the fill register at the same edge, so the swap write waits for no SRAM output.
  assign fill_from_victim = copy_q & swap_q;
  assign victim_ce = copy_q | (exec & swap_q & ~cmd_write);
  assign victim_we = copy_q;
  assign victim_beat = copy_q ? copy_beat_q : cmd_beat;
  assign victim_select = victim_q;
  assign victim_tag_write = copy_last | (exec & cmd_last & swap_q);
  assign victim_tag_valid = keep_q;
  assign victim_advance = copy_last;
  assign victim_tag = evict_line_q;

  // STATE UPDATES
  assign line_clear = !start_q ? 2'b00 : (move_q ? 2'b11 : way_mask);
  assign line_set = tag_write;
  assign set_move = start_q & move_q;
  assign set_bump = exec & cmd_last & swap_q & ~mode_q;

  // A swap only counts while count + 1 does not exceed the 4-bit threshold, so the counter never needs to saturate.
  assign bump_count = set_count_q + 4'd1;

  // FILL HANDSHAKE
  // A beat may cross while the fill register is empty after the edge, or while S1 is empty in that cycle, so that the
  // beat in the register is written at the next edge.
  logic [2:0] crossed_q;                            // beats of the line taken, 0 to 4
  logic [2:0] crossed_next;
  logic       fill_write;
  logic       fill_full_next;
  logic       fill_stage;

  assign fill_take = fill_valid & fill_ready;
  assign fill_write = exec & ~swap_q & step_q[2];
  assign fill_full_next = (fill_full_q & ~fill_write) | fill_take;
  assign crossed_next = crossed_q + 3'(fill_take);
  assign fill_stage = (start_q & fetch & ~keep_q) | (ops_q & ~swap_q & step_q[2]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_ready  <= 1'b0;
      fill_full_q <= 1'b0;
      crossed_q   <= 3'd0;
    end else begin
      fill_ready  <= fill_stage & ~crossed_next[2] & (~fill_full_next | ~next_valid);
      fill_full_q <= fill_full_next;
      crossed_q   <= work_end ? 3'd0 : crossed_next;
    end
  end

  // GUARD
  // Counts the edges in a row that a dispatched read took from the operation or the waiting head. At 8, req_ready is
  // 0 for one cycle, so the head enters S1 at the next edge and an operation executes at the one after.
  logic [3:0] wait_q;
  logic [3:0] wait_next;
  logic       waiting;

  assign waiting = (cmd_valid & s1_valid) | (head_wait_q & req_valid);
  assign wait_next = waiting ? wait_q + 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_q <= 4'd0;
    end else begin
      wait_q <= wait_next;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready  <= 1'b0;
      miss_valid <= 1'b0;
      idle       <= 1'b1;
    end else begin
      req_ready  <= wait_next != GUARD;
      miss_valid <= work_begin & ~victim_hit;
      idle       <= queue_empty & ~s1_valid & ~s2_valid & ~req_valid;
    end
  end

  // CHECKS
  queue_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    count_q <= 5'(DEPTH) && !(park && count_q == 5'(DEPTH)));
  queue_head: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !leave || count_q != 5'd0);
  lookup_first: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !s1_valid || (data_ce == 2'b00 && data_we == 2'b00 && tag_write == 2'b00));
  fill_kept: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !fill_take || !fill_full_q || fill_write);
  fill_offer: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !fill_valid || (work_q && fetch));
  head_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(head_wait_q && wait_q == GUARD) || !req_valid);
  operation_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(cmd_valid && wait_q == GUARD + 4'd1) || !s1_valid);
  guard_count: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    wait_q <= GUARD + 4'd1);
  head_only: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !work_q || (count_q != 5'd0 && head_request[32:7] == line_q && !head_wait_q && !s2_replay));
  one_work: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !work_begin || !work_q);
  request_ready: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !req_valid || req_ready);

endmodule
