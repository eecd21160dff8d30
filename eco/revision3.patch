diff --git a/rtl/tl1_alarm.sv b/rtl/tl1_alarm.sv
index 618c464..aa01f91 100644
--- a/rtl/tl1_alarm.sv
+++ b/rtl/tl1_alarm.sv
@@ -1,4 +1,4 @@
-// Alarm register beside the sensor, driving the dispatch stall.
+// Alarm register beside the sensor, driving the dispatch stall with a hold after each fall.
 module tl1_alarm (
   input  logic       clk,
   input  logic       rst_n,
@@ -7,27 +7,61 @@ module tl1_alarm (
   output logic       stall
 );
 
-  logic alarm_q;
+  localparam logic [4:0] HOLD = 5'd16;
 
+  logic       alarm_q;
+  logic [4:0] hold_q;            // edges of hold left
+  logic [4:0] hold_next;
+  logic       stall_q;
+
+  // HOLD COUNT
+  // A fall of the alarm register starts a hold only when none runs, so a chattering alarm cannot extend it.
+  always_comb begin
+    if (hold_q != 5'd0) begin
+      hold_next = hold_q - 5'd1;
+    end else if (alarm_q && !alarm) begin
+      hold_next = HOLD;
+    end else begin
+      hold_next = 5'd0;
+    end
+  end
+
+  // REGISTERS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       alarm_q <= 1'b0;
+      hold_q  <= 5'd0;
+      stall_q <= 1'b0;
     end else begin
       alarm_q <= alarm;
+      hold_q  <= hold_next;
+      stall_q <= alarm || (hold_next != 5'd0);
     end
   end
 
-  assign stall = alarm_q;
+  assign stall = stall_q;
 
   // CHECKS
-  // An alarm raised at edge k stops dispatch from edge k+2 on, and dispatch may resume two edges after it falls.
-  stall_follows_alarm: assert property (@(posedge clk) disable iff (!rst_n)
-    alarm |=> stall);
+  // Each check reads the reset as sampled at its first edge, so that none starts on the edge that releases it.
+  stall_is_alarm_or_hold: assert property (@(posedge clk) disable iff (!rst_n)
+    rst_n |-> stall == (alarm_q || hold_q != 5'd0));
+
+  alarm_register_follows: assert property (@(posedge clk) disable iff (!rst_n)
+    rst_n |=> alarm_q == $past(alarm));
+
+  hold_starts_on_fall: assert property (@(posedge clk) disable iff (!rst_n)
+    rst_n && hold_q == 5'd0 && alarm_q && !alarm |=> hold_q == HOLD);
+
+  hold_counts_down: assert property (@(posedge clk) disable iff (!rst_n)
+    rst_n && hold_q != 5'd0 |=> hold_q == $past(hold_q) - 5'd1);
+
+  hold_idle: assert property (@(posedge clk) disable iff (!rst_n)
+    rst_n && hold_q == 5'd0 && !(alarm_q && !alarm) |=> hold_q == 5'd0);
 
-  stall_ends_with_alarm: assert property (@(posedge clk) disable iff (!rst_n)
-    !alarm |=> !stall);
+  hold_in_range: assert property (@(posedge clk) disable iff (!rst_n)
+    rst_n |-> hold_q <= HOLD);
 
   no_dispatch_in_stall: assert property (@(posedge clk) disable iff (!rst_n)
-    alarm |=> dispatch == 4'b0000);
+    rst_n && stall |-> dispatch == 4'b0000);
 
 endmodule
diff --git a/tb/tl1_tb.sv b/tb/tl1_tb.sv
index e564d72..b5d2788 100644
--- a/tb/tl1_tb.sv
+++ b/tb/tl1_tb.sv
@@ -187,6 +187,7 @@ module tl1_tb;
   } collision_t;
 
   localparam int RING = 1024;
+  localparam int ALARM_HOLD = 16;
   localparam int PHASES = 7;
   localparam string PHASE_NAME [PHASES] = '{"eviction", "L2 wait", "fill beats", "fill beats with the buffer holding several",
                                            "swap", "set move", "replay"};
@@ -235,6 +236,8 @@ module tl1_tb;
   int          dispatch_ring [4][RING];  // port whose read entered S1 at that edge, else -1
   bit          busy_ring [4][RING];      // miss work or parked reads in that cycle
   bit          alarm_ring [RING];        // sensor alarm after that edge
+  bit          stall_ring [RING];        // alarm stall after that edge, as the bench predicts it
+  int          hold_ring [RING];         // hold count after that edge
   bank_work_t  work [4];
   int          guard_cycle [4];
   int          guard_count [4];
@@ -245,6 +248,22 @@ module tl1_tb;
   int          drain_to [$];
   int          drain_length;             // D - X of the last drain that the bench followed
 
+  // alarm unit
+  bit          pin_low;                  // rst_n sampled low at the last edge
+  bit          alarm_known;              // a centre reset edge has set the prediction
+  bit          alarm_reg;                // alarm register after the edge ahead
+  int          hold_count;
+  int          hold_fall;                // last fall of the sensor's alarm, -1 for none
+  int          hold_resume;              // first dispatch after it, -1 while none
+  int          hold_starts;
+  int          hold_ends_low;
+  int          hold_ends_high;
+  int          resume_checks;            // ends of a stall at which waiting reads were checked
+  int          drain_head;               // cycle X of the last drain that ended
+  int          drain_end;                // its cycle D, -1 for none
+  int          dispatch_total;
+  int          hold_worst;               // measured hold furthest from ALARM_HOLD, -1 before the first
+
   // configuration shadows
   int unsigned shadow_trim;
   int unsigned shadow_level;
@@ -403,6 +422,20 @@ module tl1_tb;
     alarm_last_issue = -1;
     alarm_arm = 0;
     alarm_cycles = 0;
+    pin_low = 0;
+    alarm_known = 0;
+    alarm_reg = 0;
+    hold_count = 0;
+    hold_fall = -1;
+    hold_resume = -1;
+    hold_starts = 0;
+    hold_ends_low = 0;
+    hold_ends_high = 0;
+    resume_checks = 0;
+    drain_head = -1;
+    drain_end = -1;
+    dispatch_total = 0;
+    hold_worst = -1;
     lookups_seen = 0;
     collision_timed = 0;
     collision_passed = 0;
@@ -441,8 +474,11 @@ module tl1_tb;
     flip_active = 0;
     flip_base = 0;
     clear_tracking();
-    for (int i = 0; i < RING; i++)
+    for (int i = 0; i < RING; i++) begin
       alarm_ring[i] = 0;
+      stall_ring[i] = 0;
+      hold_ring[i] = 0;
+    end
     for (int b = 0; b < 4; b++)
       guard_count[b] = 0;
     for (int i = 0; i < PHASES; i++) begin
@@ -545,21 +581,72 @@ module tl1_tb;
       in_reset = 0;
   endfunction
 
+  // ALARM STALL
+  // The alarm register takes the sensor's alarm one edge late and the stall flop is registered, so the stall after
+  // edge e+1 is known at edge e. The centre region resets at the second edge after the pin sampled rst_n low, which
+  // is also known one edge ahead. Before the first such edge the model holds no state and predicts no stall.
+  function automatic void predict_stall();
+    int  e = edge_count;
+    bit  alarm_next = tl1_sim_pkg::sensor_alarm;
+    int  hold_next;
+
+    alarm_ring[ring(e)] = alarm_next;
+    if (checks_on && !in_reset && alarm_ring[ring(e - 1)] && !alarm_next) begin
+      hold_fall = e;
+      hold_resume = -1;
+    end
+
+    if (pin_low) begin
+      alarm_known = 1;
+      alarm_reg = 0;
+      hold_count = 0;
+    end else begin
+      if (hold_count != 0) begin
+        hold_next = hold_count - 1;
+        if (hold_next == 0 && alarm_known && checks_on) begin
+          if (alarm_next)
+            hold_ends_high++;
+          else
+            hold_ends_low++;
+        end
+      end else if (alarm_reg && !alarm_next) begin
+        hold_next = ALARM_HOLD;
+        if (checks_on)
+          hold_starts++;
+      end else begin
+        hold_next = 0;
+      end
+      alarm_reg = alarm_next;
+      hold_count = hold_next;
+    end
+    pin_low = rst_n == 1'b0;
+    stall_ring[ring(e + 1)] = alarm_known && (alarm_reg || hold_count != 0);
+    hold_ring[ring(e + 1)] = alarm_known ? hold_count : 0;
+  endfunction
+
+  function automatic string stall_cause(int x);
+    if (hold_ring[ring(x)] != 0)
+      return $sformatf("hold count %0d", hold_ring[ring(x)]);
+    return "alarm register up";
+  endfunction
+
   // BANK OBSERVATION
   // The SRAM models report every access. A lookup reads both tag SRAMs and both data SRAMs at the
   // edge r that ends its S1 cycle, so the read in S1 entered it at r-1: a read dispatched at r-1, or
   // the head of the miss queue replaying. Every other access is miss work at a free edge.
 
   // dispatch stopped in cycle x for the alarm or a drain
-  function automatic bit stalled(int x);
-    if (alarm_ring[ring(x - 1)])
-      return 1;
+  function automatic bit drain_stalls(int x);
     foreach (drain_from[i])
       if (x >= drain_from[i] && (drain_to[i] < 0 || x <= drain_to[i]))
         return 1;
     return 0;
   endfunction
 
+  function automatic bit stalled(int x);
+    return stall_ring[ring(x)] || drain_stalls(x);
+  endfunction
+
   // Reads of port p in bank b that hold its admission count for a dispatch at edge d: the count
   // falls at the edge after the bank's answer, and a registered flag frees the next dispatch one
   // edge later.
@@ -636,6 +723,28 @@ module tl1_tb;
                      id, items[id].port, items[id].others, b));
   endfunction
 
+  // When a stall ends before edge d, the oldest read of every port that could go at d must enter its bank at d, or
+  // another port's read must. A bank with miss work or parked reads is left out, since a guard cycle can fall there.
+  function automatic void check_resume(int d);
+    resume_checks++;
+    for (int q = 0; q < 4; q++)
+      foreach (skid[q][i]) begin
+        int unsigned id = skid[q][i];
+        int b;
+        if (!items.exists(id))
+          break;
+        if (items[id].cfg)
+          continue;
+        b = items[id].bank;
+        if (items[id].accepted <= d - 1 && last_leave[q] <= d - 1 && items[id].head >= 0 && items[id].head <= d - 1
+            && bank_count(q, b, d) < 4 && port_count(q, d, 0) < 8 && exact_bank(b)
+            && !busy_ring[b][ring(d - 1)] && !busy_ring[b][ring(d)] && dispatch_ring[b][ring(d)] < 0)
+          fail($sformatf("dispatch may resume at edge %0d after the stall (hold count %0d before it), but read %0d of port %0d, at its head from cycle %0d, did not enter bank %0d and no read did",
+                         d, hold_ring[ring(d - 2)], id, q, items[id].head, b));
+        break;
+      end
+  endfunction
+
   // CONFIGURATION PACKETS AT THE HEAD OF PORT 0
   function automatic void set_head(int unsigned id, int cycle);
     items[id].head = (cycle > items[id].accepted) ? cycle : items[id].accepted;
@@ -741,6 +850,8 @@ module tl1_tb;
       if (drain_from[i] == drain.head + 1 && drain_to[i] < 0)
         drain_to[i] = d + 1;
     drain_length = d - drain.head;
+    drain_head = drain.head;
+    drain_end = d;
     note($sformatf("drain of register %0d, at the head in cycle %0d, ends in cycle %0d", drain.sel, drain.head, d));
     if (drain.sel == 4)
       invalidate_now();
@@ -764,6 +875,8 @@ module tl1_tb;
            && ((d < 0 && edge_count >= drains[0].head + 2) || (d >= 0 && d >= drains[0].head + 2))) begin
       drain_t drain = drains.pop_front();
       int done = (d < 0) ? edge_count : d - 1;
+      drain_head = drain.head;
+      drain_end = done;
       note($sformatf("drain of register %0d, at the head in cycle %0d, applied before edge %0d", drain.sel, drain.head, done + 1));
       if (drain.sel == 4)
         invalidate_now();
@@ -836,9 +949,12 @@ module tl1_tb;
       end
     end
     id = skid[q].pop_front();
-    if (alarm_ring[ring(e - 3)])
-      fail($sformatf("read %0d of port %0d entered bank %0d at edge %0d, but the alarm held dispatch in cycle %0d",
-                     id, q, b, e - 1, e - 2));
+    if (stall_ring[ring(e - 2)])
+      fail($sformatf("read %0d of port %0d entered bank %0d at edge %0d, but the alarm held dispatch in cycle %0d (%s)",
+                     id, q, b, e - 1, e - 2, stall_cause(e - 2)));
+    if (hold_fall >= 0 && hold_resume < 0 && e - 1 > hold_fall)
+      hold_resume = e - 1;
+    dispatch_total++;
     items[id].dispatched = e - 1;
     items[id].epoch = refc.epoch;
     dispatch_ring[b][ring(e - 1)] = q;
@@ -1102,9 +1218,10 @@ module tl1_tb;
         dispatch_ring[b][ring(e - 1)] = -1;
       busy_ring[b][ring(e)] = m.busy();
     end
-    alarm_ring[ring(e)] = tl1_sim_pkg::sensor_alarm;
     if (tl1_sim_pkg::sensor_alarm)
       alarm_cycles++;
+    if (stalled(e - 3) && !stalled(e - 2))
+      check_resume(e - 1);
 
     for (int b = 0; b < 4; b++)
       if (took[b] != 0)
@@ -1367,7 +1484,8 @@ module tl1_tb;
       int winner = -1;
 
       // stalls are known only up to this edge, and none is assumed after it
-      if (x - 1 <= edge_count && stalled(x))
+      // with +bad=replay_no_hold the replay does not see the hold
+      if (x - 1 <= edge_count && stalled(x) && !(bad_case == "replay_no_hold" && hold_ring[ring(x)] != 0))
         continue;
 
       for (int k = 0; k < 4 && winner < 0; k++) begin
@@ -1893,6 +2011,7 @@ module tl1_tb;
   always @(negedge clk) begin
     edge_count++;
     track_reset();
+    predict_stall();
     if (junk_on) begin
       drive_junk();
       tl1_sim_pkg::clear_sram_edge();
@@ -2862,6 +2981,7 @@ module tl1_tb;
   // ALARM
   task automatic alarm_episode(int clear_kind, int droop, int trim, int level, output int stall);
     int resumed;
+    int cleared;
 
     for (int p = 1; p < 4; p++)
       rotate_port[p] = 1;
@@ -2886,15 +3006,19 @@ module tl1_tb;
         fail($sformatf("port %0d accepted %0d requests from the alarm edge on, expected %0d",
                        p, accepted_count[p] - alarm_base[p], stall + 1));
 
-    resumed = returns_total;
+    // the stream resumes after the hold that the fall starts
+    cleared = edge_count;
     case (clear_kind)
       0: push_cfg(3, 63);
       1: push_cfg(2, 0);
       default: droop_next = 6'd0;
     endcase
+    measure_hold(cleared, $sformatf("episode %0d", clear_kind));
+    resumed = returns_total;
     wait_cycles(40);
     if (returns_total - resumed < 60)
-      fail($sformatf("stream did not resume after the alarm was cleared (%0d returns)", returns_total - resumed));
+      fail($sformatf("stream did not resume after the alarm was cleared (%0d returns in the 40 cycles after the hold)",
+                     returns_total - resumed));
     for (int p = 1; p < 4; p++)
       rotate_port[p] = 0;
     alarm_edge = -1;
@@ -2905,11 +3029,81 @@ module tl1_tb;
     set_cfg(2, trim);
   endtask
 
+  task automatic stream(bit on);
+    for (int p = 1; p < 4; p++)
+      rotate_port[p] = on;
+  endtask
+
+  // The first dispatch after a fall at edge j must come at j+2+ALARM_HOLD, with reads waiting throughout.
+  task automatic measure_hold(int after, string what);
+    int waited = 0;
+    int hold;
+    while (hold_fall <= after || hold_resume < 0) begin
+      @(posedge clk);
+      if (++waited > 400) begin
+        fail($sformatf("%s: no fall of the alarm after edge %0d with a dispatch after it", what, after));
+        return;
+      end
+    end
+    hold = hold_resume - hold_fall - 2;
+    $display("alarm hold, %s: alarm fell at edge %0d, first dispatch at edge %0d, %0d cycles later than release 1.1",
+             what, hold_fall, hold_resume, hold);
+    if (hold_worst < 0 || (hold - ALARM_HOLD) ** 2 > (hold_worst - ALARM_HOLD) ** 2)
+      hold_worst = hold;
+    if (hold != ALARM_HOLD)
+      fail($sformatf("%s: the alarm fell at edge %0d and dispatch resumed at edge %0d, a hold of %0d cycles, expected %0d",
+                     what, hold_fall, hold_resume, hold, ALARM_HOLD));
+  endtask
+
+  task automatic alarm_pulse(int edges, int droop);
+    int from;
+    stream(1);
+    wait_cycles(30);
+    from = edge_count;
+    droop_next = 6'(droop);
+    wait_cycles(edges);
+    droop_next = 6'd0;
+    measure_hold(from, $sformatf("%0d-cycle pulse", edges));
+    if (hold_fall - from - 2 != edges)
+      fail($sformatf("bench: the pulse of %0d cycles fell at edge %0d, %0d edges after it was driven",
+                     edges, hold_fall, hold_fall - from));
+    wait_cycles(20);
+    stream(0);
+    wait_idle();
+  endtask
+
+  // The first read of each streaming port after a reset with rst_n low in cycles c to c+L-1 is taken at edge c+L+3
+  // and must enter its bank at the next edge, which a stall left over from before the reset would delay.
+  task automatic first_dispatch_after_reset(string what);
+    int unsigned first [4];
+    int taken;
+    while (!in_reset)
+      @(posedge clk);
+    while (in_reset)
+      @(posedge clk);
+    taken = reset_last + 3;
+    for (int p = 1; p < 4; p++) begin
+      first[p] = (outstanding[p].size() > 0) ? outstanding[p][0] : 0;
+      if (first[p] == 0 || accepted_at[first[p]] != taken) begin
+        fail($sformatf("reset with %s: port %0d took no read at edge %0d, the first after the reset", what, p, taken));
+        first[p] = 0;
+      end
+    end
+    wait_cycles(3);
+    for (int p = 1; p < 4; p++)
+      if (first[p] != 0 && items.exists(first[p]) && items[first[p]].dispatched != taken + 1)
+        fail($sformatf("reset with %s: read %0d of port %0d, taken at edge %0d, entered its bank at edge %0d, expected %0d",
+                       what, first[p], p, taken, items[first[p]].dispatched, taken + 1));
+    note($sformatf("reset with %s: centre reset edges %0d to %0d, first dispatch at edge %0d", what, reset_first + 2,
+                   reset_last + 2, taken + 1));
+  endtask
+
   task automatic test_alarm();
     line_q_t lines;
     int stall;
     int worst = 0;
     int hits_before;
+    int pulses [5] = '{1, 2, 3, 8, 30};
 
     l2_lat_min = 2;
     l2_lat_max = 10;
@@ -2974,11 +3168,20 @@ module tl1_tb;
       worst = stall;
     $display("FIGURE alarm_stall_cycles %0d", worst);
 
+    // pulses of one cycle and of many
+    foreach (pulses[i])
+      alarm_pulse(pulses[i], 15);
+    $display("FIGURE alarm_hold_cycles %0d", hold_worst);
+
     // a reset clears an alarm that no packet can reach
     set_cfg(3, 0);
     droop_next = 6'd40;
+    stream(1);
     wait_cycles(10);
-    apply_reset(2);
+    reset_left = 2;
+    first_dispatch_after_reset("the alarm standing at level 0");
+    stream(0);
+    wait_idle();
     warm(lines);
     stall = covered_count;
     for (int p = 1; p < 4; p++)
@@ -2990,6 +3193,394 @@ module tl1_tb;
     droop_next = 6'd0;
     if (covered_count - stall < 250)
       fail("stream after the reset did not run at full rate");
+
+    test_alarm_hold("");
+  endtask
+
+  // ALARM HOLD
+  // trim 40 and level 20, at which droop 13 reads 21 and raises the alarm
+  localparam logic [5:0] DROOP_UP = 6'd13;
+
+  function automatic string alarm_run(bit up, int edges);
+    string run = "";
+    repeat (edges)
+      run = {run, up ? "1" : "0"};
+    return run;
+  endfunction
+
+  // Character i of the pattern sets the sensor's alarm after edge c+i+2, c being edge_count at the call. With
+  // reset_index >= 0 the pin's reset of 2 cycles starts so that the centre region's first reset edge is c+reset_index+4.
+  task automatic drive_alarm(string pattern, int reset_index = -1);
+    foreach (pattern[i]) begin
+      droop_next = (pattern[i] == "1") ? DROOP_UP : 6'd0;
+      if (i == reset_index)
+        reset_left = 2;
+      @(posedge clk);
+    end
+    droop_next = 6'd0;
+  endtask
+
+  task automatic wait_unstalled(int edges = 8, int limit = 600);
+    int clear = 0;
+    int waited = 0;
+    while (clear < edges) begin
+      @(posedge clk);
+      clear = stalled(edge_count) ? 0 : clear + 1;
+      if (++waited > limit) begin
+        fail("watchdog: dispatch did not resume after the alarm");
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
+  endtask
+
+  function automatic line_q_t hold_lines();
+    line_q_t lines;
+    for (int b = 0; b < 4; b++) begin
+      rotate_pool[b].delete();
+      for (int s = 0; s < 8; s++) begin
+        logic [25:0] line = random_line(b, 8 * s + $urandom_range(0, 7));
+        rotate_pool[b].push_back(line);
+        lines.push_back(line);
+      end
+    end
+    return lines;
+  endfunction
+
+  task automatic hold_setup(line_q_t lines);
+    stream(0);
+    droop_next = 6'd0;
+    l2_lat_min = 2;
+    l2_lat_max = 10;
+    wait_idle();
+    warm(lines);
+    set_cfg(2, 40);
+    set_cfg(3, 20);
+  endtask
+
+  // CHATTER
+  // A fall starts the hold, and the chatter of the given period, phase and high time follows it.
+  task automatic chatter_case(int period, int phase, int high);
+    string pattern = alarm_run(1, 6);
+    for (int t = 0; t < 48; t++)
+      pattern = {pattern, ((t + phase) % period < high) ? "1" : "0"};
+    pattern = {alarm_run(0, 12), pattern};
+    drive_alarm(pattern);
+    wait_unstalled();
+  endtask
+
+  // A level packet behind a read at port 0's head can only be consumed once the read is dispatched. The alarm falls
+  // at edge j and stands again at j+16, so the first hold ends high. Its fall at j+19 starts a second hold from j+20
+  // to j+35, with pulses inside it and one on its last edge, and that hold ends low, so the read goes at j+37.
+  task automatic level_behind_read();
+    logic [25:0] line = rotate_pool[0][0];
+    string pattern;
+    int unsigned id;
+    int from;
+    int fall;
+    int dispatched = -1;
+    int level_edge;
+
+    pattern = {alarm_run(1, 8), alarm_run(0, 14), alarm_run(1, 5), alarm_run(0, 70)};
+    for (int offset = 22; offset <= 34; offset += 4)
+      pattern[8 + offset] = "1";
+    for (int offset = 39; offset < 90; offset += 5)
+      pattern[8 + offset] = "1";
+    stream(1);
+    wait_cycles(12);
+    from = edge_count;
+    fall = from + 2 + 8;
+    fork
+      drive_alarm(pattern);
+      begin
+        wait_cycles(6);
+        id = push_read(0, line);
+        push_cfg(3, 63);
+        while (!items.exists(id) || items[id].dispatched < 0)
+          @(posedge clk);
+        dispatched = items[id].dispatched;
+      end
+    join
+    wait_unstalled();
+    level_edge = dispatched + 2;
+    $display("alarm hold, level packet behind a read: alarm fell at edge %0d, read dispatched at edge %0d", fall,
+             dispatched);
+    // The other ports stream, so their reads may take bank 0 first at the resume edge; the wait checks judge each
+    // such cycle, and at most three can come ahead in the round robin.
+    if (dispatched < fall + 37 || dispatched > fall + 40)
+      fail($sformatf("the read ahead of the level packet entered its bank at edge %0d, expected %0d to %0d after the second hold",
+                     dispatched, fall + 37, fall + 40));
+    if (!alarm_ring[ring(fall + 34)])
+      fail("the level packet took effect before the read ahead of it was dispatched");
+    for (int e = level_edge; e <= edge_count; e++)
+      if (alarm_ring[ring(e)])
+        fail($sformatf("the alarm stood after edge %0d, but the level packet behind read %0d (dispatched at edge %0d) should have set level 63 from edge %0d",
+                       e, id, dispatched, level_edge));
+    stream(0);
+    wait_idle();
+    set_cfg(3, 20);
+  endtask
+
+  // Every hold ends with the alarm up, so dispatch stays stopped through many falls, and only a reset recovers it.
+  task automatic alarm_for_good();
+    string pattern = alarm_run(1, 8);
+    int from;
+    int counted;
+    int late;
+    int holds = hold_starts;
+    repeat (8)
+      pattern = {pattern, "0", alarm_run(1, ALARM_HOLD)};
+    stream(1);
+    wait_cycles(12);
+    from = edge_count;
+
+    // The alarm rises at from+2, so no read may enter a bank from from+4 on. The bench sees no dispatch once the
+    // pin's reset is seen, so the count stops there.
+    fork
+      drive_alarm({pattern, alarm_run(1, 30)}, pattern.len() + 10);
+      first_dispatch_after_reset("the alarm up at the end of every hold");
+      begin
+        while (edge_count < from + 4)
+          @(posedge clk);
+        counted = dispatch_total;
+        while (!in_reset)
+          @(posedge clk);
+        late = dispatch_total - counted;
+      end
+    join
+    $display("alarm hold, alarm up at the end of every hold: %0d holds, %0d dispatches from edge %0d to the reset at edge %0d, then from edge %0d",
+             hold_starts - holds, late, from + 4, reset_first + 2, first_dispatch_after(reset_first));
+    if (late != 0)
+      fail($sformatf("%0d reads entered their banks after edge %0d, though the alarm stood at the end of every hold up to the reset at edge %0d",
+                     late, from + 3, reset_first + 2));
+    if (hold_starts - holds != 8)
+      fail($sformatf("bench: %0d holds of the alarm that stands at the end of each, expected 8", hold_starts - holds));
+    wait_cycles(30);
+    stream(0);
+    wait_idle();
+  endtask
+
+  task automatic test_alarm_chatter(line_q_t lines);
+    int cases = 0;
+    int starts = hold_starts;
+    int low = hold_ends_low;
+    int high = hold_ends_high;
+    int checks = resume_checks;
+    hold_setup(lines);
+    stream(1);
+    for (int period = 2; period <= 20; period++)
+      for (int phase = 0; phase < period; phase += (period + 3) / 4) begin
+        chatter_case(period, phase, 1);
+        cases++;
+        if (period >= 4) begin
+          chatter_case(period, phase, period / 2);
+          cases++;
+        end
+      end
+    stream(0);
+    wait_idle();
+    $display("alarm chatter: %0d cases, %0d holds, %0d ended with the alarm register low and %0d high, %0d stall ends checked",
+             cases, hold_starts - starts, hold_ends_low - low, hold_ends_high - high, resume_checks - checks);
+    if (hold_ends_low == low || hold_ends_high == high)
+      fail("bench: the chatter cases did not end holds both low and high");
+    level_behind_read();
+    alarm_for_good();
+  endtask
+
+  // RAISE AFTER A FALL
+  // A raise k edges after the fall for some edges. The first dispatch after the fall comes at j+18, unless the alarm
+  // stands at j+16, when its next fall starts another hold. At k = 17 dispatch resumes for a single edge.
+  task automatic raise_case(int offset, int edges, output int resume);
+    int from = edge_count;
+    int fall = from + 2 + 8;
+    int expected;
+    drive_alarm({alarm_run(1, 8), alarm_run(0, offset), alarm_run(1, edges), alarm_run(0, 4)});
+    wait_unstalled();
+    if (offset <= ALARM_HOLD && offset + edges > ALARM_HOLD)
+      expected = fall + offset + edges + ALARM_HOLD + 2;
+    else
+      expected = fall + ALARM_HOLD + 2;
+    if (hold_fall < fall || !alarm_ring[ring(fall - 1)] || alarm_ring[ring(fall)])
+      fail($sformatf("bench: the alarm of the raise case did not fall at edge %0d", fall));
+    resume = first_dispatch_after(fall) - fall;
+    if (first_dispatch_after(fall) != expected)
+      fail($sformatf("alarm raised %0d edges after its fall at edge %0d for %0d edges: first dispatch after the fall at edge %0d, expected %0d",
+                     offset, fall, edges, first_dispatch_after(fall), expected));
+  endtask
+
+  function automatic int first_dispatch_after(int e);
+    for (int d = e + 1; d <= edge_count; d++)
+      for (int b = 0; b < 4; b++)
+        if (dispatch_ring[b][ring(d)] >= 0)
+          return d;
+    return -1;
+  endfunction
+
+  // Reads of every port to one idle bank, taken during a hold, are granted in round robin once it ends.
+  task automatic hold_collision(int bank);
+    int timed = collision_timed;
+    int unsigned ids [4];
+    stream(0);
+    wait_idle();
+    fork
+      drive_alarm({alarm_run(1, 8), alarm_run(0, 4)});
+      begin
+        wait_cycles(12);
+        for (int p = 0; p < 4; p++)
+          ids[p] = push_read(p, rotate_pool[bank][p]);
+      end
+    join
+    for (int p = 0; p < 4; p++)
+      wait_returned(ids[p]);
+    if (collision_timed - timed != 4)
+      fail($sformatf("bench: %0d reads of the collision in a hold in bank %0d were timed exactly, expected 4",
+                     collision_timed - timed, bank));
+  endtask
+
+  task automatic test_alarm_raise(line_q_t lines);
+    int checks = resume_checks;
+    hold_setup(lines);
+    stream(1);
+    wait_cycles(12);
+    for (int edges = 1; edges <= 4; edges += 3) begin
+      string resumes = "";
+      for (int offset = 1; offset <= ALARM_HOLD + 1; offset++) begin
+        int resume;
+        raise_case(offset, edges, resume);
+        resumes = {resumes, $sformatf(" %0d", resume)};
+      end
+      $display("alarm raise for %0d cycles at offsets 1 to %0d after the fall at j, first dispatch at j+:%s", edges,
+               ALARM_HOLD + 1, resumes);
+    end
+    stream(0);
+    for (int b = 0; b < 4; b++)
+      hold_collision(b);
+    $display("alarm raise after a fall: offsets 1 to %0d for 1 and 4 cycles, %0d stall ends checked, collisions in a hold in every bank",
+             ALARM_HOLD + 1, resume_checks - checks);
+  endtask
+
+  // RESET IN A HOLD
+  // The centre region's first reset edge comes offset edges after the fall. The hold count there is 18 - offset
+  // from offset 2 to 17.
+  task automatic reset_in_hold(line_q_t lines, int offset);
+    int from;
+    int fall;
+    int count;
+    hold_setup(lines);
+    stream(1);
+    wait_cycles(12);
+    from = edge_count;
+    fall = from + 2 + 8;
+    fork
+      drive_alarm({alarm_run(1, 8), alarm_run(0, (offset > 2) ? offset - 1 : 1)}, offset + 6);
+      first_dispatch_after_reset($sformatf("a reset %0d edges after the fall", offset));
+    join
+    count = hold_ring[ring(fall + offset - 1)];
+    $display("alarm hold, reset %0d edges after the fall at edge %0d: hold count %0d before the reset edge %0d",
+             offset, fall, count, reset_first + 2);
+    if (reset_first + 2 != fall + offset)
+      fail($sformatf("bench: the reset edge %0d is not %0d edges after the fall at edge %0d", reset_first + 2,
+                     offset, fall));
+    if (count != ((offset >= 2 && offset <= ALARM_HOLD + 1) ? ALARM_HOLD + 2 - offset : 0))
+      fail($sformatf("bench: hold count %0d before the reset %0d edges after the fall", count, offset));
+    wait_cycles(30);
+  endtask
+
+  task automatic test_alarm_reset(line_q_t lines);
+    int offsets [8] = '{1, 2, 5, 15, 16, 17, 18, 25};
+    hold_setup(lines);
+    set_cfg(3, 0);
+    droop_next = 6'd40;
+    stream(1);
+    wait_cycles(20);
+    reset_left = 2;
+    first_dispatch_after_reset("the alarm standing at level 0 and droop 40");
+    wait_cycles(30);
+    droop_next = 6'd0;
+    foreach (offsets[i])
+      reset_in_hold(lines, offsets[i]);
+    stream(0);
+    wait_idle();
+  endtask
+
+  // PACKETS IN A HOLD
+  // Packets that apply at once are consumed during the hold, so the read behind them goes as it ends.
+  task automatic packets_in_hold();
+    int from;
+    int fall;
+    int unsigned id;
+    stream(0);
+    wait_idle();
+    from = edge_count;
+    fall = from + 2 + 8;
+    drive_alarm({alarm_run(1, 8), alarm_run(0, 3)});
+    push_cfg(1, $urandom_range(0, 15));
+    push_cfg(6, 0);
+    id = push_read(0, rotate_pool[0][1]);
+    wait_returned(id);
+    if (items[id].dispatched != fall + ALARM_HOLD + 2)
+      fail($sformatf("read %0d behind two packets taken in a hold entered its bank at edge %0d, expected %0d",
+                     id, items[id].dispatched, fall + ALARM_HOLD + 2));
+    wait_idle();
+  endtask
+
+  // An invalidate in a hold: its drain ends inside the hold, or after it behind slow fetches.
+  task automatic invalidate_in_hold(line_q_t lines, bit slow);
+    int from;
+    int fall;
+    int head;
+    int resume;
+    int expected;
+    hold_setup(lines);
+    if (slow) begin
+      l2_lat_min = 60;
+      l2_lat_max = 60;
+      void'(push_read(0, random_line(0, $urandom_range(0, 63))));
+    end
+    stream(1);
+    wait_cycles(12);
+    from = edge_count;
+    fall = from + 2 + 8;
+    drive_alarm({alarm_run(1, 8), alarm_run(0, 2)});
+    push_cfg(4, 0);
+    drain_end = -1;
+    wait_unstalled(8, 1000);
+    resume = first_dispatch_after(fall);
+    expected = (drain_end + 3 > fall + ALARM_HOLD + 2) ? drain_end + 3 : fall + ALARM_HOLD + 2;
+    head = drain_head;
+    $display("alarm hold, invalidate in it: alarm fell at edge %0d, packet at the head in cycle %0d, drain ended in cycle %0d, first dispatch at edge %0d",
+             fall, head, drain_end, resume);
+    if (drain_end < 0 || head <= fall || head > fall + ALARM_HOLD)
+      fail($sformatf("bench: the invalidate did not reach the head in the hold (cycle %0d)", head));
+    else if (slow != (drain_end + 3 > fall + ALARM_HOLD + 2))
+      fail($sformatf("bench: the drain ended in cycle %0d, %s the hold", drain_end, slow ? "inside" : "after"));
+    if (resume != expected)
+      fail($sformatf("invalidate in a hold: first dispatch at edge %0d, expected %0d (alarm fell at edge %0d, drain ended in cycle %0d)",
+                     resume, expected, fall, drain_end));
+    stream(0);
+    l2_lat_min = 2;
+    l2_lat_max = 10;
+    wait_idle();
+  endtask
+
+  task automatic test_alarm_packets(line_q_t lines);
+    hold_setup(lines);
+    packets_in_hold();
+    invalidate_in_hold(lines, 0);
+    invalidate_in_hold(lines, 1);
+  endtask
+
+  // Sign-off takes twelve runs at most, so +test=alarm runs every case of the hold after its own.
+  task automatic test_alarm_hold(string part);
+    line_q_t lines = hold_lines();
+    if (part == "" || part == "chatter")
+      test_alarm_chatter(lines);
+    if (part == "" || part == "raise")
+      test_alarm_raise(lines);
+    if (part == "" || part == "reset")
+      test_alarm_reset(lines);
+    if (part == "" || part == "packets")
+      test_alarm_packets(lines);
   endtask
 
   // RESET
@@ -3746,6 +4337,10 @@ module tl1_tb;
       "config":   test_config();
       "parity":   test_parity();
       "alarm":    test_alarm();
+      "alarm_chatter": test_alarm_hold("chatter");
+      "alarm_raise": test_alarm_hold("raise");
+      "alarm_reset": test_alarm_hold("reset");
+      "alarm_packets": test_alarm_hold("packets");
       "reset":    test_reset();
       "passthru": test_passthru();
       "hit_behind_miss": test_hit_behind_miss();
