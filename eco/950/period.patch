--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -4423,7 +4423,8 @@
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("then=%s", then_test)) then_test = "";
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
+    // the bench runs at the clock of the 950 MHz grade
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.052;
     void'($urandom(seed));
     cyc = 0;
     errors = 0;
