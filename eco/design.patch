--- a/design.json
+++ b/design.json
@@ -18,6 +18,7 @@
     "rtl/bpu_commit.sv",
     "rtl/bpu_lookup_compare.sv",
     "rtl/bpu_lookup_select.sv",
+    "rtl/bpu_barrier.sv",
     "rtl/bpu.sv"
   ],
   "inc": [],
