--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "dpf",
   "files": [
-    "build/metal/rtl/dpf_sram.v",
-    "build/metal/rtl/dpf_clock_gate.v",
-    "build/metal/rtl/dpf_reset_sync.v",
-    "build/metal/rtl/dpf_input.v",
-    "build/metal/rtl/dpf_config.v",
-    "build/metal/rtl/dpf_frame.v",
-    "build/metal/rtl/dpf_fpr.v",
-    "build/metal/rtl/dpf_linebuf.v",
-    "build/metal/rtl/dpf_jbf_tap.v",
-    "build/metal/rtl/dpf_divider.v",
-    "build/metal/rtl/dpf_jbf.v",
-    "build/metal/rtl/dpf_holefill.v",
-    "build/metal/rtl/dpf_output.v",
-    "build/metal/rtl/dpf.v"
+    "build/power/rtl/dpf_sram.v",
+    "build/power/rtl/dpf_clock_gate.v",
+    "build/power/rtl/dpf_reset_sync.v",
+    "build/power/rtl/dpf_input.v",
+    "build/power/rtl/dpf_config.v",
+    "build/power/rtl/dpf_frame.v",
+    "build/power/rtl/dpf_fpr.v",
+    "build/power/rtl/dpf_linebuf.v",
+    "build/power/rtl/dpf_jbf_tap.v",
+    "build/power/rtl/dpf_divider.v",
+    "build/power/rtl/dpf_jbf.v",
+    "build/power/rtl/dpf_holefill.v",
+    "build/power/rtl/dpf_output.v",
+    "build/power/rtl/dpf.v"
   ],
   "inc": [],
   "clocks": [{"port": "clk", "period_ns": 7.014, "target_ns": 7.014}],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {
     "top": "dpf_tb",
-    "files": ["build/metal/tb/dpf_tb.sv"],
+    "files": ["build/power/tb/dpf_tb.sv"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
@@ -41,7 +41,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/metal/model/dpf_model.py",
+  "model": "build/power/model/dpf_model.py",
   "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dpf_120fps_func.sdc"]},
