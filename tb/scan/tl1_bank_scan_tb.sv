module tl1_bank_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [3:0] chain_end;

  tl1_scan_shift #(
    .WIDTH (4)
  ) u_shift (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .chain_end (chain_end)
  );

  tl1_scan_ends u_ends (
    .chain_end (chain_end)
  );

  tl1_bank dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_addr       (26'd0),
    .req_quad       (2'd0),
    .req_port       (2'd0),
    .req_slot       (3'd0),
    .req_ready      (),
    .resp_valid     (),
    .resp_data      (),
    .resp_port      (),
    .resp_slot      (),
    .miss_valid     (),
    .miss_addr      (),
    .fill_valid     (1'b0),
    .fill_data      (128'd0),
    .fill_ready     (),
    .cfg_victim_en  (1'b0),
    .cfg_threshold  (4'd0),
    .cfg_invalidate (1'b0),
    .idle           ()
  );

endmodule
