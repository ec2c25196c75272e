diff --git a/designs/bxa_lane.json b/designs/bxa_lane.json
index 99c9725..e004027 100644
--- a/designs/bxa_lane.json
+++ b/designs/bxa_lane.json
@@ -79,7 +79,8 @@
       "+test=underflow",
       "+test=tot_threshold",
       "+test=tot_traffic",
-      "+test=tot_reset"
+      "+test=tot_reset",
+      "+test=lane_break"
     ]
   },
   "spec": "doc/specification.rst",
