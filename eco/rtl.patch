--- a/rtl/dpf_output.v
+++ b/rtl/dpf_output.v
@@ -38,6 +38,9 @@
         end
     end
 
+    // an invalid pixel leaves with confidence 0, whatever the bypass settings
+    wire [3:0] confidence = (fill_pixel[11:0] == 12'd0) ? 4'd0 : fill_pixel[15:12];
+
     // data holds while tvalid is 0
     wire output_clk;
 
@@ -54,7 +57,7 @@
             m_axis_tuser <= 1'b0;
             m_axis_tlast <= 1'b0;
         end else begin
-            m_axis_tdata <= fill_pixel;
+            m_axis_tdata <= {confidence, fill_pixel[11:0]};
             m_axis_tuser <= (row == 12'd5) & (column == 11'd0);
             m_axis_tlast <= (column == cfg_width - 11'd1);
         end
