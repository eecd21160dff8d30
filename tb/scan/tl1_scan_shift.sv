module tl1_scan_shift #(
  parameter int WIDTH = 3
) (
  output logic             clk,
  output logic             scan_en,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out,
  input  logic [WIDTH-1:0] chain_end  // QN of each chain's last flop
);

  // SHIFT CLOCK
  // The bench drives every edge itself, so it can leave out the edges of the cycle before the unload.
  task automatic shift_cycle();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  // CHAIN TABLE
  // One line per chain from the trace of the netlist: scan_in bit, flops, 1 if the chain inverts, 1 if the path
  // from the last flop's QN to scan_out inverts, and the last flop's instance path.
  int    flops [WIDTH];
  bit    invert [WIDTH];
  bit    tail [WIDTH];
  string last [WIDTH];
  bit    listed [WIDTH];

  task automatic read_table(string path);
    int    handle;
    int    chain;
    int    length;
    int    inverted;
    int    after;
    string name;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan shift: cannot open chain table %s", path);
    while ($fscanf(handle, "%d %d %d %d %s", chain, length, inverted, after, name) == 5) begin
      if (chain < 0 || chain >= WIDTH)
        $fatal(1, "scan shift: chain %0d in %s is outside scan_in[%0d:0]", chain, path, WIDTH - 1);
      flops[chain] = length;
      invert[chain] = inverted[0];
      tail[chain] = after[0];
      last[chain] = name;
      listed[chain] = 1'b1;
    end
    $fclose(handle);
  endtask

  // SHIFT AND COMPARE
  string path;
  int    seed;
  int    margin;
  bit    gated;
  int    longest;
  int    cycles;
  int    checked [WIDTH];
  int    wrong [WIDTH];
  int    first_wrong [WIDTH];
  logic  first_seen [WIDTH];
  bit    pattern [WIDTH][];
  logic  prior [WIDTH];
  logic  captured [WIDTH];
  logic  unloaded [WIDTH];
  string faults [WIDTH];
  int    edges;
  int    changed;
  int    unknown;
  int    passed;
  int    failed;

  // scan_out must be 0 on every chain while scan_en is 0 (gated netlists only)
  task automatic check_gated(string moment);
    for (int chain = 0; chain < WIDTH; chain++)
      if (gated && listed[chain] && scan_out[chain] !== 1'b0 && faults[chain] == "")
        faults[chain] = $sformatf("scan_out[%0d] is %b while scan_en is 0, %s", chain, scan_out[chain], moment);
  endtask

  // One shift-in, compared at scan_out from the first bit that leaves each chain, then one capture. The bit left
  // in each last flop makes the chain end equal to ending before the capture.
  task automatic load_and_capture(bit ending);
    for (int chain = 0; chain < WIDTH; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = 1'($urandom);
      if (listed[chain] && flops[chain] >= 1)
        pattern[chain][cycles - flops[chain]] = ending ^ invert[chain];
    end

    // Bit k enters at edge k and leaves the last of L flops at edge k + L - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < WIDTH; chain++)
        scan_in[chain] = pattern[chain][cycle];
      shift_cycle();
      for (int chain = 0; chain < WIDTH; chain++) begin
        automatic int source = cycle - flops[chain] + 1;
        if (!listed[chain] || flops[chain] < 1 || source < 0)
          continue;
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][source] ^ invert[chain])) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = edges + cycle;
            first_seen[chain] = scan_out[chain];
          end
          wrong[chain]++;
        end
      end
    end
    edges += cycles;

    // CAPTURE
    // scan_en is low for exactly one rising edge. It is high again a whole cycle, with no edge, before the first
    // unload bit is strobed. That bit must be the state the chain's last flop captured, which the bench reads
    // from the netlist at the flop's QN (the instance named in the chain table).
    for (int chain = 0; chain < WIDTH; chain++)
      prior[chain] = chain_end[chain];
    scan_en = 1'b0;
    #4;
    check_gated("before the capture edge");
    #1 clk = 1'b1;
    #5 clk = 1'b0;
    edges++;
    check_gated("after the capture edge");
    for (int chain = 0; chain < WIDTH; chain++)
      captured[chain] = chain_end[chain];
    scan_en = 1'b1;
    #10;
    for (int chain = 0; chain < WIDTH; chain++) begin
      unloaded[chain] = scan_out[chain];
      if (!listed[chain] || flops[chain] < 1)
        continue;
      changed += captured[chain] !== prior[chain];
      if (captured[chain] === 1'bx || captured[chain] === 1'bz) begin
        unknown++;
        if (faults[chain] == "")
          faults[chain] = $sformatf("%s captured %b, so the first unload bit is unchecked", last[chain],
                                    captured[chain]);
      end
      if (chain_end[chain] !== captured[chain] && faults[chain] == "")
        faults[chain] = $sformatf("%s changed from %b to %b with no edge", last[chain], captured[chain],
                                  chain_end[chain]);
      if (unloaded[chain] !== (captured[chain] ^ tail[chain]) && faults[chain] == "")
        faults[chain] = $sformatf("first unload bit %b, but %s captured %b, so %b was due", unloaded[chain],
                                  last[chain], captured[chain], captured[chain] ^ tail[chain]);
    end
  endtask

  // Two rounds, so that the chain end is 1 before one capture, where an ungated scan_out shows, and 0 before the
  // other, where a flop that captures its reset state changes.
  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("margin=%d", margin))
      margin = 256;
    gated = $test$plusargs("scan_gated");
    void'($urandom(seed));
    read_table(path);

    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++)
      if (listed[chain] && flops[chain] > longest)
        longest = flops[chain];
    cycles = longest + margin;
    for (int chain = 0; chain < WIDTH; chain++) begin
      pattern[chain] = new[cycles];
      first_wrong[chain] = -1;
    end
    load_and_capture(1'b1);
    load_and_capture(1'b0);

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
      end else if (faults[chain] != "") begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %s, %0d bits checked, %s", chain, flops[chain],
                 invert[chain] ? "inverting" : "not inverting", checked[chain], faults[chain]);
      end else begin
        passed++;
        $display("PASS chain %0d: %0d flops, %s, %0d bits checked, first unload bit %b as captured%s", chain,
                 flops[chain], invert[chain] ? "inverting" : "not inverting", checked[chain], unloaded[chain],
                 gated ? ", scan_out 0 while scan_en is 0" : "");
      end
    end
    $display("scan shift: %0d of %0d captures changed the chain end, %0d captured an unknown state", changed,
             2 * WIDTH, unknown);
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule
