// Two-stage pass-through of the 288-bit bus.
module tl1_passthru (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [287:0] in_data,
  output logic         out_valid,
  output logic [287:0] out_data
);

  localparam int unsigned SEGMENTS = 4;
  localparam int unsigned SEGMENT  = 72;

  // The valid flops have no reset: they follow pt_in_valid within two clocks, so the bus also runs during reset.
  logic         valid1_q;
  logic         valid2_q;

  always_ff @(posedge clk) begin
    valid1_q <= in_valid;
    valid2_q <= valid1_q;
  end

  // DATA STAGES
  for (genvar g = 0; g < SEGMENTS; g++) begin : g_segment
    logic gclk1;
    logic gclk2;

    tl1_clock_gate u_gate1 (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gclk        (gclk1)
    );

    tl1_clock_gate u_gate2 (
      .clk         (clk),
      .enable      (valid1_q),
      .test_enable (scan_en),
      .gclk        (gclk2)
    );

    logic [SEGMENT-1:0] stage1_q;
    logic [SEGMENT-1:0] stage2_q;

    always_ff @(posedge gclk1) begin
      stage1_q <= in_data[g*SEGMENT +: SEGMENT];
    end

    always_ff @(posedge gclk2) begin
      stage2_q <= stage1_q;
    end

    assign out_data[g*SEGMENT +: SEGMENT] = stage2_q;
  end

  assign out_valid = valid2_q;

endmodule
