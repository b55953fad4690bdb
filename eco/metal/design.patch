--- a/design.json
+++ b/design.json
@@ -49,10 +49,10 @@
       "+test=flush_race",
       "+test=loop",
       "+test=shadow_full",
-      "+test=axi",
-      "+test=reset_core",
+      "+test=axi +then=base_only",
+      "+test=reset_core +then=base_reset",
       "+test=reset_axi",
-      "+test=init",
+      "+test=init +then=barrier_meet",
       "+test=random +seed=2"
     ]
   },
