--- a/design.json
+++ b/design.json
@@ -1,50 +1,51 @@
 {
   "top": "dpf",
   "files": [
-    "build/power/rtl/dpf_sram.v",
-    "build/power/rtl/dpf_clock_gate.v",
-    "build/power/rtl/dpf_reset_sync.v",
-    "build/power/rtl/dpf_input.v",
-    "build/power/rtl/dpf_config.v",
-    "build/power/rtl/dpf_frame.v",
-    "build/power/rtl/dpf_fpr.v",
-    "build/power/rtl/dpf_linebuf.v",
-    "build/power/rtl/dpf_jbf_tap.v",
-    "build/power/rtl/dpf_divider.v",
-    "build/power/rtl/dpf_jbf.v",
-    "build/power/rtl/dpf_holefill.v",
-    "build/power/rtl/dpf_output.v",
-    "build/power/rtl/dpf.v"
+    "build/hd/rtl/dpf_sram.v",
+    "build/hd/rtl/dpf_sram_1024.v",
+    "build/hd/rtl/dpf_clock_gate.v",
+    "build/hd/rtl/dpf_reset_sync.v",
+    "build/hd/rtl/dpf_input.v",
+    "build/hd/rtl/dpf_config.v",
+    "build/hd/rtl/dpf_frame.v",
+    "build/hd/rtl/dpf_fpr.v",
+    "build/hd/rtl/dpf_linebuf.v",
+    "build/hd/rtl/dpf_jbf_tap.v",
+    "build/hd/rtl/dpf_divider.v",
+    "build/hd/rtl/dpf_jbf.v",
+    "build/hd/rtl/dpf_holefill.v",
+    "build/hd/rtl/dpf_output.v",
+    "build/hd/rtl/dpf.v"
   ],
   "inc": [],
-  "clocks": [{"port": "clk", "period_ns": 7.014, "target_ns": 7.014}],
+  "clocks": [{"port": "clk", "period_ns": 8.417, "target_ns": 8.417}],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {
     "top": "dpf_tb",
-    "files": ["build/power/tb/dpf_tb.sv"],
+    "files": ["build/hd/tb/dpf_tb.sv"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=dr1_idle",
-      "+test=dr2_borders",
-      "+test=dr3_frames",
-      "+test=dr4_weights",
-      "+test=dr6_gaps",
-      "+test=config",
-      "+test=bypass",
+      "+test=hd_workload",
+      "+test=dr1_idle +next=dr2_borders",
+      "+test=dr3_frames +next=dr4_weights",
+      "+test=dr6_gaps +next=bypass",
+      "+test=../../hd/taps25/config +next=../../hd/taps25/hd_clamp",
       "+test=malformed +next=metal_config",
       "+test=reset +next=eco_invalid",
-      "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=1 +next=../../power/taps25/ring_start",
+      "+test=random +seed=2 +next=../../power/taps25/ring_reset",
+      "+test=../../power/taps25/ring_sizes +next=../../hd/taps25/hd_widest",
+      "+test=../../hd/taps25/hd_heights +next=../../hd/taps25/hd_blanking"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/power/model/dpf_model.py",
-  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
+  "model": "build/hd/model/dpf_model.py",
+  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
   "platform": "ihp-sg13g2",
-  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dpf_120fps_func.sdc"]},
+  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dpf_func.sdc"]},
   "goal": {"figure": "bench_mpixels_per_s", "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
