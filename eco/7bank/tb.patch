--- a/tb/cc_engine_tb.sv
+++ b/tb/cc_engine_tb.sv
@@ -1114,6 +1114,11 @@
     if (waited >= 4000) fail($sformatf("ACK %0d was never accepted", id));
   endtask
 
+  // the flow that a handle would reach if its row were cut to 8 bits
+  function automatic int row_alias(int handle);
+    return NUM_BANKS * ((handle / NUM_BANKS) % 256) + handle % NUM_BANKS;
+  endfunction
+
   // tests
 
   // sustained traffic across the banks: throughput, latency and activity
@@ -1125,11 +1130,11 @@
     for (int r = 0; r < 16; r++) rows[r] = (r * 37 + 11) % 256;
 
     set_param(REG_INIT_WINDOW, 24 * 4096);
-    for (int i = 0; i < 12; i++) init_flow(6 * rows[i % 16] + (i % 6), 1 + i % 5);
+    for (int i = 0; i < 12; i++) init_flow(NUM_BANKS * rows[i % 16] + (i % NUM_BANKS), 1 + i % 5);
     drain();
 
     // latency with nothing in flight
-    id = offer_ack(random_ack(6 * rows[3] + 2, now_ns() + 2), 0);
+    id = offer_ack(random_ack(NUM_BANKS * rows[3] + 2, now_ns() + 2), 0);
     drain();
     check_latency(id, accept_cycle_of[id] + LATENCY, "latency");
     $display("FIGURE latency_cycles %0d", valid_cycle_of[id] - accept_cycle_of[id]);
@@ -1139,7 +1144,7 @@
     start = cycle + 4;
     for (int i = 0; i < n; i++) begin
       int handle;
-      handle = 6 * rows[(i / 6) % 16] + (i % 6);
+      handle = NUM_BANKS * rows[(i / NUM_BANKS) % 16] + (i % NUM_BANKS);
       id = offer_ack(random_ack(handle, now_ns() + 4 + 32'(i)), start);
       if (i == 0) first_id = id;
       last_id = id;
@@ -1165,10 +1170,10 @@
     $display("FIGURE cycles %0d", cycle);
 
     // latency again after the burst
-    id = offer_ack(random_ack(6 * rows[5] + 4, now_ns() + 2), 0);
+    id = offer_ack(random_ack(NUM_BANKS * rows[5] + 4, now_ns() + 2), 0);
     drain();
     check_latency(id, accept_cycle_of[id] + LATENCY, "latency after traffic");
-    for (int i = 0; i < 6; i++) check_flow(6 * rows[2 * i] + i);
+    for (int i = 0; i < NUM_BANKS; i++) check_flow(NUM_BANKS * rows[2 * i] + i);
   endtask
 
   // same-flow spacings: held below 10 cycles, forwarded from 10 on
@@ -1202,7 +1207,7 @@
       t = cycle + 3;
       for (int i = 0; i < 3 * s + 6; i++) begin
         int other;
-        other = 900 + 6 * (i % 40) + (i % 6);
+        other = 900 + NUM_BANKS * (i % 40) + (i % NUM_BANKS);
         void'(offer_ack(random_ack(other, now_ns() + 32'(i)), t + i));
         if (i % s == 0 && i / s < 4) void'(offer_ack(ack_at(handle, now_ns() + 32'(i), (i % 2) ? 30000 : 7000, 1500, 2, 1 + i % 3), t + i));
       end
@@ -1236,27 +1241,27 @@
     drain();
     t = cycle + 3;
     for (int i = 0; i < 40; i++) begin
-      void'(offer_ack(random_ack(6 * i, now_ns() + 32'(i)), t));
-      touched[6 * i] = 1'b1;
+      void'(offer_ack(random_ack(NUM_BANKS * i, now_ns() + 32'(i)), t));
+      touched[NUM_BANKS * i] = 1'b1;
     end
