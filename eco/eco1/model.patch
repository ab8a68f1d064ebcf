diff -ruN a/model/pfx_model.py b/model/pfx_model.py
--- a/model/pfx_model.py
+++ b/model/pfx_model.py
@@ -187,6 +187,7 @@
         self.lane_drops = [0] * LANES
         self.lane_order_errors = [0] * LANES
         self.table = [[0, 0, 0] for _ in range(score.ENTRIES)]
+        self.in_flight = 0
 
     def write(self, address, data):
         address &= 0xFFC
@@ -212,8 +213,9 @@
     def read(self, address):
         address &= 0xFFC
         fixed = {
-            0x000: 0x50465801,
+            0x000: 0x50465802,
             0x004: (self.term_slots << 8) | LANES,
+            0x008: int(self.in_flight == 0),
             0x010: self.shadow.slot_enable,
             0x014: self.shadow.pair_enable,
             0x018: self.shadow.gap_limit,
@@ -245,7 +247,11 @@
 
 # TOP: WHOLE BLOCK
 class Pfx:
-    """Record-level model: no cycles, each document merged with the active set at the time it closes."""
+    """Record-level model: no cycles, each document merged with the active set at the time it closes.
+
+    Records leave as their document closes, so a document is in flight only while it is open, and
+    STATUS reads IDLE, with no lag, once no lane has an open document.
+    """
 
     def __init__(self, term_slots=TERM_SLOTS):
         self.term_slots = term_slots
@@ -268,6 +274,7 @@
                 records[beat.lane].append(scored(beat.lane, record, self.registers.table))
                 if record.last:
                     self.registers.count(beat.lane, record)
+        self.registers.in_flight = sum(1 for beats in self.open if beats)
         return records
 
 
