`timescale 1ns/1ps

module dpf_ring_checks (
    input wire        clk,
    input wire        reset_n,
    input wire        scan_en,
    input wire        beat,
    input wire [1:0]  ring_row,
    input wire [10:0] f_col,
    input wire [4:0]  line_enable,
    input wire [4:0]  line_write,
    input wire [9:0]  w0_address,
    input wire [9:0]  w1_address,
    input wire [9:0]  w2_address,
    input wire [9:0]  w3_address,
    input wire [9:0]  w4_address,
    input wire [2:0]  fill_enable,
    input wire [2:0]  fill_write,
    input wire [2:0]  capture_enable
);

    localparam int REPORT_LIMIT = 20;

    // Slot 0 of a line-buffer group is the beat with f_col mod 8 = 2, not 0, as measured at
    // the memory pins.
    localparam int SLOT_PHASE = 2;

    string names [8] = '{"W0", "W1", "W2", "W3", "W4", "H0", "H1", "C"};
    string rules [3] = '{"writes", "reads and ring", "capture"};

    longint unsigned cycle = 0;
    longint unsigned reads [8];
    longint unsigned writes [8];
    int failures [3];

    // access issued by the beat of the cycle before
    logic       read_slot;
    logic       write_slot;
    logic [1:0] write_ring;
    logic [2:0] fill_read_before;
    logic       scan_before;

    wire [2:0] slot = f_col[2:0] - 3'(SLOT_PHASE);

    // the 512-word memories of release 4.0 drive the upper bit as 0
    wire [9:0] line_address [5] = '{w0_address, w1_address, w2_address, w3_address, w4_address};

    wire [4:0] line_reads = line_enable & ~line_write;
    wire [4:0] line_writes = line_enable & line_write;
    wire [3:0] ring_writes = line_writes[4:1];
    wire [3:0] ring_expected = 4'b0001 << write_ring;
    wire [2:0] fill_reads = fill_enable & ~fill_write;
    wire [2:0] fill_writes = fill_enable & fill_write;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_slot <= 1'b0;
            write_slot <= 1'b0;
            write_ring <= 2'd0;
            fill_read_before <= 3'd0;
            scan_before <= 1'b0;
        end else begin
            read_slot <= beat & (slot <= 3'd2);
            write_slot <= beat & (slot >= 3'd3) & (slot <= 3'd5);
            write_ring <= ring_row - {1'b0, f_col < 11'd8};
            fill_read_before <= fill_reads;
            scan_before <= scan_en;
        end
    end

    function automatic void fail(int rule, string text);
        failures[rule]++;
        if (failures[0] + failures[1] + failures[2] <= REPORT_LIMIT)
            $display("ACCESS-FAIL cycle %0d at %.1f ns: %s, %s", cycle, $realtime, rules[rule], text);
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // access counts
        for (int m = 0; m < 5; m++) begin
            reads[m] += line_reads[m];
            writes[m] += line_writes[m];
        end
        for (int m = 0; m < 3; m++) begin
            reads[5 + m] += fill_reads[m];
            writes[5 + m] += fill_writes[m];
        end

        // Checks rest in shift and in the capture cycle after it, since either may enable
        // any memory.
        if (reset_n && !scan_en && !scan_before) begin

            // one ring writer, and only W0 and it in a write slot
            if ($countones(ring_writes) > 1)
                fail(0, $sformatf("ring memories W4..W1 %b written in one cycle", ring_writes));
            if (write_slot) begin
                if (line_enable != line_writes || !line_writes[0] || $countones(ring_writes) != 1)
                    fail(0, $sformatf("write slot enables W4..W0 %b with write %b", line_enable, line_write));
                else if (line_write[4:1] != ring_writes)
                    fail(0, $sformatf("write raised on idle ring memories, W4..W1 %b", line_write[4:1]));
            end else if (line_writes != 5'd0) begin
                fail(0, $sformatf("W4..W0 %b written outside a write slot", line_writes));
            end

            // reads by all five at one address, and the row's ring memory written
            if (read_slot) begin
                if (line_reads != 5'b11111)
                    fail(1, $sformatf("read slot enables W4..W0 %b with write %b", line_enable, line_write));
                for (int m = 1; m < 5; m++)
                    if (line_address[m] != w0_address)
                        fail(1, $sformatf("%s reads address %0d, W0 %0d", names[m], line_address[m], w0_address));
            end else if (line_reads != 5'd0) begin
                fail(1, $sformatf("W4..W0 %b enabled without write outside a read slot", line_reads));
            end
            if (write_slot && $countones(ring_writes) == 1 && ring_writes != ring_expected)
                fail(1, $sformatf("ring memories W4..W1 %b written, %b expected", ring_writes, ring_expected));

            // capture clocked exactly in the cycle after a read
            for (int m = 0; m < 3; m++)
                if (capture_enable[m] != fill_read_before[m])
                    fail(2, $sformatf("%s capture gate enable %b after %s", names[5 + m], capture_enable[m],
                        fill_read_before[m] ? "a read" : "no read"));
        end
    end

    final begin
        int idle;
        int total;
        idle = 0;
        total = failures[0] + failures[1] + failures[2];
        for (int m = 0; m < 8; m++) begin
            $display("ACCESS %-2s reads %0d writes %0d", names[m], reads[m], writes[m]);
            if (reads[m] + writes[m] == 0)
                idle++;
        end
        if (idle != 0)
            $display("ACCESS-FAIL %0d memories without an access", idle);
        if (total != 0)
            $display("ACCESS-FAIL %0d violations (%s %0d, %s %0d, %s %0d)", total,
                rules[0], failures[0], rules[1], failures[1], rules[2], failures[2]);
        if (idle == 0 && total == 0)
            $display("ACCESS PASS");
    end

endmodule

bind dpf dpf_ring_checks u_ring_checks (
    .clk            (clk),
    .reset_n        (u_linebuf.reset_n),
    .scan_en        (u_linebuf.scan_en),
    .beat           (u_linebuf.beat),
    .ring_row       (u_linebuf.f_row[1:0]),
    .f_col          (u_linebuf.f_col),
    .line_enable    ({u_linebuf.u_w4.enable, u_linebuf.u_w3.enable, u_linebuf.u_w2.enable,
                      u_linebuf.u_w1.enable, u_linebuf.u_w0.enable}),
    .line_write     ({u_linebuf.u_w4.write, u_linebuf.u_w3.write, u_linebuf.u_w2.write,
                      u_linebuf.u_w1.write, u_linebuf.u_w0.write}),
    .w0_address     (u_linebuf.u_w0.address),
    .w1_address     (u_linebuf.u_w1.address),
    .w2_address     (u_linebuf.u_w2.address),
    .w3_address     (u_linebuf.u_w3.address),
    .w4_address     (u_linebuf.u_w4.address),
    .fill_enable    ({u_holefill.u_c.enable, u_holefill.u_h1.enable, u_holefill.u_h0.enable}),
    .fill_write     ({u_holefill.u_c.write, u_holefill.u_h1.write, u_holefill.u_h0.write}),
    .capture_enable ({u_holefill.u_c_capture_gate.enable, u_holefill.u_h1_capture_gate.enable,
                      u_holefill.u_h0_capture_gate.enable})
);
