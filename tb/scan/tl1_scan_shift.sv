module tl1_scan_shift #(
  parameter int WIDTH = 3
) (
  output logic             clk,
  output logic             scan_en,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  // SHIFT CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CHAIN TABLE
  // One line per chain from the trace of the netlist: scan_in bit, flops, 1 if the chain inverts.
  int flops [WIDTH];
  bit invert [WIDTH];
  bit listed [WIDTH];

  task automatic read_table(string path);
    int handle;
    int chain;
    int length;
    int inverted;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan shift: cannot open chain table %s", path);
    while ($fscanf(handle, "%d %d %d", chain, length, inverted) == 3) begin
      if (chain < 0 || chain >= WIDTH)
        $fatal(1, "scan shift: chain %0d in %s is outside scan_in[%0d:0]", chain, path, WIDTH - 1);
      flops[chain] = length;
      invert[chain] = inverted[0];
      listed[chain] = 1'b1;
    end
    $fclose(handle);
  endtask

  // SHIFT AND COMPARE
  string path;
  int    seed;
  int    margin;
  int    longest;
  int    cycles;
  int    checked [WIDTH];
  int    wrong [WIDTH];
  int    first_wrong [WIDTH];
  logic  first_seen [WIDTH];
  bit    pattern [WIDTH][];
  int    passed;
  int    failed;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("margin=%d", margin))
      margin = 256;
    void'($urandom(seed));
    read_table(path);

    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++)
      if (listed[chain] && flops[chain] > longest)
        longest = flops[chain];
    cycles = longest + margin;
    for (int chain = 0; chain < WIDTH; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = 1'($urandom);
      first_wrong[chain] = -1;
    end

    // Bit k enters at edge k and leaves the last of L flops at edge k + L - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < WIDTH; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        automatic int source = cycle - flops[chain] + 1;
        if (!listed[chain] || flops[chain] < 1 || source < 0)
          continue;
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][source] ^ invert[chain])) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = cycle;
            first_seen[chain] = scan_out[chain];
          end
          wrong[chain]++;
        end
      end
    end

    // REPORT
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (!listed[chain] || flops[chain] < 1) begin
        failed++;
        $display("FAIL chain %0d: not in the chain table or without flops", chain);
      end else if (wrong[chain] != 0 || checked[chain] == 0) begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at edge %0d (%b)", chain,
                 flops[chain], invert[chain] ? "inverting" : "not inverting", wrong[chain], checked[chain],
                 first_wrong[chain], first_seen[chain]);
      end else begin
        passed++;
        $display("PASS chain %0d: %0d flops, %s, %0d bits checked", chain, flops[chain],
                 invert[chain] ? "inverting" : "not inverting", checked[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule
