// Tag SRAMs of both ways, valid and LRU bits, hit compare and replacement choice.
module tl1_bank_tags (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        invalidate,

  input  logic [5:0]  row,
  input  logic        s1_valid,
  input  logic [1:0]  write_way,
  input  logic [25:0] write_addr,

  input  logic [5:0]  s1_index,
  input  logic        s2_valid,
  input  logic [5:0]  s2_index,
  input  logic [25:0] s2_addr,
  input  logic [1:0]  data_write,
  output logic [1:0]  hit,
  output logic        replace_way,
  output logic        replace_clean,
  output logic [25:0] evict_addr,

  input  logic [5:0]  miss_index,
  input  logic [1:0]  line_clear,
  input  logic [1:0]  line_set
);

  // TAG SRAMS
  logic [27:0] write_word;
  logic [27:0] tag_word [2];

  assign write_word = {^write_addr[25:13], ^write_addr[12:0], write_addr};

  for (genvar w = 0; w < 2; w++) begin : g_way
    tl1_sram_64x28 u_tag (
      .clk   (clk),
      .ce    (s1_valid | write_way[w]),
      .we    (write_way[w]),
      .addr  (row),
      .wdata (write_word),
      .rdata (tag_word[w])
    );
  end

  // VALID AND LRU BITS
  logic [63:0] valid0_q;
  logic [63:0] valid1_q;
  logic [63:0] lru_q;                               // way to replace next

  always_ff @(posedge clk) begin
    if (!reset_n || invalidate) begin
      valid0_q <= '0;
      valid1_q <= '0;
    end else begin
      if (line_clear[0] | line_set[0]) begin
        valid0_q[miss_index] <= line_set[0];
      end
      if (line_clear[1] | line_set[1]) begin
        valid1_q[miss_index] <= line_set[1];
      end
    end
  end

  // Every S2 read rewrites its set's bit, unchanged on a miss, so the late hit result reaches
  // only the data of the bit. The last write of miss work wins on the same set.
  logic lru_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lru_q <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (line_set != 2'b00 && miss_index == 6'(s)) begin
          lru_q[s] <= line_set[0];
        end else if (s2_valid && s2_index == 6'(s)) begin
          lru_q[s] <= lru_next;
        end
      end
    end
  end

  // VALID LOOKUP
  // The valid bits are looked up in S1 and registered, which keeps the 64:1 multiplexer off the
  // hit path. Miss work clears a bit at the edge after its miss edge, two edges before its first
  // write to the way, and sets it at a free edge, which ends no S1 cycle. The registered
  // invalidate masks the lookup.
  logic [1:0] line_valid;

  always_ff @(posedge clk) begin
    line_valid <= {valid1_q[s1_index], valid0_q[s1_index]} & {2{~invalidate}};
  end

  // COMPARE
  // The stored word is compared with the request address and its own parity, so a tag with bad
  // parity can never match and the parity trees stay off the hit path.
  logic [27:0] expect_word;
  logic [1:0]  parity_good;
  logic        lru;

  assign expect_word = {^s2_addr[25:13], ^s2_addr[12:0], s2_addr};
  assign lru = lru_q[s2_index];
  assign lru_next = hit[0] | (~hit[1] & lru);

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign hit[w] = s2_valid & line_valid[w] & (tag_word[w] == expect_word);
    assign parity_good[w] = ~(^{tag_word[w][27], tag_word[w][25:13]})
                          & ~(^{tag_word[w][26], tag_word[w][12:0]});
  end

  // REPLACEMENT
  // The evicted address only matters for a clean line, and then the way is the LRU way.
  always_comb begin
    if (!line_valid[0]) begin
      replace_way = 1'b0;
    end else if (!line_valid[1]) begin
      replace_way = 1'b1;
    end else if (!parity_good[0]) begin
      replace_way = 1'b0;
    end else if (!parity_good[1]) begin
      replace_way = 1'b1;
    end else begin
      replace_way = lru;
    end
  end

  assign replace_clean = &{line_valid, parity_good};
  assign evict_addr = lru ? tag_word[1][25:0] : tag_word[0][25:0];

  // CHECKS
  single_way: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(hit[0] && hit[1]));

  invalid_when_written0: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(data_write[0] || write_way[0]) || !valid0_q[miss_index]);
  invalid_when_written1: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(data_write[1] || write_way[1]) || !valid1_q[miss_index]);

endmodule
