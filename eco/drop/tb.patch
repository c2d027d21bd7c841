diff --git a/tb/cc_engine_tb.sv b/tb/cc_engine_tb.sv
index ebcb9cb..91bd532 100644
--- a/tb/cc_engine_tb.sv
+++ b/tb/cc_engine_tb.sv
@@ -146,11 +146,28 @@ module cc_engine_tb;
   // parameter versions: the stream moves from one to the next exactly once
   params_t versions [$];
   longint version_deadline [$];
+  longint version_start [$];
   int current_version;
+  int model_generation;
+
+  // issue edges, known while the scheduler is always ready, and the gaps between them
+  bit exact_issue;
+  int first_after_write;
+  int first_after_write_differs;
+  longint last_issued_at;
+  longint gap_first [$];
+  longint gap_end [$];
 
   logic [31:0] flow_cmd_reg;
   logic [63:0] state_a_reg;
   logic [63:0] state_b_reg;
+
+  // states that a flow read may return: from its handshakes to the last operation accepted before its answer
+  int watch_handle;
+  flow_t watch_states [$];
+  flow_t read_candidates [$];
+  bit collect_state_words;
+  logic [31:0] state_words [4];
   logic [31:0] model_ack_count;
   logic [31:0] model_range_drops;
   logic [31:0] model_decreases;
@@ -195,15 +212,20 @@ module cc_engine_tb;
     end
     versions.delete();
     version_deadline.delete();
+    version_start.delete();
     versions.push_back(reset_params());
     version_deadline.push_back(-1);
+    version_start.push_back(-1);
     current_version = 0;
+    model_generation++;
     flow_cmd_reg = '0;
     state_a_reg = '0;
     state_b_reg = '0;
     model_ack_count = '0;
     model_range_drops = '0;
     model_decreases = '0;
+    read_candidates.delete();
+    if (watch_handle >= 0) watch_states.push_back(flows[watch_handle]);
     expected.delete();
     // an initialization cut by the reset may still run after the sweep, if it reached the clk domain only then
     foreach (inits[i]) inits[i].optional = 1'b1;
@@ -226,6 +248,7 @@ module cc_engine_tb;
     int          hops;
     int          packets;
     bit          nack;
