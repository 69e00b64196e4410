--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "dpf",
   "files": [
-    "rtl/dpf_sram.v",
-    "rtl/dpf_clock_gate.v",
-    "rtl/dpf_reset_sync.v",
-    "rtl/dpf_input.v",
-    "rtl/dpf_config.v",
-    "rtl/dpf_frame.v",
-    "rtl/dpf_fpr.v",
-    "rtl/dpf_linebuf.v",
-    "rtl/dpf_jbf_tap.v",
-    "rtl/dpf_divider.v",
-    "rtl/dpf_jbf.v",
-    "rtl/dpf_holefill.v",
-    "rtl/dpf_output.v",
-    "rtl/dpf.v"
+    "build/eco/rtl/dpf_sram.v",
+    "build/eco/rtl/dpf_clock_gate.v",
+    "build/eco/rtl/dpf_reset_sync.v",
+    "build/eco/rtl/dpf_input.v",
+    "build/eco/rtl/dpf_config.v",
+    "build/eco/rtl/dpf_frame.v",
+    "build/eco/rtl/dpf_fpr.v",
+    "build/eco/rtl/dpf_linebuf.v",
+    "build/eco/rtl/dpf_jbf_tap.v",
+    "build/eco/rtl/dpf_divider.v",
+    "build/eco/rtl/dpf_jbf.v",
+    "build/eco/rtl/dpf_holefill.v",
+    "build/eco/rtl/dpf_output.v",
+    "build/eco/rtl/dpf.v"
   ],
   "inc": [],
   "clocks": [{"port": "clk", "period_ns": 8.417, "target_ns": 8.417}],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {
     "top": "dpf_tb",
-    "files": ["tb/dpf_tb.sv"],
+    "files": ["build/eco/tb/dpf_tb.sv"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
@@ -35,13 +35,13 @@
       "+test=config",
       "+test=bypass",
       "+test=malformed",
-      "+test=reset",
+      "+test=reset +next=eco_invalid",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/dpf_model.py",
+  "model": "build/eco/model/dpf_model.py",
   "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dpf_func.sdc"]},
