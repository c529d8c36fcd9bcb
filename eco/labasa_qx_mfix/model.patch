--- a/model/qx_model.py
+++ b/model/qx_model.py
@@ -192,9 +192,14 @@
 
 # CLUSTER TABLE
 
+# Slot bit j of the hash is bit HASH_ORDER[j] of the release 1.1 fold
+HASH_ORDER = (0, 7, 9, 2, 3, 5, 1, 6, 8, 4)
+
+
 def key_hash(kb, kw):
-    return ((kb & 0x3FF) ^ ((kw & 0x1F) << 5) ^ ((kw >> 5) & 0x1F)
+    fold = ((kb & 0x3FF) ^ ((kw & 0x1F) << 5) ^ ((kw >> 5) & 0x1F)
             ^ ((kb >> 10) << 9) ^ ((kw >> 10) << 8))
+    return sum(((fold >> bit) & 1) << slot for slot, bit in enumerate(HASH_ORDER))
 
 
 class PointStore:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -400,6 +400,47 @@
     return img
 
 
+# A black bar with a row of one-pixel holes gives keys (bar, hole) whose
+# holes count up, and under this hash 64 such keys fill eight blocks of
+# eight slots. Dots below the bar come later in raster order, and the first
+# one whose key lands on the first slot of a full block is dropped.
+def hole_bar_image(W, H, shift, dots):
+    img = blank(W, H)
+    for d in range(shift):
+        img[1][2 + 2 * d] = INK
+    fill(img, 6, 8, 134, 5)
+    for x in range(8, 136, 2):
+        img[10][x] = BACKGROUND
+    dot_rows(img, range(20, 110, 2), 2, W - 2, dots)
+    return img
+
+
+def has_slot_drop(img, W, H):
+    return qx.append(pair_list(img, W, H))[2]["slot_drops"] > 0
+
+
+def slot_overflow_frame(W, H):
+    most = len(range(20, 110, 2)) * len(range(2, W - 2, 2))
+    for shift in range(0, 64):
+        if not has_slot_drop(hole_bar_image(W, H, shift, None), W, H):
+            continue
+        # the fewest dots that still drop a point
+        low, high = 0, most
+        while high - low > 1:
+            middle = (low + high) // 2
+            if has_slot_drop(hole_bar_image(W, H, shift, middle), W, H):
+                high = middle
+            else:
+                low = middle
+        img = hole_bar_image(W, H, shift, high)
+        c = qx.frame(img, W, H, 20, 24).counters
+        if c["SLOT_DROPS"] and not c["POINT_DROPS"] and not c["LABEL_DROPS"]:
+            print("overflow: slot overflow with %d dummy labels and %d dots"
+                  % (shift, high))
+            return img
+    raise SystemExit("no slot overflow layout found")
+
+
 def overflow():
     W, H = 160, 120
 
@@ -408,17 +449,7 @@
         for x in range(1, W - 1, 2):
             labels[y][x] = INK
 
-    found = None
-    for shift in range(0, 64):
-        img = slot_overflow_image(W, H, 128, 24, shift)
-        r = qx.frame(img, W, H, 20, 24)
-        c = r.counters
-        if c["SLOT_DROPS"] and not c["POINT_DROPS"] and not c["LABEL_DROPS"]:
-            found = img
-            print("overflow: slot overflow with %d dummy labels" % shift)
-            break
-    if found is None:
-        raise SystemExit("no slot overflow layout found")
+    found = slot_overflow_frame(W, H)
 
     points = blank(W, H)
     for i in range(4):
