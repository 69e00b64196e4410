diff -Nru a/rtl/dpf.v b/rtl/dpf.v
--- a/rtl/dpf.v
+++ b/rtl/dpf.v
@@ -29,7 +29,7 @@
     wire         in_last;
 
     wire [10:0]  cfg_width;
-    wire [9:0]   cfg_height;
+    wire [10:0]  cfg_height;
     wire [11:0]  cfg_fpr_threshold;
     wire [3:0]   cfg_fpr_count;
     wire [2:0]   cfg_guide_shift;
@@ -44,7 +44,7 @@
     wire         beat;
     wire         config_load;
     wire [23:0]  f_pixel;
-    wire [10:0]  f_row;
+    wire [11:0]  f_row;
     wire [10:0]  f_col;
     wire         error;
 
diff -Nru a/rtl/dpf_config.v b/rtl/dpf_config.v
--- a/rtl/dpf_config.v
+++ b/rtl/dpf_config.v
@@ -7,7 +7,7 @@
     input  wire [23:0]  write_data,
     input  wire         load,
     output wire [10:0]  cfg_width,
-    output wire [9:0]   cfg_height,
+    output wire [10:0]  cfg_height,
     output wire [11:0]  cfg_fpr_threshold,
     output wire [3:0]   cfg_fpr_count,
     output wire [2:0]   cfg_guide_shift,
@@ -43,8 +43,8 @@
 
     // write data clamps
     wire [7:0] width_field = write_data[10:3];
