diff --git a/tb/cc_engine_tb.sv b/tb/cc_engine_tb.sv
index 91bd532..79df489 100644
--- a/tb/cc_engine_tb.sv
+++ b/tb/cc_engine_tb.sv
@@ -172,6 +172,7 @@ module cc_engine_tb;
   logic [31:0] model_range_drops;
   logic [31:0] model_decreases;
   bit counters_exact;
+  logic [31:0] status_before_reset;
 
   typedef struct {
     logic [191:0] desc;
@@ -474,6 +475,7 @@ module cc_engine_tb;
       if (!in_core_reset) begin
         reset_window_t w;
         rst_first_low = cycle;
+        status_before_reset = param_read(newest_params(), REG_PROFILE_STATUS);
         w.first_low = cycle;
         w.done = NEVER;
         core_resets.push_back(w);
@@ -868,7 +870,9 @@ module cc_engine_tb;
     if (want_resp == SLVERR) begin
       if (r.data !== 32'd0) fail($sformatf("read of 0x%03h with SLVERR: data 0x%08h, expected 0", addr, r.data));
     end else if (register_data_checked(addr) && !(collect_state_words && read_candidates.size() > 0)) begin
-      if (r.data !== register_value(addr))
+      // a status read answered across a core reset may show the value from before it
+      if (r.data !== register_value(addr) &&
+          !(c == CLASS_EITHER && {addr[11:2], 2'b00} == REG_PROFILE_STATUS && r.data === status_before_reset))
         fail($sformatf("read of 0x%03h: data 0x%08h, expected 0x%08h", addr, r.data, register_value(addr)));
     end
   endtask
@@ -1890,11 +1894,11 @@ module cc_engine_tb;
     logic [31:0] data;
     logic [11:0] params [11];
     logic [11:0] unmapped [10];
-    logic [11:0] read_only [9];
+    logic [11:0] read_only [10];
     logic [3:0] strobes [7];
-    unmapped = '{12'h008, 12'h03C, 12'h054, 12'h058, 12'h05C, 12'h06C, 12'h070, 12'h200, 12'h800, 12'hFFC};
+    unmapped = '{12'h008, 12'h03C, 12'h054, 12'h058, 12'h05C, 12'h06C, 12'h074, 12'h100, 12'h800, 12'hFFC};
     read_only = '{REG_ID, REG_CONFIG, REG_FLOW_STATE_A_LO, REG_FLOW_STATE_A_HI, REG_FLOW_STATE_B_LO,
-                  REG_FLOW_STATE_B_HI, REG_ACK_COUNT, REG_RANGE_DROPS, REG_DECREASES};
+                  REG_FLOW_STATE_B_HI, REG_ACK_COUNT, REG_RANGE_DROPS, REG_DECREASES, REG_PROFILE_STATUS};
     strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000, 4'b1111, 4'b0101};
     params = '{REG_FABRIC_BASE, REG_HOP_STEP, REG_TARGET_RANGE, REG_TARGET_ALPHA, REG_HOST_TARGET, REG_INCREASE_STEP,
                REG_DECREASE_GAIN, REG_DECREASE_CAP, REG_WINDOW_MIN, REG_WINDOW_MAX, REG_INIT_WINDOW};
@@ -1906,6 +1910,7 @@ module cc_engine_tb;
     read_check(REG_FLOW_CMD);
     read_check(REG_FLOW_STATE_A_LO);
     read_check(REG_FLOW_STATE_B_HI);
+    read_check(REG_PROFILE_STATUS);
     counters_exact = 1'b1;
     read_check(REG_ACK_COUNT);
     read_check(REG_RANGE_DROPS);
@@ -1939,6 +1944,7 @@ module cc_engine_tb;
       end
     end
     foreach (params[i]) write_ok(params[i], param_read(reset_params(), params[i]));
+    read_check(REG_PROFILE_STATUS);
 
     // flow command register: whole word, and its read-back
     reg_write(REG_FLOW_CMD, 32'hFEFF_0005 & ~32'h0100_0000, 4'b0001, ORDER_TOGETHER, 0, resp);
@@ -2022,6 +2028,7 @@ module cc_engine_tb;
           reg_write(profile_register(p, f) | 12'(j), $urandom, strobe, write_order_t'(j % 3), j % 2, resp);
           read_check(profile_register(p, f) | 12'((j + 1) % 4));
         end
+        read_check(REG_PROFILE_STATUS | 12'(f % 4));
       end
     end
     read_every_profile();
@@ -2034,6 +2041,7 @@ module cc_engine_tb;
       set_profile(5, f, $urandom);
       read_check(base);
       reg_write(base, $urandom, strobes[f], ORDER_TOGETHER, 0, resp);
+      read_check(REG_PROFILE_STATUS);
       for (int p = 0; p < PROFILES; p++) read_check(profile_register(p, f));
       reg_write(base, $urandom, 4'b1111, ORDER_W_FIRST, 1, resp);
       read_check(profile_register(7, f));
@@ -2050,10 +2058,11 @@ module cc_engine_tb;
       undecoded.push_back(REG_PROFILE + PROFILE_STRIDE * 12'(p) + 12'h018);
       undecoded.push_back(REG_PROFILE + PROFILE_STRIDE * 12'(p) + 12'h01C);
     end
-    undecoded.push_back(12'h200);
-    undecoded.push_back(12'h204);
-    undecoded.push_back(12'h210);
-    undecoded.push_back(12'h2F0);
+    for (int p = 0; p < PROFILES; p++) begin
+      for (int f = 0; f < PROFILE_FIELDS; f++) undecoded.push_back(12'h100 + PROFILE_STRIDE * 12'(p) + 12'(4 * f));
+    end
+    undecoded.push_back(12'h1F8);
+    undecoded.push_back(12'h07C);
     undecoded.push_back(12'h300);
     undecoded.push_back(12'h32C);
     undecoded.push_back(12'h500);
@@ -2069,6 +2078,9 @@ module cc_engine_tb;
       reg_write(undecoded[i] | 12'(i % 4), $urandom, (i % 3 == 0) ? 4'b0110 : 4'b1111, write_order_t'(i % 3), i % 2, resp);
       read_check(undecoded[i] | 12'((i + 2) % 4));
     end
+    read_check(REG_PROFILE_STATUS);
+    reg_write(REG_PROFILE_STATUS, 32'h0000_0107, 4'hF, ORDER_AW_FIRST, 1, resp);
+    read_check(REG_PROFILE_STATUS);
     read_every_profile();
     for (logic [11:0] offset = REG_FABRIC_BASE; offset <= REG_INIT_WINDOW; offset += 4) read_check(offset);
     for (int p = 0; p < PROFILES; p++) profile_probe(p);
@@ -2097,8 +2109,8 @@ module cc_engine_tb;
                          write_order_t'(k % 3), k % 2, resp);
             2: read_check((k % 4 == 2) ? REG_HOP_STEP : profile_register((k + 3) % PROFILES, k % PROFILE_FIELDS));
             3: reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'(k), 5'd0, 11'(400 + (k % 30))}, 4'hF, ORDER_TOGETHER, 0, resp);
-            4: read_check(REG_CONFIG);
-            5: reg_write(REG_ID, 32'h1234, 4'hF, ORDER_W_FIRST, 1, resp);
+            4: read_check((k % 12 == 4) ? REG_CONFIG : REG_PROFILE_STATUS);
+            5: reg_write((k % 12 == 5) ? REG_ID : REG_PROFILE_STATUS, 32'h1234, 4'hF, ORDER_W_FIRST, 1, resp);
           endcase
           k++;
           wait_axi_cycles($urandom_range(0, 3));
@@ -2137,6 +2149,7 @@ module cc_engine_tb;
     read_check(REG_FLOW_CMD);
     read_check(REG_FLOW_STATE_A_LO);
     read_check(REG_FLOW_STATE_B_HI);
+    read_check(REG_PROFILE_STATUS);
     check_counters();
     check_flow(6 * 3 + 3);
     check_flow(1535);
@@ -2162,6 +2175,7 @@ module cc_engine_tb;
       join
       read_check(REG_ID);
       wait_ready_after_reset();
+      read_check(REG_PROFILE_STATUS);
       read_check(profile_register(delay % PROFILES, 1));
     end
   endtask
@@ -2240,6 +2254,7 @@ module cc_engine_tb;
         $display("info: reset edge %0d, write valid first sampled %0d cycles after it: %s", edge_kind, -offset,
                  resp == OKAY ? "OKAY" : "SLVERR");
         read_check(addr);
+        read_check(REG_PROFILE_STATUS);
         profile_probe(profile);
       end
     end
@@ -2416,6 +2431,7 @@ module cc_engine_tb;
                          edge_kind == 0 ? axi_low_edge : axi_high_edge, edge_cycle));
         wait_axi_cycles(8);
         read_check(addr);
+        read_check(REG_PROFILE_STATUS);
         profile_probe(profile);
       end
     end
@@ -2603,6 +2619,7 @@ module cc_engine_tb;
         endcase
         if (resp == OKAY) switches++;
         if (k % 5 == 4) read_check(profile_register($urandom_range(0, PROFILES - 1), field));
+        if (k % 5 == 2) read_check(REG_PROFILE_STATUS);
         wait_cycles($urandom_range(0, 40));
       end
       drain();
