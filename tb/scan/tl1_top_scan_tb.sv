module tl1_top_scan_tb;

  logic        clk;
  logic        scan_en;
  logic [25:0] scan_in;
  logic [25:0] scan_out;
  logic [25:0] chain_end;

  tl1_scan_shift #(
    .WIDTH (26)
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

  tl1_top dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req0_valid     (1'b0),
    .req0_addr      (26'd0),
    .req0_quad      (2'd0),
    .req0_tag       (6'd0),
    .req0_cfg       (1'b0),
    .req0_ready     (),
    .req1_valid     (1'b0),
    .req1_addr      (26'd0),
    .req1_quad      (2'd0),
    .req1_tag       (6'd0),
    .req1_ready     (),
    .req2_valid     (1'b0),
    .req2_addr      (26'd0),
    .req2_quad      (2'd0),
    .req2_tag       (6'd0),
    .req2_ready     (),
    .req3_valid     (1'b0),
    .req3_addr      (26'd0),
    .req3_quad      (2'd0),
    .req3_tag       (6'd0),
    .req3_ready     (),
    .ret0_valid     (),
    .ret0_data      (),
    .ret0_tag       (),
    .ret1_valid     (),
    .ret1_data      (),
    .ret1_tag       (),
    .ret2_valid     (),
    .ret2_data      (),
    .ret2_tag       (),
    .ret3_valid     (),
    .ret3_data      (),
    .ret3_tag       (),
    .l2_req_valid   (),
    .l2_req_addr    (),
    .l2_req_id      (),
    .l2_req_ready   (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     (2'd0),
    .l2_fill_data   (128'd0),
    .l2_fill_credit (),
    .pt_in_valid    (1'b0),
    .pt_in_data     (288'd0),
    .pt_out_valid   (),
    .pt_out_data    ()
  );

endmodule
