--- a/rtl/cc_bank.sv
+++ b/rtl/cc_bank.sv
@@ -127,24 +127,15 @@
     end
   end
 
-  cc_sram u_sram_a (
+  // state A in bits 63:0 of a row, state B in bits 127:64
+  cc_sram u_sram (
     .clk          (clk),
     .scan_en      (scan_en),
     .chip_enable  (sram_enable),
     .write_enable (sram_write),
     .address      (sram_address),
-    .write_data   (sram_data_a),
-    .read_data    (read_a)
-  );
-
-  cc_sram u_sram_b (
-    .clk          (clk),
-    .scan_en      (scan_en),
-    .chip_enable  (sram_enable),
-    .write_enable (sram_write),
-    .address      (sram_address),
-    .write_data   (sram_data_b),
-    .read_data    (read_b)
+    .write_data   ({sram_data_b, sram_data_a}),
+    .read_data    ({read_b, read_a})
   );
 
   // read in flight
--- a/rtl/cc_sram.sv
+++ b/rtl/cc_sram.sv
@@ -1,15 +1,15 @@
 module cc_sram (
-  input  logic        clk,
-  input  logic        scan_en,
-  input  logic        chip_enable,
-  input  logic        write_enable,
-  input  logic [7:0]  address,
-  input  logic [63:0] write_data,
-  output logic [63:0] read_data
+  input  logic         clk,
+  input  logic         scan_en,
+  input  logic         chip_enable,
+  input  logic         write_enable,
+  input  logic [7:0]   address,
+  input  logic [127:0] write_data,
+  output logic [127:0] read_data
 );
 
   // no access while the scan chains shift
-  fakeram_256x64 u_ram (
+  fakeram_256x128 u_ram (
     .clk     (clk),
     .ce_in   (chip_enable && !scan_en),
     .we_in   (write_enable),
