--- a/designs/bxa_lane.json
+++ b/designs/bxa_lane.json
@@ -76,7 +76,10 @@
       "+test=reset_rx",
       "+test=reset_core",
       "+test=calibration",
-      "+test=underflow"
+      "+test=underflow",
+      "+test=tot_threshold",
+      "+test=tot_traffic",
+      "+test=tot_reset"
     ]
   },
   "spec": "doc/specification.rst",
