--- a/design.json
+++ b/design.json
@@ -18,7 +18,7 @@
     "build/hd/rtl/dpf.v"
   ],
   "inc": [],
-  "clocks": [{"port": "clk", "period_ns": 8.417, "target_ns": 8.417}],
+  "clocks": [{"port": "clk", "period_ns": 7.014, "target_ns": 7.014}],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {
     "top": "dpf_tb",
@@ -45,7 +45,7 @@
   "model": "build/hd/model/dpf_model.py",
   "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
   "platform": "ihp-sg13g2",
-  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dpf_func.sdc"]},
+  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dpf_120fps_func.sdc"]},
   "goal": {"figure": "bench_mpixels_per_s", "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
