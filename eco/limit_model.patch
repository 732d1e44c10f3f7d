--- a/model/nnd_model.py
+++ b/model/nnd_model.py
@@ -15,6 +15,7 @@
 
 LLR_MIN = -32
 LLR_MAX = 31
+LIMIT_MAX = 31  # COMMAND[14:10]
 
 
 # ARITHMETIC
@@ -27,6 +28,15 @@
     return saturate(value)
 
 
+def bound(value, limit):
+    """The pass's COMMAND LIMIT: 0 leaves the value, L from 1 to 31 bounds it to [-L, L]."""
+    if not 0 <= limit <= LIMIT_MAX:
+        raise ValueError(f"LIMIT {limit} is not 0 to {LIMIT_MAX}")
+    if limit == 0:
+        return value
+    return saturate(value, -limit, limit)
+
+
 def rsat(value, shift):
     magnitude = abs(value)
     if shift > 0:
@@ -114,7 +124,7 @@
 
 # DETECTOR
 
-def detect_trace(samples_a, samples_b, extrinsic, weights, hidden, first=False):
+def detect_trace(samples_a, samples_b, extrinsic, weights, hidden, first=False, limit=0):
     """One pass. Returns the layer sums and outputs at every position."""
     if first:
         extrinsic = [0] * POSITIONS
@@ -142,13 +152,14 @@
         w = weights.w2[k]
         sums_two = [s + w[0] * h[n] + w[1] * h[n + 1] + w[2] * h[n + 2] for n, s in enumerate(sums_two)]
     y = [rsat(v, weights.s2) for v in sums_two]
-    llr = [sat6(y[n] - extrinsic[n]) for n in range(POSITIONS)]
+    plain = [sat6(y[n] - extrinsic[n]) for n in range(POSITIONS)]
+    llr = [bound(value, limit) for value in plain]
     return {"sums_one": sums_one, "hidden": hidden_out, "sums_two": sums_two, "y": y,
-            "extrinsic": extrinsic, "llr": llr}
+            "extrinsic": extrinsic, "plain": plain, "llr": llr}
 
 
-def detect(samples_a, samples_b, extrinsic, weights, hidden, first=False):
-    return detect_trace(samples_a, samples_b, extrinsic, weights, hidden, first)["llr"]
+def detect(samples_a, samples_b, extrinsic, weights, hidden, first=False, limit=0):
+    return detect_trace(samples_a, samples_b, extrinsic, weights, hidden, first, limit)["llr"]
 
 
 # PORT FORMATS