+    int          traffic_class;
   } ack_fields_t;
 
   typedef struct {
@@ -288,18 +311,53 @@ module cc_engine_tb;
     ops_accepted[handle]++;
   endfunction
 
+  function automatic bit hold_between(longint after, longint issued);
+    foreach (gap_first[i]) begin
+      if (gap_first[i] > after && gap_end[i] <= issued) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void track_issue(bit on);
+    exact_issue = on;
+    first_after_write = 0;
+    first_after_write_differs = 0;
+    last_issued_at = -1;
+    gap_first.delete();
+    gap_end.delete();
+  endfunction
+
   // choose the parameter version of an operation and check its update
-  function automatic bit check_with_versions(logic [63:0] actual, longint issued_after, bit is_init,
+  function automatic bit check_with_versions(logic [63:0] actual, longint issued_after, longint issued_at, bit is_init,
                                              logic [191:0] desc, logic [10:0] handle, logic [7:0] hops,
                                              output flow_t next, output logic [63:0] want_first);
     flow_t candidate;
     logic [63:0] want;
-    int lowest;
+    int lowest, highest;
     lowest = current_version;
     for (int v = current_version; v < versions.size(); v++) begin
       if (version_deadline[v] >= 0 && version_deadline[v] < issued_after) lowest = v;
     end
-    for (int v = lowest; v < versions.size(); v++) begin
+    highest = versions.size() - 1;
+    if (issued_at >= 0) begin
+      // In steady traffic the write's hold is the one gap in issue after its handshakes, and the write takes
+      // effect at its end. An operation issued at or before the handshake edge uses the old values, and one
+      // issued after the gap or at or after the answer the new ones.
+      lowest = current_version;
+      for (int v = current_version + 1; v < versions.size(); v++) begin
+        if (version_start[v] < issued_at &&
+            ((version_deadline[v] >= 0 && version_deadline[v] <= issued_at) || hold_between(version_start[v], issued_at)))
+          lowest = v;
+      end
+      highest = lowest;
+      // the first operation after a write: would the values before it give another update
+      if (lowest > current_version) begin
+        ack_step(versions[lowest - 1], flows[handle], desc, candidate, want);
+        first_after_write++;
+        if (want != actual) first_after_write_differs++;
+      end
+    end
+    for (int v = lowest; v <= highest; v++) begin
       if (is_init) init_step(versions[v], handle, hops, candidate, want);
       else ack_step(versions[v], flows[handle], desc, candidate, want);
       if (v == lowest) want_first = want;
@@ -330,13 +388,14 @@ module cc_engine_tb;
         fail($sformatf("init update with no flow initialization pending: %s", update_text(actual)));
         return;
       end
-      if (!check_with_versions(actual, inits[found].handshake, 1'b1, '0, handle, inits[found].hops, next, want)) begin
+      if (!check_with_versions(actual, inits[found].handshake, -1, 1'b1, '0, handle, inits[found].hops, next, want)) begin
         fail($sformatf("init update mismatch\n      expected %s\n      actual   %s", update_text(want), update_text(actual)));
         init_step(versions[current_version], handle, inits[found].hops, next, want);
       end
       init_matched[inits[found].serial] = cycle;
       inits.delete(found);
       flows[handle] = next;
+      if (handle == watch_handle) watch_states.push_back(next);
       ops_done[handle]++;
       return;
     end
@@ -347,15 +406,28 @@ module cc_engine_tb;
     begin
       pending_ack_t a;
       logic [10:0] want_handle;
+      longint issued_at;
       a = expected.pop_front();
       want_handle = a.desc[10:0];
       valid_cycle_of[a.id] = first_valid;
-      if (!check_with_versions(actual, a.accepted, 1'b0, a.desc, want_handle, '0, next, want)) begin
+      // with the scheduler always ready, rate_valid rises a fixed latency after issue
+      issued_at = exact_issue ? first_valid - LATENCY : -1;
+      if (exact_issue && issued_at < a.accepted)
+        fail($sformatf("update for the ACK accepted at cycle %0d came %0d cycles after it", a.accepted, first_valid - a.accepted));
+      if (exact_issue) begin
+        if (last_issued_at >= 0 && issued_at > last_issued_at + 1) begin
+          gap_first.push_back(last_issued_at + 1);
+          gap_end.push_back(issued_at);
+        end
+        last_issued_at = issued_at;
+      end
+      if (!check_with_versions(actual, a.accepted, issued_at, 1'b0, a.desc, want_handle, '0, next, want)) begin
         fail($sformatf("update mismatch for ACK accepted at cycle %0d\n      expected %s\n      actual   %s",
                        a.accepted, update_text(want), update_text(actual)));
         ack_step(versions[current_version], flows[want_handle], a.desc, next, want);
       end
       flows[want_handle] = next;
+      if (want_handle == watch_handle) watch_states.push_back(next);
       ops_done[want_handle]++;
       if (want[53]) model_decreases++;
       if (want[53]) decreases_seen++;
@@ -436,7 +508,7 @@ module cc_engine_tb;
       f = ack_plan[0].fields;
       ack_valid <= 1'b1;
       ack_desc <= make_desc(11'(f.handle), f.sent, f.remote_receive, f.remote_send, f.local_receive, 8'(f.hops),
-                            16'(f.packets), 3'($urandom), f.nack, 25'($urandom));
+                            16'(f.packets), 3'(f.traffic_class), f.nack, 25'($urandom));
       ack_shown = 1'b1;
     end else if (!ack_shown && ack_garbage) begin
       ack_desc <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
@@ -795,12 +867,22 @@ module cc_engine_tb;
     end
     if (want_resp == SLVERR) begin
       if (r.data !== 32'd0) fail($sformatf("read of 0x%03h with SLVERR: data 0x%08h, expected 0", addr, r.data));
-    end else if (register_data_checked(addr)) begin
+    end else if (register_data_checked(addr) && !(collect_state_words && read_candidates.size() > 0)) begin
       if (r.data !== register_value(addr))
         fail($sformatf("read of 0x%03h: data 0x%08h, expected 0x%08h", addr, r.data, register_value(addr)));
     end
   endtask
 
+  // a parameter write answered SLVERR has no effect, so no update may have used its value
+  function automatic void refuse_version(int version);
+    if (current_version >= version)
+      fail($sformatf("an update used the value of a parameter write that was answered SLVERR"));
+    versions.delete(version);
+    version_deadline.delete(version);
+    version_start.delete(version);
+    if (current_version >= versions.size()) current_version = versions.size() - 1;
+  endfunction
+
   function automatic logic [1:0] write_response_wanted(logic [11:0] addr, logic [31:0] data);
     if (reg_kind(addr) != REG_RW) return SLVERR;
     if ({addr[11:2], 2'b00} == REG_FLOW_CMD && data[10:0] >= FLOWS) return SLVERR;
@@ -815,6 +897,7 @@ module cc_engine_tb;
     access_class_t c;
     bit is_param, is_cmd;
     int version;
+    int generation;
     int init_serial;
     logic [10:0] handle;
     is_cmd = ({addr[11:2], 2'b00} == REG_FLOW_CMD);
@@ -822,6 +905,7 @@ module cc_engine_tb;
     want = write_response_wanted(addr, data);
     handle = data[10:0];
     version = -1;
+    generation = -1;
     init_serial = -1;
 
     fork
@@ -834,7 +918,9 @@ module cc_engine_tb;
           if (is_param) begin
             versions.push_back(param_write(newest_params(), addr, data, strobe));
             version_deadline.push_back(-1);
+            version_start.push_back(cycle);
             version = versions.size() - 1;
+            generation = model_generation;
           end else if (is_cmd && !data[24]) begin
             pending_init_t p;
             p.handle = handle;
@@ -846,6 +932,10 @@ module cc_engine_tb;
             init_serial = p.serial;
             inits.push_back(p);
             ops_accepted[handle]++;
+          end else if (is_cmd) begin
+            watch_handle = handle;
+            watch_states.delete();
+            watch_states.push_back(flows[handle]);
           end
         end
       end
@@ -856,7 +946,11 @@ module cc_engine_tb;
     if (c == CLASS_SLVERR || (c == CLASS_EITHER && r.resp == SLVERR)) want = SLVERR;
     if (r.resp !== want) fail($sformatf("write of 0x%08h to 0x%03h strobe %b: response %b, expected %b",
                                         data, addr, strobe, r.resp, want));
-    if (version >= 0) version_deadline[version] = r.answered;
+    // a core reset since the handshakes has already dropped the version
+    if (version >= 0 && generation == model_generation) begin
+      if (r.resp == OKAY) version_deadline[version] = r.answered;
+      else refuse_version(version);
+    end
     foreach (inits[i]) if (inits[i].serial == init_serial) inits[i].answered = 1'b1;
     if (init_serial >= 0 && r.resp != OKAY) begin
       // a refused initialization must leave no trace
@@ -871,6 +965,7 @@ module cc_engine_tb;
         end
       end
     end
+    if (is_cmd && data[24]) watch_handle = -1;
     if (r.resp == OKAY && is_cmd) begin
       flow_cmd_reg = data & reg_mask(REG_FLOW_CMD);
       if (data[24]) begin
@@ -884,6 +979,7 @@ module cc_engine_tb;
         if (waited >= 4000) fail($sformatf("flow read of %0d: operations still outstanding", handle));
         state_a_reg = word_a(flows[handle]);
         state_b_reg = word_b(flows[handle]);
+        read_candidates = watch_states;
         if (read_pacing(flows[handle]) !== flows[handle].pacing)
           fail($sformatf("model: stored pacing of flow %0d differs from its recomputed value", handle));
       end
@@ -912,10 +1008,27 @@ module cc_engine_tb;
   // flow read command, then the four state registers
   task automatic do_check_flow(input int handle);
     logic [1:0] resp;
-    logic [31:0] data;
+    read_candidates.delete();
     do_reg_write(REG_FLOW_CMD, {7'd0, 1'b1, 8'($urandom), 5'($urandom), 11'(handle)}, 4'hF,
                  write_order_t'($urandom_range(0, 2)), $urandom_range(0, 2), resp);
-    for (int w = 0; w < 4; w++) do_reg_read(REG_FLOW_STATE_A_LO + 12'(4 * w), data, resp);
+    collect_state_words = 1'b1;
+    for (int w = 0; w < 4; w++) do_reg_read(REG_FLOW_STATE_A_LO + 12'(4 * w), state_words[w], resp);
+    collect_state_words = 1'b0;
+    if (read_candidates.size() > 0) begin
+      bit found;
+      found = 1'b0;
+      foreach (read_candidates[i]) begin
+        if ({state_words[1], state_words[0]} == word_a(read_candidates[i]) &&
+            {state_words[3], state_words[2]} == word_b(read_candidates[i])) begin
+          found = 1'b1;
+          state_a_reg = word_a(read_candidates[i]);
+          state_b_reg = word_b(read_candidates[i]);
+        end
+      end
+      if (!found)
+        fail($sformatf("flow read of %0d: state %h %h, expected %h %h or an earlier state since the command",
+                       handle, {state_words[1], state_words[0]}, {state_words[3], state_words[2]}, state_a_reg, state_b_reg));
+    end
   endtask
 
   // tests queue their accesses to one client process, which keeps the simulator build small
@@ -1002,7 +1115,7 @@ module cc_engine_tb;
 
   // descriptor with given delays, ending at local time lr
   function automatic ack_fields_t ack_at(int handle, logic [31:0] lr, logic [31:0] rtt, logic [31:0] host,
-                                         int hops, int packets, bit nack = 1'b0);
+                                         int hops, int packets, bit nack = 1'b0, int traffic_class = -1);
     ack_fields_t f;
     f.handle = handle;
     f.remote_receive = $urandom;
@@ -1012,6 +1125,7 @@ module cc_engine_tb;
     f.hops = hops;
     f.packets = packets;
     f.nack = nack;
+    f.traffic_class = (traffic_class < 0) ? $urandom_range(0, PROFILES - 1) : traffic_class;
     return f;
   endfunction
 
@@ -1114,6 +1228,65 @@ module cc_engine_tb;
     if (waited >= 4000) fail($sformatf("ACK %0d was never accepted", id));
   endtask
 
+  // profiles
+
+  function automatic logic [31:0] field_max(int field);
+    return reg_mask(profile_register(0, field));
+  endfunction
+
+  function automatic logic [31:0] field_reset(int field);
+    return profile_read(reset_profile(), 12'(4 * field));
+  endfunction
+
+  function automatic logic [31:0] field_value(int field, int choice);
+    case (choice)
+      0: return 32'd0;
+      1: return field_max(field);
+      default: return field_reset(field);
+    endcase
+  endfunction
+
+  task automatic set_profile(input int profile, input int field, input logic [31:0] value);
+    write_ok(profile_register(profile, field), value);
+  endtask
+
+  task automatic program_distinct_profiles();
+    for (int p = 0; p < PROFILES; p++) begin
+      set_profile(p, 0, 4000 + 1500 * p);
+      set_profile(p, 1, 100 + 150 * p);
+      set_profile(p, 2, 1024 + 1024 * p);
+      set_profile(p, 3, 800 + 450 * p);
+      set_profile(p, 4, 512 + 440 * p);
+    end
+  endtask
+
+  // every profile back to the reset values, through the base offsets
+  task automatic restore_profiles();
+    for (int f = 0; f < PROFILE_FIELDS; f++) write_ok(base_offset_of_field(12'(4 * f)), field_reset(f));
+  endtask
+
+  task automatic read_every_profile();
+    for (int p = 0; p < PROFILES; p++) begin
+      for (int f = 0; f < PROFILE_FIELDS; f++) read_check(profile_register(p, f));
+    end
+  endtask
+
+  // ACKs of one class on flows of their own, whose updates depend on every parameter of the profile
+  logic [31:0] probe_time;
+
+  task automatic profile_probe(input int profile);
+    int handle;
+    handle = 1400 + 16 * profile;
+    probe_time += 32'd50_000_000;
+    void'(offer_ack(ack_at(handle, probe_time, 1500, 500, 1, 3, 1'b0, profile), 0));
+    void'(offer_ack(ack_at(handle + 1, probe_time, 10500, 1500, 4, 2, 1'b0, profile), 0));
+    void'(offer_ack(ack_at(handle + 2, probe_time, 62000, 2000, 2, 1, 1'b0, profile), 0));
+    void'(offer_ack(ack_at(handle + 3, probe_time, 22000, 20000, 0, 1, 1'b0, profile), 0));
+    void'(offer_ack(ack_at(handle + 4, probe_time, 30000, 1000, 3, 1, 1'b1, profile), 0));
+    void'(offer_ack(ack_at(handle + 5, probe_time, 32'h00FF_0000, 100, 255, 65535, 1'b0, profile), 0));
+    drain();
+  endtask
+
   // tests
 
   // sustained traffic across the banks: throughput, latency and activity
@@ -1125,6 +1298,7 @@ module cc_engine_tb;
     for (int r = 0; r < 16; r++) rows[r] = (r * 37 + 11) % 256;
 
     set_param(REG_INIT_WINDOW, 24 * 4096);
+    program_distinct_profiles();
     for (int i = 0; i < 12; i++) init_flow(6 * rows[i % 16] + (i % 6), 1 + i % 5);
     drain();
 
@@ -1146,11 +1320,12 @@ module cc_engine_tb;
     end
     fork
       begin
-        // configuration reads beside the traffic
+        // configuration reads beside the traffic; a profile read does not hold the intake
         counters_exact = 1'b0;
-        repeat (20) begin
+        for (int k = 0; k < 20; k++) begin
           read_check(REG_ACK_COUNT);
-          read_check(REG_FABRIC_BASE);
+          read_check(profile_register(k % PROFILES, (k + k / PROFILES) % PROFILE_FIELDS));
+          if (k % 5 == 0) read_check(base_offset_of_field(12'(4 * (k / 5))));
           wait_cycles(60);
         end
       end
@@ -1226,6 +1401,37 @@ module cc_engine_tb;
       end
       check_flow(1000);
     end
+
+    // one flow whose ACKs change class from one to the next, at spacings 10 to 20
+    program_distinct_profiles();
+    for (int s = 10; s <= 20; s++) begin
+      int handle, traffic_class;
+      int ids [8];
+      longint t;
+      logic [31:0] lr;
+      handle = 1100 + s;
+      drain();
+      t = cycle + 3;
+      lr = now_ns();
+      traffic_class = $urandom_range(0, PROFILES - 1);
+      for (int i = 0; i < 8; i++) begin
+        ack_fields_t f;
+        // decreases and increases in turn, each allowed by the once-per-RTT rule
+        case (i % 4)
+          0: f = ack_at(handle, lr, 40000, 3000, 2, 1, 1'b0, traffic_class);
+          1: f = ack_at(handle, lr, 9000, 1500, 2, 3, 1'b0, traffic_class);
+          2: f = ack_at(handle, lr, 12000, 9000, 5, 2, 1'b0, traffic_class);
+          default: f = ack_at(handle, lr, 30000, 1000, 1, 1, i % 8 == 7, traffic_class);
+        endcase
+        ids[i] = offer_ack(f, t + s * i);
+        lr += 32'd1_000_000;
+        traffic_class = (traffic_class + $urandom_range(1, PROFILES - 1)) % PROFILES;
+      end
+      drain();
+      for (int i = 0; i < 8; i++) check_latency(ids[i], accept_cycle_of[ids[i]] + LATENCY, $sformatf("class change at spacing %0d, ACK %0d", s, i));
+      check_flow(handle);
+    end
+    restore_profiles();
   endtask
 
   // one bank in a burst, then random banks; every touched flow read back
@@ -1373,7 +1579,7 @@ module cc_engine_tb;
 
   task automatic one_ack(input int handle, input logic [31:0] sent, input logic [31:0] remote_receive,
                          input logic [31:0] remote_send, input logic [31:0] local_receive, input int hops,
-                         input int packets, input bit nack = 1'b0);
+                         input int packets, input bit nack = 1'b0, input int traffic_class = -1);
     ack_fields_t f;
     f.handle = handle;
     f.sent = sent;
@@ -1383,6 +1589,7 @@ module cc_engine_tb;
     f.hops = hops;
     f.packets = packets;
     f.nack = nack;
+    f.traffic_class = (traffic_class < 0) ? $urandom_range(0, PROFILES - 1) : traffic_class;
     void'(offer_ack(f, 0));
     drain();
   endtask
@@ -1527,7 +1734,7 @@ module cc_engine_tb;
       host = ($urandom_range(0, 3) == 0) ? $urandom : $urandom_range(0, 20000);
       void'(offer_ack('{h, lr2 - rtt, 32'd7, 32'd7 + host, lr2, int'($urandom_range(0, 255)),
                         int'(($urandom_range(0, 3) == 0) ? $urandom_range(0, 65535) : $urandom_range(0, 8)),
-                        $urandom_range(0, 5) == 0}, cycle + 2 * i));
+                        $urandom_range(0, 5) == 0, int'($urandom_range(0, PROFILES - 1))}, cycle + 2 * i));
     end
     drain();
     set_param(REG_DECREASE_CAP, 2048);
@@ -1535,6 +1742,45 @@ module cc_engine_tb;
 
     fabric_cut_groups();
     decrease_gain_groups();
+    profile_extremes();
+  endtask
+
+  // every parameter of every profile at zero, at all ones and at its reset value, with neighbouring
+  // profiles set apart, then a last round of random values in every profile
+  task automatic profile_extremes();
+    for (int round = 0; round < 4; round++) begin
+      for (int p = 0; p < PROFILES; p++) begin
+        for (int f = 0; f < PROFILE_FIELDS; f++) begin
+          if (round < 3) set_profile(p, f, field_value(f, (round + p + f) % 3));
+          else set_profile(p, f, $urandom & field_max(f));
+        end
+      end
+      for (int p = 0; p < PROFILES; p++) read_check(profile_register(p, round % PROFILE_FIELDS));
+      for (int p = 0; p < PROFILES; p++) profile_probe(p);
+      begin
+        longint t;
+        t = cycle + 3;
+        for (int i = 0; i < 96; i++) begin
+          int handle;
+          logic [31:0] lr;
+          handle = 1200 + i;
+          lr = 32'h2000_0000 + 32'(round) * 32'd100_000_000;
+          case (i % 4)
+            0: void'(offer_ack(ack_at(handle, lr, $urandom_range(0, 30000), $urandom_range(0, 3000), $urandom_range(0, 255),
+                                      $urandom_range(0, 65535), 1'b0, i % PROFILES), t + i));
+            1: void'(offer_ack(ack_at(handle, lr, $urandom_range(20000, 2000000), $urandom_range(0, 9000), $urandom_range(0, 8),
+                                      1, 1'b0, i % PROFILES), t + i));
+            2: void'(offer_ack(ack_at(handle, lr, 32'd4000 + $urandom_range(0, 40000), $urandom_range(0, 2000), $urandom_range(0, 255),
+                                      $urandom_range(1, 4), 1'b0, i % PROFILES), t + i));
+            default: void'(offer_ack(ack_at(handle, lr, 20000, 1000, 1, 1, 1'b1, i % PROFILES), t + i));
+          endcase
+        end
+        drain();
+      end
+    end
+    for (int p = 0; p < PROFILES; p++) check_flow(1400 + 16 * p + p % 6);
+    for (int i = 0; i < 96; i += 13) check_flow(1200 + i);
+    restore_profiles();
   endtask
 
   // proportional decreases of windows of 4 packets and more, over delays of every exponent up to 2^24 ns,
@@ -1646,7 +1892,7 @@ module cc_engine_tb;
     logic [11:0] unmapped [10];
     logic [11:0] read_only [9];
     logic [3:0] strobes [7];
-    unmapped = '{12'h008, 12'h03C, 12'h054, 12'h058, 12'h05C, 12'h06C, 12'h070, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h008, 12'h03C, 12'h054, 12'h058, 12'h05C, 12'h06C, 12'h070, 12'h200, 12'h800, 12'hFFC};
     read_only = '{REG_ID, REG_CONFIG, REG_FLOW_STATE_A_LO, REG_FLOW_STATE_A_HI, REG_FLOW_STATE_B_LO,
                   REG_FLOW_STATE_B_HI, REG_ACK_COUNT, REG_RANGE_DROPS, REG_DECREASES};
     strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000, 4'b1111, 4'b0101};
