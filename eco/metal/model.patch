--- a/model/dpf_model.py
+++ b/model/dpf_model.py
@@ -362,6 +362,9 @@
         beat = taken + 1
         if user & 2:
             write_register(self.shadow, data >> 24, data & 0xFFFFFF)
+            # from release 3.2 a write inside a frame is also malformed
+            if self.frame is not None and not self.frame.complete():
+                self.error(taken)
             return
         frame = self.frame
         if user & 1:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -124,6 +124,26 @@
     assert model.run_stream(records, 21) == [("F", 7)]
 
 
+def config_in_frame():
+    # writes taken in cycles 3 and 34 fall inside the frame, whose last pixel is taken in
+    # cycle 35; the write in cycle 36 is in the flush, and the one in cycle 38 follows a
+    # stray pixel
+    row = [pixel(100 + x, 15, 50) for x in range(32)]
+    records = [("B", 0, 2, 0, 0x00000020), ("B", 0, 2, 0, 0x01000001)]
+    records += [("B", 0, 1, 0, row[0]), ("B", 0, 3, 1, 0x04000000)]
+    records += [("B", 0, 0, 0, row[x]) for x in range(1, 31)]
+    records += [("B", 0, 2, 0, 0x02000000), ("B", 0, 0, 1, row[31]), ("B", 0, 2, 0, 0x02000000)]
+    records += [("B", 0, 0, 0, row[0]), ("B", 0, 2, 0, 0x02000000), ("E",)]
+    expect = model.run_stream(records, 21)
+    errors = [record for record in expect if record[0] == "F"]
+    assert errors == [("F", 6), ("F", 37), ("F", 40)], errors
+
+    # a reset leaves the block idle
+    records = records[:8] + [("R", 1), ("B", 0, 2, 0, 0x02000000), ("E",)]
+    expect = model.run_stream(records, 21)
+    assert [record for record in expect if record[0] == "F"] == [("F", 6)], expect
+
+
 def reset_cutoff():
     # the 32-pixel frame of stream_timing leaves in cycles 388 to 419; a reset in cycle 400
     # hides that cycle's beat, unless the clock stopped after the cycle's sample
@@ -178,7 +198,7 @@
 
 
 CHECKS = (flying_pixel, window_3x3, rounding, hole_fill, bilateral_matches_window,
-          stream_timing, reset_cutoff, crc)
+          stream_timing, config_in_frame, reset_cutoff, crc)
 
 
 def main():
