module dpf_jbf #(
    parameter KERNEL_TAPS = 21
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         beat,
    input  wire [10:0]  f_row,
    input  wire [10:0]  f_col,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [119:0] win_column,
    input  wire [10:0]  cfg_width,
    input  wire [9:0]   cfg_height,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]   cfg_guide_shift,
    input  wire [5:0]   cfg_center_weight,
    input  wire [7:0]   cfg_edge_threshold,
    input  wire         cfg_bypass_filter,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [383:0] cfg_table,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  filter_pixel,
    output wire         filter_edge_h,
    output wire         filter_edge_v
);

    localparam LANES = KERNEL_TAPS - 1;
    localparam ROWS = KERNEL_TAPS + 1;

    // window columns count 0 to 6 from the oldest: column 6 is win_column itself, column 3
    // holds the centre while the weights form, and column 0 keeps only the disparity that
    // the leftmost taps multiply one beat later
    function in_shape;
        input integer row;
        input integer column;
        integer across;
        integer down;
        begin
            across = (column > 3) ? column - 3 : 3 - column;
            down = (row > 2) ? row - 2 : 2 - row;
            if (column < 1 || column > 5)
                in_shape = 1'b0;
            else if (KERNEL_TAPS == 13)
                in_shape = (across + down) <= 2;
            else if (KERNEL_TAPS == 21)
                in_shape = !(across == 2 && down == 2);
            else
                in_shape = 1'b1;
        end
    endfunction

    function is_tap;
        input integer row;
        input integer column;
        begin
            is_tap = in_shape(row, column) && !(row == 2 && column == 3);
        end
    endfunction

    function guide_kept;
        input integer row;
        input integer column;
        integer index;
        begin
            guide_kept = 1'b0;
            for (index = 1; index <= column; index = index + 1)
                guide_kept = guide_kept | in_shape(row, index);
        end
    endfunction

    function disparity_kept;
        input integer row;
        input integer column;
        integer index;
        begin
            disparity_kept = 1'b0;
            for (index = 1; index <= column + 1; index = index + 1)
                disparity_kept = disparity_kept | in_shape(row, index);
        end
    endfunction

    function integer ring;
        input integer row;
        input integer column;
        integer distance;
        begin
            distance = (column - 3) * (column - 3) + (row - 2) * (row - 2);
            if (distance == 1)
                ring = 0;
            else if (distance == 2)
                ring = 1;
            else if (distance == 4)
                ring = 2;
            else
                ring = 3;
        end
    endfunction

    function integer lane_index;
        input integer row;
        input integer column;
        integer before_row;
        integer before_column;
        begin
            lane_index = 0;
            for (before_row = 0; before_row < 5; before_row = before_row + 1)
                for (before_column = 1; before_column < 6; before_column = before_column + 1)
                    if (7 * before_row + before_column < 7 * row + column)
                        lane_index = lane_index + is_tap(before_row, before_column);
        end
    endfunction

    function integer rows_at_level;
        input integer level;
        integer index;
        begin
            rows_at_level = ROWS;
            for (index = 0; index < level; index = index + 1)
                rows_at_level = rows_at_level - rows_at_level / 3;
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer remaining;
        begin
            level_count = 0;
            remaining = rows;
            while (remaining > 2) begin
                remaining = remaining - remaining / 3;
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    // clock gates
    wire window_clk;
    wire lane_clk;
    wire result_clk;

    dpf_clock_gate u_gate_window (
        .clk       (clk),
        .enable    (beat),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    dpf_clock_gate u_gate_lane (
        .clk       (clk),
        .enable    (beat),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    dpf_clock_gate u_gate_result (
        .clk       (clk),
        .enable    (beat),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    // window, with constant zero where a position is never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12*35-1:0] window_disparity;
    wire [2*35-1:0]  window_class;
    wire [8*35-1:0]  window_guide;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [7:0]       center_confidence_low;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 5; row = row + 1) begin : window_row
            assign window_disparity[12*(7*row+6) +: 12] = win_column[24*row +: 12];
            assign window_class[2*(7*row+6) +: 2] = win_column[24*row+14 +: 2];
            assign window_guide[8*(7*row+6) +: 8] = win_column[24*row+16 +: 8];

            for (column = 0; column < 6; column = column + 1) begin : window_column
                if (disparity_kept(row, column)) begin : disparity_held
                    reg [11:0] held;

                    always @(posedge window_clk or negedge reset_n) begin
                        if (!reset_n) begin
                            held <= 12'd0;
                        end else begin
                            held <= window_disparity[12*(7*row+column+1) +: 12];
                        end
                    end

                    assign window_disparity[12*(7*row+column) +: 12] = held;
                end else begin : disparity_unused
                    assign window_disparity[12*(7*row+column) +: 12] = 12'd0;
                end

                if (guide_kept(row, column)) begin : guide_held
                    reg [1:0] held_class;
                    reg [7:0] held_guide;

                    always @(posedge window_clk or negedge reset_n) begin
                        if (!reset_n) begin
                            held_class <= 2'd0;
                            held_guide <= 8'd0;
                        end else begin
                            held_class <= window_class[2*(7*row+column+1) +: 2];
                            held_guide <= window_guide[8*(7*row+column+1) +: 8];
                        end
                    end

                    assign window_class[2*(7*row+column) +: 2] = held_class;
                    assign window_guide[8*(7*row+column) +: 8] = held_guide;
                end else begin : guide_unused
                    assign window_class[2*(7*row+column) +: 2] = 2'd0;
                    assign window_guide[8*(7*row+column) +: 8] = 8'd0;
                end
            end
        end
    endgenerate

    // centre confidence bits 1:0, columns 5 down to 2
    always @(posedge window_clk or negedge reset_n) begin
        if (!reset_n) begin
            center_confidence_low <= 8'd0;
        end else begin
            center_confidence_low <= {win_column[61:60], center_confidence_low[7:2]};
        end
    end

    // the centre trails stage 0 by ten items when these flags load, and with a width of at
    // least 32 every border test reduces to a few values of f_col
    reg inside_left2;
    reg inside_left1;
    reg inside_right1;
    reg inside_right2;
    reg row_positive;

    always @(posedge window_clk or negedge reset_n) begin
        if (!reset_n) begin
            inside_left2 <= 1'b0;
            inside_left1 <= 1'b0;
            inside_right1 <= 1'b0;
            inside_right2 <= 1'b0;
            row_positive <= 1'b0;
        end else begin
            inside_left2 <= (f_col != 11'd10) && (f_col != 11'd11);
            inside_left1 <= f_col != 11'd10;
            inside_right1 <= f_col != 11'd9;
            inside_right2 <= (f_col != 11'd8) && (f_col != 11'd9);
            row_positive <= (f_col < 11'd10) ? (f_row >= 11'd5) : (f_row >= 11'd4);
        end
    end

    wire [5:1] column_inside = {inside_right2, inside_right1, 1'b1, inside_left1, inside_left2};
    wire [5:1] column_enable = column_inside & {5{~cfg_bypass_filter}};

    // edge flags
    wire [7:0] center_guide = window_guide[8*(7*2+3) +: 8];
    wire [7:0] left_guide = window_guide[8*(7*2+2) +: 8];
    wire [7:0] upper_guide = window_guide[8*(7*1+3) +: 8];
    wire [8:0] left_up = {1'b0, center_guide} - {1'b0, left_guide};
    wire [7:0] left_down = left_guide - center_guide;
    wire [7:0] left_step = left_up[8] ? left_down : left_up[7:0];
    wire [8:0] upper_up = {1'b0, center_guide} - {1'b0, upper_guide};
    wire [7:0] upper_down = upper_guide - center_guide;
    wire [7:0] upper_step = upper_up[8] ? upper_down : upper_up[7:0];

    reg edge_h;
    reg edge_v;

    always @(posedge lane_clk or negedge reset_n) begin
        if (!reset_n) begin
            edge_h <= 1'b0;
            edge_v <= 1'b0;
        end else begin
            edge_h <= inside_left1 && (left_step > cfg_edge_threshold);
            edge_v <= row_positive && (upper_step > cfg_edge_threshold);
        end
    end

    // tap lanes
    wire [6*LANES-1:0]  lane_weight;
    wire [18*LANES-1:0] lane_product;

    generate
        for (row = 0; row < 5; row = row + 1) begin : lane_row
            for (column = 1; column < 6; column = column + 1) begin : lane_column
                if (is_tap(row, column)) begin : lane
                    localparam LANE = lane_index(row, column);
                    localparam RING = ring(row, column);

                    dpf_jbf_tap u_tap (
                        .clk               (lane_clk),
                        .reset_n           (reset_n),
                        .disparity         (window_disparity[12*(7*row+column) +: 12]),
                        .confidence_class  (window_class[2*(7*row+column) +: 2]),
                        .guide             (window_guide[8*(7*row+column) +: 8]),
                        .center_guide      (center_guide),
                        .guide_shift       (cfg_guide_shift),
                        .ring_table        (cfg_table[96*RING +: 96]),
                        .enable            (column_enable[column]),
                        .product_disparity (window_disparity[12*(7*row+column-1) +: 12]),
                        .weight            (lane_weight[6*LANE +: 6]),
                        .product           (lane_product[18*LANE +: 18])
                    );
                end
            end
        end
    endgenerate

    // centre lane, one beat after the weights
    wire [11:0] center_disparity = window_disparity[12*(7*2+2) +: 12];
    wire [1:0]  center_class = window_class[2*(7*2+2) +: 2];
    wire [1:0]  center_drop = 2'd3 - center_class;
    wire [5:0]  center_scaled = cfg_center_weight >> center_drop;

    // where nothing weighs, the centre takes weight 1 and the divider returns its disparity.
    // this saves carrying the disparity to the output, and bypass only has to zero the taps
    wire        lone = ~(|{lane_weight, center_scaled});
    wire [5:0]  center_weight = lone ? 6'd1 : center_scaled;
    wire [17:0] center_full = center_scaled * center_disparity;

    // weight sum
    reg [10:0] weight_sum;
    integer    lane;

    always @(*) begin
        weight_sum = {5'd0, center_weight};
        for (lane = 0; lane < LANES; lane = lane + 1)
            weight_sum = weight_sum + {5'd0, lane_weight[6*lane +: 6]};
    end

    reg [17:0] center_product;
    reg [10:0] weight_total;

    always @(posedge lane_clk or negedge reset_n) begin
        if (!reset_n) begin
            center_product <= 18'd0;
            weight_total <= 11'd0;
        end else begin
            center_product <= lone ? {6'd0, center_disparity} : center_full;
            weight_total <= weight_sum;
        end
    end

    // carry-save tree over the products, the centre and half the weight sum
    wire [23*ROWS-1:0] partial [0:LEVELS];

    genvar level;
    genvar group;
    generate
        for (group = 0; group < LANES; group = group + 1) begin : tree_input
            assign partial[0][23*group +: 23] = {5'd0, lane_product[18*group +: 18]};
        end

        assign partial[0][23*LANES +: 23] = {5'd0, center_product};
        assign partial[0][23*(LANES+1) +: 23] = {13'd0, weight_total[10:1]};

        for (level = 0; level < LEVELS; level = level + 1) begin : compress
            localparam INPUTS = rows_at_level(level);
            localparam GROUPS = INPUTS / 3;
            localparam OUTPUTS = INPUTS - GROUPS;

            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [22:0] first = partial[level][23*(3*group) +: 23];
                wire [22:0] second = partial[level][23*(3*group+1) +: 23];
                wire [22:0] third = partial[level][23*(3*group+2) +: 23];
                wire [21:0] majority = (first[21:0] & second[21:0])
                                     | (first[21:0] & third[21:0])
                                     | (second[21:0] & third[21:0]);

                assign partial[level+1][23*(2*group) +: 23] = first ^ second ^ third;
                assign partial[level+1][23*(2*group+1) +: 23] = {majority, 1'b0};
            end

            if (INPUTS > 3 * GROUPS) begin : pass
                localparam SPARE = 23 * (INPUTS - 3 * GROUPS);

                assign partial[level+1][23*2*GROUPS +: SPARE] = partial[level][23*3*GROUPS +: SPARE];
            end

            assign partial[level+1][23*ROWS-1:23*OUTPUTS] = {23*(ROWS-OUTPUTS){1'b0}};
        end
    endgenerate

    reg [22:0] tree_sum;
    reg [22:0] tree_carry;
    reg [10:0] tree_weight;

    always @(posedge result_clk or negedge reset_n) begin
        if (!reset_n) begin
            tree_sum <= 23'd0;
            tree_carry <= 23'd0;
            tree_weight <= 11'd0;
        end else begin
            tree_sum <= partial[LEVELS][22:0];
            tree_carry <= partial[LEVELS][45:23];
            tree_weight <= weight_total;
        end
    end

    // dividend, S plus half of W
    reg [22:0] dividend;
    reg [10:0] divisor;

    always @(posedge result_clk or negedge reset_n) begin
        if (!reset_n) begin
            dividend <= 23'd0;
            divisor <= 11'd0;
        end else begin
            dividend <= tree_sum + tree_carry;
            divisor <= tree_weight;
        end
    end

    wire [11:0] quotient;

    dpf_divider u_divider (
        .clk      (result_clk),
        .reset_n  (reset_n),
        .dividend (dividend),
        .divisor  (divisor),
        .quotient (quotient)
    );

    // centre validity, edge flags and confidence alongside the arithmetic
    reg [6:0] center_pipe [0:8];
    integer   stage;

    always @(posedge result_clk or negedge reset_n) begin
        if (!reset_n) begin
            for (stage = 0; stage < 9; stage = stage + 1)
                center_pipe[stage] <= 7'd0;
        end else begin
            center_pipe[0] <= {|center_disparity, edge_h, edge_v, center_class, center_confidence_low[1:0]};
            for (stage = 1; stage < 9; stage = stage + 1)
                center_pipe[stage] <= center_pipe[stage-1];
        end
    end

    // result and padding to depth 24
    wire [6:0]  center_last = center_pipe[8];
    wire [11:0] disparity_out = center_last[6] ? quotient : 12'd0;
    reg  [17:0] result [0:2];

    always @(posedge result_clk or negedge reset_n) begin
        if (!reset_n) begin
            result[0] <= 18'd0;
            result[1] <= 18'd0;
            result[2] <= 18'd0;
        end else begin
            result[0] <= {center_last[5:4], center_last[3:0], disparity_out};
            result[1] <= result[0];
            result[2] <= result[1];
        end
    end

    assign filter_edge_h = result[2][17];
    assign filter_edge_v = result[2][16];
    assign filter_pixel = result[2][15:0];

endmodule
