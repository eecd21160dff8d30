// Data SRAMs of both ways, fill register, way select and the bank output register.
module tl1_bank_data (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [7:0]   row,
  input  logic         s1_valid,
  input  logic [1:0]   miss_ce,
  input  logic [1:0]   miss_we,
  input  logic         from_victim,
  input  logic [127:0] victim_rdata,
  input  logic         evict_way,
  output logic [127:0] evict_data,

  input  logic         fill_take,
  input  logic [127:0] fill_data,

  input  logic [1:0]   hit,
  input  logic         s2_valid,
  input  logic [1:0]   s2_port,
  input  logic [2:0]   s2_slot,
  output logic         resp_valid,
  output logic [127:0] resp_data,
  output logic [1:0]   resp_port,
  output logic [2:0]   resp_slot
);

  // FILL REGISTER
  // Holds a fill beat, or during a swap the victim beat read at the edge before, until its write.
  logic         fill_clk;
  logic [127:0] fill_q;

  tl1_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_take | from_victim),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_q <= from_victim ? victim_rdata : fill_data;
  end

  // DATA SRAMS
  logic [127:0] way_data [2];

  for (genvar w = 0; w < 2; w++) begin : g_way
    tl1_sram_256x128 u_data (
      .clk   (clk),
      .ce    (s1_valid | miss_ce[w]),
      .we    (miss_we[w]),
      .addr  (row),
      .wdata (fill_q),
      .rdata (way_data[w])
    );
  end

  assign evict_data = evict_way ? way_data[1] : way_data[0];

  // OUTPUT REGISTER
  // Loaded for every S2 request, hit or miss, to keep the hit signal off the clock gate enable.
  logic resp_clk;

  tl1_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_data <= hit[1] ? way_data[1] : way_data[0];
    resp_port <= s2_port;
    resp_slot <= s2_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= hit[0] | hit[1];
    end
  end

endmodule
