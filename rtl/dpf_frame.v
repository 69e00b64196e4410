module dpf_frame (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        in_valid,
    // the address byte is for the configuration registers
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] in_data,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [1:0]  in_user,
    input  wire        in_last,
    input  wire [10:0] cfg_width,
    input  wire [9:0]  cfg_height,
    output wire        beat,
    output wire        config_load,
    output reg  [23:0] f_pixel,
    output reg  [10:0] f_row,
    output reg  [10:0] f_col,
    output reg         error
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] FRAME = 2'd1;
    localparam [1:0] GAP = 2'd2;
    localparam [1:0] RUN = 2'd3;

    reg [1:0] state;
    reg [4:0] gap_count;
    reg       stray_seen;

    // beat decision
    wire pixel = in_valid & ~in_user[1];
    wire frame_start = pixel & in_user[0];
    wire frame_pixel = pixel & ~in_user[0] & (state == FRAME);
    wire stray_pixel = pixel & ~in_user[0] & (state != FRAME);
    wire input_beat = frame_start | frame_pixel;

    assign beat = input_beat | (state == RUN);
    assign config_load = frame_start;

    // position of the item this beat loads
    wire [10:0] last_col = cfg_width - 11'd1;
    wire [10:0] last_row = {1'b0, cfg_height} - 11'd1;
    wire [10:0] flush_row = {1'b0, cfg_height} + 11'd5;
    wire row_end = (f_col == last_col);
    wire [10:0] next_col = row_end ? 11'd0 : f_col + 11'd1;
    wire [10:0] next_row = row_end ? f_row + 11'd1 : f_row;
    wire next_last_col = (next_col == last_col);

    wire last_pixel = frame_pixel & next_last_col & (next_row == last_row);
    wire flush_end = (state == RUN) & (next_row == flush_row) & (next_col == 11'd31);
    wire run_end = (state == RUN) & next_last_col;

    // malformed input
    wire start_error = frame_start & ((state != IDLE) | in_last);
    wire line_error = frame_pixel & (in_last ^ next_last_col);
    wire stray_error = stray_pixel & ~stray_seen;

    // frame and flush state
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
        end else if (frame_start) begin
            state <= FRAME;
        end else if (last_pixel) begin
            state <= GAP;
        end else if (flush_end) begin
            state <= IDLE;
        end else if (run_end) begin
            state <= GAP;
        end else if ((state == GAP) && (gap_count == 5'd31)) begin
            state <= RUN;
        end
    end

    // 32 idle cycles between flush runs, wraps to 0 as the run starts
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gap_count <= 5'd0;
        end else if (state == GAP) begin
            gap_count <= gap_count + 5'd1;
        end else begin
            gap_count <= 5'd0;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stray_seen <= 1'b0;
        end else if (last_pixel) begin
            stray_seen <= 1'b0;
        end else if (stray_pixel) begin
            stray_seen <= 1'b1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            error <= 1'b0;
        end else begin
            error <= start_error | line_error | stray_error;
        end
    end

    // stage 0
    wire stage_clk;

    dpf_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (beat),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always @(posedge stage_clk or negedge reset_n) begin
        if (!reset_n) begin
            f_pixel <= 24'd0;
            f_row <= 11'd0;
            f_col <= 11'd0;
        end else begin
            f_pixel <= input_beat ? in_data[23:0] : 24'd0;
            f_row <= frame_start ? 11'd0 : next_row;
            f_col <= frame_start ? 11'd0 : next_col;
        end
    end

endmodule