-    for (int i = 0; i < 40; i++) void'(offer_ack(random_ack(6 * i, now_ns() + 32'(100 + i)), t));
+    for (int i = 0; i < 40; i++) void'(offer_ack(random_ack(NUM_BANKS * i, now_ns() + 32'(100 + i)), t));
     drain();
 
     // the same burst on every other bank
-    for (int bank = 1; bank < 6; bank++) begin
+    for (int bank = 1; bank < NUM_BANKS; bank++) begin
       t = cycle + 3;
-      for (int i = 0; i < 80; i++) void'(offer_ack(random_ack(6 * (40 + i % 40) + bank, now_ns() + 32'(i)), t));
+      for (int i = 0; i < 80; i++) void'(offer_ack(random_ack(NUM_BANKS * (40 + i % 40) + bank, now_ns() + 32'(i)), t));
       drain();
     end
 
     // bank 3 again with a write burst from initializations in between
     t = cycle + 3;
     for (int i = 0; i < 20; i++) begin
-      void'(offer_ack(random_ack(6 * i + 3, now_ns() + 32'(i)), t));
-      touched[6 * i + 3] = 1'b1;
+      void'(offer_ack(random_ack(NUM_BANKS * i + 3, now_ns() + 32'(i)), t));
+      touched[NUM_BANKS * i + 3] = 1'b1;
     end
-    init_flow(6 * 25 + 3, 4);
-    touched[6 * 25 + 3] = 1'b1;
+    init_flow(NUM_BANKS * 25 + 3, 4);
+    touched[NUM_BANKS * 25 + 3] = 1'b1;
     drain();
 
     for (int i = 0; i < 48; i++) begin
@@ -1284,7 +1289,7 @@
     begin
       longint t;
       t = cycle + 3;
-      for (int i = 0; i < 900; i++) void'(offer_ack(random_ack(6 * rows[(i / 6) % 8] + (i % 6), now_ns() + 32'(i)), t));
+      for (int i = 0; i < 900; i++) void'(offer_ack(random_ack(NUM_BANKS * rows[(i / NUM_BANKS) % 8] + (i % NUM_BANKS), now_ns() + 32'(i)), t));
     end
     fork
       begin
@@ -1306,14 +1311,14 @@
       begin
         // flow commands while the scheduler waits
         wait_cycles(170);
-        init_flow(6 * rows[1] + 2, 3);
+        init_flow(NUM_BANKS * rows[1] + 2, 3);
         read_check(REG_INCREASE_STEP);
         wait_cycles(200);
-        init_flow(6 * rows[2] + 4, 2);
+        init_flow(NUM_BANKS * rows[2] + 4, 2);
       end
     join
     drain();
-    for (int i = 0; i < 6; i++) check_flow(6 * rows[i] + i);
+    for (int i = 0; i < NUM_BANKS; i++) check_flow(NUM_BANKS * rows[i] + i);
   endtask
 
   // flow initializations meet ACKs of the same flow; handles at the range limit
@@ -1333,7 +1338,7 @@
         begin
           void'(offer_ack(ack_at(handle, now_ns() + 32'(k), 9000, 1000, 2, 2), t + k));
           void'(offer_ack(ack_at(handle, now_ns() + 32'(k + 10), 12000, 1000, 2, 1), t + k + 12));
-          for (int i = 0; i < 40; i++) void'(offer_ack(random_ack(1200 + 6 * (i % 20) + (i % 6), now_ns() + 32'(i)), t + i));
+          for (int i = 0; i < 40; i++) void'(offer_ack(random_ack(1200 + NUM_BANKS * (i % 20) + (i % NUM_BANKS), now_ns() + 32'(i)), t + i));
         end
       join
       drain();
@@ -1348,26 +1353,34 @@
     check_flow(77);
     set_param(REG_INIT_WINDOW, 40960);
 
