module tl1_reset_tb;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  // DEVICE UNDER TEST
  // Every input but rst_n is idle from time 0 on, and rst_n is X until the first reset cycle.
  logic         rst_n;
  logic [3:0]   req_ready;
  logic [3:0]   ret_valid;
  logic         l2_req_valid;
  logic         l2_fill_credit;
  logic         pt_out_valid;
  logic [25:0]  scan_out;

  tl1_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (26'd0),
    .scan_out       (scan_out),
    .req0_valid     (1'b0),
    .req0_addr      (26'd0),
    .req0_quad      (2'd0),
    .req0_tag       (6'd0),
    .req0_cfg       (1'b0),
    .req0_ready     (req_ready[0]),
    .req1_valid     (1'b0),
    .req1_addr      (26'd0),
    .req1_quad      (2'd0),
    .req1_tag       (6'd0),
    .req1_ready     (req_ready[1]),
    .req2_valid     (1'b0),
    .req2_addr      (26'd0),
    .req2_quad      (2'd0),
    .req2_tag       (6'd0),
    .req2_ready     (req_ready[2]),
    .req3_valid     (1'b0),
    .req3_addr      (26'd0),
    .req3_quad      (2'd0),
    .req3_tag       (6'd0),
    .req3_ready     (req_ready[3]),
    .ret0_valid     (ret_valid[0]),
    .ret0_data      (),
    .ret0_tag       (),
    .ret1_valid     (ret_valid[1]),
    .ret1_data      (),
    .ret1_tag       (),
    .ret2_valid     (ret_valid[2]),
    .ret2_data      (),
    .ret2_tag       (),
    .ret3_valid     (ret_valid[3]),
    .ret3_data      (),
    .ret3_tag       (),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (),
    .l2_req_id      (),
    .l2_req_ready   (1'b1),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     (2'd0),
    .l2_fill_data   (128'd0),
    .l2_fill_credit (l2_fill_credit),
    .pt_in_valid    (1'b0),
    .pt_in_data     (288'd0),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    ()
  );

  // CONTROL OUTPUTS
  // scan_out counts only with +scan_out_known, since before release 1.4 it follows the chain ends in functional mode.
  localparam int OUTPUTS = 12;
  localparam int SCAN_OUT = 11;

  string names [OUTPUTS] = '{"req0_ready", "req1_ready", "req2_ready", "req3_ready", "ret0_valid", "ret1_valid",
                              "ret2_valid", "ret3_valid", "l2_req_valid", "l2_fill_credit", "pt_out_valid",
                              "scan_out"};
  logic  values [OUTPUTS];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      values[i] = req_ready[i];
      values[4 + i] = ret_valid[i];
    end
    values[8] = l2_req_valid;
    values[9] = l2_fill_credit;
    values[10] = pt_out_valid;
    values[SCAN_OUT] = ^scan_out;
  end

  // RESET AND CHECK
  // Edges count from the first with rst_n low. Ready and credit are checked from the cycle after the last low edge,
  // returns and L2 requests from the cycle after edge 3 at the earliest: until the regions' first reset edge they
  // still show the state from before the reset, which after power-up is unknown.
  int reset_cycles;
  int idle_cycles;
  int from_edge [OUTPUTS];
  int first_known [OUTPUTS];
  int unknown [OUTPUTS];
  int passed;
  int failed;
  bit scan_out_known;

  initial begin
    rst_n = 1'bx;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 2;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 20;
    scan_out_known = $test$plusargs("scan_out_known");
    for (int i = 0; i < OUTPUTS; i++) begin
      first_known[i] = -1;
      from_edge[i] = (i >= 4 && i <= 8 && reset_cycles < 3) ? 3 : reset_cycles;
    end

    // The design's assertions see X until every region has taken a reset edge.
    $assertoff;

    @(negedge clk);
    rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= reset_cycles + idle_cycles; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_index == reset_cycles)
        rst_n = 1'b1;
      if (edge_index == 3)
        $asserton;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(values[i])) begin
          first_known[i] = -1;
          if (edge_index >= from_edge[i]) begin
            if (unknown[i] == 0)
              $display("FAIL %s is %b after edge %0d", names[i], values[i], edge_index);
            unknown[i]++;
          end
        end else if (first_known[i] < 0) begin
          first_known[i] = edge_index;
        end
      end
    end

    // REPORT
    passed = 0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (i == SCAN_OUT && !scan_out_known) begin
        $display("NOT CHECKED %s: known from edge %0d on, not required without +scan_out_known", names[i],
                 first_known[i]);
      end else if (unknown[i] != 0) begin
        failed++;
        $display("FAIL %s: unknown in %0d cycles from edge %0d on", names[i], unknown[i], from_edge[i]);
      end else begin
        passed++;
        $display("PASS %s: known from edge %0d on, checked from edge %0d", names[i], first_known[i], from_edge[i]);
      end
    end
    $display("reset from X, rst_n low for %0d cycles: %0d passed, %0d failed", reset_cycles, passed, failed);
    if (failed != 0)
      $fatal(1, "reset: %0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
