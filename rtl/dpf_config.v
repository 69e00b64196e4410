module dpf_config (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire [7:0]   write_address,
    input  wire [23:0]  write_data,
    input  wire         load,
    output wire [10:0]  cfg_width,
    output wire [9:0]   cfg_height,
    output wire [11:0]  cfg_fpr_threshold,
    output wire [3:0]   cfg_fpr_count,
    output wire [2:0]   cfg_guide_shift,
    output wire [5:0]   cfg_center_weight,
    output wire [7:0]   cfg_edge_threshold,
    output wire [3:0]   cfg_fill_step,
    output wire         cfg_bypass_fpr,
    output wire         cfg_bypass_filter,
    output wire         cfg_bypass_fill,
    output wire [383:0] cfg_table
);

    // table reset value, 0 where the formula goes negative
    function [5:0] table_reset;
        input integer entry;
        integer value;
        begin
            value = 63 - 8 * (entry / 16) - 4 * (entry % 16);
            if (value < 0) begin
                value = 0;
            end
            table_reset = value[5:0];
        end
    endfunction

    // write strobes
    wire write_width = write_valid & (write_address == 8'h00);
    wire write_height = write_valid & (write_address == 8'h01);
    wire write_fpr = write_valid & (write_address == 8'h02);
    wire write_filter = write_valid & (write_address == 8'h03);
    wire write_fill = write_valid & (write_address == 8'h04);
    wire write_bypass = write_valid & (write_address == 8'h05);

    // write data clamps
    wire [7:0] width_field = write_data[10:3];
    wire [7:0] width_groups = (width_field < 8'd4) ? 8'd4 : (width_field > 8'd160) ? 8'd160 : width_field;
    wire [9:0] height_value = (write_data[9:0] == 10'd0) ? 10'd1 : write_data[9:0];

    // shadow banks
    wire width_clk;
    wire height_clk;
    wire fpr_clk;
    wire filter_clk;
    wire fill_clk;
    wire bypass_clk;

    dpf_clock_gate u_width_gate (
        .clk       (clk),
        .enable    (write_width),
        .scan_en   (scan_en),
        .gated_clk (width_clk)
    );

    dpf_clock_gate u_height_gate (
        .clk       (clk),
        .enable    (write_height),
        .scan_en   (scan_en),
        .gated_clk (height_clk)
    );

    dpf_clock_gate u_fpr_gate (
        .clk       (clk),
        .enable    (write_fpr),
        .scan_en   (scan_en),
        .gated_clk (fpr_clk)
    );

    dpf_clock_gate u_filter_gate (
        .clk       (clk),
        .enable    (write_filter),
        .scan_en   (scan_en),
        .gated_clk (filter_clk)
    );

    dpf_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (write_fill),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    dpf_clock_gate u_bypass_gate (
        .clk       (clk),
        .enable    (write_bypass),
        .scan_en   (scan_en),
        .gated_clk (bypass_clk)
    );

    // width is kept in groups of eight pixels
    reg [7:0]  shadow_width;
    reg [9:0]  shadow_height;
    reg [11:0] shadow_fpr_threshold;
    reg [3:0]  shadow_fpr_count;
    reg [2:0]  shadow_guide_shift;
    reg [5:0]  shadow_center_weight;
    reg [7:0]  shadow_edge_threshold;
    reg [3:0]  shadow_fill_step;
    reg [2:0]  shadow_bypass;

    always @(posedge width_clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_width <= 8'd160;
        end else begin
            shadow_width <= width_groups;
        end
    end

    always @(posedge height_clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_height <= 10'd800;
        end else begin
            shadow_height <= height_value;
        end
    end

    always @(posedge fpr_clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_fpr_threshold <= 12'd32;
            shadow_fpr_count <= 4'd3;
        end else begin
            shadow_fpr_threshold <= write_data[11:0];
            shadow_fpr_count <= write_data[19:16];
        end
    end

    always @(posedge filter_clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_guide_shift <= 3'd2;
            shadow_center_weight <= 6'd32;
        end else begin
            shadow_guide_shift <= write_data[2:0];
            shadow_center_weight <= write_data[13:8];
        end
    end

    always @(posedge fill_clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_edge_threshold <= 8'd24;
            shadow_fill_step <= 4'd2;
        end else begin
            shadow_edge_threshold <= write_data[7:0];
            shadow_fill_step <= write_data[11:8];
        end
    end

    always @(posedge bypass_clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_bypass <= 3'd0;
        end else begin
            shadow_bypass <= write_data[2:0];
        end
    end

    // active set, loaded on the frame-start beat
    wire active_clk;

    dpf_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    reg [7:0]  active_width;
    reg [9:0]  active_height;
    reg [11:0] active_fpr_threshold;
    reg [3:0]  active_fpr_count;
    reg [2:0]  active_guide_shift;
    reg [5:0]  active_center_weight;
    reg [7:0]  active_edge_threshold;
    reg [3:0]  active_fill_step;
    reg [2:0]  active_bypass;

    always @(posedge active_clk or negedge reset_n) begin
        if (!reset_n) begin
            active_width <= 8'd160;
            active_height <= 10'd800;
            active_fpr_threshold <= 12'd32;
            active_fpr_count <= 4'd3;
            active_guide_shift <= 3'd2;
            active_center_weight <= 6'd32;
            active_edge_threshold <= 8'd24;
            active_fill_step <= 4'd2;
            active_bypass <= 3'd0;
        end else begin
            active_width <= shadow_width;
            active_height <= shadow_height;
            active_fpr_threshold <= shadow_fpr_threshold;
            active_fpr_count <= shadow_fpr_count;
            active_guide_shift <= shadow_guide_shift;
            active_center_weight <= shadow_center_weight;
            active_edge_threshold <= shadow_edge_threshold;
            active_fill_step <= shadow_fill_step;
            active_bypass <= shadow_bypass;
        end
    end

    assign cfg_width = {active_width, 3'b000};
    assign cfg_height = active_height;
    assign cfg_fpr_threshold = active_fpr_threshold;
    assign cfg_fpr_count = active_fpr_count;
    assign cfg_guide_shift = active_guide_shift;
    assign cfg_center_weight = active_center_weight;
    assign cfg_edge_threshold = active_edge_threshold;
    assign cfg_fill_step = active_fill_step;
    assign cfg_bypass_fpr = active_bypass[0];
    assign cfg_bypass_filter = active_bypass[1];
    assign cfg_bypass_fill = active_bypass[2];

    // weight table, four entries to a word at 0x10 to 0x1f
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : table_word
            localparam [7:0] ADDRESS = 8'h10 + word;
            localparam [23:0] RESET_WORD = {table_reset(4 * word + 3), table_reset(4 * word + 2), table_reset(4 * word + 1), table_reset(4 * word)};

            wire word_clk;
            reg [23:0] shadow_word;
            reg [23:0] active_word;

            dpf_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_valid & (write_address == ADDRESS)),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk or negedge reset_n) begin
                if (!reset_n) begin
                    shadow_word <= RESET_WORD;
                end else begin
                    shadow_word <= write_data;
                end
            end

            always @(posedge active_clk or negedge reset_n) begin
                if (!reset_n) begin
                    active_word <= RESET_WORD;
                end else begin
                    active_word <= shadow_word;
                end
            end

            assign cfg_table[24 * word +: 24] = active_word;
        end
    endgenerate

endmodule
