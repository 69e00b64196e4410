`timescale 1ns/1ps

module dpf_capture_tb;

    localparam real PERIOD_NS = 20.0;
    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 1024;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] FRAME = 2'd1;
    localparam logic [1:0] GAP = 2'd2;
    localparam logic [1:0] RUN = 2'd3;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;
    wire s_axis_tready;
    wire m_axis_tvalid;
    wire [15:0] m_axis_tdata;
    wire m_axis_tuser;
    wire m_axis_tlast;
    wire frame_error;

    // stream held idle through load, capture and unload
    dpf dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (32'd0),
        .s_axis_tuser  (2'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .frame_error   (frame_error)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    int length[CHAINS];
    int longest = 0;
    logic [7:0] load[MAX_LENGTH];
    logic unload[CHAINS][MAX_LENGTH];
    int failures = 0;

    function automatic int place(string key, string field);
        int value;
        if (!$value$plusargs({key, "_", field, "=%d"}, value)) begin
            $error("no place for %s (+%s_%s=N)", key, key, field);
            $finish;
        end
        return value;
    endfunction

    function automatic logic captured(string key);
        int chain;
        int position;
        chain = place(key, "chain");
        position = place(key, "position");
        return unload[chain][length[chain] - 1 - position];
    endfunction

    wire [10:0] loaded_column = {
        dut.\u_frame.f_col[10]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[9]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[8]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[7]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[6]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[5]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[4]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[3]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[2]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[1]$_DFF_PP0_ .Q,
        dut.\u_frame.f_col[0]$_DFF_PP0_ .Q
    };

    task automatic expect_load(string pattern, string name, logic [10:0] value, logic [10:0] expected);
        if (value !== expected) begin
            $display("%s: %s loaded %0d, expected %0d", pattern, name, value, expected);
            failures++;
        end
    endtask

    // column loads f_col, the column of the previous beat
    task automatic run_pattern(string pattern, logic valid, logic [1:0] user, logic last, logic [1:0] state,
            logic stray_seen, logic [10:0] column);
        string path;
        if (!$value$plusargs({pattern, "_load=%s"}, path)) begin
            $error("no load file for pattern %s (+%s_load=FILE)", pattern, pattern);
            $finish;
        end
        $readmemb(path, load, 0, longest - 1);

        // load: line k of the file goes in before edge k
        for (int shift = 0; shift < longest; shift++) begin
            @(negedge clk);
            scan_in = load[shift];
            @(posedge clk);
        end

        // The load is checked at the flops themselves, so that a wrong chain order or
        // place fails here rather than passing on a misread bit.
        @(negedge clk);
        expect_load(pattern, "u_frame.error", dut.\u_frame.error$_DFF_PP0_ .Q, 1'b0);
        expect_load(pattern, "u_frame.state[0]", dut.\u_frame.state[0]$_DFFE_PP0P_ .Q, state[0]);
        expect_load(pattern, "u_frame.state[1]", dut.\u_frame.state[1]$_DFFE_PP0P_ .Q, state[1]);
        expect_load(pattern, "u_frame.stray_seen", dut.\u_frame.stray_seen$_DFFE_PP0P_ .Q, stray_seen);
        expect_load(pattern, "u_frame.f_col", loaded_column, column);
        expect_load(pattern, "u_input.in_valid", dut.\u_input.in_valid$_DFF_PP0_ .Q, valid);
        expect_load(pattern, "u_input.in_user[0]", dut.\u_input.in_user[0]$_DFF_PP0_ .Q, user[0]);
        expect_load(pattern, "u_input.in_user[1]", dut.\u_input.in_user[1]$_DFF_PP0_ .Q, user[1]);
        expect_load(pattern, "u_input.in_last", dut.\u_input.in_last$_DFF_PP0_ .Q, last);
        expect_load(pattern, "u_input.s_axis_tready", dut.\u_input.s_axis_tready$_DFF_PP0_ .Q, 1'b0);

        // capture
        scan_in = 8'h00;
        scan_en = 1'b0;
        @(posedge clk);
        @(negedge clk);
        scan_en = 1'b1;

        // unload: after k edges scan_out shows flop length - 1 - k
        for (int shift = 0; shift < longest; shift++) begin
            if (shift > 0)
                @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++)
                unload[chain][shift] = scan_out[chain];
            @(posedge clk);
        end
    endtask

    task automatic expect_bit(string pattern, string key, string name, logic expected);
        logic value;
        value = captured(key);
        if (value !== expected) begin
            $display("%s: %s captured %b, expected %b", pattern, name, value, expected);
            failures++;
        end else begin
            $display("%s: %s captured %b", pattern, name, value);
        end
    endtask

    // Compared bits. The stream is idle in capture, so in_valid captures 0 and
    // s_axis_tready 1. The frame unit's error, state and stray_seen follow from its
    // next-state logic for the loaded beat, with every flop that the pattern does not
    // set at its reset value.
    // in_user, in_last and in_data copy idle stream fields, and the counters, f_col and
    // the configuration registers are not compared.
    task automatic compare_pattern(string pattern, logic error, logic [1:0] state, logic stray_seen);
        expect_bit(pattern, "error", "u_frame.error", error);
        expect_bit(pattern, "state0", "u_frame.state[0]", state[0]);
        expect_bit(pattern, "state1", "u_frame.state[1]", state[1]);
        expect_bit(pattern, "stray_seen", "u_frame.stray_seen", stray_seen);
        expect_bit(pattern, "in_valid", "u_input.in_valid", 1'b0);
        expect_bit(pattern, "tready", "u_input.s_axis_tready", 1'b1);
    endtask

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
                    || length[chain] > MAX_LENGTH) begin
                $error("no length for chain %0d (+length%0d=N)", chain, chain);
                $finish;
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end

        // configuration beats, only the one in a frame raises the error
        run_pattern("frame", 1'b1, 2'b10, 1'b0, FRAME, 1'b0, 11'd0);
        compare_pattern("frame", 1'b1, FRAME, 1'b0);
        run_pattern("idle", 1'b1, 2'b10, 1'b0, IDLE, 1'b0, 11'd0);
        compare_pattern("idle", 1'b0, IDLE, 1'b0);
        run_pattern("config_run", 1'b1, 2'b10, 1'b0, RUN, 1'b0, 11'd0);
        compare_pattern("config_run", 1'b0, RUN, 1'b0);
        run_pattern("config_gap", 1'b1, 2'b10, 1'b0, GAP, 1'b0, 11'd0);
        compare_pattern("config_gap", 1'b0, GAP, 1'b0);
        run_pattern("config_no_valid", 1'b0, 2'b10, 1'b0, FRAME, 1'b0, 11'd0);
        compare_pattern("config_no_valid", 1'b0, FRAME, 1'b0);

        // Pixel and frame-start beats. The line width keeps its reset value of 1280, so
        // after column 1278 the pixel is the last of its line and must carry tlast.
        run_pattern("last_pixel_tlast", 1'b1, 2'b00, 1'b1, FRAME, 1'b0, 11'd1278);
        compare_pattern("last_pixel_tlast", 1'b0, FRAME, 1'b0);
        run_pattern("stray_pixel", 1'b1, 2'b00, 1'b0, IDLE, 1'b0, 11'd0);
        compare_pattern("stray_pixel", 1'b1, IDLE, 1'b1);
        run_pattern("start_in_gap", 1'b1, 2'b01, 1'b0, GAP, 1'b0, 11'd0);
        compare_pattern("start_in_gap", 1'b1, FRAME, 1'b0);
        run_pattern("last_pixel_no_tlast", 1'b1, 2'b00, 1'b0, FRAME, 1'b0, 11'd1278);
        compare_pattern("last_pixel_no_tlast", 1'b1, FRAME, 1'b0);

        @(negedge clk);
        if (failures != 0) begin
            $error("%0d bits differ from the expected", failures);
            $display("CAPTURE FAIL");
        end else begin
            $display("CAPTURE PASS");
        end
        $finish;
    end

endmodule
