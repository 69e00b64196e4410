--- a/tb/dpf_tb.sv
+++ b/tb/dpf_tb.sv
@@ -599,12 +599,15 @@
         total_cycles++;
     endtask
 
+    // tuser and tlast hold the last beat's value while tvalid is 0, as tdata does, so that
+    // a decode that leaves out tvalid takes a stale configuration beat in every gap after it
     task automatic drive(bit valid, logic [1:0] user, bit last, logic [31:0] data);
         s_axis_tvalid = valid;
-        s_axis_tuser = valid ? user : 2'b00;
-        s_axis_tlast = valid ? last : 1'b0;
-        if (valid)
+        if (valid) begin
+            s_axis_tuser = user;
+            s_axis_tlast = last;
             s_axis_tdata = data;
+        end
     endtask
 
     task automatic run_cycle(bit valid, logic [1:0] user, bit last, logic [31:0] data);
@@ -873,7 +876,7 @@
         if ($value$plusargs("seed=%d", seed))
             test_name = $sformatf("%s_%0d", test_name, seed);
         void'($value$plusargs("next=%s", next_name));
-        case_dir = $sformatf("tests/cases/eco/taps%0d/", KERNEL_TAPS);
+        case_dir = $sformatf("tests/cases/metal/taps%0d/", KERNEL_TAPS);
         $display("run %s, period %.3f ns, cases from %s", test_name, period_ns, case_dir);
 
         if (test_name == "workload") begin
