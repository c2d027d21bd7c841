--- a/rtl/cc_engine.sv
+++ b/rtl/cc_engine.sv
@@ -1,5 +1,5 @@
 module cc_engine #(
-  parameter int NUM_BANKS = 6
+  parameter int NUM_BANKS = 7
 ) (
   input  logic         clk,
   input  logic         rst_n,
