--- a/design.json
+++ b/design.json
@@ -23,7 +23,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
+    {"port": "clk", "period_ns": 1.052, "target_ns": 1.052}
   ],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "more_resets": [
@@ -60,7 +60,7 @@
   "model": "model/bpu_model.sv",
   "macros": ["fakeregfile_128x64", "droop_sensor"],
   "platform": "asap7",
-  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
+  "flow": {"config": "flow/950/config.mk", "sdc": ["constraints/950/func.sdc"]},
   "goal": null,
   "lineage": {"kind": "own", "documents": []}
 }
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
