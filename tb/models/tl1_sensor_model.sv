module tl1_sensor (
  input  logic       clk,
  input  logic [5:0] trim,
  input  logic [5:0] level,
  output logic       alarm
);

  always @(posedge clk) begin
    int reading;
    reading = int'(tl1_sim_pkg::sensor_droop) + int'(trim) - 32;
    if (reading < 0)
      reading = 0;
    if (reading > 63)
      reading = 63;
    alarm <= (reading > int'(level));
    tl1_sim_pkg::sensor_alarm = (reading > int'(level));
  end

endmodule
