diff --git a/model/cc_model_pkg.sv b/model/cc_model_pkg.sv
index 6418825..96fc559 100644
--- a/model/cc_model_pkg.sv
+++ b/model/cc_model_pkg.sv
@@ -20,6 +20,8 @@ package cc_model_pkg;
     logic [23:0] window_min;
     logic [23:0] window_max;
     logic [23:0] init_window;
+    logic [2:0]  profile_last;
+    logic        profile_written;
   } params_t;
 
   typedef struct packed {
@@ -58,9 +60,10 @@ package cc_model_pkg;
   localparam logic [11:0] REG_ACK_COUNT       = 12'h060;
   localparam logic [11:0] REG_RANGE_DROPS     = 12'h064;
   localparam logic [11:0] REG_DECREASES       = 12'h068;
+  localparam logic [11:0] REG_PROFILE_STATUS  = 12'h070;
 
   // profile p occupies REG_PROFILE + PROFILE_STRIDE x p, with its fields at these offsets
-  localparam logic [11:0] REG_PROFILE           = 12'h100;
+  localparam logic [11:0] REG_PROFILE           = 12'h200;
   localparam logic [11:0] PROFILE_STRIDE        = 12'h020;
   localparam logic [11:0] PROFILE_BASE_TARGET   = 12'h000;
   localparam logic [11:0] PROFILE_HOP_STEP      = 12'h004;
@@ -83,7 +86,7 @@ package cc_model_pkg;
   endfunction
 
   function automatic bit is_profile_register(logic [11:0] offset);
-    return offset[11:8] == 4'h1 && offset[4:2] < 3'(PROFILE_FIELDS);
+    return offset[11:8] == 4'h2 && offset[4:2] < 3'(PROFILE_FIELDS);
   endfunction
 
   function automatic int profile_of(logic [11:0] offset);
@@ -127,7 +130,7 @@ package cc_model_pkg;
     case ({offset[11:2], 2'b00})
       REG_ID, REG_CONFIG,
       REG_FLOW_STATE_A_LO, REG_FLOW_STATE_A_HI, REG_FLOW_STATE_B_LO, REG_FLOW_STATE_B_HI,
-      REG_ACK_COUNT, REG_RANGE_DROPS, REG_DECREASES:
+      REG_ACK_COUNT, REG_RANGE_DROPS, REG_DECREASES, REG_PROFILE_STATUS:
         return REG_RO;
       REG_FABRIC_BASE, REG_HOP_STEP, REG_TARGET_RANGE, REG_TARGET_ALPHA, REG_HOST_TARGET,
       REG_INCREASE_STEP, REG_DECREASE_GAIN, REG_DECREASE_CAP, REG_WINDOW_MIN, REG_WINDOW_MAX,
@@ -175,6 +178,8 @@ package cc_model_pkg;
     prm.window_min = 24'd1;
     prm.window_max = 24'hFF_FFFF;
     prm.init_window = 24'd40960;
+    prm.profile_last = 3'd0;
+    prm.profile_written = 1'b0;
     return prm;
   endfunction
 
@@ -212,6 +217,7 @@ package cc_model_pkg;
       REG_WINDOW_MIN:    return 32'(prm.window_min);
       REG_WINDOW_MAX:    return 32'(prm.window_max);
       REG_INIT_WINDOW:   return 32'(prm.init_window);
+      REG_PROFILE_STATUS: return {23'd0, prm.profile_written, 5'd0, prm.profile_last};
       default:           return 32'h0;
     endcase
   endfunction
@@ -225,7 +231,8 @@ package cc_model_pkg;
   endfunction
 
   // A base offset of a profile parameter writes that parameter in every profile. Each profile takes the
-  // enabled bytes and keeps its own other bytes, as a write through its own offset would.
+  // enabled bytes and keeps its own other bytes, as a write through its own offset would. Only a write
+  // through a profile's own offsets moves the profile status.
   function automatic params_t param_write(params_t prm, logic [11:0] offset, logic [31:0] data, logic [3:0] strobe);
     logic [31:0] value;
     logic [11:0] field;
@@ -233,6 +240,8 @@ package cc_model_pkg;
       field = profile_field_offset(offset);
       value = strobe_merge(profile_read(prm.profiles[profile_of(offset)], field), data, strobe) & reg_mask(offset);
       prm.profiles[profile_of(offset)] = profile_write(prm.profiles[profile_of(offset)], field, value);
+      prm.profile_last = 3'(profile_of(offset));
+      prm.profile_written = 1'b1;
       return prm;
     end
     if (is_profile_base_offset(offset)) begin
