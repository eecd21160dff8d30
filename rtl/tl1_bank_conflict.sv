// Per-set conflict counters and index mode bits.
module tl1_bank_conflict (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  threshold,
  output logic [63:0] mode,

  input  logic [5:0]  lookup_set,
  output logic [3:0]  lookup_count,
  output logic        lookup_due,

  input  logic [5:0]  update_set,
  input  logic        move,
  input  logic        bump,
  input  logic [3:0]  bump_count
);

  logic [63:0][3:0] count_q;

  // LOOKUP
  assign lookup_count = count_q[lookup_set];
  assign lookup_due = lookup_count >= threshold;

  // UPDATE
  // Mode bits clear only on reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode    <= '0;
      count_q <= '0;
    end else if (move) begin
      mode[update_set]    <= 1'b1;
      count_q[update_set] <= 4'd0;
    end else if (bump) begin
      count_q[update_set] <= bump_count;
    end
  end

endmodule
