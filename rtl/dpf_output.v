module dpf_output (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        beat,
    input  wire        frame_start,
    input  wire [10:0] f_row,
    input  wire [10:0] f_col,
    input  wire [10:0] cfg_width,
    input  wire [9:0]  cfg_height,
    input  wire [15:0] fill_pixel,
    input  wire        frame_error_in,
    output reg         m_axis_tvalid,
    output reg  [15:0] m_axis_tdata,
    output reg         m_axis_tuser,
    output reg         m_axis_tlast,
    output reg         frame_error
);

    // stage 0 holds item k-1 in the cycle of beat k, so item k-32 is 31 columns back
    wire borrow = (f_col < 11'd31);
    wire [10:0] column = borrow ? f_col + cfg_width - 11'd31 : f_col - 11'd31;
    wire [11:0] row = {1'b0, f_row} - {11'd0, borrow};

    // output row is row - 5, and row -1 wraps to 4095
    wire in_image = (row >= 12'd5) & (row < {2'b00, cfg_height} + 12'd5);

    // on a frame-start beat f_row and f_col still hold the old frame, but the item due out lies before the new one
    wire show = beat & ~frame_start & in_image;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            m_axis_tvalid <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            m_axis_tvalid <= show;
            frame_error <= frame_error_in;
        end
    end

    // data holds while tvalid is 0
    wire output_clk;

    dpf_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (show),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk or negedge reset_n) begin
        if (!reset_n) begin
            m_axis_tdata <= 16'd0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else begin
            m_axis_tdata <= fill_pixel;
            m_axis_tuser <= (row == 12'd5) & (column == 11'd0);
            m_axis_tlast <= (column == cfg_width - 11'd1);
        end
    end

endmodule
