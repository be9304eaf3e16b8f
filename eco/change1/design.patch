Stepping B, change 1: the clip_hold run joins the bench.

--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=core_reset +seed=8",
       "+test=reg_reset +seed=9",
       "+test=both_resets +seed=10",
-      "+test=completion +seed=11"
+      "+test=completion +seed=11",
+      "+test=clip_hold +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
