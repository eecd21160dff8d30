Release 1.4 testbench: every run reads all 26 bits of the top's scan_out at each clock edge and fails when one
of them is not 0 while scan_en is low, with the first such edge and a count in the summary. It is applied to a
copy of the testbench (make eco-bench-src), since release 1.3's netlists drive the chain ends onto scan_out in
functional mode and must still pass the testbench on main.

--- a/tb/tl1_tb.sv
+++ b/tb/tl1_tb.sv
@@ -2005,6 +2005,41 @@
     return 1;
   endfunction
 
+  // SCAN OUTPUTS
+  // Every bit of scan_out must be 0 while scan_en is low. The port is read at both clock edges, before the first
+  // reset too, because the output gate holds it whatever the chain ends hold. The edge at time 0 is the clock
+  // leaving X before the outputs have settled, so it is not read.
+  int          scan_edges = 0;          // edges read with scan_en low
+  int          scan_misses = 0;         // of those, edges with scan_out not 0
+  int          scan_ones = 0;           // of those, edges with a 1 on scan_out
+  int          scan_en_edges = 0;       // edges with scan_en high or unknown
+  logic [25:0] scan_missed = '0;        // bits that were not 0 at some edge
+
+  always @(posedge clk or negedge clk) begin
+    if ($realtime > 0) begin
+      if (scan_en !== 1'b0) begin
+        scan_en_edges++;
+      end else begin
+        scan_edges++;
+        for (int i = 0; i < 26; i++)
+          if (scan_out[i] !== 1'b0)
+            scan_missed[i] = 1'b1;
+        if (scan_out !== '0) begin
+          scan_misses++;
+          if (|scan_out === 1'b1)
+            scan_ones++;
+          if (scan_misses == 1)
+            for (int i = 0; i < 26; i++)
+              if (scan_out[i] !== 1'b0) begin
+                $error("scan_out[%0d] is %b with scan_en low at %0.3f ns, cycle %0d (scan_out %b)", i, scan_out[i],
+                       $realtime, edge_count, scan_out);
+                break;
+              end
+        end
+      end
+    end
+  end
+
   // EVERY CYCLE
   // Outputs are sampled and inputs driven at the falling edge, so a handshake
   // seen here completes at the next rising edge.
@@ -4358,6 +4393,14 @@
              returns_total, covered_count, covered_latency_max, judged_count, guard_count[0], guard_count[1], guard_count[2], guard_count[3],
              l2_requests, l2_beats, fill_held_max, pt_words, reset_count, collision_timed, collision_passed);
     $display("return registers held through %0d cycles with valid low, %0d resets loaded a dropped read", ret_quiet_cycles, ret_cut_loads);
+    $display("scan_out read at %0d edges with scan_en low, %0d of them not 0 and %0d with a 1 (bits %b), scan_en high or unknown at %0d edges",
+             scan_edges, scan_misses, scan_ones, scan_missed, scan_en_edges);
+    if (scan_misses > 0)
+      fail($sformatf("scan_out was not 0 at %0d edges with scan_en low", scan_misses));
+    if (scan_en_edges > 0)
+      fail($sformatf("scan_en was not low at %0d edges, where scan_out went unread", scan_en_edges));
+    if (scan_edges == 0)
+      fail("scan_out was never read");
     errors += int'(tl1_sim_pkg::monitor_errors);
     if (errors == 0)
       $display("BENCH PASS");
