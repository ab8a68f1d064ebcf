diff -ruN a/model/pfx_model.py b/model/pfx_model.py
--- a/model/pfx_model.py
+++ b/model/pfx_model.py
@@ -171,7 +171,10 @@
 
 def scored(lane, record, table):
     span_distance, gap_distance = distances(record)
-    return FeatureRecord(lane, record, score.evaluate(table, span_distance), score.evaluate(table, gap_distance))
+    # No covering span or no pair hit scores 0
+    span_score = 0 if record.span == NONE16 else score.evaluate(table, span_distance)
+    gap_score = 0 if record.pair_hits == 0 else score.evaluate(table, gap_distance)
+    return FeatureRecord(lane, record, span_score, gap_score)
 
 
 # TOP: REGISTERS
@@ -213,7 +216,7 @@
     def read(self, address):
         address &= 0xFFC
         fixed = {
-            0x000: 0x50465802,
+            0x000: 0x50465803,
             0x004: (self.term_slots << 8) | LANES,
             0x008: int(self.in_flight == 0),
             0x010: self.shadow.slot_enable,
@@ -322,6 +325,15 @@
 
     bora = slot_beats(3, 0x0B0B, 0, [5, 6]) + slot_beats(3, 0x0B0B, 1, [5, 6], last_at_end=True)
 
+    # Missing spans and gaps against a table that scores 100 everywhere
+    flat = [(0, 0, 100)] * score.ENTRIES
+    empty = [Beat(4, 0, 0x0C01, last=True)]
+    absent = slot_beats(4, 0x0C02, 0, [10, 12], last_at_end=True)
+    widest = slot_beats(4, 0x0C03, 0, [0]) + slot_beats(4, 0x0C03, 1, [65535], last_at_end=True)
+    near = slot_beats(4, 0x0C04, 0, [1]) + slot_beats(4, 0x0C04, 1, [65535], last_at_end=True)
+    unpaired = slot_beats(4, 0x0C05, 0, [5]) + slot_beats(4, 0x0C05, 1, [6], last_at_end=True)
+    far_gaps = Config(0x03, 0x01, 0xFFFF)
+
     two = Config(0x03, 0x7F, 16)
     three = Config(0x07, 0x7F, 16)
     return [
@@ -338,6 +350,14 @@
         ("R9 span 4 with two terms", two, plain_span, [dict(span=4)]),
         ("bora bora, gap limit 1", Config(0x03, 0x01, 1), bora,
          [dict(pair_hits=1, min_gap=1, span=0, merged=4, coverage=2, gap_score=65535)]),
+        ("ECO2 empty document", Config(), empty, [dict(span=NONE16, pair_hits=0, span_score=0, gap_score=0)], flat),
+        ("ECO2 slot 1 absent", two, absent, [dict(span=NONE16, pair_hits=0, span_score=0, gap_score=0)], flat),
+        ("ECO2 span and gap of 65535, gap limit 65535", far_gaps, widest,
+         [dict(span=NONE16, min_gap=NONE16, pair_hits=1, span_score=0, gap_score=100)], flat),
+        ("ECO2 span and gap of 65534", far_gaps, near,
+         [dict(span=65534, min_gap=65534, pair_hits=1, span_score=100, gap_score=100)], flat),
+        ("ECO2 no pair enabled", Config(0x03, 0x00, 16), unpaired,
+         [dict(span=1, pair_hits=0, span_score=100, gap_score=0)], flat),
     ]
 
 
@@ -352,8 +372,8 @@
 def selftest():
     table = score.table()
     failures = 0
-    for name, config, beats, expected in cases():
-        records = run(beats, config, table)
+    for name, config, beats, expected, *own_table in cases():
+        records = run(beats, config, own_table[0] if own_table else table)
         print(name)
         for record in records:
             print("  " + describe(record))
