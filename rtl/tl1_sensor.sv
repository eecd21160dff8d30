// Thermal and droop sensor, a black box placed as a macro.
module tl1_sensor (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       clk,
  input  logic [5:0] trim,
  input  logic [5:0] level,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  output logic       alarm
  /* verilator lint_on UNDRIVEN */
);
endmodule
