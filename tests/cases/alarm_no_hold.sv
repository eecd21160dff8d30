// Generated: release 1.1's rtl/tl1_alarm.sv from commit 6fcac48 (git show 6fcac48:rtl/tl1_alarm.sv), unchanged below.
// Alarm register beside the sensor, driving the dispatch stall.
module tl1_alarm (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       alarm,      // sensor output, valid late in the cycle
  input  logic [3:0] dispatch,   // [bank] request leaving the crossbar
  output logic       stall
);

  logic alarm_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_q <= 1'b0;
    end else begin
      alarm_q <= alarm;
    end
  end

  assign stall = alarm_q;

  // CHECKS
  // An alarm raised at edge k stops dispatch from edge k+2 on, and dispatch may resume two edges after it falls.
  stall_follows_alarm: assert property (@(posedge clk) disable iff (!rst_n)
    alarm |=> stall);

  stall_ends_with_alarm: assert property (@(posedge clk) disable iff (!rst_n)
    !alarm |=> !stall);

  no_dispatch_in_stall: assert property (@(posedge clk) disable iff (!rst_n)
    alarm |=> dispatch == 4'b0000);

endmodule
