--- a/model/dpf_model.py
+++ b/model/dpf_model.py
@@ -317,7 +317,11 @@
             y, x = divmod(item, width)
             user = 1 if item == 0 else 0
             last = 1 if x == width - 1 else 0
-            events.append((beats[item + 5 * width + L] + 1, 0, user, last, words[y][x]))
+            word = words[y][x]
+            # an invalid pixel leaves with confidence 0
+            if word & 0xFFF == 0:
+                word = 0
+            events.append((beats[item + 5 * width + L] + 1, 0, user, last, word))
         return events
 
 
