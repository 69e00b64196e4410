module dpf_holefill (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        beat,
    input  wire [10:0] f_row,
    input  wire [10:0] f_col,
    input  wire [15:0] filter_pixel,
    input  wire        filter_edge_h,
    input  wire        filter_edge_v,
    input  wire [10:0] cfg_width,
    input  wire [9:0]  cfg_height,
    input  wire [3:0]  cfg_fill_step,
    input  wire        cfg_bypass_fill,
    output reg  [15:0] fill_pixel
);

    // candidate one pixel further on, or none (disparity 0)
    function [15:0] step;
        input [15:0] candidate;
        input        edge_flag;
        input [3:0]  fill_step;
        begin
            if (candidate[11:0] == 12'd0 || edge_flag || candidate[15:12] <= fill_step) begin
                step = 16'd0;
            end else begin
                step = {candidate[15:12] - fill_step, candidate[11:0]};
            end
        end
    endfunction

    // smaller disparity wins, then higher confidence
    function [15:0] nearest;
        input [15:0] first;
        input [15:0] second;
        begin
            if (second[11:0] == 12'd0) begin
                nearest = first;
            end else if (first[11:0] == 12'd0) begin
                nearest = second;
            end else if (first[11:0] < second[11:0]) begin
                nearest = first;
            end else if (second[11:0] < first[11:0]) begin
                nearest = second;
            end else if (first[15:12] >= second[15:12]) begin
                nearest = first;
            end else begin
                nearest = second;
            end
        end
    endfunction

    wire gated_clk;

    dpf_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (beat),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // row geometry
    // a row of h0 or h1 is last_word + 1 words, the last one holding tail_length pixels.
    // last_word = floor((width - 1) / 3), exact below 2048. the two stages settle in the first
    // beats of a frame, long before its first row reaches hole fill.
    reg [8:0]  last_word;
    reg [10:0] tail_start;
    reg [1:0]  tail_length;

    wire [10:0] width_less_one = {cfg_width[10:3] - 8'd1, 3'b111};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] width_third = {9'd0, width_less_one} * 20'd683;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [10:0] tail_start_next = {2'd0, last_word} * 11'd3;
    wire [1:0]  tail_length_next = cfg_width[1:0] - tail_start_next[1:0];

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            last_word <= 9'd0;
            tail_start <= 11'd0;
            tail_length <= 2'd0;
        end else begin
            last_word <= width_third[19:11];
            tail_start <= tail_start_next;
            tail_length <= tail_length_next;
        end
    end

    wire [1:0]  unpack_phase = (tail_length == 2'd3) ? 2'd0 : tail_length;
    wire [1:0]  read_phase = (tail_length == 2'd3) ? 2'd1 : 2'd2;
    wire [10:0] read_limit = cfg_width - 11'd5;
    wire [8:0]  c_last_word = cfg_width[10:2] - 9'd1;

    // coordinates at depth 23
    wire        wrap23 = f_col < 11'd22;
    wire [10:0] column23_next = wrap23 ? f_col + cfg_width - 11'd22 : f_col - 11'd22;
    wire        odd23_next = f_row[0] ^ wrap23;

    reg [10:0] column23;
    reg        odd23;
    reg [1:0]  phase23;

    // the phase counter follows the column from the first row start after a frame start.
    // items before that belong to rows that never reach the output.
    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            column23 <= 11'd0;
            odd23 <= 1'b0;
            phase23 <= 2'd0;
        end else begin
            column23 <= column23_next;
            odd23 <= odd23_next;
            if (column23_next == 11'd0 || phase23 == 2'd2) begin
                phase23 <= 2'd0;
            end else begin
                phase23 <= phase23 + 2'd1;
            end
        end
    end

    // h0 schedule at depth 24
    // writes fall on columns 3k. a read is issued two or three items before its word is
    // unpacked, whichever keeps it off the write slots for this tail length.
    wire start_next = column23 == 11'd0;
    wire hold_load_next = column23 == {9'd0, tail_length};
    wire hold_save_next = column23 == tail_start;
    wire capture_load_next = phase23 == unpack_phase && column23 > {9'd0, tail_length};
    wire write_next = phase23 == 2'd0 && column23 >= 11'd3 && column23 < tail_start;
    wire read_next = phase23 == read_phase && column23 >= 11'd2 && column23 <= read_limit;
    wire ascending = !odd23;

    reg       start24;
    reg       hold_load24;
    reg       hold_save24;
    reg       capture_load24;
    reg       h0_write24;
    reg       h0_read24;
    reg [8:0] h0_address24;
    reg [8:0] write_count;
    reg [8:0] read_count;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            start24 <= 1'b0;
            hold_load24 <= 1'b0;
            hold_save24 <= 1'b0;
            capture_load24 <= 1'b0;
            h0_write24 <= 1'b0;
            h0_read24 <= 1'b0;
            h0_address24 <= 9'd0;
            write_count <= 9'd0;
            read_count <= 9'd0;
        end else begin
            start24 <= start_next;
            hold_load24 <= hold_load_next;
            hold_save24 <= hold_save_next;
            capture_load24 <= capture_load_next;
            h0_write24 <= write_next;
            h0_read24 <= read_next;
            if (start_next) begin
                write_count <= ascending ? 9'd0 : last_word;
                read_count <= ascending ? 9'd2 : last_word - 9'd2;
            end else if (write_next) begin
                h0_address24 <= write_count;
                write_count <= ascending ? write_count + 9'd1 : write_count - 9'd1;
            end else if (read_next) begin
                h0_address24 <= read_count;
                read_count <= ascending ? read_count + 9'd1 : read_count - 9'd1;
            end
        end
    end

    // h1 runs the h0 schedule two items later
    reg       start25;
    reg       hold_load25;
    reg       hold_save25;
    reg       capture_load25;
    reg       h1_write25;
    reg       h1_read25;
    reg [8:0] h1_address25;
    reg       start26;
    reg       hold_load26;
    reg       hold_save26;
    reg       capture_load26;
    reg       h1_write26;
    reg       h1_read26;
    reg [8:0] h1_address26;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            start25 <= 1'b0;
            hold_load25 <= 1'b0;
            hold_save25 <= 1'b0;
            capture_load25 <= 1'b0;
            h1_write25 <= 1'b0;
            h1_read25 <= 1'b0;
            h1_address25 <= 9'd0;
            start26 <= 1'b0;
            hold_load26 <= 1'b0;
            hold_save26 <= 1'b0;
            capture_load26 <= 1'b0;
            h1_write26 <= 1'b0;
            h1_read26 <= 1'b0;
            h1_address26 <= 9'd0;
        end else begin
            start25 <= start24;
            hold_load25 <= hold_load24;
            hold_save25 <= hold_save24;
            capture_load25 <= capture_load24;
            h1_write25 <= h0_write24;
            h1_read25 <= h0_read24;
            h1_address25 <= h0_address24;
            start26 <= start25;
            hold_load26 <= hold_load25;
            hold_save26 <= hold_save25;
            capture_load26 <= capture_load25;
            h1_write26 <= h1_write25;
            h1_read26 <= h1_read25;
            h1_address26 <= h1_address25;
        end
    end

    // c schedule
    // a word is read when the column before it enters depth 27. the capture register then
    // holds it for its first three columns, so only the fourth is kept.
    reg       c_read;
    reg       c_write;
    reg [1:0] c_lane;
    reg [8:0] c_address;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            c_read <= 1'b0;
            c_write <= 1'b0;
            c_lane <= 2'd0;
            c_address <= 9'd0;
        end else begin
            c_read <= column23[1:0] == 2'd1;
            c_write <= column23[1:0] == 2'd3;
            c_lane <= column23[1:0] + 2'd1;
            if (column23[1:0] == 2'd1) begin
                c_address <= column23[10:2];
            end else if (column23[10:2] == 9'd0) begin
                c_address <= c_last_word;
            end else begin
                c_address <= column23[10:2] - 9'd1;
            end
        end
    end

    // memories
    wire [56:0] left_word;
    wire [53:0] merge_word;
    wire [63:0] fill_word;

    // the top bits of the h0 and h1 words are spare
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] h0_read_data;
    wire [63:0] h1_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [63:0] c_read_data;

    dpf_sram u_h0 (
        .clk        (clk),
        .enable     (beat & (h0_read24 | h0_write24)),
        .write      (h0_write24),
        .address    (h0_address24),
        .write_data ({7'd0, left_word}),
        .read_data  (h0_read_data)
    );

    dpf_sram u_h1 (
        .clk        (clk),
        .enable     (beat & (h1_read26 | h1_write26)),
        .write      (h1_write26),
        .address    (h1_address26),
        .write_data ({10'd0, merge_word}),
        .read_data  (h1_read_data)
    );

    dpf_sram u_c (
        .clk        (clk),
        .enable     (beat & (c_read | c_write)),
        .write      (c_write),
        .address    (c_address),
        .write_data (fill_word),
        .read_data  (c_read_data)
    );

    // read data capture
    reg [56:0] h0_capture;
    reg [53:0] h1_capture;
    reg [63:0] c_capture;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            h0_capture <= 57'd0;
            h1_capture <= 54'd0;
            c_capture <= 64'd0;
        end else begin
            h0_capture <= h0_read_data[56:0];
            h1_capture <= h1_read_data[53:0];
            c_capture <= c_read_data;
        end
    end

    // left-to-right pass, depth 25
    // pixel fields: carry [15:0], valid [16], eh [17], ev [18]
    reg [18:0] left_pixel;
    reg [18:0] h0_pack1;
    reg [18:0] h0_pack0;
    reg [56:0] h0_hold;
    reg [56:0] h0_unpack;

    wire        filter_valid = filter_pixel[11:0] != 12'd0 || cfg_bypass_fill;
    wire [15:0] left_offer = start24 ? 16'd0 : step(left_pixel[15:0], filter_edge_h, cfg_fill_step);
    wire [15:0] left_carry_next = filter_valid ? filter_pixel : left_offer;

    assign left_word = {left_pixel, h0_pack1, h0_pack0};

    // the first two words of a reversed row are the last two of the row before. they are
    // taken from the pack and hold registers, because the memory has not got them yet.
    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            left_pixel <= 19'd0;
            h0_pack1 <= 19'd0;
            h0_pack0 <= 19'd0;
            h0_hold <= 57'd0;
            h0_unpack <= 57'd0;
        end else begin
            left_pixel <= {filter_edge_v, filter_edge_h, filter_valid, left_carry_next};
            h0_pack1 <= left_pixel;
            h0_pack0 <= h0_pack1;
            if (hold_save24) begin
                h0_hold <= left_word;
            end
            if (start24) begin
                h0_unpack <= left_word;
            end else if (hold_load24) begin
                h0_unpack <= h0_hold;
            end else if (capture_load24) begin
                h0_unpack <= h0_capture;
            end else begin
                h0_unpack <= {h0_unpack[37:0], 19'd0};
            end
        end
    end

    // right-to-left pass, depth 26
    wire [18:0] right_input = h0_unpack[56:38];

    reg [15:0] right_carry;
    reg        right_edge_h;
    reg [15:0] left_carry26;
    reg        valid26;
    reg        edge_v26;

    wire [15:0] right_offer = start25 ? 16'd0 : step(right_carry, right_edge_h, cfg_fill_step);

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            right_carry <= 16'd0;
            right_edge_h <= 1'b0;
            left_carry26 <= 16'd0;
            valid26 <= 1'b0;
            edge_v26 <= 1'b0;
        end else begin
            right_carry <= right_input[16] ? right_input[15:0] : right_offer;
            right_edge_h <= right_input[17];
            left_carry26 <= right_input[15:0];
            valid26 <= right_input[16];
            edge_v26 <= right_input[18];
        end
    end

    // merge, depth 27
    // both carries equal the filter output where that is valid, so one select covers both cases
    // pixel fields: merged [15:0], valid [16], ev [17]
    reg [17:0] merge_pixel;
    reg [17:0] h1_pack1;
    reg [17:0] h1_pack0;
    reg [53:0] h1_hold;
    reg [53:0] h1_unpack;

    assign merge_word = {merge_pixel, h1_pack1, h1_pack0};

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            merge_pixel <= 18'd0;
            h1_pack1 <= 18'd0;
            h1_pack0 <= 18'd0;
            h1_hold <= 54'd0;
            h1_unpack <= 54'd0;
        end else begin
            merge_pixel <= {edge_v26, valid26, nearest(left_carry26, right_carry)};
            h1_pack1 <= merge_pixel;
            h1_pack0 <= h1_pack1;
            if (hold_save26) begin
                h1_hold <= merge_word;
            end
            if (start26) begin
                h1_unpack <= merge_word;
            end else if (hold_load26) begin
                h1_unpack <= h1_hold;
            end else if (capture_load26) begin
                h1_unpack <= h1_capture;
            end else begin
                h1_unpack <= {h1_unpack[35:0], 18'd0};
            end
        end
    end

    // column state, depth 27
    reg [15:0] c_fourth;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            c_fourth <= 16'd0;
        end else if (c_lane == 2'd2) begin
            c_fourth <= c_capture[63:48];
        end
    end

    reg [15:0] above;

    always @(*) begin
        case (c_lane)
            2'd0: above = c_capture[15:0];
            2'd1: above = c_capture[31:16];
            2'd2: above = c_capture[47:32];
            default: above = c_fourth;
        endcase
    end

    // row flags for the item entering depth 28, one beat ahead
    wire        wrap27 = f_col < 11'd26;
    wire [11:0] row27 = {1'b0, f_row} - {11'd0, wrap27};

    reg first27;
    reg inside27;

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            first27 <= 1'b0;
            inside27 <= 1'b0;
        end else begin
            first27 <= row27 == 12'd5;
            inside27 <= row27 >= 12'd5 && row27 < {2'd0, cfg_height} + 12'd5;
        end
    end

    // top-down pass and output select, depth 28
    wire [17:0] fill_input = h1_unpack[53:36];
    wire [15:0] top_offer = first27 ? 16'd0 : step(above, fill_input[17], cfg_fill_step);
    wire [15:0] fill_next = fill_input[16] ? fill_input[15:0] : nearest(fill_input[15:0], top_offer);

    // the column-state write shifter doubles as the pad to depth 31
    reg [15:0] fill_stage;
    reg [15:0] fill_delay1;
    reg [15:0] fill_delay2;

    assign fill_word = {fill_stage, fill_delay1, fill_delay2, fill_pixel};

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            fill_stage <= 16'd0;
            fill_delay1 <= 16'd0;
            fill_delay2 <= 16'd0;
            fill_pixel <= 16'd0;
        end else begin
            fill_stage <= inside27 ? fill_next : 16'd0;
            fill_delay1 <= fill_stage;
            fill_delay2 <= fill_delay1;
            fill_pixel <= fill_delay2;
        end
    end

endmodule
