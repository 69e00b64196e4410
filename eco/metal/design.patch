--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "dpf",
   "files": [
-    "build/eco/rtl/dpf_sram.v",
-    "build/eco/rtl/dpf_clock_gate.v",
-    "build/eco/rtl/dpf_reset_sync.v",
-    "build/eco/rtl/dpf_input.v",
-    "build/eco/rtl/dpf_config.v",
-    "build/eco/rtl/dpf_frame.v",
-    "build/eco/rtl/dpf_fpr.v",
-    "build/eco/rtl/dpf_linebuf.v",
-    "build/eco/rtl/dpf_jbf_tap.v",
-    "build/eco/rtl/dpf_divider.v",
-    "build/eco/rtl/dpf_jbf.v",
-    "build/eco/rtl/dpf_holefill.v",
-    "build/eco/rtl/dpf_output.v",
-    "build/eco/rtl/dpf.v"
+    "build/metal/rtl/dpf_sram.v",
+    "build/metal/rtl/dpf_clock_gate.v",
+    "build/metal/rtl/dpf_reset_sync.v",
+    "build/metal/rtl/dpf_input.v",
+    "build/metal/rtl/dpf_config.v",
+    "build/metal/rtl/dpf_frame.v",
+    "build/metal/rtl/dpf_fpr.v",
+    "build/metal/rtl/dpf_linebuf.v",
+    "build/metal/rtl/dpf_jbf_tap.v",
+    "build/metal/rtl/dpf_divider.v",
+    "build/metal/rtl/dpf_jbf.v",
+    "build/metal/rtl/dpf_holefill.v",
+    "build/metal/rtl/dpf_output.v",
+    "build/metal/rtl/dpf.v"
   ],
   "inc": [],
   "clocks": [{"port": "clk", "period_ns": 7.014, "target_ns": 7.014}],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {
     "top": "dpf_tb",
-    "files": ["build/eco/tb/dpf_tb.sv"],
+    "files": ["build/metal/tb/dpf_tb.sv"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
@@ -34,14 +34,14 @@
       "+test=dr6_gaps",
       "+test=config",
       "+test=bypass",
-      "+test=malformed",
+      "+test=malformed +next=metal_config",
       "+test=reset +next=eco_invalid",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco/model/dpf_model.py",
+  "model": "build/metal/model/dpf_model.py",
   "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dpf_120fps_func.sdc"]},
