--- a/model/nnd_model.py
+++ b/model/nnd_model.py
@@ -37,6 +37,16 @@
     return saturate(value, -limit, limit)
 
 
+def is_bounded(difference, limit):
+    """Whether the output stage bounds y - x_E, judged before the cut: outside [-32, 31]
+    for LIMIT 0, outside [-L, L] for LIMIT L."""
+    if not 0 <= limit <= LIMIT_MAX:
+        raise ValueError(f"LIMIT {limit} is not 0 to {LIMIT_MAX}")
+    if limit == 0:
+        return not LLR_MIN <= difference <= LLR_MAX
+    return not -limit <= difference <= limit
+
+
 def rsat(value, shift):
     magnitude = abs(value)
     if shift > 0:
@@ -152,16 +162,25 @@
         w = weights.w2[k]
         sums_two = [s + w[0] * h[n] + w[1] * h[n + 1] + w[2] * h[n + 2] for n, s in enumerate(sums_two)]
     y = [rsat(v, weights.s2) for v in sums_two]
-    plain = [sat6(y[n] - extrinsic[n]) for n in range(POSITIONS)]
+    difference = [y[n] - extrinsic[n] for n in range(POSITIONS)]
+    plain = [sat6(value) for value in difference]
     llr = [bound(value, limit) for value in plain]
+    bounded = [is_bounded(value, limit) for value in difference]
     return {"sums_one": sums_one, "hidden": hidden_out, "sums_two": sums_two, "y": y,
-            "extrinsic": extrinsic, "plain": plain, "llr": llr}
+            "extrinsic": extrinsic, "difference": difference, "plain": plain, "llr": llr,
+            "bounded": bounded, "clipped": any(bounded)}
 
 
 def detect(samples_a, samples_b, extrinsic, weights, hidden, first=False, limit=0):
     return detect_trace(samples_a, samples_b, extrinsic, weights, hidden, first, limit)["llr"]
 
 
+def detect_clipped(samples_a, samples_b, extrinsic, weights, hidden, first=False, limit=0):
+    """The pass's LLRs and its bounded flag, which the pass end copies into CAUSE[6] LLR_CLIPPED."""
+    trace = detect_trace(samples_a, samples_b, extrinsic, weights, hidden, first, limit)
+    return trace["llr"], trace["clipped"]
+
+
 # PORT FORMATS
 
 def sector_beats(samples_a, samples_b):
