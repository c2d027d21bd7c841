diff --git a/rtl/cc_regs.sv b/rtl/cc_regs.sv
index d80297c..6f02863 100644
--- a/rtl/cc_regs.sv
+++ b/rtl/cc_regs.sv
@@ -68,6 +68,7 @@ module cc_regs #(
   localparam logic [9:0] ACK_COUNT = 10'h018;
   localparam logic [9:0] RANGE_DROPS = 10'h019;
   localparam logic [9:0] DECREASES = 10'h01A;
+  localparam logic [9:0] PROFILE_STATUS = 10'h01C;
 
   // parameter registers, in offset order from FABRIC_BASE
   localparam int PARAMETERS = 11;
@@ -77,7 +78,7 @@ module cc_regs #(
   };
 
   // place of each parameter within a profile, -1 for the global ones
-  // profile p holds parameter k at word 0x040 + 8 p + k
+  // profile p holds parameter k at word 0x080 + 8 p + k
   localparam int PROFILE_PARAMETERS = 5;
   localparam int PROFILE_SLOT [PARAMETERS] = '{0, 1, -1, -1, -1, 2, 3, 4, -1, -1, -1};
 
@@ -132,11 +133,13 @@ module cc_regs #(
   logic [2:0]  profile_number;
   logic [2:0]  profile_slot;
   logic [23:0] profile_value [PROFILES][PROFILE_PARAMETERS];
+  logic [2:0]  profile_last;
+  logic        profile_written;
 
   assign word = axi_request_address;
   assign parameter_select = word >= FABRIC_BASE && word <= INIT_WINDOW;
   assign parameter_index = 4'(word - FABRIC_BASE);
-  assign profile_select = word[9:6] == 4'h1 && word[2:0] < 3'(PROFILE_PARAMETERS);
+  assign profile_select = word[9:6] == 4'h2 && word[2:0] < 3'(PROFILE_PARAMETERS);
   assign profile_number = word[5:3];
   assign profile_slot = word[2:0];
   assign handle_in_range = axi_request_data[10:0] < 11'(FLOWS);
@@ -172,6 +175,7 @@ module cc_regs #(
         ACK_COUNT: read_value = ack_count;
         RANGE_DROPS: read_value = range_drops;
         DECREASES: read_value = decreases;
+        PROFILE_STATUS: read_value = {23'd0, profile_written, 5'd0, profile_last};
         default: listed = 1'b0;
       endcase
     end
@@ -286,6 +290,17 @@ module cc_regs #(
     end
   end
 
+  // last profile written through its own offsets
+  always_ff @(posedge clk) begin
+    if (!rst_q_n) begin
+      profile_last <= '0;
+      profile_written <= 1'b0;
+    end else if (profile_apply) begin
+      profile_last <= profile_number;
+      profile_written <= 1'b1;
+    end
+  end
+
   // one clock gate per byte of every parameter register
   // the registers of a profile parameter here are those of profile 0
   for (genvar index = 0; index < PARAMETERS; index++) begin : gen_parameter
