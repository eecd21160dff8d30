// L2 miss arbiter and fill buffer with credit return.
module tl1_l2_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_early,   // one cycle ahead of rst_n
  input  logic             scan_en,

  input  logic [3:0]       miss_valid,    // [bank]
  input  logic [3:0][25:0] miss_addr,

  output logic             l2_req_valid,
  output logic [25:0]      l2_req_addr,
  output logic [1:0]       l2_req_id,
  input  logic             l2_req_ready,

  input  logic             l2_fill_valid,
  input  logic [1:0]       l2_fill_id,
  input  logic [127:0]     l2_fill_data,
  output logic             l2_fill_credit,

  output logic [3:0]       fill_valid,    // [bank]
  output logic [127:0]     fill_data,
  input  logic [3:0]       fill_ready,

  output logic             quiet          // no miss or fill work anywhere in the arbiter
);

  // MISS PENDING
  logic [3:0]       pending_q;
  logic [3:0][25:0] pending_addr_q;
  logic [1:0]       start_q;
  logic [3:0]       pick;
  logic [1:0]       pick_id;
  logic             load;
  logic             accept;

  always_comb begin
    pick = 4'b0000;
    for (int k = 3; k >= 0; k--) begin
      if (pending_q[start_q + 2'(k)]) begin
        pick = 4'b0001 << (start_q + 2'(k));
      end
    end
  end

  always_comb begin
    pick_id = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (pick[b]) begin
        pick_id = 2'(b);
      end
    end
  end

  // The request register reloads in the same cycle that the L2 takes its word, so l2_req_ready is used unregistered.
  assign load   = ~l2_req_valid | l2_req_ready;
  assign accept = l2_req_valid & l2_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q    <= '0;
      start_q      <= '0;
      l2_req_valid <= 1'b0;
    end else begin
      pending_q <= (pending_q & ~(pick & {4{load}})) | miss_valid;
      if (load) begin
        l2_req_valid <= |pending_q;
        if (|pending_q) begin
          start_q <= pick_id + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (miss_valid[b]) begin
        pending_addr_q[b] <= miss_addr[b];
      end
    end
    if (load && |pending_q) begin
      l2_req_addr <= pending_addr_q[pick_id];
      l2_req_id   <= pick_id;
    end
  end

  // LINES IN FLIGHT
  logic [3:0]      inflight_q;
  logic [3:0][1:0] beats_q;

  // FILL INPUT REGISTER
  logic         in_valid_q;
  logic [1:0]   in_id_q;
  logic [127:0] in_data_q;
  logic         in_gclk;

  tl1_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (l2_fill_valid),
    .test_enable (scan_en),
    .gclk        (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_id_q   <= l2_fill_id;
    in_data_q <= l2_fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= l2_fill_valid;
    end
  end

  // FILL FIFO
  logic [2:0]   wr_q;
  logic [2:0]   rd_q;
  logic [3:0]   count_q;
  logic [1:0]   id_q   [8];
  logic [127:0] data_q [8];
  logic         head_valid;
  logic [1:0]   head_id;
  logic         pop;
  logic         credit_q;

  assign head_valid = |count_q;
  assign head_id    = id_q[rd_q];
  assign pop        = head_valid & fill_ready[head_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_q    <= '0;
      rd_q    <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_q + 4'(in_valid_q) - 4'(pop);
      if (in_valid_q) begin
        wr_q <= wr_q + 3'd1;
      end
      if (pop) begin
        rd_q <= rd_q + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic gclk;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid_q && wr_q == 3'(e)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    logic [1:0]   entry_id_q;
    logic [127:0] entry_data_q;

    always_ff @(posedge gclk) begin
      entry_id_q   <= in_id_q;
      entry_data_q <= in_data_q;
    end

    assign id_q[e]   = entry_id_q;
    assign data_q[e] = entry_data_q;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_valid[b] = head_valid & (head_id == 2'(b));
    end
  end

  // The credit register takes the earlier reset, so that no credit leaves in a cycle in which rst_n is active.
  always_ff @(posedge clk) begin
    if (!rst_n_early) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign fill_data      = data_q[rd_q];
  assign l2_fill_credit = credit_q;

  // A line is in flight from the L2's acceptance of its request until its fourth beat enters the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= '0;
      beats_q    <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (in_valid_q && in_id_q == 2'(b)) begin
          beats_q[b] <= beats_q[b] + 2'd1;
          if (beats_q[b] == 2'd3) begin
            inflight_q[b] <= 1'b0;
          end
        end
        if (accept && l2_req_id == 2'(b)) begin
          inflight_q[b] <= 1'b1;
        end
      end
    end
  end

  assign quiet = ~|pending_q & ~l2_req_valid & ~|inflight_q & ~in_valid_q & ~head_valid;

  // CHECKS
  req_stable: assert property (@(posedge clk) disable iff (!rst_n)
    l2_req_valid && !l2_req_ready |=> l2_req_valid && $stable(l2_req_addr) && $stable(l2_req_id));

  for (genvar b = 0; b < 4; b++) begin : g_check
    one_miss_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
      miss_valid[b] |-> !pending_q[b] && !inflight_q[b] && !(l2_req_valid && l2_req_id == 2'(b)));
  end

  accept_idle_bank: assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> !inflight_q[l2_req_id]);

  beat_expected: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid_q |-> inflight_q[in_id_q]);

  fifo_room: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid_q |-> count_q != 4'd8 || pop);

endmodule
