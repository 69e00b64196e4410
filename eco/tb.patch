--- a/tb/dpf_tb.sv
+++ b/tb/dpf_tb.sv
@@ -35,6 +35,7 @@
 
     real period_ns = plusarg_period();
     string test_name = "";
+    string next_name = "";
     int seed = 0;
     string case_dir;
 
@@ -768,6 +769,37 @@
         $display("%0d output beats and %0d frame_error pulses checked in %0d segments", out_next, error_next, segment + 1);
     endtask
 
+    // checking stays off until the next case's own reset, as at power-up, so that its
+    // segments count from 0
+    task automatic clear_case();
+        stim_kind.delete();
+        stim_gap.delete();
+        stim_user.delete();
+        stim_last.delete();
+        stim_data.delete();
+        stim_test_mode.delete();
+        stim_clock_stopped.delete();
+        stim_count = 0;
+
+        out_segment.delete();
+        out_cycle.delete();
+        out_user.delete();
+        out_last.delete();
+        out_data.delete();
+        out_count = 0;
+        out_next = 0;
+        error_segment.delete();
+        error_cycle.delete();
+        error_count = 0;
+        error_next = 0;
+        expect_segments = 0;
+
+        workload = 1'b0;
+        checking = 1'b0;
+        reporting = 1'b0;
+        segment = 0;
+    endtask
+
     task automatic run_workload();
         int index;
 
@@ -804,13 +836,16 @@
 
     // watchdog on simulated time, set from the stimulus length
     int watchdog_cycles = 0;
+    int next_watchdog_cycles = 0;
 
     initial begin
         wait (watchdog_cycles > 0);
         #(watchdog_cycles * period_ns);
+        if (next_watchdog_cycles > 0)
+            #(next_watchdog_cycles * period_ns);
         if (!finished) begin
             finished = 1'b1;
-            $display("watchdog: no end after %0d cycles", watchdog_cycles);
+            $display("watchdog: no end after %0d cycles", watchdog_cycles + next_watchdog_cycles);
             $display("BENCH FAIL");
             $finish;
         end
@@ -837,7 +872,8 @@
         end
         if ($value$plusargs("seed=%d", seed))
             test_name = $sformatf("%s_%0d", test_name, seed);
-        case_dir = $sformatf("tests/cases/taps%0d/", KERNEL_TAPS);
+        void'($value$plusargs("next=%s", next_name));
+        case_dir = $sformatf("tests/cases/eco/taps%0d/", KERNEL_TAPS);
         $display("run %s, period %.3f ns, cases from %s", test_name, period_ns, case_dir);
 
         if (test_name == "workload") begin
@@ -854,6 +890,19 @@
             run_case();
         end
 
+        if (next_name != "") begin
+            clear_case();
+            test_name = next_name;
+            $display("run %s, period %.3f ns, cases from %s", test_name, period_ns, case_dir);
+            fork
+                begin
+                    wait (stim_count > 0 && expect_segments > 0);
+                    next_watchdog_cycles = stimulus_cycles() + 20 * RESET_CYCLES + 100000;
+                end
+            join_none
+            run_case();
+        end
+
         finished = 1'b1;
         $display("%0d cycles, %0d mismatches", total_cycles, errors);
         if (errors == 0)
@@ -887,4 +936,9 @@
         !$isunknown({s_axis_tready, m_axis_tvalid, frame_error}))
     else fail_note("unknown value on tready, tvalid or frame_error");
 
+    // beats only, since held values follow from hold_while_idle and check_cleared
+    invalid_without_confidence: assert property (@(posedge clk) disable iff (!rules_on)
+        (m_axis_tvalid && m_axis_tdata[11:0] == 12'd0) |-> m_axis_tdata[15:12] == 4'd0)
+    else fail_note($sformatf("output beat with disparity 0 and confidence %0d", $sampled(m_axis_tdata[15:12])));
+
 endmodule
