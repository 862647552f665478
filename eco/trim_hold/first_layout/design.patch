diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,16 +72,16 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=lanes +seed=2",
-      "+test=ring +seed=3",
-      "+test=reset_tx +seed=4",
-      "+test=reset_ring +seed=5",
-      "+test=reset_min +seed=6",
+      "+test=ring,reset_tx +seed=3",
+      "+test=reset_ring,reset_min +seed=5",
       "+test=reset_commit +seed=7",
       "+test=dr5 +seed=8",
       "+test=dr6 +seed=9",
       "+test=dr9 +seed=10",
       "+test=lag_search +seed=11",
-      "+test=restart +seed=12"
+      "+test=restart +seed=12",
+      "+test=trim_hold,hold_timing +seed=13",
+      "+test=th1 +seed=15"
     ],
     "timescale": "1ns/1ps"
   },
