--- a/model/bxa_model.py
+++ b/model/bxa_model.py
@@ -18,9 +18,12 @@
 # Cycles from the aligner to the bank (walk correction, router, write queue and bank)
 CYCLES_AFTER_ALIGNER = 9
 
+# Cycles from the TOT cut at the router's input to the bank write
+CYCLES_AFTER_CUT = 3
+
 LANE_COUNTERS = (
     "LOCK_LOSSES", "UNLOCKED_HITS", "RANGE", "EARLY", "LATE", "SLOT_FULL",
-    "QUEUE_FULL", "REUSED", "HITS", "PILEUP",
+    "QUEUE_FULL", "REUSED", "HITS", "PILEUP", "LOW_TOT",
 )
 
 
@@ -73,6 +76,13 @@
         self.dropped_crossings = set()
         self.unlocked = []
 
+        # Set TOT_MIN, and the writes that change it at the cut, in crossings
+        self.tot_min = settings.get("tot_min", 0)
+        check_field("tot_min", self.tot_min, 0, 511)
+        self.tot_min_writes = sorted((at, value) for at, value in settings.get("tot_min_writes", []))
+        for _, value in self.tot_min_writes:
+            check_field("tot_min write", value, 0, 511)
+
         # Load calibration entries
         for entry in settings.get("calibration", []):
             check_field("calibration chip", entry["chip"], 0, 3)
@@ -84,6 +94,13 @@
         check_field("win_lo", self.window[0], 0, 1023)
         check_field("win_hi", self.window[1], 0, 1023)
 
+    def tot_min_at(self, time):
+        value = self.tot_min
+        for at, written in self.tot_min_writes:
+            if at <= time:
+                value = written
+        return value
+
     def count(self, name):
         self.counters[name] = min(self.counters[name] + 1, 65535)
 
@@ -161,6 +178,11 @@
             return
         crossing = frame_crossing + carry
 
+        # Select out a hit below TOT_MIN at the cut, which no flag or other counter shows
+        if tot < self.tot_min_at(at_bank - CYCLES_AFTER_CUT / CYCLES_PER_CROSSING):
+            self.count("LOW_TOT")
+            return
+
         # Check the slot window at the write
         if at_bank < crossing - 8:
             self.count("EARLY")
