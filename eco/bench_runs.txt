# Bench runs of the patched copy, after the design's own runs (scripts/level.py).
+test=limit
