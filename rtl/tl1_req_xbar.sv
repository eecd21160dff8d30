// Request crossbar: a round-robin arbiter per bank over the port heads.
module tl1_req_xbar (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][3:0]  head_bank,    // [port] one-hot bank of the head read
  input  logic [3:0][25:0] head_addr,
  input  logic [3:0][1:0]  head_quad,
  input  logic             alarm_stall,
  input  logic             drain_stall,
  output logic [3:0]       dispatch,     // [port] head leaves this cycle
  output logic [3:0][2:0]  alloc_slot,   // [port] reorder slot of the next read
  input  logic [3:0]       slot_drain,   // [port] oldest reorder slot leaves this cycle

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

  // ROUND ROBIN
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant[b] = 4'b0000;
      for (int k = 3; k >= 0; k--) begin
        if (request[b][start_q[b] + 2'(k)]) begin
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

  // CHECKS
  for (genvar b = 0; b < 4; b++) begin : g_check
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
