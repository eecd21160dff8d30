// Request crossbar: an arbiter per bank over the port heads, and the take rule that bounds how long a taken read waits.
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

  logic [3:0][1:0]      start_q;       // [bank] first port in priority order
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

  // PRIORITY CLASSES
  // A head that was offered and not granted in the cycle before goes first. A read that waited at the head without
  // being offered (its port at one of its limits) goes last until it is dispatched. All others, heads that entered at
  // the last edge, come between. Round robin orders the heads of one class.
  logic [3:0]      waited_q;       // [port] offered in the cycle before and not dispatched
  logic [3:0]      late_q;         // [port] waited unoffered at the head since it entered
  logic [3:0]      offered;        // [port] the head is offered to a bank
  logic [3:0][3:0] request_hi;     // [bank][port]
  logic [3:0][3:0] request_mid;
  logic [3:0][3:0] request_lo;
  logic [3:0][3:0] request_sel;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offered[p] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        offered[p] = offered[p] | request[b][p];
      end
    end
    for (int b = 0; b < 4; b++) begin
      request_hi[b]  = request[b] & waited_q & ~late_q;
      request_mid[b] = request[b] & ~waited_q & ~late_q;
      request_lo[b]  = request[b] & late_q;
      if (|request_hi[b]) begin
        request_sel[b] = request_hi[b];
      end else if (|request_mid[b]) begin
        request_sel[b] = request_mid[b];
      end else begin
        request_sel[b] = request_lo[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited_q <= '0;
      late_q   <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        waited_q[p] <= offered[p] & ~dispatch[p];
        late_q[p]   <= head_read[p] & ~dispatch[p] & (late_q[p] | ~offered[p]);
      end
    end
  end

  // ROUND ROBIN
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant[b] = 4'b0000;
      for (int k = 3; k >= 0; k--) begin
        if (request_sel[b][start_q[b] + 2'(k)]) begin
          grant[b] = 4'b0001 << (start_q[b] + 2'(k));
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

  // PRIORITY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_valid[b]) begin
          start_q[b] <= bank_port[b] + 2'd1;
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
  // A read taken in cycle t+1 must be dispatched within three cycles of reaching the head, so the ports may take in
  // cycle t+1 only if, at edge t+1, every offered head leaves, no second skid entry stays in use, and the heads that
  // enter lie in different banks and can be offered at once. Then each bank meets at most four new reads, which it
  // grants in four cycles, ahead of any read that waited unoffered. A guard cycle can fall only in a bank that holds
  // a parked read; while any bank does, one port in turn is left out, so that three reads and a guard cycle fit.
  // Every term is formed from this cycle's registers and pins: where an offered head would not leave, the rule is
  // 0 whatever the grants are, so the rule may take the offered heads as leaving. The turn moves on only in cycles
  // in which the ports could take, so that rounds of equal length do not leave out the same port every time.
  logic [3:0]      stay;           // [bank] an offered head stays at this edge
  logic            stay_any;
  logic [3:0]      leaves;         // [port] the head leaves if no offered head stays
  logic [3:0]      head_free;
  logic [3:0][3:0] load;           // [port] one-hot bank of the read that enters the head
  logic [3:0]      second_keep;    // [port] the second entry is in use after this edge
  logic [3:0]      own_ok;         // [port] the head after this edge is empty or a read that is offered next cycle
  logic [3:0]      collide;        // [bank] two entering reads
  logic [3:0][2:0] sent_q;         // [bank] reads dispatched at the last three edges, still in the hit pipeline
  logic [3:0][4:0] counted;        // [bank] reads counted by admission
  logic [3:0][1:0] in_pipe;
  logic [3:0]      parked;         // [bank] the bank holds a read that missed
  logic [1:0]      turn_q;
  logic            clear;          // the terms shared by all ports hold

  always_comb begin
    stay_any = 1'b0;
    for (int b = 0; b < 4; b++) begin
      stay[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        for (int q = p + 1; q < 4; q++) begin
          stay[b] = stay[b] | (request[b][p] & request[b][q]);
        end
      end
      stay[b]  = stay[b] | ((|request[b]) & ~go[b]);
      stay_any = stay_any | stay[b];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      leaves[p]      = offered[p] | ((p == 0) & cfg_pop);
      head_free[p]   = ~head_any[p] | leaves[p];
      load[p]        = head_free[p] ? free_bank[p] : 4'b0000;
      second_keep[p] = ~head_free[p] & (second_valid[p] | push[p]);
      own_ok[p]      = ~head_any[p] | head_free[p];
      for (int b = 0; b < 4; b++) begin
        // admission and slot counts after this edge with every offered head dispatched
        if (load[p][b] && ((offered[p] ? count_up[p][3] : count_hold[p][3])
                           || (request[b][p] ? admit_up[p][b][2] : admit_hold[p][b][2]))) begin
          own_ok[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      collide[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        for (int q = p + 1; q < 4; q++) begin
          collide[b] = collide[b] | (load[p][b] & load[q][b]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      counted[b] = '0;
      for (int p = 0; p < 4; p++) begin
        counted[b] = counted[b] + 5'(admit_q[p][b]);
      end
      in_pipe[b] = 2'(sent_q[b][0]) + 2'(sent_q[b][1]) + 2'(sent_q[b][2]);
      parked[b]  = counted[b] > 5'(in_pipe[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
      turn_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        sent_q[b] <= {sent_q[b][1:0], bank_valid[b]};
      end
      if (clear) begin
        turn_q <= turn_q + 2'd1;
      end
    end
  end

  // A read taken while the alarm stall holds dispatch is held by the stall whatever the rule says, so then the ports
  // take as long as their second entries are free. Without that a stalled read anywhere would keep port 0 from
  // taking the packet that clears the alarm.
  logic [3:0] stall_ok;

  assign clear = ~stay_any & ~(|second_keep) & ~(|collide);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stall_ok[p] = ~(head_any[p] & ~((p == 0) & cfg_pop) & (second_valid[p] | push[p]));
      if (alarm_stall_next) begin
        take_ok[p] = stall_ok[p];
      end else begin
        take_ok[p] = clear & own_ok[p] & ~((|parked) & (turn_q == 2'(p)));
      end
    end
  end

  // CHECKS
  for (genvar b = 0; b < 4; b++) begin : g_check
    in_pipe_counted: assert property (@(posedge clk) disable iff (!rst_n)
      counted[b] >= 5'(in_pipe[b]));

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
