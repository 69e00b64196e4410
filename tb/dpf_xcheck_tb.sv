`timescale 1ns/1ps

module dpf_xcheck_tb;

    localparam real PERIOD_NS = 8.417;
    localparam int WIDTH = 32;
    localparam int HEIGHT = 6;
    localparam int RESET_CYCLES = 4;

    // flush of the specification: five rows, the in-row latency and the idle runs between them
    localparam int FLUSH_CYCLES = 5 * WIDTH + 192 + 32;

    logic clk = 1'b0;
    logic rst_n = 1'bx;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'hxx;
    wire [7:0] scan_out;
    logic s_axis_tvalid = 1'bx;
    wire s_axis_tready;
    logic [31:0] s_axis_tdata = 'x;
    logic [1:0] s_axis_tuser = 'x;
    logic s_axis_tlast = 1'bx;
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

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // checked on every falling edge once rst_n has been released
    bit checking = 1'b0;
    int checked_cycles = 0;
    int unknown_cycles = 0;
    int output_beats = 0;
    int error_pulses = 0;
    logic [7:0] scan_out_unknown = 8'h00;
    int failures = 0;
    string stage = "start";

    task automatic fail(string text);
        failures++;
        $error("%s", text);
    endtask

    always @(negedge clk) begin
        if (checking) begin
            checked_cycles++;
            if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, frame_error, scan_out})) begin
                unknown_cycles++;
                for (int chain = 0; chain < 8; chain++)
                    if ($isunknown(scan_out[chain]))
                        scan_out_unknown[chain] = 1'b1;
                if (unknown_cycles <= 10)
                    $display("%t %s: unknown control output: tready %b tvalid %b tuser %b tlast %b frame_error %b scan_out %b",
                             $realtime, stage, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, frame_error, scan_out);
            end else if (m_axis_tvalid && $isunknown(m_axis_tdata)) begin
                unknown_cycles++;
                if (unknown_cycles <= 10)
                    $display("%t %s: output beat with unknown data %h", $realtime, stage, m_axis_tdata);
            end
            if (m_axis_tvalid === 1'b1)
                output_beats++;
            if (frame_error === 1'b1)
                error_pulses++;
        end
    end

    // idle inputs carry unknown data, as a stream may
    task automatic idle(int cycles);
        repeat (cycles) begin
            @(posedge clk);
            #1;
            s_axis_tvalid = 1'b0;
            s_axis_tdata = 'x;
            s_axis_tuser = 'x;
            s_axis_tlast = 1'bx;
        end
    endtask

    task automatic send(logic [1:0] user, logic last, logic [31:0] data);
        @(posedge clk);
        #1;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = data;
        s_axis_tuser = user;
        s_axis_tlast = last;
    endtask

    task automatic reset_block(bit from_unknown);
        checking = 1'b0;
        stage = "reset";
        #(PERIOD_NS * 0.3);
        rst_n = 1'b0;
        s_axis_tvalid = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(PERIOD_NS * 0.3);
        rst_n = 1'b1;
        checking = 1'b1;
        stage = from_unknown ? "after first reset" : "after second reset";
        repeat (4) @(posedge clk);
        if (s_axis_tready !== 1'b1)
            fail($sformatf("s_axis_tready is %b four edges after the release", s_axis_tready));
    endtask

    task automatic configure();
        send(2'b10, 1'b0, {8'h00, 24'(WIDTH)});
        send(2'b10, 1'b0, {8'h01, 24'(HEIGHT)});
    endtask

    task automatic frame(int rows);
        logic [11:0] disparity;
        for (int row = 0; row < rows; row++) begin
            for (int column = 0; column < WIDTH; column++) begin
                // every seventh pixel invalid, so that hole fill has work
                disparity = ($urandom % 7 == 0) ? 12'd0 : 12'(256 + $urandom % 512);
                send({1'b0, row == 0 && column == 0}, column == WIDTH - 1,
                     {8'h00, 8'($urandom), 4'($urandom), disparity});
                if ($urandom % 9 == 0)
                    idle(1 + $urandom % 3);
            end
        end
        idle(1);
    endtask

    initial begin
        int seed;
        int first_beats;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        $timeformat(-9, 1, " ns", 12);

        // unknown state, then a reset, a configuration and a whole frame
        repeat (3) @(posedge clk);
        reset_block(1);
        stage = "first frame";
        configure();
        frame(HEIGHT);
        idle(FLUSH_CYCLES + 64);
        first_beats = output_beats;
        $display("first frame: %0d output beats", first_beats);
        if (first_beats != WIDTH * HEIGHT)
            fail($sformatf("first frame gave %0d output beats, expected %0d", first_beats, WIDTH * HEIGHT));
        if (error_pulses != 0)
            fail($sformatf("frame_error pulsed %0d times in a well-formed frame", error_pulses));

        // reset again in the middle of a frame, then a whole frame
        stage = "broken frame";
        configure();
        fork
            frame(HEIGHT);
            repeat (WIDTH * 2 + 5) @(posedge clk);
        join_any
        disable fork;
        reset_block(0);
        output_beats = 0;
        error_pulses = 0;
        stage = "second frame";
        configure();
        frame(HEIGHT);
        idle(FLUSH_CYCLES + 64);
        $display("frame after the second reset: %0d output beats", output_beats);
        if (output_beats != WIDTH * HEIGHT)
            fail($sformatf("frame after the second reset gave %0d output beats, expected %0d", output_beats, WIDTH * HEIGHT));
        if (error_pulses != 0)
            fail($sformatf("frame_error pulsed %0d times after the second reset", error_pulses));

        $display("checked %0d cycles after reset, %0d with an unknown output", checked_cycles, unknown_cycles);
        if (scan_out_unknown != 8'h00)
            $display("scan_out bits unknown at some time: %b", scan_out_unknown);
        if (unknown_cycles != 0)
            fail($sformatf("unknown outputs in %0d cycles", unknown_cycles));
        if (failures == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

    initial begin
        #(PERIOD_NS * 20000);
        $error("watchdog: the run did not end");
        $finish;
    end

endmodule
