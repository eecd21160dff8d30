// Return crossbar: an 8-slot reorder buffer and a return register per port.
module tl1_ret_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        dispatch,     // [port] a read takes the slot at alloc_slot
  input  logic [3:0][2:0]   alloc_slot,
  input  logic [3:0][1:0]   dispatch_bank,
  input  logic [3:0][5:0]   dispatch_tag,
  output logic [3:0]        slot_drain,   // [port] the oldest slot leaves this cycle

  input  logic [3:0]        resp_valid,   // [bank]
  input  logic [3:0][127:0] resp_data,
  input  logic [3:0][1:0]   resp_port,
  input  logic [3:0][2:0]   resp_slot,

  output logic              quiet,        // every taken slot has been written

  output logic [3:0]        ret_valid,
  output logic [3:0][127:0] ret_data,
  output logic [3:0][5:0]   ret_tag
);

  // SLOT STATE
  logic [3:0][2:0]      drain_q;
  logic [3:0]           head_done_q;  // [port] the oldest slot has been written
  logic [3:0][7:0]      busy_q;
  logic [3:0][7:0]      done_q;
  logic [3:0][7:0][1:0] bank_q;
  logic [3:0][7:0][5:0] tag_q;
  logic [127:0]         data_q [4][8];

  logic [3:0][7:0]      write;
  logic [127:0]         write_data [4][8];
  logic [3:0]           drain;
  logic [3:0]           head_done_next;

  // WRITE SELECT
  // The writing bank of a slot is fixed at dispatch, so each entry's data mux has a static select.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++) begin
        write[p][s] = 1'b0;
        for (int b = 0; b < 4; b++) begin
          if (bank_q[p][s] == 2'(b)) begin
            write[p][s] = resp_valid[b] & (resp_port[b] == 2'(p)) & (resp_slot[b] == 3'(s));
          end
        end
        write_data[p][s] = resp_data[bank_q[p][s]];
      end
    end
  end

  // DRAIN
  // The written flag of the oldest slot is kept in a register of its own, so that the drain decision starts the
  // cycle as a flop output. A head that does not drain has not been written, so only this cycle's write can set it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      drain[p] = head_done_q[p];
      if (drain[p]) begin
        head_done_next[p] = done_q[p][drain_q[p] + 3'd1] | write[p][drain_q[p] + 3'd1];
      end else begin
        head_done_next[p] = write[p][drain_q[p]];
      end
    end
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q     <= '0;
      head_done_q <= '0;
      busy_q      <= '0;
      done_q      <= '0;
    end else begin
      head_done_q <= head_done_next;
      for (int p = 0; p < 4; p++) begin
        if (dispatch[p]) begin
          busy_q[p][alloc_slot[p]] <= 1'b1;
        end
        if (drain[p]) begin
          drain_q[p]               <= drain_q[p] + 3'd1;
          busy_q[p][drain_q[p]]    <= 1'b0;
          done_q[p][drain_q[p]]    <= 1'b0;
        end
        for (int s = 0; s < 8; s++) begin
          if (write[p][s]) begin
            done_q[p][s] <= 1'b1;
          end
        end
      end
    end
  end

  // SLOT TAG AND BANK
  // The free slot at the allocation pointer copies the port head every cycle and keeps the copy once the head is
  // dispatched, which keeps the late dispatch decision off these enables.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!busy_q[p][alloc_slot[p]]) begin
        bank_q[p][alloc_slot[p]] <= dispatch_bank[p];
        tag_q[p][alloc_slot[p]]  <= dispatch_tag[p];
      end
    end
  end

  // SLOT DATA
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic gclk;

      tl1_clock_gate u_gate (
        .clk         (clk),
        .enable      (write[p][s]),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      logic [127:0] entry_q;

      always_ff @(posedge gclk) begin
        entry_q <= write_data[p][s];
      end

      assign data_q[p][s] = entry_q;
    end

    // RETURN REGISTER
    logic ret_gclk;

    tl1_clock_gate u_ret_gate (
      .clk         (clk),
      .enable      (drain[p]),
      .test_enable (scan_en),
      .gclk        (ret_gclk)
    );

    logic [127:0] ret_data_q;
    logic [5:0]   ret_tag_q;

    always_ff @(posedge ret_gclk) begin
      ret_data_q <= data_q[p][drain_q[p]];
      ret_tag_q  <= tag_q[p][drain_q[p]];
    end

    assign ret_data[p] = ret_data_q;
    assign ret_tag[p]  = ret_tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= drain;
    end
  end

  // OUTPUTS
  assign slot_drain = drain;
  assign quiet      = ~|(busy_q & ~done_q);

  // CHECKS
  for (genvar b = 0; b < 4; b++) begin : g_check
    write_once: assert property (@(posedge clk) disable iff (!rst_n)
      resp_valid[b] |-> busy_q[resp_port[b]][resp_slot[b]] && !done_q[resp_port[b]][resp_slot[b]]
                        && bank_q[resp_port[b]][resp_slot[b]] == 2'(b));
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_check
    dispatch_has_slot: assert property (@(posedge clk) disable iff (!rst_n)
      dispatch[p] |-> !busy_q[p][alloc_slot[p]]);

    head_done_tracks: assert property (@(posedge clk) disable iff (!rst_n)
      head_done_q[p] == done_q[p][drain_q[p]]);
  end

endmodule
