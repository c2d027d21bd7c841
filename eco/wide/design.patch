--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "cc_engine",
   "files": [
-    "rtl/cc_clock_gate.sv",
-    "rtl/cc_sram.sv",
-    "rtl/cc_recip.sv",
-    "rtl/cc_delay.sv",
-    "rtl/cc_target.sv",
-    "rtl/cc_update.sv",
-    "rtl/cc_pacing.sv",
-    "rtl/cc_datapath.sv",
-    "rtl/cc_intake.sv",
-    "rtl/cc_bank.sv",
-    "rtl/cc_forward.sv",
-    "rtl/cc_out_fifo.sv",
-    "rtl/cc_sweep.sv",
-    "rtl/cc_axi_slave.sv",
-    "rtl/cc_regs.sv",
-    "rtl/cc_engine.sv"
+    "build/wide/src/rtl/cc_clock_gate.sv",
+    "build/wide/src/rtl/cc_sram.sv",
+    "build/wide/src/rtl/cc_recip.sv",
+    "build/wide/src/rtl/cc_delay.sv",
+    "build/wide/src/rtl/cc_target.sv",
+    "build/wide/src/rtl/cc_update.sv",
+    "build/wide/src/rtl/cc_pacing.sv",
+    "build/wide/src/rtl/cc_datapath.sv",
+    "build/wide/src/rtl/cc_intake.sv",
+    "build/wide/src/rtl/cc_bank.sv",
+    "build/wide/src/rtl/cc_forward.sv",
+    "build/wide/src/rtl/cc_out_fifo.sv",
+    "build/wide/src/rtl/cc_sweep.sv",
+    "build/wide/src/rtl/cc_axi_slave.sv",
+    "build/wide/src/rtl/cc_regs.sv",
+    "build/wide/src/rtl/cc_engine.sv"
   ],
   "inc": [],
   "clocks": [
@@ -27,7 +27,7 @@
   "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
   "bench": {
     "top": "cc_engine_tb",
-    "files": ["model/cc_model_pkg.sv", "tb/cc_engine_tb.sv"],
+    "files": ["build/wide/src/model/cc_model_pkg.sv", "build/wide/src/tb/cc_engine_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 40,
@@ -36,10 +36,10 @@
                  "+test=random +seed=1", "+test=random +seed=2"]
   },
   "spec": "doc/plan.rst",
-  "model": "model/cc_model_pkg.sv",
-  "macros": ["fakeram_256x64"],
+  "model": "build/wide/src/model/cc_model_pkg.sv",
+  "macros": ["fakeram_256x128"],
   "platform": "asap7",
-  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
+  "flow": {"config": "flow/wide.mk", "sdc": ["constraints/func.sdc"]},
   "goal": {"figure": "bench_acks_per_cycle", "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
