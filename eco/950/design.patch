--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
       "+test=shadow_full",
       "+test=axi +then=base_only",
       "+test=reset_core +then=base_reset",
-      "+test=reset_axi",
+      "+test=reset_axi +then=drain_reset",
       "+test=init +then=barrier_meet",
       "+test=random +seed=2"
     ]
