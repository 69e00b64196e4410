--- a/rtl/dpf_frame.v
+++ b/rtl/dpf_frame.v
@@ -55,6 +55,7 @@
     wire start_error = frame_start & ((state != IDLE) | in_last);
     wire line_error = frame_pixel & (in_last ^ next_last_col);
     wire stray_error = stray_pixel & ~stray_seen;
+    wire config_error = in_valid & in_user[1] & (state == FRAME);
 
     // frame and flush state
     always @(posedge clk or negedge reset_n) begin
@@ -98,7 +99,7 @@
         if (!reset_n) begin
             error <= 1'b0;
         end else begin
-            error <= start_error | line_error | stray_error;
+            error <= start_error | line_error | stray_error | config_error;
         end
     end
 
