diff --git a/design.json b/design.json
index 008852d..7bd1fe6 100644
--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "cc_engine",
   "files": [
-    "build/drop/src/rtl/cc_clock_gate.sv",
-    "build/drop/src/rtl/cc_sram.sv",
-    "build/drop/src/rtl/cc_recip.sv",
-    "build/drop/src/rtl/cc_delay.sv",
-    "build/drop/src/rtl/cc_target.sv",
-    "build/drop/src/rtl/cc_update.sv",
-    "build/drop/src/rtl/cc_pacing.sv",
-    "build/drop/src/rtl/cc_datapath.sv",
-    "build/drop/src/rtl/cc_intake.sv",
-    "build/drop/src/rtl/cc_bank.sv",
-    "build/drop/src/rtl/cc_forward.sv",
-    "build/drop/src/rtl/cc_out_fifo.sv",
-    "build/drop/src/rtl/cc_sweep.sv",
-    "build/drop/src/rtl/cc_axi_slave.sv",
-    "build/drop/src/rtl/cc_regs.sv",
-    "build/drop/src/rtl/cc_engine.sv"
+    "build/rehearsal/src/rtl/cc_clock_gate.sv",
+    "build/rehearsal/src/rtl/cc_sram.sv",
+    "build/rehearsal/src/rtl/cc_recip.sv",
+    "build/rehearsal/src/rtl/cc_delay.sv",
+    "build/rehearsal/src/rtl/cc_target.sv",
+    "build/rehearsal/src/rtl/cc_update.sv",
+    "build/rehearsal/src/rtl/cc_pacing.sv",
+    "build/rehearsal/src/rtl/cc_datapath.sv",
+    "build/rehearsal/src/rtl/cc_intake.sv",
+    "build/rehearsal/src/rtl/cc_bank.sv",
+    "build/rehearsal/src/rtl/cc_forward.sv",
+    "build/rehearsal/src/rtl/cc_out_fifo.sv",
+    "build/rehearsal/src/rtl/cc_sweep.sv",
+    "build/rehearsal/src/rtl/cc_axi_slave.sv",
+    "build/rehearsal/src/rtl/cc_regs.sv",
+    "build/rehearsal/src/rtl/cc_engine.sv"
   ],
   "inc": [],
   "clocks": [
@@ -27,7 +27,7 @@
   "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
   "bench": {
     "top": "cc_engine_tb",
-    "files": ["build/drop/src/model/cc_model_pkg.sv", "build/drop/src/tb/cc_engine_tb.sv"],
+    "files": ["build/rehearsal/src/model/cc_model_pkg.sv", "build/rehearsal/src/tb/cc_engine_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 40,
@@ -37,7 +37,7 @@
                  "+test=profile_writes"]
   },
   "spec": "doc/plan.rst",
-  "model": "build/drop/src/model/cc_model_pkg.sv",
+  "model": "build/rehearsal/src/model/cc_model_pkg.sv",
   "macros": ["fakeram_256x64"],
   "platform": "asap7",
   "flow": {"config": "flow/drop.mk", "sdc": ["constraints/func.sdc"]},
