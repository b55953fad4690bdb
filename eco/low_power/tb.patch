diff -ruN a/tb/bpu_tb.sv b/tb/bpu_tb.sv
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -4561,9 +4561,15 @@
     end
   endfunction
 
+  // MACRO CLOCK FAULTS
+  function automatic void report_clock_faults();
+    while (bpu_tb_pkg::clock_faults.size() > 0) fail(bpu_tb_pkg::clock_faults.pop_front());
+  endfunction
+
   // ONE CYCLE, AT THE FALLING EDGE
   function automatic void step();
     cyc++;
+    report_clock_faults();
     if (cyc == 17) begin
       check_on = 1;
       clear_core_side();
@@ -4615,6 +4621,9 @@
     if (test == "init" && init_active) fail("initialisation pass never completed");
     if (barrier_phase == BARRIER_DRAIN)
       fail($sformatf("barrier drain from cycle %0d had not ended when the run finished", barrier_drain_start));
+    report_clock_faults();
+    if (bpu_tb_pkg::clock_monitors != bpu_tb_pkg::MACROS)
+      fail($sformatf("clock monitors on %0d of %0d macros", bpu_tb_pkg::clock_monitors, bpu_tb_pkg::MACROS));
     barrier_coverage();
     base_coverage();
     $display("cycles %0d lookups %0d predictions %0d dropped %0d discarded %0d probes %0d commits %0d branch commits %0d",
@@ -4624,6 +4633,9 @@
              n_flushes, n_exes, n_exe_squash_same, n_exe_squash_before, n_commit_flush_same, n_writes);
     $display("axi reads %0d writes %0d, alert cycles %0d, macro reads checked %0d", n_axi_reads, n_axi_writes, n_alerts,
              bpu_tb_pkg::reads_checked);
+    $display("macro clock edges judged %0d, read pulses %0d, write pulses %0d, gated read edges %0d, gated write edges %0d",
+             bpu_tb_pkg::clock_edges, bpu_tb_pkg::clock_pulses[0], bpu_tb_pkg::clock_pulses[1], bpu_tb_pkg::clock_gated[0],
+             bpu_tb_pkg::clock_gated[1]);
     barrier_summary();
     base_summary();
     $display("FIGURE cycles %0d", cyc);
@@ -4884,7 +4896,9 @@
     clk = 0;
     forever begin
       #(period_ns * 0.5ns);
+      bpu_tb_pkg::core_scan_en = scan_en;
       clk = ~clk;
+      bpu_tb_pkg::core_clock = clk;
       if (!clk) step();
     end
   end
diff -ruN a/tb/bpu_tb_pkg.sv b/tb/bpu_tb_pkg.sv
--- a/tb/bpu_tb_pkg.sv
+++ b/tb/bpu_tb_pkg.sv
@@ -225,4 +225,41 @@
     model_reads.delete();
   endfunction
 
+  // MACRO CLOCK PINS
+  // The bench copies its clock and scan_en here for the macro models, which see only the macro's own pins.
+  // A model queues the faults that it finds, and the bench reports them in its next cycle.
+  localparam int MACROS = 17;
+  logic        core_clock = 1'b0;
+  logic        core_scan_en = 1'b0;
+  bit          clock_monitored [MACROS];
+  int unsigned clock_monitors  = 0;
+  int unsigned clock_edges     = 0;     // core clock edges judged, over every macro
+  int unsigned clock_pulses [2];        // read and write pulses judged
+  int unsigned clock_gated  [2];        // edges with the port disabled and its clock pin held low
+  string       clock_faults [$];
+
+  function automatic int macro_number(string where);
+    string name;
+    name = macro_of(where);
+    for (int index = 0; index < MACROS; index++) begin
+      if (macro_name(index) == name)
+        return index;
+    end
+    return -1;
+  endfunction
+
+  function automatic int monitor_macro(string where);
+    int index;
+    index = macro_number(where);
+    if (index < 0) begin
+      clock_faults.push_back({"clock monitor on an unknown macro: ", where});
+    end else if (clock_monitored[index]) begin
+      clock_faults.push_back({"second clock monitor on macro ", macro_name(index)});
+    end else begin
+      clock_monitored[index] = 1'b1;
+      clock_monitors++;
+    end
+    return index;
+  endfunction
+
 endpackage
