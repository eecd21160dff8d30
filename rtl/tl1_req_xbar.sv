// Request crossbar: an oldest-first arbiter per bank over the port heads, and the take rule that bounds how long a
// taken read waits.
module tl1_req_xbar (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][3:0]  head_bank,    // [port] one-hot bank of the head read
  input  logic [3:0][25:0] head_addr,
  input  logic [3:0][1:0]  head_quad,
  input  logic             alarm_stall,
  input  logic             alarm_stall_next,
  input  logic             drain_stall,
  output logic [3:0]       dispatch,     // [port] head leaves this cycle
  output logic [3:0][2:0]  alloc_slot,   // [port] reorder slot of the next read
  input  logic [3:0]       slot_drain,   // [port] oldest reorder slot leaves this cycle

  input  logic [3:0]       head_read,    // [port] a read is at the head
  input  logic [3:0]       head_any,     // [port] a read or a configuration packet is at the head
  input  logic [3:0]       second_valid, // [port] the second skid entry is in use
  input  logic [3:0]       push,         // [port] a request is taken at this edge
  input  logic [3:0][3:0]  free_bank,    // [port] one-hot bank of the read that enters a free head at this edge
  input  logic             cfg_pop,      // the configuration packet at the head of port 0 leaves at this edge
  output logic [3:0]       take_ok,      // [port] the port may take a request in the next cycle

  input  logic [3:0]       bank_ready,
  input  logic [3:0]       resp_valid,   // [bank] the bank answers a read
  input  logic [3:0][1:0]  resp_port,
  output logic [3:0]       bank_valid,
  output logic [3:0][25:0] bank_addr,
  output logic [3:0][1:0]  bank_quad,
  output logic [3:0][1:0]  bank_port,
  output logic [3:0][2:0]  bank_slot
);

  logic [3:0][2:0]      alloc_q;
  logic [3:0][3:0]      count_q;       // [port] reorder slots in use
  logic [3:0]           free_q;        // [port] registered: a reorder slot is free
  logic [3:0][3:0]      request;       // [bank][port]
  logic [3:0][3:0]      grant;         // [bank][port]
  logic [3:0]           go;
  logic [3:0][3:0]      count_up;
  logic [3:0][3:0]      count_hold;
  logic [3:0][3:0]      count_next;
  logic [3:0][3:0][2:0] admit_q;       // [port][bank] reads dispatched and not yet answered
  logic [3:0][3:0]      admit_free_q;  // [port][bank] registered: fewer than four counted
  logic [3:0][3:0]      answer;        // [port][bank]
  logic [3:0][3:0][2:0] admit_up;
  logic [3:0][3:0][2:0] admit_hold;
  logic [3:0][3:0][2:0] admit_next;

  // REQUESTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        request[b][p] = head_bank[p][b] & free_q[p] & admit_free_q[p][b];
      end
    end
  end

  // PARKED READS
  // A read that the admission counts still hold three edges after its dispatch has missed (the hit pipeline answers
  // every hit before then), so its bank and its port hold a parked read. The guard follows eight lookups in a row with
  // miss work waiting, so it can fall within five cycles only in a bank with a parked read that took a read at each
  // of the last three edges.
  logic [3:0][2:0] sent_q;         // [bank] reads dispatched at the last three edges
  logic [3:0][2:0] port_sent_q;    // [port] reads dispatched at the last three edges
  logic [3:0][4:0] counted;        // [bank] reads counted by admission
  logic [3:0][4:0] port_counted;   // [port]
  logic [3:0][1:0] in_pipe;
  logic [3:0][1:0] port_in_pipe;
  logic [3:0]      parked;         // [bank]
  logic [3:0]      port_parked;    // [port]
  logic [3:0]      risk;           // [bank] a guard can fall in the next five cycles

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      counted[b] = '0;
      for (int p = 0; p < 4; p++) begin
        counted[b] = counted[b] + 5'(admit_q[p][b]);
      end
      in_pipe[b] = 2'(sent_q[b][0]) + 2'(sent_q[b][1]) + 2'(sent_q[b][2]);
      parked[b]  = counted[b] > 5'(in_pipe[b]);
      risk[b]    = parked[b] & (&sent_q[b]);
    end
    for (int p = 0; p < 4; p++) begin
      port_counted[p] = '0;
      for (int b = 0; b < 4; b++) begin
        port_counted[p] = port_counted[p] + 5'(admit_q[p][b]);
      end
      port_in_pipe[p] = 2'(port_sent_q[p][0]) + 2'(port_sent_q[p][1]) + 2'(port_sent_q[p][2]);
      port_parked[p]  = port_counted[p] > 5'(port_in_pipe[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q      <= '0;
      port_sent_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        sent_q[b] <= {sent_q[b][1:0], bank_valid[b]};
      end
      for (int p = 0; p < 4; p++) begin
        port_sent_q[p] <= {port_sent_q[p][1:0], dispatch[p]};
      end
    end
  end

  // AGE ORDER
  // older_q[p][q] is 1 when the head of port p entered before the head of port q. A head that is loaded at an edge is
  // younger than every head that stays; heads loaded at the same edge are ordered from port tie_q upwards. Only
  // entries of two valid heads are ever read.
  logic [3:0][3:0] older_q;
  logic [3:0]      load_now;       // [port] the head is loaded at this edge
  logic [1:0]      tie_q;
  logic [3:0][1:0] tie_pos;        // [port] place in the order of heads loaded at this edge

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      load_now[p] = (~head_any[p] | dispatch[p] | ((p == 0) & cfg_pop)) & (second_valid[p] | push[p]);
      tie_pos[p]  = 2'(p) - tie_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_q <= '0;
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          older_q[p][q] <= p < q;
        end
      end
    end else begin
      tie_q <= tie_q + 2'd1;
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          if (p != q) begin
            if (load_now[p] && load_now[q]) begin
              older_q[p][q] <= tie_pos[p] < tie_pos[q];
            end else if (load_now[p] || load_now[q]) begin
              older_q[p][q] <= load_now[q];
            end
          end else begin
            older_q[p][q] <= 1'b0;
          end
        end
      end
    end
  end

  // LATE HEADS
  // A head of a port that holds a parked read waits for that miss before it can return, so it goes after every other
  // head until it is dispatched. Such a port owns the miss work behind any guard, so its head never stands between a
  // read and the guard cycle. A late head that has been offered and passed over in eight cycles in a row starves its
  // bank until it is dispatched: a port then takes only while the read at its head after the edge is due and of a bank
  // that is not starved, so each other port brings in at most one more read of that bank and a port streaming to
  // another bank keeps its rate.
  logic [3:0]      late_q;
  logic [3:0][3:0] first_q;        // [p][q] the head of port p goes before the head of port q
  logic [3:0]      offered;        // [port]
  logic [3:0][3:0] passed_q;       // [port] cycles in a row offered and passed over as a late head
  logic [3:0]      starved;        // [bank]

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offered[p] = |(head_bank[p] & {4{free_q[p]}} & admit_free_q[p]);
      for (int q = 0; q < 4; q++) begin
        first_q[p][q] = (p != q) & ((~late_q[p] & late_q[q]) | ((late_q[p] == late_q[q]) & older_q[p][q]));
      end
    end
    starved = '0;
    for (int p = 0; p < 4; p++) begin
      if (passed_q[p][3]) begin
        starved = starved | head_bank[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_q   <= '0;
      passed_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        late_q[p] <= port_parked[p] | (late_q[p] & ~load_now[p]);
        if (late_q[p] && offered[p] && !dispatch[p]) begin
          passed_q[p] <= passed_q[p][3] ? passed_q[p] : passed_q[p] + 4'd1;
        end else begin
          passed_q[p] <= '0;
        end
      end
    end
  end

  // ARBITERS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        grant[b][p] = request[b][p];
        for (int q = 0; q < 4; q++) begin
          if (request[b][q] && first_q[q][p]) begin
            grant[b][p] = 1'b0;
          end
        end
      end
    end
  end

  // DISPATCH
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      go[b]         = bank_ready[b] & ~alarm_stall & ~drain_stall;
      bank_valid[b] = (|request[b]) & go[b];
    end
    for (int p = 0; p < 4; p++) begin
      dispatch[p] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        dispatch[p] = dispatch[p] | (grant[b][p] & go[b]);
      end
    end
  end

  // REQUEST MUX
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] = '0;
      bank_quad[b] = '0;
      bank_port[b] = '0;
      bank_slot[b] = '0;
      for (int p = 0; p < 4; p++) begin
        if (grant[b][p]) begin
          bank_addr[b] = bank_addr[b] | head_addr[p];
          bank_quad[b] = bank_quad[b] | head_quad[p];
          bank_port[b] = bank_port[b] | 2'(p);
          bank_slot[b] = bank_slot[b] | alloc_q[p];
        end
      end
    end
  end

  // REORDER SLOTS
  // Slots are taken in order at dispatch and given back in order as the return side drains them. The dispatch
  // decision arrives late, so both counts are formed ahead of it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_up[p]   = slot_drain[p] ? count_q[p] : count_q[p] + 4'd1;
      count_hold[p] = slot_drain[p] ? count_q[p] - 4'd1 : count_q[p];
      count_next[p] = dispatch[p] ? count_up[p] : count_hold[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= '0;
      count_q <= '0;
      free_q  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        count_q[p] <= count_next[p];
        free_q[p]  <= ~count_next[p][3];
        if (dispatch[p]) begin
          alloc_q[p] <= alloc_q[p] + 3'd1;
        end
      end
    end
  end

  assign alloc_slot = alloc_q;

  // ADMISSION
  // A read counts against its port and bank from dispatch until the bank answers it, parked misses included. As for the
  // slots, the free flags are formed ahead of the late dispatch decision.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        answer[p][b]     = resp_valid[b] & (resp_port[b] == 2'(p));
        admit_up[p][b]   = answer[p][b] ? admit_q[p][b] : admit_q[p][b] + 3'd1;
        admit_hold[p][b] = answer[p][b] ? admit_q[p][b] - 3'd1 : admit_q[p][b];
        admit_next[p][b] = (grant[b][p] & go[b]) ? admit_up[p][b] : admit_hold[p][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q      <= '0;
      admit_free_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < 4; b++) begin
          admit_q[p][b]      <= admit_next[p][b];
          admit_free_q[p][b] <= ~admit_next[p][b][2];
        end
      end
    end
  end

  // TAKE RULE
  // A port may take in cycle t+1 when the read it takes enters its head at edge t+2: its second entry is free and its
  // head then holds nothing, or a read that is due, one that is dispatched at edge t+2 whatever the requesters do.
  // From its head on only reads that go before it can be granted ahead of it, at most one of each other port, so it
  // waits at most three cycles; where a guard can fall, the port that owns the miss work has a late head, so two
  // reads and the guard cycle fit. The grant chooses between the head that leaves at edge t+1 and the head that
  // stays, and tells whether the read ahead of a staying head leaves.
  logic [3:0][2:0] bank_heads;     // [bank] reads at the heads
  logic [3:0]      bank_clear;     // [bank] no read of the bank stays at a head after this edge
  logic [3:0]      enter_read;     // [port] a read enters the head if the head is free
  logic [3:0]      enter_due;      // [port] ... and is due
  logic [3:0]      enter_due_up;   // [port] ... with the port's head dispatched at this edge
  logic [3:0]      first_enter;    // [port] no read that enters the same bank goes before it
  logic [3:0][3:0] ahead_same;     // [port][other port] a head of the same bank that goes before it
  logic [3:0]      stay_due;       // [port] the head stays and is due
  logic [3:0]      head_stays;     // [port] the head does not leave by dispatch
  logic [3:0]      ok_leave;       // [port] term 1 when the head leaves by dispatch
  logic [3:0]      ok_free;        // [port] term 1 when the head is empty or its packet leaves
  logic [3:0]      ok_stay;        // [port] term 1 when the head stays
  logic [3:0]      rule;
  logic [3:0][3:0] next_bank;      // [port] one-hot bank of the read at the head after this edge
  logic [3:0]      valve_ok;       // [port] term 2

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_heads[b] = '0;
      for (int p = 0; p < 4; p++) begin
        bank_heads[b] = bank_heads[b] + 3'(head_bank[p][b]);
      end
      bank_clear[b] = (bank_heads[b] == 3'd0) | ((bank_heads[b] == 3'd1) & bank_valid[b]);
    end
  end

  // An entering read is late when its port holds a parked read now; among entering reads the earlier class goes
  // first, then the tie order.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      enter_read[p]  = |free_bank[p];
      first_enter[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (q != p && (|(free_bank[q] & free_bank[p]))
            && ((~port_parked[q] & port_parked[p])
                || ((port_parked[q] == port_parked[p]) && tie_pos[q] < tie_pos[p]))) begin
          first_enter[p] = 1'b0;
        end
      end
      enter_due[p]    = enter_read[p] & first_enter[p] & ~count_hold[p][3];
      enter_due_up[p] = enter_read[p] & first_enter[p] & ~count_up[p][3];
      for (int b = 0; b < 4; b++) begin
        if (free_bank[p][b]) begin
          if (risk[b] || !bank_clear[b] || admit_hold[p][b][2]) begin
            enter_due[p] = 1'b0;
          end
          if (risk[b] || !bank_clear[b] || (head_bank[p][b] ? admit_up[p][b][2] : admit_hold[p][b][2])) begin
            enter_due_up[p] = 1'b0;
          end
        end
      end
    end
  end

  // A head that stays is due when the only head of its bank that goes before it in the next cycle is dispatched at
  // this edge, or none does. The classes of the next cycle count, since a head turns late a cycle after its port. A
  // late head is never due: a read that enters at this edge can pass it, and it stays late after its port's miss has
  // returned, so a read taken behind it would be no exception.
  logic [3:0][3:0] first_after;    // [p][q] the head of port p goes before the head of port q after this edge

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        first_after[p][q] = (p != q) & ((~(late_q[p] | port_parked[p]) & (late_q[q] | port_parked[q]))
                                        | (((late_q[p] | port_parked[p]) == (late_q[q] | port_parked[q]))
                                           & older_q[p][q]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      stay_due[p] = head_read[p] & ~count_hold[p][3] & ~late_q[p] & ~port_parked[p];
      for (int q = 0; q < 4; q++) begin
        ahead_same[p][q] = (|(head_bank[q] & head_bank[p])) & first_after[q][p];
      end
      for (int b = 0; b < 4; b++) begin
        if (head_bank[p][b] && (risk[b] || admit_hold[p][b][2])) begin
          stay_due[p] = 1'b0;
        end
      end
      if (ahead_same[p] != 4'b0000) begin
        if ((ahead_same[p] & (ahead_same[p] - 4'd1)) != 4'b0000) begin
          stay_due[p] = 1'b0;
        end
        for (int q = 0; q < 4; q++) begin
          for (int b = 0; b < 4; b++) begin
            if (ahead_same[p][q] && head_bank[q][b] && !(grant[b][q] && go[b])) begin
              stay_due[p] = 1'b0;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_stays[p] = head_any[p];
      if ((p == 0) && head_any[p] && !head_read[p]) begin
        head_stays[p] = ~cfg_pop;
      end
      // the head leaves: the second entry or the taken request moves up, and nothing may stay behind it
      ok_leave[p] = ~(second_valid[p] & push[p]) & (~(second_valid[p] | push[p]) | ~enter_read[p] | enter_due_up[p]);
      ok_free[p]  = ~(second_valid[p] & push[p]) & (~(second_valid[p] | push[p]) | ~enter_read[p] | enter_due[p]);
      // the head stays: nothing may enter the second entry
      ok_stay[p]  = ~second_valid[p] & ~push[p] & stay_due[p];
    end
  end

  // A read taken while the alarm stall holds dispatch is held by the stall whatever the rule says, so then the ports
  // take as long as their second entries are free. Without that a stalled read anywhere would keep port 0 from
  // taking the packet that clears the alarm.
  logic [3:0] stall_ok;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_bank[p] = (dispatch[p] | ~head_stays[p]) ? free_bank[p] : head_bank[p];
      valve_ok[p]  = (starved == 4'b0000) | (|(next_bank[p] & ~starved));
      rule[p]      = (dispatch[p] ? ok_leave[p] : (head_stays[p] ? ok_stay[p] : ok_free[p])) & valve_ok[p];
      stall_ok[p]  = ~(head_any[p] & ~((p == 0) & cfg_pop) & (second_valid[p] | push[p]));
      take_ok[p]   = alarm_stall_next ? stall_ok[p] : rule[p];
    end
  end

  // CHECKS
  for (genvar b = 0; b < 4; b++) begin : g_check
    in_pipe_counted: assert property (@(posedge clk) disable iff (!rst_n)
      counted[b] >= 5'(in_pipe[b]));

    port_in_pipe_counted: assert property (@(posedge clk) disable iff (!rst_n)
      port_counted[b] >= 5'(port_in_pipe[b]));

    one_grant: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(grant[b]));

    no_stalled_dispatch: assert property (@(posedge clk) disable iff (!rst_n)
      (alarm_stall || drain_stall) |-> !bank_valid[b]);
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_check
    slot_count: assert property (@(posedge clk) disable iff (!rst_n)
      count_q[p] <= 4'd8 && !(slot_drain[p] && count_q[p] == 4'd0));

    for (genvar b = 0; b < 4; b++) begin : g_bank
      admit_count: assert property (@(posedge clk) disable iff (!rst_n)
        admit_q[p][b] <= 3'd4 && !(answer[p][b] && admit_q[p][b] == 3'd0));
    end
  end

endmodule
