module dpf #(
    parameter KERNEL_TAPS = 25
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire [31:0] s_axis_tdata,
    input  wire [1:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    output wire        m_axis_tvalid,
    output wire [15:0] m_axis_tdata,
    output wire        m_axis_tuser,
    output wire        m_axis_tlast,
    output wire        frame_error
);

    wire         reset_n;

    wire         in_valid;
    wire [31:0]  in_data;
    wire [1:0]   in_user;
    wire         in_last;

    wire [10:0]  cfg_width;
    wire [9:0]   cfg_height;
    wire [11:0]  cfg_fpr_threshold;
    wire [3:0]   cfg_fpr_count;
    wire [2:0]   cfg_guide_shift;
    wire [5:0]   cfg_center_weight;
    wire [7:0]   cfg_edge_threshold;
    wire [3:0]   cfg_fill_step;
    wire         cfg_bypass_fpr;
    wire         cfg_bypass_filter;
    wire         cfg_bypass_fill;
    wire [383:0] cfg_table;

    wire         beat;
    wire         config_load;
    wire [23:0]  f_pixel;
    wire [10:0]  f_row;
    wire [10:0]  f_col;
    wire         error;

    wire [119:0] win_column;
    wire [15:0]  filter_pixel;
    wire         filter_edge_h;
    wire         filter_edge_v;
    wire [15:0]  fill_pixel;

    // chains are stitched after placement
    assign scan_out = 8'd0;

    dpf_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset_n   (reset_n)
    );

    dpf_input u_input (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_user       (in_user),
        .in_last       (in_last)
    );

    dpf_config u_config (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .write_valid        (in_valid & in_user[1]),
        .write_address      (in_data[31:24]),
        .write_data         (in_data[23:0]),
        .load               (config_load),
        .cfg_width          (cfg_width),
        .cfg_height         (cfg_height),
        .cfg_fpr_threshold  (cfg_fpr_threshold),
        .cfg_fpr_count      (cfg_fpr_count),
        .cfg_guide_shift    (cfg_guide_shift),
        .cfg_center_weight  (cfg_center_weight),
        .cfg_edge_threshold (cfg_edge_threshold),
        .cfg_fill_step      (cfg_fill_step),
        .cfg_bypass_fpr     (cfg_bypass_fpr),
        .cfg_bypass_filter  (cfg_bypass_filter),
        .cfg_bypass_fill    (cfg_bypass_fill),
        .cfg_table          (cfg_table)
    );

    dpf_frame u_frame (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_data     (in_data),
        .in_user     (in_user),
        .in_last     (in_last),
        .cfg_width   (cfg_width),
        .cfg_height  (cfg_height),
        .beat        (beat),
        .config_load (config_load),
        .f_pixel     (f_pixel),
        .f_row       (f_row),
        .f_col       (f_col),
        .error       (error)
    );

    dpf_linebuf u_linebuf (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .beat              (beat),
        .f_pixel           (f_pixel),
        .f_row             (f_row),
        .f_col             (f_col),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_fpr_threshold (cfg_fpr_threshold),
        .cfg_fpr_count     (cfg_fpr_count),
        .cfg_bypass_fpr    (cfg_bypass_fpr),
        .win_column        (win_column)
    );

    dpf_jbf #(
        .KERNEL_TAPS (KERNEL_TAPS)
    ) u_jbf (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .beat               (beat),
        .f_row              (f_row),
        .f_col              (f_col),
        .win_column         (win_column),
        .cfg_width          (cfg_width),
        .cfg_height         (cfg_height),
        .cfg_guide_shift    (cfg_guide_shift),
        .cfg_center_weight  (cfg_center_weight),
        .cfg_edge_threshold (cfg_edge_threshold),
        .cfg_bypass_filter  (cfg_bypass_filter),
        .cfg_table          (cfg_table),
        .filter_pixel       (filter_pixel),
        .filter_edge_h      (filter_edge_h),
        .filter_edge_v      (filter_edge_v)
    );

    dpf_holefill u_holefill (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .beat            (beat),
        .f_row           (f_row),
        .f_col           (f_col),
        .filter_pixel    (filter_pixel),
        .filter_edge_h   (filter_edge_h),
        .filter_edge_v   (filter_edge_v),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_fill_step   (cfg_fill_step),
        .cfg_bypass_fill (cfg_bypass_fill),
        .fill_pixel      (fill_pixel)
    );

    dpf_output u_output (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .beat           (beat),
        .frame_start    (config_load),
        .f_row          (f_row),
        .f_col          (f_col),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .fill_pixel     (fill_pixel),
        .frame_error_in (error),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .frame_error    (frame_error)
    );

endmodule