-    // handles 1535, 1536 and 2047
-    init_flow(0, 7);
-    init_flow(511, 8);
+    // handles at both range limits
+    // 1792 and 2047 decode to rows 256 and 292, which a row cut to 8 bits would take as flows 0 and 255
+    init_flow(row_alias(FLOWS), 7);
+    init_flow(row_alias(2047), 8);
     init_flow(1535, 9);
-    void'(offer_ack(ack_at(0, now_ns(), 30000, 2000, 1, 1), 0));
-    void'(offer_ack(ack_at(511, now_ns(), 30000, 2000, 1, 1), 0));
+    init_flow(1536, 10);
+    init_flow(FLOWS - 1, 11);
+    void'(offer_ack(ack_at(row_alias(FLOWS), now_ns(), 30000, 2000, 1, 1), 0));
+    void'(offer_ack(ack_at(row_alias(2047), now_ns(), 30000, 2000, 1, 1), 0));
     drain();
     void'(offer_ack(ack_at(1535, now_ns(), 12000, 2000, 1, 1), 0));
     void'(offer_ack(ack_at(1536, now_ns(), 12000, 2000, 1, 1), 0));
+    void'(offer_ack(ack_at(FLOWS - 1, now_ns(), 12000, 2000, 1, 1), 0));
+    void'(offer_ack(ack_at(FLOWS, now_ns(), 12000, 2000, 1, 1), 0));
     void'(offer_ack(ack_at(2047, now_ns(), 12000, 2000, 1, 1), 0));
+    void'(offer_ack(ack_at(FLOWS, now_ns(), 40000, 2000, 1, 1, 1'b1), 0));
     void'(offer_ack(ack_at(1536, now_ns(), 40000, 2000, 1, 1, 1'b1), 0));
     drain();
-    reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'd3, 5'd0, 11'd1536}, 4'hF, ORDER_TOGETHER, 0, resp);
+    reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'd3, 5'd0, 11'(FLOWS)}, 4'hF, ORDER_TOGETHER, 0, resp);
     reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'd3, 5'd0, 11'd2047}, 4'hF, ORDER_AW_FIRST, 1, resp);
-    reg_write(REG_FLOW_CMD, {7'd0, 1'b1, 8'd3, 5'd0, 11'd1536}, 4'hF, ORDER_W_FIRST, 1, resp);
+    reg_write(REG_FLOW_CMD, {7'd0, 1'b1, 8'd3, 5'd0, 11'(FLOWS)}, 4'hF, ORDER_W_FIRST, 1, resp);
     read_check(REG_FLOW_CMD);
     drain();
-    check_flow(0);
-    check_flow(511);
+    check_flow(row_alias(FLOWS));
+    check_flow(row_alias(2047));
     check_flow(1535);
+    check_flow(1536);
+    check_flow(FLOWS - 1);
     check_counters();
   endtask
 
@@ -1736,7 +1749,7 @@
       t = cycle + 3;
       for (int i = 0; i < 200; i++) begin
         int handle;
-        handle = 300 + 6 * ((i / 6) % 12) + (i % 6);
+        handle = 300 + NUM_BANKS * ((i / NUM_BANKS) % 12) + (i % NUM_BANKS);
         if (k < 2) void'(offer_ack(ack_at(handle, now_ns() + 32'(i), 6000, 1000, 1, 1 + i % 3), t + i));
         else void'(offer_ack(ack_at(handle, now_ns() + 32'(i), 6000, 4000 + 32'(i % 4) * 1000, 1, 1), t + i));
       end
@@ -1781,7 +1794,7 @@
         for (int p = 0; p < 6; p++) begin
           longint t;
           t = cycle + 2;
-          for (int i = 0; i < 400; i++) void'(offer_ack(random_ack(6 * (i % 50) + (i % 6), now_ns() + 32'(i)), t + i / 2));
+          for (int i = 0; i < 400; i++) void'(offer_ack(random_ack(NUM_BANKS * (i % 50) + (i % NUM_BANKS), now_ns() + 32'(i)), t + i / 2));
           wait_cycles(60 + 7 * p);
           // release on either axi_clk phase
           if (axi_edge(cycle + 1 + pulses[p]) != p[0]) clk_step();
