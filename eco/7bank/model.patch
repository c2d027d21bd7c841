--- a/model/cc_model_pkg.sv
+++ b/model/cc_model_pkg.sv
@@ -1,6 +1,6 @@
 package cc_model_pkg;
 
-  localparam int NUM_BANKS = 6;
+  localparam int NUM_BANKS = 7;
   localparam int FLOWS = 256 * NUM_BANKS;
 
   typedef struct packed {
@@ -55,7 +55,7 @@
   localparam logic [11:0] REG_DECREASES       = 12'h068;
 
   localparam logic [31:0] ID_VALUE     = 32'h4343_0100;
-  localparam logic [31:0] CONFIG_VALUE = 32'h0000_6006;
+  localparam logic [31:0] CONFIG_VALUE = 32'h0000_7007;
 
   localparam logic [23:0] SWEEP_WINDOW = 24'd40960;
 
