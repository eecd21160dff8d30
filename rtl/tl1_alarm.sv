// Alarm register beside the sensor, driving the dispatch stall with a hold after each fall.
module tl1_alarm (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       alarm,      // sensor output, valid late in the cycle
  input  logic [3:0] dispatch,   // [bank] request leaving the crossbar
  output logic       stall,
  output logic       stall_next  // stall in the next cycle, for the north ready flops
);

  localparam logic [4:0] HOLD = 5'd16;

  logic       alarm_q;
  logic [4:0] hold_q;            // edges of hold left
  logic [4:0] hold_next;
  logic       stall_q;

  // HOLD COUNT
  // A fall of the alarm register starts a hold only when none runs, so a chattering alarm cannot extend it.
  always_comb begin
    if (hold_q != 5'd0) begin
      hold_next = hold_q - 5'd1;
    end else if (alarm_q && !alarm) begin
      hold_next = HOLD;
    end else begin
      hold_next = 5'd0;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_q <= 1'b0;
      hold_q  <= 5'd0;
      stall_q <= 1'b0;
    end else begin
      alarm_q <= alarm;
      hold_q  <= hold_next;
      stall_q <= alarm || (hold_next != 5'd0);
    end
  end

  assign stall = stall_q;
  assign stall_next = rst_n & (alarm | (hold_next != 5'd0));

  // CHECKS
  // Each check reads the reset as sampled at its first edge, so that none starts on the edge that releases it.
  stall_is_alarm_or_hold: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |-> stall == (alarm_q || hold_q != 5'd0));

  alarm_register_follows: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> alarm_q == $past(alarm));

  hold_starts_on_fall: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && hold_q == 5'd0 && alarm_q && !alarm |=> hold_q == HOLD);

  hold_counts_down: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && hold_q != 5'd0 |=> hold_q == $past(hold_q) - 5'd1);

  hold_idle: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && hold_q == 5'd0 && !(alarm_q && !alarm) |=> hold_q == 5'd0);

  hold_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |-> hold_q <= HOLD);

  no_dispatch_in_stall: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && stall |-> dispatch == 4'b0000);

endmodule