@@ -1790,7 +1803,7 @@
           wait_cycles(30);
           if (p == 1 || p == 4) begin
             check_flow(400 + p);
-            check_flow(6 * 7 + 1);
+            check_flow(NUM_BANKS * 7 + 1);
           end
         end
         drain();
@@ -1811,7 +1824,7 @@
     read_check(REG_FLOW_STATE_A_LO);
     read_check(REG_FLOW_STATE_B_HI);
     check_counters();
-    check_flow(6 * 3 + 3);
+    check_flow(NUM_BANKS * 3 + 3);
     check_flow(1535);
 
     reset_at_answer();
@@ -1878,7 +1891,7 @@
       begin
         longint t;
         t = cycle + 2;
-        for (int i = 0; i < 1500; i++) void'(offer_ack(random_ack(6 * (i % 40) + (i % 6), now_ns() + 32'(i)), t + i));
+        for (int i = 0; i < 1500; i++) void'(offer_ack(random_ack(NUM_BANKS * (i % 40) + (i % NUM_BANKS), now_ns() + 32'(i)), t + i));
       end
       begin
         // reset while a flow initialization is handed over: it runs once, its response is lost
@@ -1960,7 +1973,7 @@
     join
     drain();
     for (int k = 0; k < 3; k++) check_flow(600 + k);
-    check_flow(6 * 5 + 5);
+    check_flow(NUM_BANKS * 5 + 5);
   endtask
 
   // random traffic, parameters, commands and scheduler stalls
@@ -2027,6 +2040,168 @@
     for (int i = 0; i < 64; i += 2) check_flow(pool[i]);
   endtask
 