-    wire [7:0] width_groups = (width_field < 8'd4) ? 8'd4 : (width_field > 8'd160) ? 8'd160 : width_field;
-    wire [9:0] height_value = (write_data[9:0] == 10'd0) ? 10'd1 : write_data[9:0];
+    wire [7:0] width_groups = (width_field < 8'd4) ? 8'd4 : (width_field > 8'd240) ? 8'd240 : width_field;
+    wire [10:0] height_value = (write_data[10:0] == 11'd0) ? 11'd1 : write_data[10:0];
 
     // shadow banks
     wire width_clk;
@@ -98,7 +98,7 @@
 
     // width is kept in groups of eight pixels
     reg [7:0]  shadow_width;
-    reg [9:0]  shadow_height;
+    reg [10:0] shadow_height;
     reg [11:0] shadow_fpr_threshold;
     reg [3:0]  shadow_fpr_count;
     reg [2:0]  shadow_guide_shift;
@@ -117,7 +117,7 @@
 
     always @(posedge height_clk or negedge reset_n) begin
         if (!reset_n) begin
-            shadow_height <= 10'd800;
+            shadow_height <= 11'd800;
         end else begin
             shadow_height <= height_value;
         end
@@ -172,7 +172,7 @@
     );
 
     reg [7:0]  active_width;
-    reg [9:0]  active_height;
+    reg [10:0] active_height;
     reg [11:0] active_fpr_threshold;
     reg [3:0]  active_fpr_count;
     reg [2:0]  active_guide_shift;
@@ -184,7 +184,7 @@
     always @(posedge active_clk or negedge reset_n) begin
         if (!reset_n) begin
             active_width <= 8'd160;
-            active_height <= 10'd800;
+            active_height <= 11'd800;
             active_fpr_threshold <= 12'd32;
             active_fpr_count <= 4'd3;
             active_guide_shift <= 3'd2;
diff -Nru a/rtl/dpf_frame.v b/rtl/dpf_frame.v
--- a/rtl/dpf_frame.v
+++ b/rtl/dpf_frame.v
@@ -10,11 +10,11 @@
     input  wire [1:0]  in_user,
     input  wire        in_last,
     input  wire [10:0] cfg_width,
-    input  wire [9:0]  cfg_height,
+    input  wire [10:0] cfg_height,
     output wire        beat,
     output wire        config_load,
     output reg  [23:0] f_pixel,
-    output reg  [10:0] f_row,
+    output reg  [11:0] f_row,
     output reg  [10:0] f_col,
     output reg         error
 );
@@ -40,11 +40,11 @@
 
     // position of the item this beat loads
     wire [10:0] last_col = cfg_width - 11'd1;
-    wire [10:0] last_row = {1'b0, cfg_height} - 11'd1;
-    wire [10:0] flush_row = {1'b0, cfg_height} + 11'd5;
+    wire [11:0] last_row = {1'b0, cfg_height} - 12'd1;
+    wire [11:0] flush_row = {1'b0, cfg_height} + 12'd5;
     wire row_end = (f_col == last_col);
     wire [10:0] next_col = row_end ? 11'd0 : f_col + 11'd1;
-    wire [10:0] next_row = row_end ? f_row + 11'd1 : f_row;
+    wire [11:0] next_row = row_end ? f_row + 12'd1 : f_row;
     wire next_last_col = (next_col == last_col);
 
     wire last_pixel = frame_pixel & next_last_col & (next_row == last_row);
@@ -116,11 +116,11 @@
     always @(posedge stage_clk or negedge reset_n) begin
         if (!reset_n) begin
             f_pixel <= 24'd0;
-            f_row <= 11'd0;
+            f_row <= 12'd0;
             f_col <= 11'd0;
         end else begin
             f_pixel <= input_beat ? in_data[23:0] : 24'd0;
-            f_row <= frame_start ? 11'd0 : next_row;
+            f_row <= frame_start ? 12'd0 : next_row;
             f_col <= frame_start ? 11'd0 : next_col;
         end
     end
diff -Nru a/rtl/dpf_holefill.v b/rtl/dpf_holefill.v
--- a/rtl/dpf_holefill.v
+++ b/rtl/dpf_holefill.v
@@ -3,13 +3,13 @@
     input  wire        reset_n,
     input  wire        scan_en,
     input  wire        beat,
-    input  wire [10:0] f_row,
+    input  wire [11:0] f_row,
     input  wire [10:0] f_col,
     input  wire [15:0] filter_pixel,
     input  wire        filter_edge_h,
     input  wire        filter_edge_v,
     input  wire [10:0] cfg_width,
-    input  wire [9:0]  cfg_height,
+    input  wire [10:0] cfg_height,
     input  wire [3:0]  cfg_fill_step,
     input  wire        cfg_bypass_fill,
     output reg  [15:0] fill_pixel
@@ -63,24 +63,24 @@
     // a row of h0 or h1 is last_word + 1 words, the last one holding tail_length pixels.
     // last_word = floor((width - 1) / 3), exact below 2048. the two stages settle in the first
     // beats of a frame, long before its first row reaches hole fill.
-    reg [8:0]  last_word;
+    reg [9:0]  last_word;
     reg [10:0] tail_start;
     reg [1:0]  tail_length;
 
     wire [10:0] width_less_one = {cfg_width[10:3] - 8'd1, 3'b111};
     /* verilator lint_off UNUSEDSIGNAL */
-    wire [19:0] width_third = {9'd0, width_less_one} * 20'd683;
+    wire [20:0] width_third = {10'd0, width_less_one} * 21'd683;
     /* verilator lint_on UNUSEDSIGNAL */
-    wire [10:0] tail_start_next = {2'd0, last_word} * 11'd3;
+    wire [10:0] tail_start_next = {1'b0, last_word} * 11'd3;
     wire [1:0]  tail_length_next = cfg_width[1:0] - tail_start_next[1:0];
 
     always @(posedge gated_clk or negedge reset_n) begin
         if (!reset_n) begin
-            last_word <= 9'd0;
+            last_word <= 10'd0;
             tail_start <= 11'd0;
             tail_length <= 2'd0;
         end else begin
-            last_word <= width_third[19:11];
+            last_word <= width_third[20:11];
             tail_start <= tail_start_next;
             tail_length <= tail_length_next;
         end
@@ -135,9 +135,9 @@
     reg       capture_load24;
     reg       h0_write24;
     reg       h0_read24;
-    reg [8:0] h0_address24;
-    reg [8:0] write_count;
-    reg [8:0] read_count;
+    reg [9:0] h0_address24;
+    reg [9:0] write_count;
+    reg [9:0] read_count;
 
     always @(posedge gated_clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -147,9 +147,9 @@
             capture_load24 <= 1'b0;
             h0_write24 <= 1'b0;
             h0_read24 <= 1'b0;
-            h0_address24 <= 9'd0;
-            write_count <= 9'd0;
-            read_count <= 9'd0;
+            h0_address24 <= 10'd0;
+            write_count <= 10'd0;
+            read_count <= 10'd0;
         end else begin
             start24 <= start_next;
             hold_load24 <= hold_load_next;
@@ -158,14 +158,14 @@
             h0_write24 <= write_next;
             h0_read24 <= read_next;
             if (start_next) begin
-                write_count <= ascending ? 9'd0 : last_word;
-                read_count <= ascending ? 9'd2 : last_word - 9'd2;
+                write_count <= ascending ? 10'd0 : last_word;
+                read_count <= ascending ? 10'd2 : last_word - 10'd2;
             end else if (write_next) begin
                 h0_address24 <= write_count;
-                write_count <= ascending ? write_count + 9'd1 : write_count - 9'd1;
+                write_count <= ascending ? write_count + 10'd1 : write_count - 10'd1;
             end else if (read_next) begin
                 h0_address24 <= read_count;
-                read_count <= ascending ? read_count + 9'd1 : read_count - 9'd1;
+                read_count <= ascending ? read_count + 10'd1 : read_count - 10'd1;
             end
         end
     end
@@ -177,14 +177,14 @@
     reg       capture_load25;
     reg       h1_write25;
     reg       h1_read25;
-    reg [8:0] h1_address25;
+    reg [9:0] h1_address25;
     reg       start26;
     reg       hold_load26;
     reg       hold_save26;
     reg       capture_load26;
     reg       h1_write26;
     reg       h1_read26;
-    reg [8:0] h1_address26;
+    reg [9:0] h1_address26;
 
     always @(posedge gated_clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -194,14 +194,14 @@
             capture_load25 <= 1'b0;
             h1_write25 <= 1'b0;
             h1_read25 <= 1'b0;
-            h1_address25 <= 9'd0;
+            h1_address25 <= 10'd0;
             start26 <= 1'b0;
             hold_load26 <= 1'b0;
             hold_save26 <= 1'b0;
             capture_load26 <= 1'b0;
             h1_write26 <= 1'b0;
             h1_read26 <= 1'b0;
-            h1_address26 <= 9'd0;
+            h1_address26 <= 10'd0;
         end else begin
             start25 <= start24;
             hold_load25 <= hold_load24;
@@ -260,7 +260,7 @@
     /* verilator lint_on UNUSEDSIGNAL */
     wire [63:0] c_read_data;
 
-    dpf_sram u_h0 (
+    dpf_sram_1024 u_h0 (
         .clk        (clk),
         .enable     (beat & (h0_read24 | h0_write24)),
         .write      (h0_write24),
@@ -269,7 +269,7 @@
         .read_data  (h0_read_data)
     );
 
-    dpf_sram u_h1 (
+    dpf_sram_1024 u_h1 (
         .clk        (clk),
         .enable     (beat & (h1_read26 | h1_write26)),
         .write      (h1_write26),
@@ -525,7 +525,7 @@
 
     // row flags for the item entering depth 28, one beat ahead
     wire        wrap27 = f_col < 11'd26;
-    wire [11:0] row27 = {1'b0, f_row} - {11'd0, wrap27};
+    wire [11:0] row27 = f_row - {11'd0, wrap27};
 
     reg first27;
     reg inside27;
@@ -536,7 +536,7 @@
             inside27 <= 1'b0;
         end else begin
             first27 <= row27 == 12'd5;
-            inside27 <= row27 >= 12'd5 && row27 < {2'd0, cfg_height} + 12'd5;
+            inside27 <= row27 >= 12'd5 && row27 < {1'b0, cfg_height} + 12'd5;
         end
     end
 
diff -Nru a/rtl/dpf_jbf.v b/rtl/dpf_jbf.v
--- a/rtl/dpf_jbf.v
+++ b/rtl/dpf_jbf.v
@@ -5,12 +5,12 @@
     input  wire         reset_n,
     input  wire         scan_en,
     input  wire         beat,
-    input  wire [10:0]  f_row,
+    input  wire [11:0]  f_row,
     input  wire [10:0]  f_col,
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [119:0] win_column,
     input  wire [10:0]  cfg_width,
-    input  wire [9:0]   cfg_height,
+    input  wire [10:0]  cfg_height,
     /* verilator lint_on UNUSEDSIGNAL */
     input  wire [2:0]   cfg_guide_shift,
     input  wire [5:0]   cfg_center_weight,
@@ -247,7 +247,7 @@
             inside_left1 <= f_col != 11'd10;
             inside_right1 <= f_col != 11'd9;
             inside_right2 <= (f_col != 11'd8) && (f_col != 11'd9);
-            row_positive <= (f_col < 11'd10) ? (f_row >= 11'd5) : (f_row >= 11'd4);
+            row_positive <= (f_col < 11'd10) ? (f_row >= 12'd5) : (f_row >= 12'd4);
         end
     end
 
diff -Nru a/rtl/dpf_linebuf.v b/rtl/dpf_linebuf.v
--- a/rtl/dpf_linebuf.v
+++ b/rtl/dpf_linebuf.v
@@ -4,13 +4,13 @@
     input  wire         scan_en,
     input  wire         beat,
     input  wire [23:0]  f_pixel,
-    input  wire [10:0]  f_row,
+    input  wire [11:0]  f_row,
     input  wire [10:0]  f_col,
     // the width is a multiple of 8
     // verilator lint_off UNUSEDSIGNAL
     input  wire [10:0]  cfg_width,
     // verilator lint_on UNUSEDSIGNAL
-    input  wire [9:0]   cfg_height,
+    input  wire [10:0]  cfg_height,
     input  wire [11:0]  cfg_fpr_threshold,
     input  wire [3:0]   cfg_fpr_count,
     input  wire         cfg_bypass_fpr,
@@ -38,10 +38,10 @@
     wire [2:0] read_word = {3{beat & read_slot}} & {word == 2'd2, word == 2'd1, word == 2'd0};
 
     // word addresses
-    wire [8:0] address = {group, 1'b0} + {1'b0, group} + {7'd0, word};
+    wire [9:0] address = {1'b0, group, 1'b0} + {2'd0, group} + {8'd0, word};
     wire [7:0] row_groups = cfg_width[10:3];
     wire [7:0] previous_group = (group == 8'd0) ? row_groups - 8'd1 : group - 8'd1;
-    wire [8:0] previous_address = {previous_group, 1'b0} + {1'b0, previous_group} + {7'd0, word};
+    wire [9:0] previous_address = {1'b0, previous_group, 1'b0} + {2'd0, previous_group} + {8'd0, word};
 
     // Window rows rotate among W1 to W4: filtered row r - 1 is written once, during row r,
     // into the memory of index r mod 4, which holds row r - 5 and reads it first. The write
@@ -62,7 +62,7 @@
     // memory ports
     reg  [4:0]   launch_enable;
     reg  [4:0]   launch_write;
-    reg  [44:0]  launch_address;
+    reg  [49:0]  launch_address;
     wire [319:0] launch_data;
     reg  [14:0]  read_issued;
     reg  [14:0]  capture_select;
@@ -106,16 +106,16 @@
                 if (!reset_n) begin
                     launch_enable[m] <= 1'b0;
                     launch_write[m] <= 1'b0;
-                    launch_address[9*m +: 9] <= 9'd0;
+                    launch_address[10*m +: 10] <= 10'd0;
                     read_issued[3*m +: 3] <= 3'b000;
                     capture_select[3*m +: 3] <= 3'b000;
                 end else begin
                     launch_enable[m] <= beat & (read_slot | (write_slot & write_port[m]));
                     launch_write[m] <= write_slot & write_port[m];
                     if (m != 0 && write_slot) begin
-                        launch_address[9*m +: 9] <= previous_address;
+                        launch_address[10*m +: 10] <= previous_address;
                     end else begin
-                        launch_address[9*m +: 9] <= address;
+                        launch_address[10*m +: 10] <= address;
                     end
                     read_issued[3*m +: 3] <= read_word;
                     capture_select[3*m +: 3] <= read_issued[3*m +: 3];
@@ -171,47 +171,47 @@
     endgenerate
 
     // memories
-    dpf_sram u_w0 (
+    dpf_sram_1024 u_w0 (
         .clk        (clk),
         .enable     (launch_enable[0]),
         .write      (launch_write[0]),
-        .address    (launch_address[8:0]),
+        .address    (launch_address[9:0]),
         .write_data (launch_data[63:0]),
         .read_data  (read_data[63:0])
     );
 
-    dpf_sram u_w1 (
+    dpf_sram_1024 u_w1 (
         .clk        (clk),
         .enable     (launch_enable[1]),
         .write      (launch_write[1]),
-        .address    (launch_address[17:9]),
+        .address    (launch_address[19:10]),
         .write_data (launch_data[127:64]),
         .read_data  (read_data[127:64])
     );
 
-    dpf_sram u_w2 (
+    dpf_sram_1024 u_w2 (
         .clk        (clk),
         .enable     (launch_enable[2]),
         .write      (launch_write[2]),
-        .address    (launch_address[26:18]),
+        .address    (launch_address[29:20]),
         .write_data (launch_data[191:128]),
         .read_data  (read_data[191:128])
     );
 
-    dpf_sram u_w3 (
+    dpf_sram_1024 u_w3 (
         .clk        (clk),
         .enable     (launch_enable[3]),
         .write      (launch_write[3]),
-        .address    (launch_address[35:27]),
+        .address    (launch_address[39:30]),
         .write_data (launch_data[255:192]),
         .read_data  (read_data[255:192])
     );
 
-    dpf_sram u_w4 (
+    dpf_sram_1024 u_w4 (
         .clk        (clk),
         .enable     (launch_enable[4]),
         .write      (launch_write[4]),
-        .address    (launch_address[44:36]),
+        .address    (launch_address[49:40]),
         .write_data (launch_data[319:256]),
         .read_data  (read_data[319:256])
     );
@@ -243,16 +243,16 @@
     wire [119:0] column_tap = {rows_tap, memory_tap[23:0]};
 
     // rows f_row to f_row - 6 inside the image
-    wire [10:0] height = {1'b0, cfg_height};
+    wire [11:0] height = {1'b0, cfg_height};
     wire [6:0] stage_row_inside;
 
     assign stage_row_inside[0] = (f_row < height);
-    assign stage_row_inside[1] = (f_row >= 11'd1) & (f_row < height + 11'd1);
-    assign stage_row_inside[2] = (f_row >= 11'd2) & (f_row < height + 11'd2);
-    assign stage_row_inside[3] = (f_row >= 11'd3) & (f_row < height + 11'd3);
-    assign stage_row_inside[4] = (f_row >= 11'd4) & (f_row < height + 11'd4);
-    assign stage_row_inside[5] = (f_row >= 11'd5) & (f_row < height + 11'd5);
-    assign stage_row_inside[6] = (f_row >= 11'd6) & (f_row < height + 11'd6);
+    assign stage_row_inside[1] = (f_row >= 12'd1) & (f_row < height + 12'd1);
+    assign stage_row_inside[2] = (f_row >= 12'd2) & (f_row < height + 12'd2);
+    assign stage_row_inside[3] = (f_row >= 12'd3) & (f_row < height + 12'd3);
+    assign stage_row_inside[4] = (f_row >= 12'd4) & (f_row < height + 12'd4);
+    assign stage_row_inside[5] = (f_row >= 12'd5) & (f_row < height + 12'd5);
+    assign stage_row_inside[6] = (f_row >= 12'd6) & (f_row < height + 12'd6);
 
     // rows r to r - 5 of the item seven behind stage 0, whose column is the window centre
     wire borrow = (f_col < 11'd7);
diff -Nru a/rtl/dpf_output.v b/rtl/dpf_output.v
--- a/rtl/dpf_output.v
+++ b/rtl/dpf_output.v
@@ -4,10 +4,10 @@
     input  wire        scan_en,
     input  wire        beat,
     input  wire        frame_start,
-    input  wire [10:0] f_row,
+    input  wire [11:0] f_row,
     input  wire [10:0] f_col,
     input  wire [10:0] cfg_width,
-    input  wire [9:0]  cfg_height,
+    input  wire [10:0] cfg_height,
     input  wire [15:0] fill_pixel,
     input  wire        frame_error_in,
     output reg         m_axis_tvalid,
@@ -20,10 +20,10 @@
     // stage 0 holds item k-1 in the cycle of beat k, so item k-32 is 31 columns back
     wire borrow = (f_col < 11'd31);
     wire [10:0] column = borrow ? f_col + cfg_width - 11'd31 : f_col - 11'd31;
-    wire [11:0] row = {1'b0, f_row} - {11'd0, borrow};
+    wire [11:0] row = f_row - {11'd0, borrow};
 
     // output row is row - 5, and row -1 wraps to 4095
-    wire in_image = (row >= 12'd5) & (row < {2'b00, cfg_height} + 12'd5);
+    wire in_image = (row >= 12'd5) & (row < {1'b0, cfg_height} + 12'd5);
 
     // on a frame-start beat f_row and f_col still hold the old frame, but the item due out lies before the new one
     wire show = beat & ~frame_start & in_image;
diff -Nru a/rtl/dpf_sram_1024.v b/rtl/dpf_sram_1024.v
--- a/rtl/dpf_sram_1024.v
+++ b/rtl/dpf_sram_1024.v
@@ -0,0 +1,31 @@
+module dpf_sram_1024 (
+    input  wire        clk,
+    input  wire        enable,
+    input  wire        write,
+    input  wire [9:0]  address,
+    input  wire [63:0] write_data,
+    output wire [63:0] read_data
+);
+
+    // bist port unused, whole-word writes, delay select as the datasheet asks
+    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+        .A_CLK       (clk),
+        .A_MEN       (enable),
+        .A_WEN       (write),
+        .A_REN       (~write),
+        .A_ADDR      (address),
+        .A_DIN       (write_data),
+        .A_DLY       (1'b1),
+        .A_DOUT      (read_data),
+        .A_BM        ({64{1'b1}}),
+        .A_BIST_CLK  (1'b0),
+        .A_BIST_EN   (1'b0),
+        .A_BIST_MEN  (1'b0),
+        .A_BIST_WEN  (1'b0),
+        .A_BIST_REN  (1'b0),
+        .A_BIST_ADDR (10'd0),
+        .A_BIST_DIN  (64'd0),
+        .A_BIST_BM   (64'd0)
+    );
+
+endmodule
