Release 1.1: the model gives combine operation 5 its result, with worked examples

--- a/model/vrs_model.py
+++ b/model/vrs_model.py
@@ -28,7 +28,9 @@
         return max(draw, region)
     if op == 4:
         return min(draw + region, 2)
-    # Ops 5 to 7 are reserved and behave as passthrough.
+    if op == 5:
+        return min(max(draw, region), 1)
+    # Ops 6 and 7 are reserved and behave as passthrough.
     return draw
 
 
@@ -206,7 +208,14 @@
         ("min", combine(2, 0x6, 0x9), 0x5),
         ("max", combine(3, 0x6, 0x9), 0xA),
         ("sum", combine(4, 0x4, 0x1), 0x5),
+        ("max 2x2", combine(5, 0x6, 0x9), 0x5),
+        ("max 2x2 from 1x1", combine(5, 0x0, 0x0), 0x0),
+        ("max 2x2 from 4x4", combine(5, 0xA, 0x0), 0x5),
+        ("max 2x2 keeps 1x2", combine(5, 0x1, 0x0), 0x1),
+        ("max 2x2 keeps 2x1", combine(5, 0x0, 0x4), 0x4),
+        ("max 2x2 field 3", combine(5, 0x3, 0xC), 0x5),
         ("reserved op", combine(6, 0x6, 0x9), 0x6),
+        ("reserved op 7", combine(7, 0x0, 0xA), 0x0),
         ("sum clamp", combine(4, 0x9, 0x6), 0xA),
         ("field 3 as 2", clamp_rate(0xF), 0xA),
         ("field 3 in draw", combine(0, 0x7, 0x0), 0x6),
