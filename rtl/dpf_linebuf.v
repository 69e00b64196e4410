module dpf_linebuf (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         beat,
    input  wire [23:0]  f_pixel,
    input  wire [10:0]  f_row,
    input  wire [10:0]  f_col,
    // the width is a multiple of 8
    // verilator lint_off UNUSEDSIGNAL
    input  wire [10:0]  cfg_width,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [9:0]   cfg_height,
    input  wire [11:0]  cfg_fpr_threshold,
    input  wire [3:0]   cfg_fpr_count,
    input  wire         cfg_bypass_fpr,
    output wire [119:0] win_column
);

    // phases 2 to 4 of the stage-0 column read words 0 to 2 of its group, and phases 5 to 7
    // write them back. W1 writes the group before, because the filtered row trails by eight items.
    wire [2:0] phase = f_col[2:0];
    wire [7:0] group = f_col[10:3];
    wire read_slot = (phase == 3'd2) | (phase == 3'd3) | (phase == 3'd4);
    wire write_slot = (phase == 3'd5) | (phase == 3'd6) | (phase == 3'd7);
    wire access = beat & (read_slot | write_slot);
    wire write_access = beat & write_slot;

    reg [1:0] word;
    always @(*) begin
        case (phase)
            3'd3, 3'd6: word = 2'd1;
            3'd4, 3'd7: word = 2'd2;
            default:    word = 2'd0;
        endcase
    end

    wire [2:0] read_word = {3{beat & read_slot}} & {word == 2'd2, word == 2'd1, word == 2'd0};

    // word addresses
    wire [8:0] address = {group, 1'b0} + {1'b0, group} + {7'd0, word};
    wire [7:0] row_groups = cfg_width[10:3];
    wire [7:0] previous_group = (group == 8'd0) ? row_groups - 8'd1 : group - 8'd1;
    wire [8:0] previous_address = {previous_group, 1'b0} + {1'b0, previous_group} + {7'd0, word};

    // stage registers
    reg  [119:0] input_line;
    reg  [35:0]  below_disparity;
    reg  [143:0] filtered_line;
    reg  [119:0] column_next;
    reg  [119:0] column_centre;
    reg  [23:0]  previous_disparity;
    reg  [95:0]  rows_above;

    // memory ports
    reg  [4:0]   launch_enable;
    reg  [4:0]   launch_write;
    reg  [44:0]  launch_address;
    wire [319:0] launch_data;
    reg  [14:0]  read_issued;
    reg  [14:0]  capture_select;
    wire [959:0] capture;
    wire [319:0] read_data;

    // word w is written in phase 5 + w, when its pixels stand at fixed places in the input
    // and filtered lines, so these lines serve as the pack registers
    wire [143:0] input_pack = {f_pixel, input_line};
    reg  [319:0] write_word;

    always @(*) begin
        case (word)
            2'd1: write_word = {capture[703:640], capture[511:448], capture[319:256],
                                filtered_line[103:40], input_pack[103:40]};
            2'd2: write_word = {capture[767:704], capture[575:512], capture[383:320],
                                filtered_line[143:80], input_pack[143:80]};
            default: write_word = {capture[639:576], capture[447:384], capture[255:192],
                                   filtered_line[63:0], input_pack[63:0]};
        endcase
    end

    genvar m;
    genvar w;
    generate
        for (m = 0; m < 5; m = m + 1) begin : port

            // launch
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    launch_enable[m] <= 1'b0;
                    launch_write[m] <= 1'b0;
                    launch_address[9*m +: 9] <= 9'd0;
                    read_issued[3*m +: 3] <= 3'b000;
                    capture_select[3*m +: 3] <= 3'b000;
                end else begin
                    launch_enable[m] <= access;
                    launch_write[m] <= write_slot;
                    if (m == 1 && write_slot) begin
                        launch_address[9*m +: 9] <= previous_address;
                    end else begin
                        launch_address[9*m +: 9] <= address;
                    end
                    read_issued[3*m +: 3] <= read_word;
                    capture_select[3*m +: 3] <= read_issued[3*m +: 3];
                end
            end

            // write data
            wire launch_clk;
            reg  [63:0] launch_word;

            dpf_clock_gate u_launch_gate (
                .clk       (clk),
                .enable    (write_access),
                .scan_en   (scan_en),
                .gated_clk (launch_clk)
            );

            always @(posedge launch_clk or negedge reset_n) begin
                if (!reset_n) begin
                    launch_word <= 64'd0;
                end else begin
                    launch_word <= write_word[64*m +: 64];
                end
            end

            assign launch_data[64*m +: 64] = launch_word;

            // capture, a gated clock per word rather than a hold mux, to keep logic off
            // the path from A_DOUT
            for (w = 0; w < 3; w = w + 1) begin : word_capture
                wire capture_clk;
                reg  [63:0] captured;

                dpf_clock_gate u_capture_gate (
                    .clk       (clk),
                    .enable    (capture_select[3*m + w]),
                    .scan_en   (scan_en),
                    .gated_clk (capture_clk)
                );

                always @(posedge capture_clk or negedge reset_n) begin
                    if (!reset_n) begin
                        captured <= 64'd0;
                    end else begin
                        captured <= read_data[64*m +: 64];
                    end
                end

                assign capture[192*m + 64*w +: 64] = captured;
            end

        end
    endgenerate

    // memories
    dpf_sram u_w0 (
        .clk        (clk),
        .enable     (launch_enable[0]),
        .write      (launch_write[0]),
        .address    (launch_address[8:0]),
        .write_data (launch_data[63:0]),
        .read_data  (read_data[63:0])
    );

    dpf_sram u_w1 (
        .clk        (clk),
        .enable     (launch_enable[1]),
        .write      (launch_write[1]),
        .address    (launch_address[17:9]),
        .write_data (launch_data[127:64]),
        .read_data  (read_data[127:64])
    );

    dpf_sram u_w2 (
        .clk        (clk),
        .enable     (launch_enable[2]),
        .write      (launch_write[2]),
        .address    (launch_address[26:18]),
        .write_data (launch_data[191:128]),
        .read_data  (read_data[191:128])
    );

    dpf_sram u_w3 (
        .clk        (clk),
        .enable     (launch_enable[3]),
        .write      (launch_write[3]),
        .address    (launch_address[35:27]),
        .write_data (launch_data[255:192]),
        .read_data  (read_data[255:192])
    );

    dpf_sram u_w4 (
        .clk        (clk),
        .enable     (launch_enable[4]),
        .write      (launch_write[4]),
        .address    (launch_address[44:36]),
        .write_data (launch_data[319:256]),
        .read_data  (read_data[319:256])
    );

    // a column is taken from the capture registers while stage 0 holds the item five
    // columns on, the only beat at which all three words of its group are held
    wire [2:0] tap_pixel = phase + 3'd3;
    wire [119:0] column_tap;

    generate
        for (m = 0; m < 5; m = m + 1) begin : tap
            assign column_tap[24*m +: 24] = capture[192*m + 24*tap_pixel +: 24];
        end
    endgenerate

    // rows f_row to f_row - 6 inside the image
    wire [10:0] height = {1'b0, cfg_height};
    wire [6:0] stage_row_inside;

    assign stage_row_inside[0] = (f_row < height);
    assign stage_row_inside[1] = (f_row >= 11'd1) & (f_row < height + 11'd1);
    assign stage_row_inside[2] = (f_row >= 11'd2) & (f_row < height + 11'd2);
    assign stage_row_inside[3] = (f_row >= 11'd3) & (f_row < height + 11'd3);
    assign stage_row_inside[4] = (f_row >= 11'd4) & (f_row < height + 11'd4);
    assign stage_row_inside[5] = (f_row >= 11'd5) & (f_row < height + 11'd5);
    assign stage_row_inside[6] = (f_row >= 11'd6) & (f_row < height + 11'd6);

    // rows r to r - 5 of the item seven behind stage 0, whose column is the window centre
    wire borrow = (f_col < 11'd7);
    wire [5:0] row_inside = borrow ? stage_row_inside[6:1] : stage_row_inside[5:0];

    // flying-pixel removal
    wire [23:0] filtered_pixel;

    dpf_fpr u_fpr (
        .centre            (column_centre[23:0]),
        .above_disparity   ({column_next[35:24], column_centre[35:24], previous_disparity[23:12]}),
        .side_disparity    ({column_next[11:0], previous_disparity[11:0]}),
        .below_disparity   (below_disparity),
        .inside_above      (row_inside[2]),
        .inside_below      (row_inside[0]),
        .inside_left       (f_col != 11'd7),
        .inside_right      (f_col != 11'd6),
        .cfg_fpr_threshold (cfg_fpr_threshold),
        .cfg_fpr_count     (cfg_fpr_count),
        .cfg_bypass_fpr    (cfg_bypass_fpr),
        .filtered_pixel    (filtered_pixel)
    );

    // pipeline
    wire stage_clk;

    dpf_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (beat),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always @(posedge stage_clk or negedge reset_n) begin
        if (!reset_n) begin
            input_line <= 120'd0;
            below_disparity <= 36'd0;
            column_next <= 120'd0;
            column_centre <= 120'd0;
            previous_disparity <= 24'd0;
            filtered_line <= 144'd0;
            rows_above <= 96'd0;
        end else begin
            input_line <= {f_pixel, input_line[119:24]};
            below_disparity <= {input_line[11:0], below_disparity[35:12]};
            column_next <= column_tap;
            column_centre <= column_next;
            previous_disparity <= {column_centre[35:24], column_centre[11:0]};
            filtered_line <= {filtered_pixel & {24{row_inside[1]}}, filtered_line[143:24]};
            rows_above <= {column_centre[47:24] & {24{row_inside[2]}},
                           column_centre[71:48] & {24{row_inside[3]}},
                           column_centre[95:72] & {24{row_inside[4]}},
                           column_centre[119:96] & {24{row_inside[5]}}};
        end
    end

    assign win_column = {filtered_line[143:120], rows_above};

endmodule
