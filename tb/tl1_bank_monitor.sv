module tl1_bank_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        miss_valid,
  input logic [25:0] miss_addr,
  input logic        fill_valid,
  input logic        fill_ready
);

  // FETCH STATE
  // The bank registers rst_n once, so the rst_n of cycle c-1 decides whether the edge that ends cycle c resets the
  // bank. Nothing is judged before the first such edge, since the start state is unknown. The monitor lies inside
  // the design, which a random start may run in two states, so no flag here starts at X.
  int          cycle = 0;
  bit          sampled = 0;             // pin_before holds the rst_n of the cycle before
  logic        pin_before;
  bit          armed = 0;
  bit          open = 0;                // a fetch was requested and fewer than four of its beats crossed
  int          crossed = 0;
  int          request_cycle = -1;
  int          last_crossing = -1;
  logic [25:0] line = '0;
  int          errors = 0;

  // Every error counts for the bench's verdict, and the first five of each bank are printed.
  function automatic void fail(string message);
    errors++;
    tl1_sim_pkg::monitor_errors++;
    if (errors <= 5)
      $error("%s", message);
  endfunction

  function automatic string state();
    if (request_cycle < 0)
      return "no miss request since reset";
    return $sformatf("line %h requested in cycle %0d, %0d beats crossed, the last at edge %0d",
                     line, request_cycle, crossed, last_crossing);
  endfunction

  // Sampled at the falling edge, like the testbench, so cycle c ends at edge c+1.
  always @(negedge clk) begin
    cycle++;
    if (sampled && pin_before === 1'b0) begin
      armed = 1;
      open = 0;
      crossed = 0;
      request_cycle = -1;
    end else if (sampled && armed && pin_before === 1'b1) begin

      // fill_ready only while a fetch has beats to take
      if (fill_valid === 1'b1 && fill_ready === 1'b1 && !open)
        fail($sformatf("%m: a fill beat crossed at edge %0d with no fetch pending (%s)", cycle + 1, state()));
      else if (fill_ready === 1'b1 && !open)
        fail($sformatf("%m: fill_ready in cycle %0d with no fetch pending (%s)", cycle, state()));

      // one fetch at a time
      if (miss_valid === 1'b1 && open)
        fail($sformatf("%m: miss request for line %h in cycle %0d while the fetch of %s", miss_addr, cycle, state()));

      if (fill_valid === 1'b1 && fill_ready === 1'b1 && open) begin
        crossed++;
        last_crossing = cycle + 1;
        open = crossed < 4;
      end
      if (miss_valid === 1'b1) begin
        open = 1;
        crossed = 0;
        request_cycle = cycle;
        last_crossing = -1;
        line = miss_addr;
      end
    end
    pin_before = rst_n;
    sampled = 1;
  end

endmodule

bind tl1_bank tl1_bank_monitor u_fill_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .miss_valid (miss_valid),
  .miss_addr  (miss_addr),
  .fill_valid (fill_valid),
  .fill_ready (fill_ready)
);