+  // the handles that the seventh bank adds, the new range limit, one-bank bursts and same-flow spacings
+  task automatic test_seven_banks();
+    logic [31:0] data;
+    logic [1:0] resp;
+    int first_id, last_id, id;
+    int upper;
+    longint t;
+    upper = FLOWS - 256;
+
+    // configuration register, field by field
+    reg_read(REG_CONFIG, data, resp);
+    if (resp !== OKAY || data[3:0] != 4'(NUM_BANKS) || data[15:4] != 12'(FLOWS) || data[31:16] != 16'd0)
+      fail($sformatf("CONFIG reads 0x%08h (%0d banks, %0d flows), expected %0d banks and %0d flows",
+                     data, data[3:0], data[15:4], NUM_BANKS, FLOWS));
+
+    // every handle of the top 256, one a cycle through the banks in turn, with nothing held
+    drain();
+    t = cycle + 3;
+    for (int h = upper; h < FLOWS; h++) begin
+      id = offer_ack(random_ack(h, now_ns() + 32'(h - upper)), t);
+      if (h == upper) first_id = id;
+      last_id = id;
+    end
+    drain();
+    check_stream(first_id, last_id, "top 256 handles");
+
+    // the same handles initialized over AXI, then updated again in another bank order
+    set_param(REG_INIT_WINDOW, 6 * 4096 + 77);
+    for (int h = upper; h < FLOWS; h++) init_flow(h, h % 200);
+    set_param(REG_INIT_WINDOW, 40960);
+    t = cycle + 3;
+    for (int i = 0; i < 256; i++) void'(offer_ack(random_ack(upper + (5 * i) % 256, now_ns() + 32'(i)), t));
+    drain();
+    for (int h = upper; h < upper + NUM_BANKS; h++) check_flow(h);
+    for (int h = upper + NUM_BANKS; h < FLOWS; h += 23) check_flow(h);
+    check_flow(FLOWS - 1);
+
+    // out-of-range handles between in-range ones, one a cycle
+    for (int h = FLOWS; h < 2048; h += 37) init_flow(row_alias(h), 1);
+    init_flow(row_alias(2047), 2);
+    t = cycle + 3;
+    for (int i = 0; i < 120; i++) begin
+      int handle;
+      handle = (i % 2) ? FLOWS + ((i * 53) % (2048 - FLOWS)) : upper + i;
+      if (i == 1) handle = FLOWS;
+      if (i == 3) handle = 2047;
+      id = offer_ack(random_ack(handle, now_ns() + 32'(i)), t);
+      if (i == 0) first_id = id;
+      last_id = id;
+    end
+    drain();
+    if (accept_cycle_of[last_id] - accept_cycle_of[first_id] + 1 != 120)
+      fail($sformatf("mixed range: 120 ACKs took %0d cycles, expected one a cycle",
+                     accept_cycle_of[last_id] - accept_cycle_of[first_id] + 1));
+    for (int h = FLOWS; h < 2048; h += 111) begin
+      reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'd5, 5'd0, 11'(h)}, 4'hF, write_order_t'(h % 3), h % 2, resp);
+      reg_write(REG_FLOW_CMD, {7'd0, 1'b1, 8'd5, 5'd0, 11'(h)}, 4'hF, ORDER_TOGETHER, 0, resp);
+    end
+    reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'd6, 5'd0, 11'd2047}, 4'hF, ORDER_TOGETHER, 0, resp);
+    read_check(REG_FLOW_CMD);
+    read_check(REG_FLOW_STATE_A_LO);
+    drain();
+    for (int h = FLOWS; h < 2048; h += 37) check_flow(row_alias(h));
+    check_flow(row_alias(2047));
+    check_counters();
+
+    // a burst on each bank, up to its write bound
+    for (int bank = NUM_BANKS - 1; bank >= 0; bank--) begin
+      int ids [40];
+      int burst;
+      burst = (bank == NUM_BANKS - 1) ? 40 : 12;
+      drain();
+      t = cycle + 3;
+      for (int i = 0; i < burst; i++) ids[i] = offer_ack(random_ack(NUM_BANKS * (255 - i) + bank, now_ns() + 32'(i)), t);
+      drain();
+      check_bank_issue(ids, burst, bank);
+    end
+    for (int i = 0; i < 40; i += 13) check_flow(NUM_BANKS * (255 - i) + NUM_BANKS - 1);
+
+    // same-flow spacings 10 to 20 in idle traffic, each ACK issued at acceptance
+    for (int s = 10; s <= 20; s++) begin
+      int handle, a, b, c;
+      logic [31:0] lr;
+      handle = upper + 11 * (s - 10) + 3;
+      drain();
+      lr = now_ns();
+      a = offer_ack(ack_at(handle, lr, 25000, 2000, 1, 2), cycle + 3);
+      b = offer_ack(ack_at(handle, lr + 32'(s), 25000, 2000, 1, 2), cycle + 3 + s);
+      c = offer_ack(ack_at(handle, lr + 32'(2 * s), 6000, 1000, 1, 3), cycle + 3 + 2 * s);
+      drain();
+      check_latency(a, accept_cycle_of[a] + LATENCY, $sformatf("top flows, spacing %0d first ACK", s));
+      check_latency(b, accept_cycle_of[b] + LATENCY, $sformatf("top flows, spacing %0d second ACK", s));
+      check_latency(c, accept_cycle_of[c] + LATENCY, $sformatf("top flows, spacing %0d third ACK", s));
+      if (accept_cycle_of[b] - accept_cycle_of[a] != s || accept_cycle_of[c] - accept_cycle_of[b] != s)
+        fail($sformatf("spacing %0d: ACKs accepted %0d and %0d cycles apart", s,
+                       accept_cycle_of[b] - accept_cycle_of[a], accept_cycle_of[c] - accept_cycle_of[b]));
+    end
+
+    // and inside traffic to other flows that steps through the seven banks
+    for (int s = 10; s <= 20; s++) begin
+      int handle, background;
+      handle = upper + 11 * (s - 10) + 5;
+      background = 0;
+      t = cycle + 3;
+      for (int i = 0; i < 4 * s + 8; i++) begin
+        if (i % s == 0 && i / s < 5)
+          void'(offer_ack(ack_at(handle, now_ns() + 32'(i), (i / s % 2) ? 28000 : 6500, 1500, 2, 1 + i % 3), t + i));
+        else begin
+          void'(offer_ack(random_ack(FLOWS - 112 + background % 112, now_ns() + 32'(i)), t + i));
+          background++;
+        end
+      end
+      if (s % 4 == 0) drain();
+    end
+    drain();
+    for (int s = 10; s <= 20; s++) begin
+      check_flow(upper + 11 * (s - 10) + 3);
+      check_flow(upper + 11 * (s - 10) + 5);
+    end
+  endtask
+
+  // a stream accepted one a cycle, every update 19 cycles after its acceptance
+  task automatic check_stream(input int first_id, input int last_id, input string what);
+    longint span;
+    int late;
+    span = accept_cycle_of[last_id] - accept_cycle_of[first_id] + 1;
+    if (span != last_id - first_id + 1)
+      fail($sformatf("%s: %0d ACKs took %0d cycles, expected one a cycle", what, last_id - first_id + 1, span));
+    late = 0;
+    for (int id = first_id; id <= last_id; id++) begin
+      if (!valid_cycle_of.exists(id)) fail($sformatf("%s: ACK %0d gave no update", what, id));
+      else if (valid_cycle_of[id] - accept_cycle_of[id] != LATENCY) late++;
+    end
+    if (late != 0) fail($sformatf("%s: %0d updates not %0d cycles after acceptance", what, late, LATENCY));
+    $display("info: %s: %0d ACKs in %0d cycles, latency %0d", what, last_id - first_id + 1, span, LATENCY);
+  endtask
+
+  // With the scheduler always ready an update leaves a fixed latency after issue, so the issue edges of a
+  // one-bank burst are known exactly. Each write is pending for at least 19 cycles after its issue.
+  task automatic check_bank_issue(input int ids [40], input int burst, input int bank);
+    longint issued [40];
+    int most;
+    for (int i = 0; i < burst; i++) begin
+      if (!valid_cycle_of.exists(ids[i])) begin
+        fail($sformatf("bank %0d burst: ACK %0d gave no update", bank, i));
+        return;
+      end
+      issued[i] = valid_cycle_of[ids[i]] - LATENCY;
+      if (issued[i] < accept_cycle_of[ids[i]]) fail($sformatf("bank %0d burst: update %0d early", bank, i));
+    end
+    most = 0;
+    for (int i = 0; i < burst; i++) begin
+      int n;
+      n = 0;
+      for (int j = 0; j < burst; j++) if (issued[j] >= issued[i] && issued[j] < issued[i] + 19) n++;
+      if (n > most) most = n;
+    end
+    if (most != 4) fail($sformatf("bank %0d burst: at most %0d writes issued in 19 cycles, expected exactly 4", bank, most));
+    $display("info: bank %0d burst of %0d issued over %0d cycles, at most %0d in 19", bank, burst,
+             issued[burst - 1] - issued[0] + 1, most);
+  endtask
+
   // one process a test keeps each test's code apart in the simulator build
   bit test_started;
   bit test_finished;
@@ -2041,6 +2216,7 @@
   initial begin wait (test_started); if (test_name == "core_reset") begin test_core_reset(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "axi_reset") begin test_axi_reset(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "random") begin test_random(); test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_name == "seven_banks") begin test_seven_banks(); test_finished = 1'b1; end end
 
   // main
 
@@ -2090,7 +2266,7 @@
 
     case (test_name)
       "workload", "spacing", "banks", "backpressure", "init_order", "arithmetic", "registers", "core_reset",
-      "axi_reset", "random": begin
+      "axi_reset", "random", "seven_banks": begin
         test_started = 1'b1;
         wait (test_finished);
       end
