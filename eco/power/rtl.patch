--- a/rtl/dpf_holefill.v
+++ b/rtl/dpf_holefill.v
@@ -288,18 +288,74 @@
     );
 
     // read data capture
+    // A_DOUT changes only on a read, so each capture register is clocked only in the
+    // cycle after a read of its memory and holds the same word as a register loaded in
+    // every cycle would.
+    reg h0_read_done;
+    reg h1_read_done;
+    reg c_read_done;
+
+    always @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            h0_read_done <= 1'b0;
+            h1_read_done <= 1'b0;
+            c_read_done <= 1'b0;
+        end else begin
+            h0_read_done <= beat & h0_read24 & ~h0_write24;
+            h1_read_done <= beat & h1_read26 & ~h1_write26;
+            c_read_done <= beat & c_read & ~c_write;
+        end
+    end
+
+    wire h0_capture_clk;
+    wire h1_capture_clk;
+    wire c_capture_clk;
+
+    dpf_clock_gate u_h0_capture_gate (
+        .clk       (clk),
+        .enable    (h0_read_done),
+        .scan_en   (scan_en),
+        .gated_clk (h0_capture_clk)
+    );
+
+    dpf_clock_gate u_h1_capture_gate (
+        .clk       (clk),
+        .enable    (h1_read_done),
+        .scan_en   (scan_en),
+        .gated_clk (h1_capture_clk)
+    );
+
+    dpf_clock_gate u_c_capture_gate (
+        .clk       (clk),
+        .enable    (c_read_done),
+        .scan_en   (scan_en),
+        .gated_clk (c_capture_clk)
+    );
+
     reg [56:0] h0_capture;
     reg [53:0] h1_capture;
     reg [63:0] c_capture;
 
-    always @(posedge clk or negedge reset_n) begin
+    always @(posedge h0_capture_clk or negedge reset_n) begin
         if (!reset_n) begin
             h0_capture <= 57'd0;
-            h1_capture <= 54'd0;
-            c_capture <= 64'd0;
         end else begin
             h0_capture <= h0_read_data[56:0];
+        end
+    end
+
+    always @(posedge h1_capture_clk or negedge reset_n) begin
+        if (!reset_n) begin
+            h1_capture <= 54'd0;
+        end else begin
             h1_capture <= h1_read_data[53:0];
+        end
+    end
+
+    always @(posedge c_capture_clk or negedge reset_n) begin
+        if (!reset_n) begin
+            c_capture <= 64'd0;
+        end else begin
             c_capture <= c_read_data;
         end
     end
@@ -325,15 +381,11 @@
             left_pixel <= 19'd0;
             h0_pack1 <= 19'd0;
             h0_pack0 <= 19'd0;
-            h0_hold <= 57'd0;
             h0_unpack <= 57'd0;
         end else begin
             left_pixel <= {filter_edge_v, filter_edge_h, filter_valid, left_carry_next};
             h0_pack1 <= left_pixel;
             h0_pack0 <= h0_pack1;
-            if (hold_save24) begin
-                h0_hold <= left_word;
-            end
             if (start24) begin
                 h0_unpack <= left_word;
             end else if (hold_load24) begin
@@ -346,6 +398,41 @@
         end
     end
 
