`timescale 1ns/1ps

module dpf_tb;

    // must equal the default KERNEL_TAPS of dpf
    localparam int KERNEL_TAPS = 25;

    localparam int RESET_CYCLES = 5;
    localparam int RELEASE_CYCLES = 3;
    localparam int POWER_UP_CYCLES = 4;
    localparam int TAIL_CYCLES = 200;
    localparam int ERROR_LIMIT = 20;
    localparam int REPORT_LIMIT = 10;

    localparam int WORKLOAD_WIDTH = 1280;
    localparam int WORKLOAD_HEIGHT = 800;
    localparam int WORKLOAD_LINE = 1440;
    localparam int WORKLOAD_FRAME = 1188000;
    localparam int WORKLOAD_FRAMES = 2;
    localparam int WORKLOAD_MAX_ROWS = 1024;

    typedef enum int {
        PHASE_START,
        PHASE_RESET,
        PHASE_RELEASE,
        PHASE_RUN
    } phase_t;

    function automatic real plusarg_period();
        real value;
        value = 8.417;
        void'($value$plusargs("period_ns=%f", value));
        return value;
    endfunction

    real period_ns = plusarg_period();
    string test_name = "";
    int seed = 0;
    string case_dir;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;
    logic s_axis_tvalid = 1'b0;
    wire s_axis_tready;
    logic [31:0] s_axis_tdata = 32'h0;
    logic [1:0] s_axis_tuser = 2'b00;
    logic s_axis_tlast = 1'b0;
    wire m_axis_tvalid;
    wire [15:0] m_axis_tdata;
    wire m_axis_tuser;
    wire m_axis_tlast;
    wire frame_error;

    dpf dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .frame_error   (frame_error)
    );

    // clock
    // split the period on whole picoseconds so that the two halves add up to it exactly
    real high_ns = $floor(period_ns * 500.0) / 1000.0;
    real low_ns = period_ns - high_ns;

    // rising edges are dropped while clock_held is 1, so the clock stays low on its grid
    bit clock_held = 1'b0;

    initial begin
        forever begin
            #(low_ns);
            if (!clock_held)
                clk = 1'b1;
            #(high_ns);
            clk = 1'b0;
        end
    end

    // state shared by the driver and the monitor, set at each drive point
    phase_t phase = PHASE_START;
    int segment = 0;
    int cycle = 0;
    int release_index = 0;
    bit checking = 1'b0;
    longint total_cycles = 0;
    bit workload = 1'b0;
    bit finished = 1'b0;

    int errors = 0;
    bit reporting = 1'b0;

    task automatic fail_note(string text);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            if (reporting)
                $display("MISMATCH %s", text);
            else if (phase == PHASE_RUN)
                $display("MISMATCH segment %0d cycle %0d: %s", segment, cycle, text);
            else
                $display("MISMATCH segment %0d, %s: %s", segment, phase.name(), text);
        end
        if (errors >= ERROR_LIMIT && !finished) begin
            finished = 1'b1;
            $display("stopped after %0d mismatches", errors);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // case files

    int stim_count = 0;
    byte stim_kind[$];
    int stim_gap[$];
    int stim_user[$];
    int stim_last[$];
    logic [31:0] stim_data[$];
    bit stim_test_mode[$];
    bit stim_clock_stopped[$];

    int out_count = 0;
    int out_segment[$];
    int out_cycle[$];
    logic out_user[$];
    logic out_last[$];
    logic [15:0] out_data[$];

    int error_count = 0;
    int error_segment[$];
    int error_cycle[$];

    int expect_segments = 0;

    function automatic bit skip_line(string line);
        if (line.len() == 0)
            return 1'b1;
        if (line[0] == "#" || line[0] == "\n" || line[0] == "\r")
            return 1'b1;
        return 1'b0;
    endfunction

    function automatic int count_fields(string line);
        int count;
        bit space;
        count = 0;
        space = 1'b1;
        for (int i = 0; i < line.len(); i++) begin
            if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r")
                space = 1'b1;
            else if (space) begin
                count++;
                space = 1'b0;
            end
        end
        return count;
    endfunction

    function automatic int open_case(string name);
        int fd;
        fd = $fopen({case_dir, name}, "r");
        if (fd == 0) begin
            $display("cannot open %s%s", case_dir, name);
            $display("BENCH FAIL");
            $finish;
        end
        return fd;
    endfunction

    task automatic read_stim(string name);
        int fd;
        string line;
        byte kind;
        int gap;
        int user;
        int last;
        logic [31:0] data;
        int test;
        int stopped;
        bit understood;
        int line_number;
        int fields;

        fd = open_case(name);
        line_number = 0;
        while ($fgets(line, fd) > 0) begin
            line_number++;
            if (skip_line(line))
                continue;
            kind = line[0];
            gap = 0;
            user = 0;
            last = 0;
            data = 32'h0;
            test = 0;
            stopped = 0;
            case (kind)
                "B", "V": understood = $sscanf(line, "%c %d %h %d %h", kind, gap, user, last, data) == 5;
                "I": understood = $sscanf(line, "%c %d", kind, gap) == 2;
                "R": begin
                    // R cycles [test_mode clock_stopped]
                    fields = count_fields(line);
                    if (fields == 4)
                        understood = $sscanf(line, "%c %d %d %d", kind, gap, test, stopped) == 4;
                    else
                        understood = fields == 2 && $sscanf(line, "%c %d", kind, gap) == 2;
                    understood = understood && test inside {0, 1} && stopped inside {0, 1};
                end
                "E": understood = 1'b1;
                default: understood = 1'b0;
            endcase
            if (!understood || gap < 0 || (kind == "R" && gap < 1)) begin
                $display("%s line %0d not understood: %s", name, line_number, line);
                $display("BENCH FAIL");
                $finish;
            end
            stim_kind.push_back(kind);
            stim_gap.push_back(gap);
            stim_user.push_back(user);
            stim_last.push_back(last);
            stim_data.push_back(data);
            stim_test_mode.push_back(test[0]);
            stim_clock_stopped.push_back(stopped[0]);
        end
        $fclose(fd);
        stim_count = stim_kind.size();
    endtask

    task automatic read_expect(string name);
        int fd;
        string line;
        byte kind;
        int at;
        int user;
        int last;
        logic [15:0] data;
        int line_number;
        int current;
        int previous;

        fd = open_case(name);
        line_number = 0;
        current = 0;
        previous = -1;
        while ($fgets(line, fd) > 0) begin
            line_number++;
            if (skip_line(line))
                continue;
            kind = line[0];
            case (kind)
                "O": begin
                    if ($sscanf(line, "%c %d %h %d %h", kind, at, user, last, data) != 5)
                        kind = "?";
                    else begin
                        out_segment.push_back(current);
                        out_cycle.push_back(at);
                        out_user.push_back(user[0]);
                        out_last.push_back(last[0]);
                        out_data.push_back(data);
                    end
                end
                "F": begin
                    if ($sscanf(line, "%c %d", kind, at) != 2)
                        kind = "?";
                    else begin
                        error_segment.push_back(current);
                        error_cycle.push_back(at);
                    end
                end
                "S": begin
                    current++;
                    previous = -1;
                end
                default: kind = "?";
            endcase
            if (kind == "?" || ((kind == "O" || kind == "F") && at < previous)) begin
                $display("%s line %0d not understood or out of order: %s", name, line_number, line);
                $display("BENCH FAIL");
                $finish;
            end
            if (kind == "O" || kind == "F")
                previous = at;
        end
        $fclose(fd);
        out_count = out_cycle.size();
        error_count = error_cycle.size();
        expect_segments = current + 1;
    endtask

    // workload stimulus and row checks

    int unsigned crc_table[256];

    int workload_rows = 0;
    int expect_frame[$];
    int expect_row[$];
    int unsigned expect_crc[$];
    int expect_beats[$];
    int expect_first[WORKLOAD_FRAMES];
    int expect_last[WORKLOAD_FRAMES];
    int expect_end = 0;

    int unsigned row_crc[WORKLOAD_FRAMES][WORKLOAD_MAX_ROWS];
    int row_beats[WORKLOAD_FRAMES][WORKLOAD_MAX_ROWS];
    int frame_rows[WORKLOAD_FRAMES];
    int frame_beats[WORKLOAD_FRAMES];
    int frame_first[WORKLOAD_FRAMES];
    int frame_last[WORKLOAD_FRAMES];
    int output_frame = -1;
    int output_row = 0;
    int unsigned output_crc = 32'hFFFFFFFF;
    int output_beats = 0;

    function automatic int unsigned mix32(int unsigned value);
        value = value ^ (value >> 16);
        value = value * 32'h85EBCA6B;
        value = value ^ (value >> 13);
        value = value * 32'hC2B2AE35;
        value = value ^ (value >> 16);
        return value;
    endfunction

    function automatic logic [31:0] workload_pixel(int frame, int y, int x);
        int unsigned hash;
        int unsigned disparity;
        int unsigned confidence;
        int unsigned guide;

        hash = mix32((frame << 22) ^ (y << 11) ^ x);
        disparity = (400 + 300 * (x >> 7) + 50 * (y >> 6) + (hash & 32'h3F)) & 32'hFFF;
        if (((hash >> 8) & 32'h1F) == 0)
            disparity = 0;
        else if (((hash >> 13) & 32'h7F) == 1)
            disparity = (hash >> 16) & 32'hFFF;
        confidence = (hash >> 20) & 32'hF;
        guide = (40 * (x >> 7) + 7 * (y >> 5) + ((hash >> 24) & 32'hF)) & 32'hFF;
        return (guide << 16) | (confidence << 12) | disparity;
    endfunction

    function automatic void make_crc_table();
        int unsigned value;
        for (int i = 0; i < 256; i++) begin
            value = i;
            for (int k = 0; k < 8; k++)
                value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
            crc_table[i] = value;
        end
    endfunction

    function automatic int unsigned crc_word(int unsigned crc, logic [15:0] word);
        crc = crc_table[crc[7:0] ^ word[7:0]] ^ (crc >> 8);
        crc = crc_table[crc[7:0] ^ word[15:8]] ^ (crc >> 8);
        return crc;
    endfunction

    task automatic read_workload_expect();
        int fd;
        string line;
        string word;
        int frame;
        int row;
        int unsigned crc;
        int beats;
        int first;
        int last;
        int timing_lines;

        fd = open_case("workload.expect");
        timing_lines = 0;
        while ($fgets(line, fd) > 0) begin
            if (skip_line(line))
                continue;
            if (line.substr(0, 5) == "timing") begin
                if ($sscanf(line, "%s %d %d", word, first, last) != 3 || timing_lines >= WORKLOAD_FRAMES) begin
                    $display("workload.expect: bad timing line: %s", line);
                    $display("BENCH FAIL");
                    $finish;
                end
                expect_first[timing_lines] = first;
                expect_last[timing_lines] = last;
                if (last > expect_end)
                    expect_end = last;
                timing_lines++;
            end
            else if ($sscanf(line, "%d %d %h %d", frame, row, crc, beats) == 4 && frame >= 0 && frame < WORKLOAD_FRAMES) begin
                expect_frame.push_back(frame);
                expect_row.push_back(row);
                expect_crc.push_back(crc);
                expect_beats.push_back(beats);
            end
            else begin
                $display("workload.expect: line not understood: %s", line);
                $display("BENCH FAIL");
                $finish;
            end
        end
        $fclose(fd);
        workload_rows = expect_frame.size();
        if (timing_lines != WORKLOAD_FRAMES || workload_rows == 0) begin
            $display("workload.expect: %0d timing lines and %0d rows", timing_lines, workload_rows);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    task automatic close_output_row();
        if (output_row >= WORKLOAD_MAX_ROWS) begin
            fail_note($sformatf("frame %0d has more than %0d rows", output_frame, WORKLOAD_MAX_ROWS));
            return;
        end
        row_crc[output_frame][output_row] = output_crc ^ 32'hFFFFFFFF;
        row_beats[output_frame][output_row] = output_beats;
        output_row++;
        frame_rows[output_frame] = output_row;
        output_crc = 32'hFFFFFFFF;
        output_beats = 0;
    endtask

    task automatic workload_beat();
        if (m_axis_tuser) begin
            if (output_beats != 0)
                fail_note($sformatf("tuser in frame %0d row %0d after %0d beats", output_frame, output_row, output_beats));
            if (output_frame + 1 >= WORKLOAD_FRAMES) begin
                fail_note("more frame starts than frames sent");
                return;
            end
            output_frame++;
            output_row = 0;
            output_crc = 32'hFFFFFFFF;
            output_beats = 0;
            frame_first[output_frame] = cycle;
        end
        if (output_frame < 0) begin
            fail_note("output beat before the first tuser");
            return;
        end
        output_crc = crc_word(output_crc, m_axis_tdata);
        output_beats++;
        frame_beats[output_frame]++;
        frame_last[output_frame] = cycle;
        if (m_axis_tlast)
            close_output_row();
    endtask

    task automatic workload_report();
        int frame;
        int row;
        real figure;

        reporting = 1'b1;
        if (output_beats != 0)
            fail_note($sformatf("frame %0d row %0d left without tlast after %0d beats", output_frame, output_row, output_beats));
        for (int i = 0; i < workload_rows; i++) begin
            frame = expect_frame[i];
            row = expect_row[i];
            if (row >= frame_rows[frame])
                fail_note($sformatf("frame %0d row %0d: expected crc %08h count %0d, row not seen", frame, row, expect_crc[i], expect_beats[i]));
            else if (row_crc[frame][row] != expect_crc[i] || row_beats[frame][row] != expect_beats[i])
                fail_note($sformatf("frame %0d row %0d: expected crc %08h count %0d, got crc %08h count %0d", frame, row, expect_crc[i], expect_beats[i], row_crc[frame][row], row_beats[frame][row]));
        end
        for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
            row = 0;
            for (int i = 0; i < workload_rows; i++)
                if (expect_frame[i] == f)
                    row++;
            if (frame_rows[f] != row)
                fail_note($sformatf("frame %0d: %0d rows expected, %0d seen", f, row, frame_rows[f]));
            if (frame_first[f] != expect_first[f] || frame_last[f] != expect_last[f])
                fail_note($sformatf("frame %0d timing: expected first %0d last %0d, got first %0d last %0d", f, expect_first[f], expect_last[f], frame_first[f], frame_last[f]));
            $display("frame %0d: %0d rows, %0d beats, first cycle %0d, last cycle %0d", f, frame_rows[f], frame_beats[f], frame_first[f], frame_last[f]);
        end
        if (frame_beats[0] > 0 && frame_last[0] > frame_first[0]) begin
            figure = 1000.0 * frame_beats[0] / ((frame_last[0] - frame_first[0]) * period_ns);
            $display("FIGURE mpixels_per_s %.2f", figure);
        end
    endtask

    // monitor, sampled in the middle of each cycle

    int out_next = 0;
    int error_next = 0;

    // output data must read 0 from each assertion of rst_n up to the first output beat
    bit cleared_due = 1'b0;
    int resets_seen = 0;

    task automatic check_cleared(string when);
        if (cleared_due && {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== 18'd0)
            fail_note($sformatf("%s: m_axis_tdata %04h tuser %b tlast %b, expected 0 until the first output beat after reset", when, m_axis_tdata, m_axis_tuser, m_axis_tlast));
    endtask

    task automatic check_in_reset(string when);
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || frame_error !== 1'b0)
            fail_note($sformatf("%s: tready %b tvalid %b frame_error %b, expected 0 in reset", when, s_axis_tready, m_axis_tvalid, frame_error));
        check_cleared(when);
    endtask

    // rst_n acts at once, so every output is checked an eighth of a period after it falls
    always @(negedge rst_n) begin
        resets_seen++;
        cleared_due = 1'b1;
        #(period_ns / 8.0);
        if (!rst_n && !finished)
            check_in_reset("just after rst_n fell");
    end

    task automatic drop_records_before(int new_segment);
        while (out_next < out_count && out_segment[out_next] < new_segment) begin
            fail_note($sformatf("expected beat (segment %0d cycle %0d user %0d last %0d data %04h) not seen before reset", out_segment[out_next], out_cycle[out_next], out_user[out_next], out_last[out_next], out_data[out_next]));
            out_next++;
        end
        while (error_next < error_count && error_segment[error_next] < new_segment) begin
            fail_note($sformatf("expected frame_error (segment %0d cycle %0d) not seen before reset", error_segment[error_next], error_cycle[error_next]));
            error_next++;
        end
    endtask

    task automatic check_case_cycle();
        bit beat_due;
        bit error_due;

        beat_due = out_next < out_count && out_segment[out_next] == segment && out_cycle[out_next] == cycle;
        error_due = error_next < error_count && error_segment[error_next] == segment && error_cycle[error_next] == cycle;

        if (beat_due) begin
            if (m_axis_tvalid !== 1'b1)
                fail_note($sformatf("expected beat user %0d last %0d data %04h, got tvalid %b", out_user[out_next], out_last[out_next], out_data[out_next], m_axis_tvalid));
            else if (m_axis_tuser !== out_user[out_next] || m_axis_tlast !== out_last[out_next] || m_axis_tdata !== out_data[out_next])
                fail_note($sformatf("expected beat user %0d last %0d data %04h, got user %0d last %0d data %04h", out_user[out_next], out_last[out_next], out_data[out_next], m_axis_tuser, m_axis_tlast, m_axis_tdata));
            out_next++;
        end
        else if (m_axis_tvalid !== 1'b0)
            fail_note($sformatf("no beat expected, got tvalid %b user %0d last %0d data %04h", m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata));

        if (error_due) begin
            if (frame_error !== 1'b1)
                fail_note($sformatf("expected frame_error 1, got %b", frame_error));
            error_next++;
        end
        else if (frame_error !== 1'b0)
            fail_note($sformatf("expected frame_error 0, got %b", frame_error));
    endtask

    always @(negedge clk) begin
        if (checking && !finished) begin
            if (m_axis_tvalid === 1'b1)
                cleared_due = 1'b0;
            else
                check_cleared("output idle since reset");
            case (phase)
                PHASE_RESET, PHASE_RELEASE: begin
                    if (s_axis_tready !== 1'b0)
                        fail_note($sformatf("s_axis_tready %b during reset or its release (cycle %0d of release)", s_axis_tready, release_index));
                    if (m_axis_tvalid !== 1'b0)
                        fail_note($sformatf("m_axis_tvalid %b during reset", m_axis_tvalid));
                    if (frame_error !== 1'b0)
                        fail_note($sformatf("frame_error %b during reset", frame_error));
                end
                PHASE_RUN: begin
                    if (s_axis_tready !== 1'b1)
                        fail_note($sformatf("s_axis_tready %b, expected 1 from the %s rising edge after reset", s_axis_tready, test_mode ? "first" : "third"));
                    if (workload) begin
                        if (m_axis_tvalid === 1'b1)
                            workload_beat();
                        else if (m_axis_tvalid !== 1'b0)
                            fail_note($sformatf("m_axis_tvalid %b", m_axis_tvalid));
                        if (frame_error !== 1'b0)
                            fail_note($sformatf("frame_error %b in the workload", frame_error));
                    end
                    else
                        check_case_cycle();
                end
                default: ;
            endcase
        end
    end

    // driver, changes inputs a quarter period after each rising edge

    task automatic next_cycle();
        @(posedge clk);
        #(period_ns / 4.0);
        total_cycles++;
    endtask

    task automatic drive(bit valid, logic [1:0] user, bit last, logic [31:0] data);
        s_axis_tvalid = valid;
        s_axis_tuser = valid ? user : 2'b00;
        s_axis_tlast = valid ? last : 1'b0;
        if (valid)
            s_axis_tdata = data;
    endtask

    task automatic run_cycle(bit valid, logic [1:0] user, bit last, logic [31:0] data);
        next_cycle();
        phase = PHASE_RUN;
        cycle++;
        drive(valid, user, last, data);
    endtask

    // reset with the clock held low: the current cycle still runs to its falling edge and
    // is checked in the old segment, then rst_n falls, stays low for `length` periods
    // without an edge, and rises before the clock resumes
    task automatic stopped_clock_reset(int length, bit test);
        clock_held = 1'b1;
        phase = PHASE_RUN;
        cycle++;
        drive(1'b0, 2'b00, 1'b0, 32'h0);
        @(negedge clk);
        #(period_ns / 4.0);
        segment++;
        drop_records_before(segment);
        test_mode = test;
        rst_n = 1'b0;
        phase = PHASE_RESET;
        for (int i = 0; i < length; i++) begin
            #(period_ns / 2.0);
            check_in_reset($sformatf("clock stopped, period %0d of the reset", i));
            #(period_ns / 2.0);
        end
        rst_n = 1'b1;
        #(period_ns / 8.0);
        check_in_reset("clock stopped, rst_n just released");
        clock_held = 1'b0;
    endtask

    // reset for `length` cycles, with the V records from `index` offered inside the reset and
    // its release; with the clock stopped, only the release cycles take offers
    task automatic apply_reset(int length, bit test, bit stopped, ref int index);
        int held;
        int release_cycles;
        int gap;

        held = stopped ? 0 : length;
        release_cycles = test ? 1 : RELEASE_CYCLES;
        gap = -1;
        for (int i = 0; i < held + release_cycles; i++) begin
            next_cycle();
            if (i == 0 && stopped)
                stopped_clock_reset(length, test);
            else if (i == 0) begin
                segment = segment + (checking ? 1 : 0);
                drop_records_before(segment);
            end
            if (i < held) begin
                test_mode = test;
                rst_n = 1'b0;
                phase = PHASE_RESET;
            end
            else begin
                rst_n = 1'b1;
                phase = PHASE_RELEASE;
                release_index = i - held;
            end
            checking = checking || i > 0 || stopped;

            if (gap < 0 && index < stim_count && stim_kind[index] == "V")
                gap = stim_gap[index];
            if (gap == 0) begin
                drive(1'b1, stim_user[index][1:0], stim_last[index][0], stim_data[index]);
                index++;
                gap = -1;
            end
            else begin
                drive(1'b0, 2'b00, 1'b0, 32'h0);
                if (gap > 0)
                    gap--;
            end
        end
        if (gap >= 0 || (index < stim_count && stim_kind[index] == "V")) begin
            $display("stimulus: V record %0d does not fit in the reset and its release", index);
            $display("BENCH FAIL");
            $finish;
        end
        cycle = -1;
    endtask

    // rst_n stays high for a few edges before the first reset, so that the synchronizer
    // output falls with it and every flop sees a reset edge in a two-state simulator
    task automatic power_up();
        repeat (POWER_UP_CYCLES)
            next_cycle();
    endtask

    task automatic run_case();
        int index;
        int segments;
        int last_cycle;

        read_stim({test_name, ".stim"});
        read_expect({test_name, ".expect"});

        segments = 1;
        for (int i = 0; i < stim_count; i++)
            if (stim_kind[i] == "R")
                segments++;
        if (segments != expect_segments) begin
            $display("stimulus has %0d segments and the expectation %0d", segments, expect_segments);
            $display("BENCH FAIL");
            $finish;
        end

        index = 0;
        power_up();
        apply_reset(RESET_CYCLES, 1'b0, 1'b0, index);

        while (index < stim_count && stim_kind[index] != "E") begin
            case (stim_kind[index])
                "B": begin
                    repeat (stim_gap[index])
                        run_cycle(1'b0, 2'b00, 1'b0, 32'h0);
                    run_cycle(1'b1, stim_user[index][1:0], stim_last[index][0], stim_data[index]);
                    index++;
                end
                "I": begin
                    repeat (stim_gap[index])
                        run_cycle(1'b0, 2'b00, 1'b0, 32'h0);
                    index++;
                end
                "R": begin
                    int length;
                    bit test;
                    bit stopped;
                    length = stim_gap[index];
                    test = stim_test_mode[index];
                    stopped = stim_clock_stopped[index];
                    index++;
                    apply_reset(length, test, stopped, index);
                end
                "V": begin
                    $display("stimulus: V record %0d outside a reset", index);
                    $display("BENCH FAIL");
                    $finish;
                end
                default: ;
            endcase
        end
        if (index >= stim_count)
            fail_note("stimulus ends without an E record");

        // idle until the expectation is used up, then the tail
        last_cycle = cycle;
        if (out_count > 0 && out_segment[out_count - 1] == segment && out_cycle[out_count - 1] > last_cycle)
            last_cycle = out_cycle[out_count - 1];
        if (error_count > 0 && error_segment[error_count - 1] == segment && error_cycle[error_count - 1] > last_cycle)
            last_cycle = error_cycle[error_count - 1];
        while (cycle < last_cycle + TAIL_CYCLES)
            run_cycle(1'b0, 2'b00, 1'b0, 32'h0);
        next_cycle();

        reporting = 1'b1;
        drop_records_before(segment + 1);
        $display("%0d output beats and %0d frame_error pulses checked in %0d segments", out_next, error_next, segment + 1);
    endtask

    task automatic run_workload();
        int index;

        workload = 1'b1;
        make_crc_table();
        read_workload_expect();
        for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
            frame_rows[f] = 0;
            frame_beats[f] = 0;
            frame_first[f] = -1;
            frame_last[f] = -1;
        end

        index = 0;
        power_up();
        apply_reset(RESET_CYCLES, 1'b0, 1'b0, index);

        for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
            for (int y = 0; y < WORKLOAD_FRAME / WORKLOAD_LINE; y++) begin
                for (int x = 0; x < WORKLOAD_LINE; x++) begin
                    if (y < WORKLOAD_HEIGHT && x < WORKLOAD_WIDTH)
                        run_cycle(1'b1, {1'b0, x == 0 && y == 0}, x == WORKLOAD_WIDTH - 1, workload_pixel(f, y, x));
                    else
                        run_cycle(1'b0, 2'b00, 1'b0, 32'h0);
                end
            end
        end
        while (cycle < expect_end + TAIL_CYCLES)
            run_cycle(1'b0, 2'b00, 1'b0, 32'h0);
        next_cycle();

        workload_report();
    endtask

    // watchdog on simulated time, set from the stimulus length
    int watchdog_cycles = 0;

    initial begin
        wait (watchdog_cycles > 0);
        #(watchdog_cycles * period_ns);
        if (!finished) begin
            finished = 1'b1;
            $display("watchdog: no end after %0d cycles", watchdog_cycles);
            $display("BENCH FAIL");
            $finish;
        end
    end

    function automatic int stimulus_cycles();
        int total;
        total = 0;
        for (int i = 0; i < stim_count; i++)
            case (stim_kind[i])
                "B", "V": total += stim_gap[i] + 1;
                "I": total += stim_gap[i];
                "R": total += stim_gap[i] + RELEASE_CYCLES;
                default: ;
            endcase
        return total;
    endfunction

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("no +test= given");
            $display("BENCH FAIL");
            $finish;
        end
        if ($value$plusargs("seed=%d", seed))
            test_name = $sformatf("%s_%0d", test_name, seed);
        case_dir = $sformatf("tests/cases/taps%0d/", KERNEL_TAPS);
        $display("run %s, period %.3f ns, cases from %s", test_name, period_ns, case_dir);

        if (test_name == "workload") begin
            watchdog_cycles = WORKLOAD_FRAME * WORKLOAD_FRAMES + 100000;
            run_workload();
        end
        else begin
            fork
                begin
                    wait (stim_count > 0 && expect_segments > 0);
                    watchdog_cycles = stimulus_cycles() + 20 * RESET_CYCLES + 100000;
                end
            join_none
            run_case();
        end

        finished = 1'b1;
        $display("%0d cycles, %0d mismatches", total_cycles, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // interface rules

    bit rules_on = 1'b0;
    always @(posedge clk)
        if (phase == PHASE_RESET)
            rules_on <= 1'b1;

    quiet_after_reset: assert property (@(posedge clk) disable iff (!rules_on)
        (!rst_n || !$past(rst_n) || !$past(rst_n, 2)) |-> (!m_axis_tvalid && !frame_error))
    else fail_note("output beat or frame_error during reset or in the two cycles after");

    ready_low_in_reset: assert property (@(posedge clk) disable iff (!rules_on)
        !rst_n |-> !s_axis_tready)
    else fail_note("s_axis_tready high while rst_n is low");

    // a reset between two edges clears the data without an edge, so that pair is left out
    hold_while_idle: assert property (@(posedge clk) disable iff (!rules_on || !rst_n)
        (!m_axis_tvalid && $stable(resets_seen)) |-> $stable({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
    else fail_note("m_axis_tdata, tuser or tlast changed while tvalid was 0");

    no_unknown_outputs: assert property (@(posedge clk) disable iff (!rules_on)
        !$isunknown({s_axis_tready, m_axis_tvalid, frame_error}))
    else fail_note("unknown value on tready, tvalid or frame_error");

endmodule