@@ -1730,7 +1976,8 @@ module cc_engine_tb;
     end
     write_ok(REG_HOST_TARGET, 5000);
 
-    // parameter writes in mid-traffic: one switch point each
+    // parameter writes in mid-traffic: one switch point each, placed by the issue edges
+    track_issue(1'b1);
     for (int k = 0; k < 4; k++) begin
       longint t;
       t = cycle + 3;
@@ -1745,10 +1992,87 @@ module cc_engine_tb;
       else write_ok(REG_HOST_TARGET, (k == 2) ? 4500 : 5500);
       drain();
     end
+    track_issue(1'b0);
     write_ok(REG_INCREASE_STEP, 4096);
     write_ok(REG_HOST_TARGET, 5000);
     check_flow(300);
     check_flow(311);
+
+    profile_registers();
+  endtask
+
+  // every profile register after reset and after strobed writes, the base offsets against the profiles,
+  // and the offsets that the drop leaves undecoded
+  task automatic profile_registers();
+    logic [1:0] resp;
+    logic [3:0] strobes [8];
+    logic [11:0] undecoded [$];
+    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000, 4'b1111, 4'b0101, 4'b1010};
+
+    read_every_profile();
+    read_check(REG_ID);
+    read_check(REG_CONFIG);
+
+    // strobes on every profile register, each write read back through another address alias of bits [1:0]
+    for (int p = 0; p < PROFILES; p++) begin
+      for (int f = 0; f < PROFILE_FIELDS; f++) begin
+        for (int j = 0; j < 4; j++) begin
+          logic [3:0] strobe;
+          strobe = strobes[(p + f + 2 * j) % 8];
+          reg_write(profile_register(p, f) | 12'(j), $urandom, strobe, write_order_t'(j % 3), j % 2, resp);
+          read_check(profile_register(p, f) | 12'((j + 1) % 4));
+        end
+      end
+    end
+    read_every_profile();
+
+    // a base offset reads profile 0 and writes all eight, each profile keeping the bytes not enabled
+    for (int f = 0; f < PROFILE_FIELDS; f++) begin
+      logic [11:0] base;
+      base = base_offset_of_field(12'(4 * f));
+      set_profile(0, f, $urandom);
+      set_profile(5, f, $urandom);
+      read_check(base);
+      reg_write(base, $urandom, strobes[f], ORDER_TOGETHER, 0, resp);
+      for (int p = 0; p < PROFILES; p++) read_check(profile_register(p, f));
+      reg_write(base, $urandom, 4'b1111, ORDER_W_FIRST, 1, resp);
+      read_check(profile_register(7, f));
+      set_profile(3, f, $urandom);
+      read_check(base);
+    end
+
+    // undecoded offsets: SLVERR, read data 0, and no register changed
+    for (int p = 0; p < PROFILES; p++) begin
+      for (int f = 0; f < PROFILE_FIELDS; f++) set_profile(p, f, $urandom);
+    end
+    for (int p = 0; p < PROFILES; p++) begin
+      undecoded.push_back(REG_PROFILE + PROFILE_STRIDE * 12'(p) + 12'h014);
+      undecoded.push_back(REG_PROFILE + PROFILE_STRIDE * 12'(p) + 12'h018);
+      undecoded.push_back(REG_PROFILE + PROFILE_STRIDE * 12'(p) + 12'h01C);
+    end
+    undecoded.push_back(12'h200);
+    undecoded.push_back(12'h204);
+    undecoded.push_back(12'h210);
+    undecoded.push_back(12'h2F0);
+    undecoded.push_back(12'h300);
+    undecoded.push_back(12'h32C);
+    undecoded.push_back(12'h500);
+    undecoded.push_back(12'h908);
+    undecoded.push_back(12'hD10);
+    undecoded.push_back(12'hFE0);
+    undecoded.push_back(12'h0F0);
+    undecoded.push_back(12'h0FC);
+    undecoded.push_back(12'h080);
+    undecoded.push_back(12'h0C4);
+    undecoded.push_back(12'h00C);
+    foreach (undecoded[i]) begin
+      reg_write(undecoded[i] | 12'(i % 4), $urandom, (i % 3 == 0) ? 4'b0110 : 4'b1111, write_order_t'(i % 3), i % 2, resp);
+      read_check(undecoded[i] | 12'((i + 2) % 4));
+    end
+    read_every_profile();
+    for (logic [11:0] offset = REG_FABRIC_BASE; offset <= REG_INIT_WINDOW; offset += 4) read_check(offset);
+    for (int p = 0; p < PROFILES; p++) profile_probe(p);
+    restore_profiles();
   endtask
 
   // the core reset alone, in mid-traffic, on both axi_clk phases
@@ -1760,15 +2084,18 @@ module cc_engine_tb;
     stop_axi = 1'b0;
     fork
       begin
-        // AXI accesses throughout, with parameters left at their reset values
+        // AXI accesses throughout. Profile writes carry the value held, because an update's window that is
+        // not sent can't show which side of a write its operation fell on.
         int k;
         k = 0;
         while (!stop_axi) begin
           logic [1:0] resp;
           case (k % 6)
             0: read_check(REG_ID);
-            1: reg_write(REG_FABRIC_BASE, 8000, 4'hF, write_order_t'(k % 3), k % 2, resp);
-            2: read_check(REG_HOP_STEP);
+            1: reg_write(profile_register(k % PROFILES, k % PROFILE_FIELDS),
+                         param_read(newest_params(), profile_register(k % PROFILES, k % PROFILE_FIELDS)), 4'hF,
+                         write_order_t'(k % 3), k % 2, resp);
+            2: read_check((k % 4 == 2) ? REG_HOP_STEP : profile_register((k + 3) % PROFILES, k % PROFILE_FIELDS));
             3: reg_write(REG_FLOW_CMD, {7'd0, 1'b0, 8'(k), 5'd0, 11'(400 + (k % 30))}, 4'hF, ORDER_TOGETHER, 0, resp);
             4: read_check(REG_CONFIG);
             5: reg_write(REG_ID, 32'h1234, 4'hF, ORDER_W_FIRST, 1, resp);
@@ -1815,17 +2142,17 @@ module cc_engine_tb;
     check_flow(1535);
 
     reset_at_answer();
+    profile_writes_at_reset_edges();
     sweep_every_row();
   endtask
 
-  // one-cycle rst_n pulses at every cycle around the answer of a parameter write, each followed by a
-  // read inside the sweep, which must be refused. The write carries the reset value, so either answer
-  // leaves the parameters as the reset sets them.
+  // one-cycle rst_n pulses at every cycle around the answer of a profile write, each followed by a
+  // read inside the sweep, which must be refused. Either answer leaves the profile at its reset value.
   task automatic reset_at_answer();
     for (int delay = 0; delay < 20; delay++) begin
       logic [1:0] resp;
       fork
-        reg_write(REG_HOP_STEP, 500, 4'hF, ORDER_TOGETHER, 0, resp);
+        reg_write(profile_register(delay % PROFILES, 1), 1234 + delay, 4'hF, ORDER_TOGETHER, 0, resp);
         begin
           clk_step();
           while (!(aw_taken && w_taken)) clk_step();
@@ -1835,7 +2162,86 @@ module cc_engine_tb;
       join
       read_check(REG_ID);
       wait_ready_after_reset();
-      read_check(REG_HOP_STEP);
+      read_check(profile_register(delay % PROFILES, 1));
+    end
+  endtask
+
+  // A profile write whose valid is first sampled a few cycles before, at or after an edge: the first low
+  // sample of rst_n, its first high sample, and the first high sample of ack_ready after the sweep. The
+  // write's valid is first sampled two axi_clk edges after the call, and the edge is placed from that.
+  longint offer_edge;
+  longint axi_low_edge;
+  longint axi_high_edge;
+  bit axi_low_before;
+
+  always @(posedge axi_clk) begin
+    if ((axi_awvalid || axi_wvalid) && offer_edge < 0) offer_edge = cycle;
+    if (!axi_rst_n && !axi_low_before) axi_low_edge = cycle;
+    if (axi_rst_n && axi_low_before) axi_high_edge = cycle;
+    axi_low_before = !axi_rst_n;
+  end
+
+  task automatic profile_writes_at_reset_edges();
+    // the write's way to the clk domain takes some cycles, so the end of the sweep is met from further before
+    for (int edge_kind = 0; edge_kind < 3; edge_kind++) begin
+      for (int offset = -3; offset <= ((edge_kind == 2) ? 9 : 3); offset++) begin
+        int profile, field, wait_axi, before_reset, low_cycles;
+        longint start, write_edge, edge_cycle;
+        logic [1:0] resp;
+        logic [11:0] addr;
+        profile = (3 * edge_kind + offset + 3) % PROFILES;
+        field = (edge_kind + offset + 3) % PROFILE_FIELDS;
+        addr = profile_register(profile, field);
+        drain();
+        axi_step();
+        start = cycle;
+        // write edge start + 4 + 2 x wait_axi; rst_n low from start + before_reset + 1 for low_cycles
+        case (edge_kind)
+          0: begin
+            wait_axi = 2;
+            low_cycles = 1;
+            before_reset = 7 + offset;
+          end
+          1: begin
+            wait_axi = 3;
+            low_cycles = 4;
+            before_reset = 5 + offset;
+          end
+          default: begin
+            before_reset = (offset % 2 != 0) ? 1 : 0;
+            low_cycles = 1;
+            wait_axi = (256 + before_reset - offset) / 2;
+          end
+        endcase
+        write_edge = start + 4 + 2 * wait_axi;
+        edge_cycle = write_edge + offset;
+        offer_edge = -1;
+        fork
+          begin
+            wait_axi_cycles(wait_axi);
+            reg_write(addr, $urandom, 4'hF, ORDER_TOGETHER, 0, resp);
+          end
+          begin
+            repeat (before_reset) clk_step();
+            rst_n <= 1'b0;
+            repeat (low_cycles) clk_step();
+            rst_n <= 1'b1;
+          end
+        join
+        if (offer_edge != write_edge)
+          fail($sformatf("reset edge %0d offset %0d: write offered at cycle %0d, planned %0d", edge_kind, offset, offer_edge, write_edge));
+        case (edge_kind)
+          0: if (rst_first_low != edge_cycle) fail($sformatf("rst_n first low at %0d, planned %0d", rst_first_low, edge_cycle));
+          1: if (rst_last_low + 1 != edge_cycle) fail($sformatf("rst_n first high at %0d, planned %0d", rst_last_low + 1, edge_cycle));
+          default: ;
+        endcase
+        wait_ready_after_reset();
+        if (edge_kind == 2 && sweep_done != edge_cycle) fail($sformatf("ack_ready first high at %0d, planned %0d", sweep_done, edge_cycle));
+        $display("info: reset edge %0d, write valid first sampled %0d cycles after it: %s", edge_kind, -offset,
+                 resp == OKAY ? "OKAY" : "SLVERR");
+        read_check(addr);
+        profile_probe(profile);
+      end
     end
   endtask
 
@@ -1943,7 +2349,7 @@ module cc_engine_tb;
             begin
               axi_result_t rr;
               axi_read_raw(REG_HOP_STEP, rr);
-              if (!rr.aborted && (rr.resp !== OKAY || rr.data !== newest_params().hop_step))
+              if (!rr.aborted && (rr.resp !== OKAY || rr.data !== newest_params().profiles[0].hop_step))
                 fail($sformatf("read at axi_rst_n offset %0d: data %0d response %b", d, rr.data, rr.resp));
             end
             begin
@@ -1961,6 +2367,58 @@ module cc_engine_tb;
     drain();
     for (int k = 0; k < 3; k++) check_flow(600 + k);
     check_flow(6 * 5 + 5);
+
+    profile_writes_at_axi_reset_edges();
+  endtask
+
+  // A profile write whose valids are first sampled one axi_clk cycle before, at and after the first low
+  // sample of axi_rst_n, and at, one and two cycles after its first high sample. A master keeps its valids
+  // low while it samples axi_rst_n low, so the offers at the rising edge begin with the first high sample.
+  task automatic profile_writes_at_axi_reset_edges();
+    for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
+      for (int offset = -1 + edge_kind; offset <= 1 + edge_kind; offset++) begin
+        int profile, field, wait_axi, before_reset, low_cycles;
+        longint start, write_edge, edge_cycle;
+        logic [1:0] resp;
+        logic [11:0] addr;
+        profile = (3 * edge_kind + offset + 5) % PROFILES;
+        field = (2 * edge_kind + offset + 1) % PROFILE_FIELDS;
+        addr = profile_register(profile, field);
+        drain();
+        wait_axi_cycles(4);
+        start = cycle;
+        // valids first sampled at start + 4 + 2 x wait_axi, axi_rst_n low from start + 2 x before_reset + 2
+        wait_axi = (edge_kind == 0) ? 1 : 4;
+        low_cycles = (edge_kind == 0) ? 3 : 2;
+        before_reset = (edge_kind == 0) ? 2 - offset : 3 - offset;
+        write_edge = start + 4 + 2 * wait_axi;
+        edge_cycle = write_edge - 2 * offset;
+        // a write handed over before the reset keeps the readys low until it has finished
+        expect_ready_rise = !(edge_kind == 0 && offset < 0);
+        offer_edge = -1;
+        fork
+          begin
+            wait_axi_cycles(wait_axi);
+            reg_write(addr, $urandom, 4'hF, ORDER_TOGETHER, 0, resp);
+          end
+          begin
+            repeat (before_reset) axi_step();
+            axi_rst_n <= 1'b0;
+            repeat (low_cycles) axi_step();
+            axi_rst_n <= 1'b1;
+          end
+        join
+        expect_ready_rise = 1'b0;
+        if (offer_edge != write_edge)
+          fail($sformatf("axi_rst_n edge %0d offset %0d: write offered at cycle %0d, planned %0d", edge_kind, offset, offer_edge, write_edge));
+        if ((edge_kind == 0 ? axi_low_edge : axi_high_edge) != edge_cycle)
+          fail($sformatf("axi_rst_n edge %0d offset %0d: edge at cycle %0d, planned %0d", edge_kind, offset,
+                         edge_kind == 0 ? axi_low_edge : axi_high_edge, edge_cycle));
+        wait_axi_cycles(8);
+        read_check(addr);
+        profile_probe(profile);
+      end
+    end
   endtask
 
   // random traffic, parameters, commands and scheduler stalls
@@ -1978,6 +2436,17 @@ module cc_engine_tb;
     return f;
   endfunction
 
+  // mostly values that keep the flows moving, sometimes the limits of the field
+  function automatic logic [31:0] random_field(int field);
+    if ($urandom_range(0, 7) == 0) return field_value(field, $urandom_range(0, 1));
+    case (field)
+      0: return $urandom_range(2000, 20000);
+      1: return $urandom_range(0, 2000);
+      2: return $urandom_range(0, 9000);
+      default: return $urandom_range(1000, 4095);
+    endcase
+  endfunction
+
   task automatic test_random();
     int pool [64];
     for (int i = 0; i < 64; i++) pool[i] = $urandom_range(0, FLOWS - 1);
@@ -1985,6 +2454,11 @@ module cc_engine_tb;
     set_param(REG_HOP_STEP, $urandom_range(0, 2000));
     set_param(REG_DECREASE_CAP, $urandom_range(2000, 4095));
     set_param(REG_DECREASE_GAIN, $urandom_range(2000, 4095));
+    for (int p = 0; p < PROFILES; p++) begin
+      for (int f = 0; f < PROFILE_FIELDS; f++) begin
+        if ($urandom_range(0, 2) != 0) set_profile(p, f, random_field(f));
+      end
+    end
     for (int i = 0; i < 64; i += 4) begin
       set_param(REG_INIT_WINDOW, $urandom_range(1, 30000));
       for (int j = 0; j < 4; j++) init_flow(pool[i + j], $urandom_range(0, 255));
@@ -2023,10 +2497,159 @@ module cc_engine_tb;
       set_param(REG_INCREASE_STEP, $urandom_range(0, 9000));
       set_param(REG_WINDOW_MIN, $urandom_range(0, 3000));
       set_param(REG_HOST_TARGET, $urandom_range(2000, 9000));
+      repeat (6) begin
+        logic [1:0] resp;
+        int field;
+        field = $urandom_range(0, PROFILE_FIELDS - 1);
+        if ($urandom_range(0, 3) == 0)
+          reg_write(base_offset_of_field(12'(4 * field)), random_field(field), 4'($urandom), ORDER_TOGETHER, 0, resp);
+        else
+          reg_write(profile_register($urandom_range(0, PROFILES - 1), field), random_field(field),
+                    ($urandom_range(0, 2) == 0) ? 4'($urandom) : 4'hF, ORDER_TOGETHER, 0, resp);
+      end
     end
     for (int i = 0; i < 64; i += 2) check_flow(pool[i]);
   endtask
 
+  // profile writes in mid-traffic, through the profile offsets and the base offsets, with the scheduler
+  // always ready so that each update gives its issue edge
+  function automatic ack_fields_t profile_traffic_ack(int handle, logic [31:0] lr);
+    int kind, hops;
+    kind = $urandom_range(0, 9);
+    hops = $urandom_range(0, 8);
+    case (kind)
+      0, 1, 2: return ack_at(handle, lr, $urandom_range(1500, 9000), $urandom_range(0, 1500), hops, $urandom_range(1, 8));
+      3, 4, 5: return ack_at(handle, lr, $urandom_range(20000, 80000), $urandom_range(0, 3000), hops, 1);
+      6: return ack_at(handle, lr, 30000, $urandom_range(8000, 25000), hops, 1);
+      7, 8: return ack_at(handle, lr, $urandom_range(6000, 20000), $urandom_range(500, 3000), hops, $urandom_range(0, 3));
+      default: return ack_at(handle, lr, 20000, 1000, hops, 1, 1'b1);
+    endcase
+  endfunction
+
+  // an ACK whose update depends on one profile field, for the profiles that program_distinct_profiles sets
+  function automatic ack_fields_t field_ack(int handle, logic [31:0] lr, int field, int traffic_class);
+    int host;
+    host = $urandom_range(500, 1500);
+    case (field)
+      0, 1: return ack_at(handle, lr, host + $urandom_range(9000, 24000), host, $urandom_range(0, 8), 2, 1'b0, traffic_class);
+      2: return ack_at(handle, lr, host + $urandom_range(1000, 3500), host, $urandom_range(0, 4), $urandom_range(1, 8), 1'b0,
+                       traffic_class);
+      3: return ack_at(handle, lr, host + 4000 + 1500 * traffic_class + $urandom_range(2000, 6000), host, 0, 1, 1'b0,
+                       traffic_class);
+      default: return ack_at(handle, lr, 20000, host, $urandom_range(0, 8), 1, 1'b1, traffic_class);
+    endcase
+  endfunction
+
+  // two values of a field far enough apart to change those ACKs
+  function automatic logic [31:0] field_toggle(int field, logic [31:0] current);
+    logic [31:0] low, high;
+    case (field)
+      0: begin low = 2000; high = 30000; end
+      1: begin low = 0; high = 3000; end
+      2: begin low = 0; high = 16000; end
+      3: begin low = 100; high = 4000; end
+      default: begin low = 0; high = 4095; end
+    endcase
+    return (current == low) ? high : low;
+  endfunction
+
+  // the gap in issue that a write's hold leaves in steady traffic
+  function automatic longint hold_length(longint after, longint answered);
+    foreach (gap_first[i]) begin
+      if (gap_first[i] > after && gap_first[i] <= answered) return gap_end[i] - gap_first[i];
+    end
+    return 0;
+  endfunction
+
+  function automatic logic [31:0] traffic_field(int field);
+    if ($urandom_range(0, 5) == 0) return field_value(field, $urandom_range(0, 2));
+    case (field)
+      0: return $urandom_range(2000, 30000);
+      1: return $urandom_range(0, 3000);
+      2: return $urandom_range(0, 16000);
+      default: return $urandom_range(0, 4095);
+    endcase
+  endfunction
+
+  task automatic test_profile_writes();
+    int rows [16];
+    int switches;
+    for (int r = 0; r < 16; r++) rows[r] = (r * 41 + 7) % 256;
+    program_distinct_profiles();
+    track_issue(1'b1);
+    switches = 0;
+    for (int burst = 0; burst < 3; burst++) begin
+      longint t;
+      logic [31:0] lr;
+      t = cycle + 3;
+      lr = 32'h6000_0000 + 32'(burst) * 32'd200_000_000;
+      // each flow comes back every 96 ACKs, 1.9 ms later in its own time, so decreases are allowed
+      for (int i = 0; i < 1200; i++) begin
+        int handle;
+        handle = 6 * rows[(i / 6) % 16] + (i % 6);
+        void'(offer_ack(profile_traffic_ack(handle, lr + 32'(i) * 32'd20_000), t + i));
+      end
+      wait_cycles(30);
+      for (int k = 0; k < 16; k++) begin
+        logic [1:0] resp;
+        int field;
+        field = $urandom_range(0, PROFILE_FIELDS - 1);
+        case (k % 4)
+          0, 1: reg_write(profile_register($urandom_range(0, PROFILES - 1), field), traffic_field(field), 4'hF,
+                          write_order_t'($urandom_range(0, 2)), $urandom_range(0, 2), resp);
+          2: reg_write(base_offset_of_field(12'(4 * field)), traffic_field(field), 4'hF, ORDER_TOGETHER, 0, resp);
+          default: reg_write(profile_register($urandom_range(0, PROFILES - 1), field), $urandom, 4'($urandom),
+                             ORDER_TOGETHER, 0, resp);
+        endcase
+        if (resp == OKAY) switches++;
+        if (k % 5 == 4) read_check(profile_register($urandom_range(0, PROFILES - 1), field));
+        wait_cycles($urandom_range(0, 40));
+      end
+      drain();
+    end
+
+    $display("info: %0d profile writes in traffic; the first ACK after a write took effect showed it in %0d of %0d",
+             switches, first_after_write_differs, first_after_write);
+    first_after_write = 0;
+    first_after_write_differs = 0;
+
+    // Each field through a profile offset and through its base offset, in a stream of ACKs that depend on
+    // it. Behind a profile offset every ACK is of the written class, so the first ACK held by the write is.
+    for (int f = 0; f < PROFILE_FIELDS; f++) begin
+      for (int via_base = 0; via_base < 2; via_base++) begin
+        int profile, version;
+        logic [11:0] addr;
+        logic [1:0] resp;
+        longint t, hold;
+        logic [31:0] lr;
+        profile = $urandom_range(0, PROFILES - 1);
+        addr = via_base ? base_offset_of_field(12'(4 * f)) : profile_register(profile, f);
+        t = cycle + 3;
+        lr = 32'hA000_0000 + 32'(2 * f + via_base) * 32'd10_000_000;
+        for (int i = 0; i < 80; i++) begin
+          void'(offer_ack(field_ack(6 * rows[(i / 6) % 16] + (i % 6), lr + 32'(i) * 32'd20_000, f,
+                                    via_base ? $urandom_range(0, PROFILES - 1) : profile), t + i));
+        end
+        wait_cycles(20 + $urandom_range(0, 7));
+        reg_write(addr, field_toggle(f, param_read(newest_params(), profile_register(profile, f))), 4'hF,
+                  write_order_t'($urandom_range(0, 2)), $urandom_range(0, 1), resp);
+        version = versions.size() - 1;
+        drain();
+        hold = hold_length(version_start[version], version_deadline[version]);
+        $display("info: write to 0x%03h held issue for %0d cycles", addr, hold);
+        if (hold < 14) fail($sformatf("write to 0x%03h in steady traffic: issue stopped for %0d cycles, expected 14 or more",
+                                      addr, hold));
+      end
+    end
+
+    $display("info: the first ACK after a write in a stream of its field showed it in %0d of %0d",
+             first_after_write_differs, first_after_write);
+    track_issue(1'b0);
+    read_every_profile();
+    for (int i = 0; i < 96; i += 7) check_flow(6 * rows[(i / 6) % 16] + (i % 6));
+    for (int p = 0; p < PROFILES; p++) profile_probe(p);
+  endtask
+
   // one process a test keeps each test's code apart in the simulator build
   bit test_started;
   bit test_finished;
@@ -2041,6 +2664,7 @@ module cc_engine_tb;
   initial begin wait (test_started); if (test_name == "core_reset") begin test_core_reset(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "axi_reset") begin test_axi_reset(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "random") begin test_random(); test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_name == "profile_writes") begin test_profile_writes(); test_finished = 1'b1; end end
 
   // main
 
@@ -2072,6 +2696,10 @@ module cc_engine_tb;
     scan_en = 1'b0;
     scan_in = '0;
     time_base = 32'd1_000_000;
+    probe_time = 32'h8000_0000;
+    watch_handle = -1;
+    collect_state_words = 1'b0;
+    track_issue(1'b0);
     next_ack_id = 0;
     reset_model();
     for (int h = 0; h < FLOWS; h++) begin
@@ -2090,7 +2718,7 @@ module cc_engine_tb;
 
     case (test_name)
       "workload", "spacing", "banks", "backpressure", "init_order", "arithmetic", "registers", "core_reset",
-      "axi_reset", "random": begin
+      "axi_reset", "random", "profile_writes": begin
         test_started = 1'b1;
         wait (test_finished);
       end
