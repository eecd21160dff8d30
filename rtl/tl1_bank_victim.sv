// Fully associative victim buffer: tags in flops, data in two side-by-side SRAMs.
module tl1_bank_victim #(
  parameter int ENTRIES    = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  invalidate,

  input  logic [25:0]           s1_addr,
  output logic                  s2_hit,
  output logic [ENTRY_BITS-1:0] s2_entry,
  output logic [ENTRY_BITS-1:0] pointer,

  input  logic [ENTRY_BITS-1:0] entry,
  input  logic                  tag_write,
  input  logic                  tag_valid,
  input  logic                  advance,
  input  logic [25:0]           tag_addr,

  input  logic                  ram_ce,
  input  logic                  ram_we,
  input  logic [1:0]            ram_beat,
  input  logic [127:0]          ram_wdata,
  output logic [127:0]          ram_rdata
);

  // ENTRIES
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        tag_clk;
    logic [25:0] tag_q;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_write & (entry == ENTRY_BITS'(e))),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= tag_addr;
    end

    assign match[e] = valid_q[e] & (tag_q == s1_addr);
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!reset_n || !enable || invalidate) begin
      valid_q <= '0;
    end else if (tag_write) begin
      valid_q[entry] <= tag_valid;
    end
  end

  // round-robin pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (advance) begin
      pointer <= (pointer == ENTRY_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
    end
  end

  // LOOKUP
  // The registered invalidate also masks the compare, because the valid bits clear one edge later
  // than a request may already arrive.
  always_ff @(posedge clk) begin
    match_q <= (enable & ~invalidate) ? match : '0;
  end

  always_comb begin
    s2_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (match_q[e]) begin
        s2_entry = s2_entry | ENTRY_BITS'(e);
      end
    end
  end

  assign s2_hit = |match_q;

  // DATA
  logic [6:0] row;

  assign row = {5'(entry), ram_beat};

  tl1_sram_128x64 u_ram_low (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (row),
    .wdata (ram_wdata[63:0]),
    .rdata (ram_rdata[63:0])
  );

  tl1_sram_128x64 u_ram_high (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (row),
    .wdata (ram_wdata[127:64]),
    .rdata (ram_rdata[127:64])
  );

  // CHECKS
  single_match: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (match & (match - 1'b1)) == '0);

endmodule