+    // The hold registers load once a row, so they and c_fourth have clock gates of their
+    // own rather than a hold mux on the beat clock.
+    wire h0_hold_clk;
+    wire h1_hold_clk;
+    wire c_fourth_clk;
+
+    dpf_clock_gate u_h0_hold_gate (
+        .clk       (clk),
+        .enable    (beat & hold_save24),
+        .scan_en   (scan_en),
+        .gated_clk (h0_hold_clk)
+    );
+
+    dpf_clock_gate u_h1_hold_gate (
+        .clk       (clk),
+        .enable    (beat & hold_save26),
+        .scan_en   (scan_en),
+        .gated_clk (h1_hold_clk)
+    );
+
+    dpf_clock_gate u_c_fourth_gate (
+        .clk       (clk),
+        .enable    (beat & (c_lane == 2'd2)),
+        .scan_en   (scan_en),
+        .gated_clk (c_fourth_clk)
+    );
+
+    always @(posedge h0_hold_clk or negedge reset_n) begin
+        if (!reset_n) begin
+            h0_hold <= 57'd0;
+        end else begin
+            h0_hold <= left_word;
+        end
+    end
+
     // right-to-left pass, depth 26
     wire [18:0] right_input = h0_unpack[56:38];
 
@@ -389,15 +476,11 @@
             merge_pixel <= 18'd0;
             h1_pack1 <= 18'd0;
             h1_pack0 <= 18'd0;
-            h1_hold <= 54'd0;
             h1_unpack <= 54'd0;
         end else begin
             merge_pixel <= {edge_v26, valid26, nearest(left_carry26, right_carry)};
             h1_pack1 <= merge_pixel;
             h1_pack0 <= h1_pack1;
-            if (hold_save26) begin
-                h1_hold <= merge_word;
-            end
             if (start26) begin
                 h1_unpack <= merge_word;
             end else if (hold_load26) begin
@@ -410,13 +493,21 @@
         end
     end
 
+    always @(posedge h1_hold_clk or negedge reset_n) begin
+        if (!reset_n) begin
+            h1_hold <= 54'd0;
+        end else begin
+            h1_hold <= merge_word;
+        end
+    end
+
     // column state, depth 27
     reg [15:0] c_fourth;
 
-    always @(posedge gated_clk or negedge reset_n) begin
+    always @(posedge c_fourth_clk or negedge reset_n) begin
         if (!reset_n) begin
             c_fourth <= 16'd0;
-        end else if (c_lane == 2'd2) begin
+        end else begin
             c_fourth <= c_capture[63:48];
         end
     end
--- a/rtl/dpf_linebuf.v
+++ b/rtl/dpf_linebuf.v
@@ -18,12 +18,12 @@
 );
 
     // phases 2 to 4 of the stage-0 column read words 0 to 2 of its group, and phases 5 to 7
-    // write them back. W1 writes the group before, because the filtered row trails by eight items.
+    // write them back. The filtered row is written to the group before, because it trails by
+    // eight items.
     wire [2:0] phase = f_col[2:0];
     wire [7:0] group = f_col[10:3];
     wire read_slot = (phase == 3'd2) | (phase == 3'd3) | (phase == 3'd4);
     wire write_slot = (phase == 3'd5) | (phase == 3'd6) | (phase == 3'd7);
-    wire access = beat & (read_slot | write_slot);
     wire write_access = beat & write_slot;
 
     reg [1:0] word;
@@ -43,6 +43,13 @@
     wire [7:0] previous_group = (group == 8'd0) ? row_groups - 8'd1 : group - 8'd1;
     wire [8:0] previous_address = {previous_group, 1'b0} + {1'b0, previous_group} + {7'd0, word};
 
+    // Window rows rotate among W1 to W4: filtered row r - 1 is written once, during row r,
+    // into the memory of index r mod 4, which holds row r - 5 and reads it first. The write
+    // in group 0 and the taps in columns 0 to 4 still belong to the row before.
+    wire [1:0] write_ring = f_row[1:0] - {1'b0, group == 8'd0};
+    wire [1:0] tap_ring = f_row[1:0] - {1'b0, f_col < 11'd5};
+    wire [3:0] write_select = {write_ring == 2'd3, write_ring == 2'd2, write_ring == 2'd1, write_ring == 2'd0};
+
     // stage registers
     reg  [119:0] input_line;
     reg  [35:0]  below_disparity;
@@ -65,19 +72,30 @@
     // word w is written in phase 5 + w, when its pixels stand at fixed places in the input
     // and filtered lines, so these lines serve as the pack registers
     wire [143:0] input_pack = {f_pixel, input_line};
-    reg  [319:0] write_word;
+    reg  [63:0]  input_word;
+    reg  [63:0]  filtered_word;
 
     always @(*) begin
         case (word)
-            2'd1: write_word = {capture[703:640], capture[511:448], capture[319:256],
-                                filtered_line[103:40], input_pack[103:40]};
-            2'd2: write_word = {capture[767:704], capture[575:512], capture[383:320],
-                                filtered_line[143:80], input_pack[143:80]};
-            default: write_word = {capture[639:576], capture[447:384], capture[255:192],
-                                   filtered_line[63:0], input_pack[63:0]};
+            2'd1: input_word = input_pack[103:40];
+            2'd2: input_word = input_pack[143:80];
+            default: input_word = input_pack[63:0];
         endcase
     end
 
+    always @(*) begin
+        case (word)
+            2'd1: filtered_word = filtered_line[103:40];
+            2'd2: filtered_word = filtered_line[143:80];
+            default: filtered_word = filtered_line[63:0];
+        endcase
+    end
+
+    wire [319:0] write_word = {filtered_word, filtered_word, filtered_word, filtered_word, input_word};
+
+    // W0 is written in every group, one of W1 to W4 by the ring
+    wire [4:0] write_port = {write_select, 1'b1};
+
     genvar m;
     genvar w;
     generate
@@ -92,9 +110,9 @@
                     read_issued[3*m +: 3] <= 3'b000;
                     capture_select[3*m +: 3] <= 3'b000;
                 end else begin
-                    launch_enable[m] <= access;
-                    launch_write[m] <= write_slot;
-                    if (m == 1 && write_slot) begin
+                    launch_enable[m] <= beat & (read_slot | (write_slot & write_port[m]));
+                    launch_write[m] <= write_slot & write_port[m];
+                    if (m != 0 && write_slot) begin
                         launch_address[9*m +: 9] <= previous_address;
                     end else begin
                         launch_address[9*m +: 9] <= address;
@@ -110,7 +128,7 @@
 
             dpf_clock_gate u_launch_gate (
                 .clk       (clk),
-                .enable    (write_access),
+                .enable    (write_access & write_port[m]),
                 .scan_en   (scan_en),
                 .gated_clk (launch_clk)
             );
@@ -201,14 +219,29 @@
     // a column is taken from the capture registers while stage 0 holds the item five
     // columns on, the only beat at which all three words of its group are held
     wire [2:0] tap_pixel = phase + 3'd3;
-    wire [119:0] column_tap;
+    wire [119:0] memory_tap;
 
     generate
         for (m = 0; m < 5; m = m + 1) begin : tap
-            assign column_tap[24*m +: 24] = capture[192*m + 24*tap_pixel +: 24];
+            assign memory_tap[24*m +: 24] = capture[192*m + 24*tap_pixel +: 24];
         end
     endgenerate
 
+    // window rows 4 to 1 (r - 5 to r - 2) from ring memories tap_ring to tap_ring + 3
+    wire [95:0] ring_tap = memory_tap[119:24];
+    reg  [95:0] rows_tap;
+
+    always @(*) begin
+        case (tap_ring)
+            2'd1: rows_tap = {ring_tap[47:24], ring_tap[71:48], ring_tap[95:72], ring_tap[23:0]};
+            2'd2: rows_tap = {ring_tap[71:48], ring_tap[95:72], ring_tap[23:0], ring_tap[47:24]};
+            2'd3: rows_tap = {ring_tap[95:72], ring_tap[23:0], ring_tap[47:24], ring_tap[71:48]};
+            default: rows_tap = {ring_tap[23:0], ring_tap[47:24], ring_tap[71:48], ring_tap[95:72]};
+        endcase
+    end
+
+    wire [119:0] column_tap = {rows_tap, memory_tap[23:0]};
+
     // rows f_row to f_row - 6 inside the image
     wire [10:0] height = {1'b0, cfg_height};
     wire [6:0] stage_row_inside;
