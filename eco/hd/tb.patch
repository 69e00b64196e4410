--- a/tb/dpf_tb.sv
+++ b/tb/dpf_tb.sv
@@ -19,6 +19,19 @@
     localparam int WORKLOAD_FRAMES = 2;
     localparam int WORKLOAD_MAX_ROWS = 1024;
 
+    // frame plans of the hd runs, each frame period opening with two cycles for the size
+    // writes
+    localparam int HD_WORKLOAD_WIDTH = 1920;
+    localparam int HD_WORKLOAD_HEIGHT = 1080;
+    localparam int HD_WORKLOAD_LINE = 2112;
+    localparam int HD_WORKLOAD_FRAME = 2376000;
+    localparam int HD_WORKLOAD_FRAMES = 2;
+    localparam int HD_WORKLOAD_MAX_ROWS = 2048;
+    localparam int PLAN_SETUP = 2;
+    localparam int HD_SWITCH_FRAMES = 3;
+    localparam int FRAME_SLOTS = 3;
+    localparam int ROW_SLOTS = 2048;
+
     typedef enum int {
         PHASE_START,
         PHASE_RESET,
@@ -308,20 +321,24 @@
     int unsigned crc_table[256];
 
     int workload_rows = 0;
+    int workload_frames = WORKLOAD_FRAMES;
+    int workload_max_rows = WORKLOAD_MAX_ROWS;
+    string workload_file = "workload.expect";
+    string figure_name = "mpixels_per_s";
     int expect_frame[$];
     int expect_row[$];
     int unsigned expect_crc[$];
     int expect_beats[$];
-    int expect_first[WORKLOAD_FRAMES];
-    int expect_last[WORKLOAD_FRAMES];
+    int expect_first[FRAME_SLOTS];
+    int expect_last[FRAME_SLOTS];
     int expect_end = 0;
 
-    int unsigned row_crc[WORKLOAD_FRAMES][WORKLOAD_MAX_ROWS];
-    int row_beats[WORKLOAD_FRAMES][WORKLOAD_MAX_ROWS];
-    int frame_rows[WORKLOAD_FRAMES];
-    int frame_beats[WORKLOAD_FRAMES];
-    int frame_first[WORKLOAD_FRAMES];
-    int frame_last[WORKLOAD_FRAMES];
+    int unsigned row_crc[FRAME_SLOTS][ROW_SLOTS];
+    int row_beats[FRAME_SLOTS][ROW_SLOTS];
+    int frame_rows[FRAME_SLOTS];
+    int frame_beats[FRAME_SLOTS];
+    int frame_first[FRAME_SLOTS];
+    int frame_last[FRAME_SLOTS];
     int output_frame = -1;
     int output_row = 0;
     int unsigned output_crc = 32'hFFFFFFFF;
@@ -381,14 +398,14 @@
         int last;
         int timing_lines;
 
-        fd = open_case("workload.expect");
+        fd = open_case(workload_file);
         timing_lines = 0;
         while ($fgets(line, fd) > 0) begin
             if (skip_line(line))
                 continue;
             if (line.substr(0, 5) == "timing") begin
-                if ($sscanf(line, "%s %d %d", word, first, last) != 3 || timing_lines >= WORKLOAD_FRAMES) begin
-                    $display("workload.expect: bad timing line: %s", line);
+                if ($sscanf(line, "%s %d %d", word, first, last) != 3 || timing_lines >= workload_frames) begin
+                    $display("%s: bad timing line: %s", workload_file, line);
                     $display("BENCH FAIL");
                     $finish;
                 end
@@ -398,30 +415,30 @@
                     expect_end = last;
                 timing_lines++;
             end
-            else if ($sscanf(line, "%d %d %h %d", frame, row, crc, beats) == 4 && frame >= 0 && frame < WORKLOAD_FRAMES) begin
+            else if ($sscanf(line, "%d %d %h %d", frame, row, crc, beats) == 4 && frame >= 0 && frame < workload_frames) begin
                 expect_frame.push_back(frame);
                 expect_row.push_back(row);
                 expect_crc.push_back(crc);
                 expect_beats.push_back(beats);
             end
             else begin
-                $display("workload.expect: line not understood: %s", line);
+                $display("%s: line not understood: %s", workload_file, line);
                 $display("BENCH FAIL");
                 $finish;
             end
         end
         $fclose(fd);
         workload_rows = expect_frame.size();
-        if (timing_lines != WORKLOAD_FRAMES || workload_rows == 0) begin
-            $display("workload.expect: %0d timing lines and %0d rows", timing_lines, workload_rows);
+        if (timing_lines != workload_frames || workload_rows == 0) begin
+            $display("%s: %0d timing lines and %0d rows", workload_file, timing_lines, workload_rows);
             $display("BENCH FAIL");
             $finish;
         end
     endtask
 
     task automatic close_output_row();
-        if (output_row >= WORKLOAD_MAX_ROWS) begin
-            fail_note($sformatf("frame %0d has more than %0d rows", output_frame, WORKLOAD_MAX_ROWS));
+        if (output_row >= workload_max_rows) begin
+            fail_note($sformatf("frame %0d has more than %0d rows", output_frame, workload_max_rows));
             return;
         end
         row_crc[output_frame][output_row] = output_crc ^ 32'hFFFFFFFF;
@@ -436,7 +453,7 @@
         if (m_axis_tuser) begin
             if (output_beats != 0)
                 fail_note($sformatf("tuser in frame %0d row %0d after %0d beats", output_frame, output_row, output_beats));
-            if (output_frame + 1 >= WORKLOAD_FRAMES) begin
+            if (output_frame + 1 >= workload_frames) begin
                 fail_note("more frame starts than frames sent");
                 return;
             end
@@ -474,7 +491,7 @@
             else if (row_crc[frame][row] != expect_crc[i] || row_beats[frame][row] != expect_beats[i])
                 fail_note($sformatf("frame %0d row %0d: expected crc %08h count %0d, got crc %08h count %0d", frame, row, expect_crc[i], expect_beats[i], row_crc[frame][row], row_beats[frame][row]));
         end
-        for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
+        for (int f = 0; f < workload_frames; f++) begin
             row = 0;
             for (int i = 0; i < workload_rows; i++)
                 if (expect_frame[i] == f)
@@ -485,9 +502,9 @@
                 fail_note($sformatf("frame %0d timing: expected first %0d last %0d, got first %0d last %0d", f, expect_first[f], expect_last[f], frame_first[f], frame_last[f]));
             $display("frame %0d: %0d rows, %0d beats, first cycle %0d, last cycle %0d", f, frame_rows[f], frame_beats[f], frame_first[f], frame_last[f]);
         end
-        if (frame_beats[0] > 0 && frame_last[0] > frame_first[0]) begin
+        if (figure_name != "" && frame_beats[0] > 0 && frame_last[0] > frame_first[0]) begin
             figure = 1000.0 * frame_beats[0] / ((frame_last[0] - frame_first[0]) * period_ns);
-            $display("FIGURE mpixels_per_s %.2f", figure);
+            $display("FIGURE %s %.2f", figure_name, figure);
         end
     endtask
 
@@ -809,7 +826,7 @@
         workload = 1'b1;
         make_crc_table();
         read_workload_expect();
-        for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
+        for (int f = 0; f < workload_frames; f++) begin
             frame_rows[f] = 0;
             frame_beats[f] = 0;
             frame_first[f] = -1;
@@ -837,6 +854,97 @@
         workload_report();
     endtask
 
+    // frame plans
+
+    int plan_width[FRAME_SLOTS];
+    int plan_height[FRAME_SLOTS];
+    int plan_line[FRAME_SLOTS];
+    int plan_frame[FRAME_SLOTS];
+
+    task automatic set_plan(int frame, int width, int height, int line, int frame_cycles);
+        plan_width[frame] = width;
+        plan_height[frame] = height;
+        plan_line[frame] = line;
+        plan_frame[frame] = frame_cycles;
+    endtask
+
+    // hd_workload sends two HD frames, and hd_switch sends 1280 x 800, 1920 x 1080 and
+    // 1280 x 800 with each new size written in the blanking just ahead of its frame start
+    task automatic choose_plan();
+        workload_file = $sformatf("../../hd/taps%0d/%s.expect", KERNEL_TAPS, test_name);
+        workload_max_rows = HD_WORKLOAD_MAX_ROWS;
+        if (test_name == "hd_workload") begin
+            workload_frames = HD_WORKLOAD_FRAMES;
+            figure_name = "hd_mpixels_per_s";
+            for (int f = 0; f < workload_frames; f++)
+                set_plan(f, HD_WORKLOAD_WIDTH, HD_WORKLOAD_HEIGHT, HD_WORKLOAD_LINE, HD_WORKLOAD_FRAME);
+        end
+        else begin
+            workload_frames = HD_SWITCH_FRAMES;
+            figure_name = "";
+            set_plan(0, WORKLOAD_WIDTH, WORKLOAD_HEIGHT, WORKLOAD_LINE, WORKLOAD_FRAME);
+            set_plan(1, HD_WORKLOAD_WIDTH, HD_WORKLOAD_HEIGHT, HD_WORKLOAD_LINE, HD_WORKLOAD_FRAME);
+            set_plan(2, WORKLOAD_WIDTH, WORKLOAD_HEIGHT, WORKLOAD_LINE, WORKLOAD_FRAME);
+        end
+    endtask
+
+    function automatic int plan_cycles();
+        int total;
+        total = 0;
+        for (int f = 0; f < workload_frames; f++)
+            total += plan_frame[f];
+        return total;
+    endfunction
+
+    task automatic run_plan();
+        int index;
+        int width;
+        int height;
+        int y;
+        int x;
+
+        workload = 1'b1;
+        make_crc_table();
+        read_workload_expect();
+        for (int f = 0; f < workload_frames; f++) begin
+            frame_rows[f] = 0;
+            frame_beats[f] = 0;
+            frame_first[f] = -1;
+            frame_last[f] = -1;
+        end
+
+        index = 0;
+        power_up();
+        apply_reset(RESET_CYCLES, 1'b0, 1'b0, index);
+
+        width = WORKLOAD_WIDTH;
+        height = WORKLOAD_HEIGHT;
+        for (int f = 0; f < workload_frames; f++) begin
+            if (plan_width[f] != width || plan_height[f] != height) begin
+                width = plan_width[f];
+                height = plan_height[f];
+                run_cycle(1'b1, 2'b10, 1'b0, 32'(width));
+                run_cycle(1'b1, 2'b10, 1'b0, {8'h01, 24'(height)});
+            end
+            else
+                repeat (PLAN_SETUP)
+                    run_cycle(1'b0, 2'b00, 1'b0, 32'h0);
+            for (int c = 0; c < plan_frame[f] - PLAN_SETUP; c++) begin
+                y = c / plan_line[f];
+                x = c % plan_line[f];
+                if (y < height && x < width)
+                    run_cycle(1'b1, {1'b0, x == 0 && y == 0}, x == width - 1, workload_pixel(f, y, x));
+                else
+                    run_cycle(1'b0, 2'b00, 1'b0, 32'h0);
+            end
+        end
+        while (cycle < expect_end + TAIL_CYCLES)
+            run_cycle(1'b0, 2'b00, 1'b0, 32'h0);
+        next_cycle();
+
+        workload_report();
+    endtask
+
     // watchdog on simulated time, set from the stimulus length
     int watchdog_cycles = 0;
     int next_watchdog_cycles = 0;
@@ -883,6 +991,11 @@
             watchdog_cycles = WORKLOAD_FRAME * WORKLOAD_FRAMES + 100000;
             run_workload();
         end
+        else if (test_name == "hd_workload" || test_name == "hd_switch") begin
+            choose_plan();
+            watchdog_cycles = plan_cycles() + 100000;
+            run_plan();
+        end
         else begin
             fork
                 begin
