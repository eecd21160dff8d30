// One cache bank: two ways of 64 sets with victim buffer and miss sequencer.
module tl1_bank #(
  parameter int VICTIM_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,                     // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         req_valid,
  input  logic [25:0]  req_addr,
  input  logic [1:0]   req_quad,
  input  logic [1:0]   req_port,
  input  logic [2:0]   req_slot,
  output logic         req_ready,
  output logic         resp_valid,
  output logic [127:0] resp_data,
  output logic [1:0]   resp_port,
  output logic [2:0]   resp_slot,
  output logic         miss_valid,
  output logic [25:0]  miss_addr,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_ready,
  input  logic         cfg_victim_en,
  input  logic [3:0]   cfg_threshold,
  input  logic         cfg_invalidate,
  output logic         idle
);

  localparam int ENTRY_BITS = (VICTIM_ENTRIES > 16) ? 5 : ((VICTIM_ENTRIES > 8) ? 4 : 3);

  assign scan_out = 4'b0000;

  // RESET AND CONFIGURATION
  logic       reset_n;
  logic       victim_en_q;
  logic [3:0] threshold_q;
  logic       invalidate_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_en_q  <= 1'b1;
      threshold_q  <= 4'd8;
      invalidate_q <= 1'b0;
    end else begin
      victim_en_q  <= cfg_victim_en;
      threshold_q  <= cfg_threshold;
      invalidate_q <= cfg_invalidate;
    end
  end

  // UNIT SIGNALS
  logic                  next_valid;
  logic                  next_replay;
  logic [32:0]           next_request;
  logic [63:0]           mode;
  logic                  s1_mode;
  logic [5:0]            s1_index;
  logic [5:0]            tag_row;
  logic [7:0]            data_row;
  logic [1:0]            hit;
  logic                  replace_way;
  logic                  replace_clean;
  logic [25:0]           evict_addr;
  logic                  victim_hit;
  logic [ENTRY_BITS-1:0] victim_entry;
  logic [ENTRY_BITS-1:0] victim_pointer;
  logic [3:0]            set_count;
  logic                  set_due;
  logic                  fill_take;
  logic [5:0]            miss_index;
  logic                  miss_way;
  logic [1:0]            data_ce;
  logic [1:0]            data_we;
  logic [1:0]            data_beat;
  logic                  fill_from_victim;
  logic [1:0]            tag_write;
  logic                  victim_ce;
  logic                  victim_we;
  logic [1:0]            victim_beat;
  logic [ENTRY_BITS-1:0] victim_select;
  logic                  victim_tag_write;
  logic                  victim_tag_valid;
  logic                  victim_advance;
  logic [25:0]           victim_tag;
  logic [1:0]            line_clear;
  logic [1:0]            line_set;
  logic                  set_move;
  logic                  set_bump;
  logic [3:0]            bump_count;
  logic [127:0]          evict_data;
  logic [127:0]          victim_rdata;

  // S1 INPUT REGISTER
  logic        s1_valid;
  logic        s1_replay;                           // the queue head looking up again
  logic [32:0] s1_request;                          // {addr, quad, port, slot}

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid  <= 1'b0;
      s1_replay <= 1'b0;
    end else begin
      s1_valid  <= next_valid;
      s1_replay <= next_replay;
    end
  end

  always_ff @(posedge clk) begin
    s1_request <= next_request;
  end

  // S2 REGISTER
  logic        s2_valid;
  logic        s2_replay;
  logic [32:0] s2_request;
  logic [5:0]  s2_index;
  logic        s2_mode;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid  <= 1'b0;
      s2_replay <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_replay <= s1_replay;
    end
  end

  always_ff @(posedge clk) begin
    s2_request <= s1_request;
    s2_index   <= s1_index;
    s2_mode    <= s1_mode;
  end

  // UNITS
  tl1_bank_index u_index (
    .s1_valid  (s1_valid),
    .s1_addr   (s1_request[20:9]),
    .s1_quad   (s1_request[6:5]),
    .mode      (mode),
    .miss_index (miss_index),
    .miss_beat  (data_beat),
    .s1_mode   (s1_mode),
    .s1_index  (s1_index),
    .tag_row   (tag_row),
    .data_row  (data_row)
  );

  tl1_bank_tags u_tags (
    .clk        (clk),
    .reset_n    (reset_n),
    .invalidate (invalidate_q),
    .row        (tag_row),
    .s1_valid   (s1_valid),
    .write_way  (tag_write),
    .write_addr (miss_addr),
    .s1_index   (s1_index),
    .s2_valid   (s2_valid),
    .s2_index   (s2_index),
    .s2_addr    (s2_request[32:7]),
    .data_write (data_we),
    .hit        (hit),
    .replace_way   (replace_way),
    .replace_clean (replace_clean),
    .evict_addr (evict_addr),
    .miss_index  (miss_index),
    .line_clear (line_clear),
    .line_set   (line_set)
  );

  tl1_bank_data u_data (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .row          (data_row),
    .s1_valid     (s1_valid),
    .miss_ce       (data_ce),
    .miss_we       (data_we),
    .from_victim  (fill_from_victim),
    .victim_rdata (victim_rdata),
    .evict_way    (miss_way),
    .evict_data   (evict_data),
    .fill_take    (fill_take),
    .fill_data    (fill_data),
    .hit          (hit),
    .s2_valid     (s2_valid),
    .s2_port      (s2_request[4:3]),
    .s2_slot      (s2_request[2:0]),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .resp_port    (resp_port),
    .resp_slot    (resp_slot)
  );

  tl1_bank_victim #(
    .ENTRIES    (VICTIM_ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_victim (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .enable     (victim_en_q),
    .invalidate (invalidate_q),
    .s1_addr    (s1_request[32:7]),
    .s2_hit     (victim_hit),
    .s2_entry   (victim_entry),
    .pointer    (victim_pointer),
    .entry      (victim_select),
    .tag_write  (victim_tag_write),
    .tag_valid  (victim_tag_valid),
    .advance    (victim_advance),
    .tag_addr   (victim_tag),
    .ram_ce     (victim_ce),
    .ram_we     (victim_we),
    .ram_beat   (victim_beat),
    .ram_wdata  (evict_data),
    .ram_rdata  (victim_rdata)
  );

  tl1_bank_conflict u_conflict (
    .clk          (clk),
    .reset_n      (reset_n),
    .threshold    (threshold_q),
    .mode         (mode),
    .lookup_set   (s2_request[14:9]),
    .lookup_count (set_count),
    .lookup_due   (set_due),
    .update_set   (miss_addr[7:2]),
    .move         (set_move),
    .bump         (set_bump),
    .bump_count   (bump_count)
  );

  tl1_bank_miss #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_miss (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_request      ({req_addr, req_quad, req_port, req_slot}),
    .req_ready        (req_ready),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_take        (fill_take),
    .miss_valid       (miss_valid),
    .miss_addr        (miss_addr),
    .idle             (idle),
    .victim_enable    (victim_en_q),
    .s1_valid         (s1_valid),
    .s2_valid         (s2_valid),
    .s2_replay        (s2_replay),
    .s2_request       (s2_request),
    .s2_index         (s2_index),
    .s2_mode          (s2_mode),
    .hit              (hit),
    .replace_way         (replace_way),
    .replace_clean       (replace_clean),
    .evict_addr       (evict_addr),
    .victim_hit       (victim_hit),
    .victim_entry     (victim_entry),
    .victim_pointer   (victim_pointer),
    .set_count        (set_count),
    .set_due          (set_due),
    .next_valid       (next_valid),
    .next_replay      (next_replay),
    .next_request     (next_request),
    .miss_index        (miss_index),
    .miss_way          (miss_way),
    .data_ce          (data_ce),
    .data_we          (data_we),
    .data_beat        (data_beat),
    .fill_from_victim (fill_from_victim),
    .tag_write        (tag_write),
    .victim_ce        (victim_ce),
    .victim_we        (victim_we),
    .victim_beat      (victim_beat),
    .victim_select    (victim_select),
    .victim_tag_write (victim_tag_write),
    .victim_tag_valid (victim_tag_valid),
    .victim_advance   (victim_advance),
    .victim_tag       (victim_tag),
    .line_clear       (line_clear),
    .line_set         (line_set),
    .set_move         (set_move),
    .set_bump         (set_bump),
    .bump_count       (bump_count)
  );

endmodule
