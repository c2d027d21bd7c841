diff --git a/model/cc_model_pkg.sv b/model/cc_model_pkg.sv
index 1245900..6418825 100644
--- a/model/cc_model_pkg.sv
+++ b/model/cc_model_pkg.sv
@@ -2,16 +2,21 @@ package cc_model_pkg;
 
   localparam int NUM_BANKS = 6;
   localparam int FLOWS = 256 * NUM_BANKS;
+  localparam int PROFILES = 8;
 
   typedef struct packed {
-    logic [23:0] fabric_base;
+    logic [23:0] base_target;
     logic [15:0] hop_step;
-    logic [23:0] target_range;
-    logic [23:0] target_alpha;
-    logic [23:0] host_target;
     logic [15:0] increase_step;
     logic [11:0] decrease_gain;
     logic [11:0] decrease_cap;
+  } profile_t;
+
+  typedef struct packed {
+    profile_t [PROFILES-1:0] profiles;
+    logic [23:0] target_range;
+    logic [23:0] target_alpha;
+    logic [23:0] host_target;
     logic [23:0] window_min;
     logic [23:0] window_max;
     logic [23:0] init_window;
@@ -54,8 +59,18 @@ package cc_model_pkg;
   localparam logic [11:0] REG_RANGE_DROPS     = 12'h064;
   localparam logic [11:0] REG_DECREASES       = 12'h068;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4343_0100;
-  localparam logic [31:0] CONFIG_VALUE = 32'h0000_6006;
+  // profile p occupies REG_PROFILE + PROFILE_STRIDE x p, with its fields at these offsets
+  localparam logic [11:0] REG_PROFILE           = 12'h100;
+  localparam logic [11:0] PROFILE_STRIDE        = 12'h020;
+  localparam logic [11:0] PROFILE_BASE_TARGET   = 12'h000;
+  localparam logic [11:0] PROFILE_HOP_STEP      = 12'h004;
+  localparam logic [11:0] PROFILE_INCREASE_STEP = 12'h008;
+  localparam logic [11:0] PROFILE_DECREASE_GAIN = 12'h00C;
+  localparam logic [11:0] PROFILE_DECREASE_CAP  = 12'h010;
+  localparam int PROFILE_FIELDS = 5;
+
+  localparam logic [31:0] ID_VALUE     = 32'h4343_0200;
+  localparam logic [31:0] CONFIG_VALUE = 32'h0008_6006;
 
   localparam logic [23:0] SWEEP_WINDOW = 24'd40960;
 
@@ -63,7 +78,52 @@ package cc_model_pkg;
 
   typedef enum int { REG_NONE, REG_RO, REG_RW } reg_kind_t;
 
+  function automatic logic [11:0] profile_register(int profile, int field);
+    return REG_PROFILE + PROFILE_STRIDE * 12'(profile) + 12'(4 * field);
+  endfunction
+
+  function automatic bit is_profile_register(logic [11:0] offset);
+    return offset[11:8] == 4'h1 && offset[4:2] < 3'(PROFILE_FIELDS);
+  endfunction
+
+  function automatic int profile_of(logic [11:0] offset);
+    return int'(offset[7:5]);
+  endfunction
+
+  // a field's offset inside a profile, and the base offset that writes it in every profile
+  function automatic logic [11:0] profile_field_offset(logic [11:0] offset);
+    return {7'd0, offset[4:2], 2'b00};
+  endfunction
+
+  function automatic logic [11:0] base_offset_of_field(logic [11:0] field_offset);
+    case (field_offset)
+      PROFILE_BASE_TARGET:   return REG_FABRIC_BASE;
+      PROFILE_HOP_STEP:      return REG_HOP_STEP;
+      PROFILE_INCREASE_STEP: return REG_INCREASE_STEP;
+      PROFILE_DECREASE_GAIN: return REG_DECREASE_GAIN;
+      default:               return REG_DECREASE_CAP;
+    endcase
+  endfunction
+
+  function automatic bit is_profile_base_offset(logic [11:0] offset);
+    case ({offset[11:2], 2'b00})
+      REG_FABRIC_BASE, REG_HOP_STEP, REG_INCREASE_STEP, REG_DECREASE_GAIN, REG_DECREASE_CAP: return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic logic [11:0] field_of_base_offset(logic [11:0] offset);
+    case ({offset[11:2], 2'b00})
+      REG_FABRIC_BASE:   return PROFILE_BASE_TARGET;
+      REG_HOP_STEP:      return PROFILE_HOP_STEP;
+      REG_INCREASE_STEP: return PROFILE_INCREASE_STEP;
+      REG_DECREASE_GAIN: return PROFILE_DECREASE_GAIN;
+      default:           return PROFILE_DECREASE_CAP;
+    endcase
+  endfunction
+
   function automatic reg_kind_t reg_kind(logic [11:0] offset);
+    if (is_profile_register(offset)) return REG_RW;
     case ({offset[11:2], 2'b00})
       REG_ID, REG_CONFIG,
       REG_FLOW_STATE_A_LO, REG_FLOW_STATE_A_HI, REG_FLOW_STATE_B_LO, REG_FLOW_STATE_B_HI,
@@ -79,7 +139,9 @@ package cc_model_pkg;
   endfunction
 
   function automatic logic [31:0] reg_mask(logic [11:0] offset);
-    case ({offset[11:2], 2'b00})
+    logic [11:0] base;
+    base = is_profile_register(offset) ? base_offset_of_field(profile_field_offset(offset)) : {offset[11:2], 2'b00};
+    case (base)
       REG_FABRIC_BASE, REG_TARGET_RANGE, REG_TARGET_ALPHA, REG_HOST_TARGET,
       REG_WINDOW_MIN, REG_WINDOW_MAX, REG_INIT_WINDOW:
         return 32'h00FF_FFFF;
@@ -94,32 +156,59 @@ package cc_model_pkg;
     endcase
   endfunction
 
+  function automatic profile_t reset_profile();
+    profile_t pf;
+    pf.base_target = 24'd8000;
+    pf.hop_step = 16'd500;
+    pf.increase_step = 16'd4096;
+    pf.decrease_gain = 12'd3277;
+    pf.decrease_cap = 12'd2048;
+    return pf;
+  endfunction
+
   function automatic params_t reset_params();
     params_t prm;
-    prm.fabric_base = 24'd8000;
-    prm.hop_step = 16'd500;
+    for (int p = 0; p < PROFILES; p++) prm.profiles[p] = reset_profile();
     prm.target_range = 24'd10000;
     prm.target_alpha = 24'd5000;
     prm.host_target = 24'd5000;
-    prm.increase_step = 16'd4096;
-    prm.decrease_gain = 12'd3277;
-    prm.decrease_cap = 12'd2048;
     prm.window_min = 24'd1;
     prm.window_max = 24'hFF_FFFF;
     prm.init_window = 24'd40960;
     return prm;
   endfunction
 
+  function automatic logic [31:0] profile_read(profile_t pf, logic [11:0] field_offset);
+    case (field_offset)
+      PROFILE_BASE_TARGET:   return 32'(pf.base_target);
+      PROFILE_HOP_STEP:      return 32'(pf.hop_step);
+      PROFILE_INCREASE_STEP: return 32'(pf.increase_step);
+      PROFILE_DECREASE_GAIN: return 32'(pf.decrease_gain);
+      PROFILE_DECREASE_CAP:  return 32'(pf.decrease_cap);
+      default:               return 32'h0;
+    endcase
+  endfunction
+
+  function automatic profile_t profile_write(profile_t pf, logic [11:0] field_offset, logic [31:0] value);
+    case (field_offset)
+      PROFILE_BASE_TARGET:   pf.base_target = value[23:0];
+      PROFILE_HOP_STEP:      pf.hop_step = value[15:0];
+      PROFILE_INCREASE_STEP: pf.increase_step = value[15:0];
+      PROFILE_DECREASE_GAIN: pf.decrease_gain = value[11:0];
+      PROFILE_DECREASE_CAP:  pf.decrease_cap = value[11:0];
+      default: ;
+    endcase
+    return pf;
+  endfunction
+
+  // a base offset of a profile parameter reads profile 0
   function automatic logic [31:0] param_read(params_t prm, logic [11:0] offset);
+    if (is_profile_register(offset)) return profile_read(prm.profiles[profile_of(offset)], profile_field_offset(offset));
+    if (is_profile_base_offset(offset)) return profile_read(prm.profiles[0], field_of_base_offset(offset));
     case ({offset[11:2], 2'b00})
-      REG_FABRIC_BASE:   return 32'(prm.fabric_base);
-      REG_HOP_STEP:      return 32'(prm.hop_step);
       REG_TARGET_RANGE:  return 32'(prm.target_range);
       REG_TARGET_ALPHA:  return 32'(prm.target_alpha);
       REG_HOST_TARGET:   return 32'(prm.host_target);
-      REG_INCREASE_STEP: return 32'(prm.increase_step);
-      REG_DECREASE_GAIN: return 32'(prm.decrease_gain);
-      REG_DECREASE_CAP:  return 32'(prm.decrease_cap);
       REG_WINDOW_MIN:    return 32'(prm.window_min);
       REG_WINDOW_MAX:    return 32'(prm.window_max);
       REG_INIT_WINDOW:   return 32'(prm.init_window);
@@ -135,18 +224,30 @@ package cc_model_pkg;
     return merged;
   endfunction
 
+  // A base offset of a profile parameter writes that parameter in every profile. Each profile takes the
+  // enabled bytes and keeps its own other bytes, as a write through its own offset would.
   function automatic params_t param_write(params_t prm, logic [11:0] offset, logic [31:0] data, logic [3:0] strobe);
     logic [31:0] value;
+    logic [11:0] field;
+    if (is_profile_register(offset)) begin
+      field = profile_field_offset(offset);
+      value = strobe_merge(profile_read(prm.profiles[profile_of(offset)], field), data, strobe) & reg_mask(offset);
+      prm.profiles[profile_of(offset)] = profile_write(prm.profiles[profile_of(offset)], field, value);
+      return prm;
+    end
+    if (is_profile_base_offset(offset)) begin
+      field = field_of_base_offset(offset);
+      for (int p = 0; p < PROFILES; p++) begin
+        value = strobe_merge(profile_read(prm.profiles[p], field), data, strobe) & reg_mask(offset);
+        prm.profiles[p] = profile_write(prm.profiles[p], field, value);
+      end
+      return prm;
+    end
     value = strobe_merge(param_read(prm, offset), data, strobe) & reg_mask(offset);
     case ({offset[11:2], 2'b00})
-      REG_FABRIC_BASE:   prm.fabric_base = value[23:0];
-      REG_HOP_STEP:      prm.hop_step = value[15:0];
       REG_TARGET_RANGE:  prm.target_range = value[23:0];
       REG_TARGET_ALPHA:  prm.target_alpha = value[23:0];
       REG_HOST_TARGET:   prm.host_target = value[23:0];
-      REG_INCREASE_STEP: prm.increase_step = value[15:0];
-      REG_DECREASE_GAIN: prm.decrease_gain = value[11:0];
-      REG_DECREASE_CAP:  prm.decrease_cap = value[11:0];
       REG_WINDOW_MIN:    prm.window_min = value[23:0];
       REG_WINDOW_MAX:    prm.window_max = value[23:0];
       REG_INIT_WINDOW:   prm.init_window = value[23:0];
@@ -161,6 +262,10 @@ package cc_model_pkg;
     return desc[10:0];
   endfunction
 
+  function automatic logic [2:0] desc_class(logic [191:0] desc);
+    return desc[165:163];
+  endfunction
+
   function automatic logic [191:0] make_desc(logic [10:0] handle, logic [31:0] sent, logic [31:0] remote_receive,
                                              logic [31:0] remote_send, logic [31:0] local_receive, logic [7:0] hops,
                                              logic [15:0] packets, logic [2:0] traffic_class, logic nack,
@@ -254,7 +359,7 @@ package cc_model_pkg;
     logic [23:0] up;
   } window_terms_t;
 
-  function automatic window_terms_t window_terms(params_t prm, logic [23:0] window, logic [23:0] delay,
+  function automatic window_terms_t window_terms(profile_t pf, logic [23:0] window, logic [23:0] delay,
                                                  logic [23:0] target, logic [23:0] range, logic [23:0] alpha,
                                                  logic [31:0] increase);
     window_terms_t t;
@@ -262,7 +367,7 @@ package cc_model_pkg;
     logic [63:0] g, excess, p_term, q_term, a_term, term, cut, scaled;
 
     rd = rc(32'(delay));
-    g = (64'(prm.decrease_gain) * 64'(rd.r)) >> 12;
+    g = (64'(pf.decrease_gain) * 64'(rd.r)) >> 12;
     excess = (delay > target) ? 64'(delay - target) : 64'd0;
     p_term = g * excess;
     q_term = g * 64'(range);
@@ -275,7 +380,7 @@ package cc_model_pkg;
     t.factor = 12'd0;
     if (t.above && p_term > cut) begin
       scaled = (p_term - cut) >> rd.p;
-      t.factor = 12'(min64(64'(prm.decrease_cap), scaled));
+      t.factor = 12'(min64(64'(pf.decrease_cap), scaled));
     end
 
     rcl = rc((window > 24'd4096) ? 32'(window) : 32'd4096);
@@ -323,6 +428,7 @@ package cc_model_pkg;
     logic [31:0] increase;
     logic        allowed, decrease;
     window_terms_t ft, ht;
+    profile_t    pf;
 
     handle = desc[10:0];
     sent = desc[42:11];
@@ -332,6 +438,7 @@ package cc_model_pkg;
     hops = desc[146:139];
     packets = desc[162:147];
     nack = desc[166];
+    pf = prm.profiles[desc_class(desc)];
 
     // delay split
     rtt32 = local_receive - sent;
@@ -342,18 +449,18 @@ package cc_model_pkg;
     fabric = sat24(64'(fabric32));
 
     // per-ACK terms and loop
-    fabric_target = sat24(64'(prm.fabric_base) + 64'(prm.hop_step) * 64'(hops));
-    increase = 32'(prm.increase_step) * 32'(packets);
-    ft = window_terms(prm, st.fabric_window, fabric, fabric_target, prm.target_range, prm.target_alpha, increase);
-    ht = window_terms(prm, st.host_window, host, prm.host_target, 24'd0, 24'd0, increase);
+    fabric_target = sat24(64'(pf.base_target) + 64'(pf.hop_step) * 64'(hops));
+    increase = 32'(pf.increase_step) * 32'(packets);
+    ft = window_terms(pf, st.fabric_window, fabric, fabric_target, prm.target_range, prm.target_alpha, increase);
+    ht = window_terms(pf, st.host_window, host, prm.host_target, 24'd0, 24'd0, increase);
 
     // once per RTT
     elapsed = local_receive - st.last_decrease;
     allowed = nack ? (elapsed >= 32'(st.last_rtt)) : (elapsed >= rtt32);
 
     if (nack) begin
-      fabric_new = allowed ? window_down(st.fabric_window, prm.decrease_cap) : st.fabric_window;
-      host_new = allowed ? window_down(st.host_window, prm.decrease_cap) : st.host_window;
+      fabric_new = allowed ? window_down(st.fabric_window, pf.decrease_cap) : st.fabric_window;
+      host_new = allowed ? window_down(st.host_window, pf.decrease_cap) : st.host_window;
     end else begin
       if (ft.above) fabric_new = allowed ? window_down(st.fabric_window, ft.factor) : st.fabric_window;
       else fabric_new = sat24(64'(st.fabric_window) + 64'(ft.up));
