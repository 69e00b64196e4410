module dpf_jbf_tap (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [11:0] disparity,
    input  wire [1:0]  confidence_class,
    input  wire [7:0]  guide,
    input  wire [7:0]  center_guide,
    input  wire [2:0]  guide_shift,
    input  wire [95:0] ring_table,
    input  wire        enable,
    input  wire [11:0] product_disparity,
    output reg  [5:0]  weight,
    output reg  [17:0] product
);

    // guide difference
    wire [8:0] difference_up = {1'b0, guide} - {1'b0, center_guide};
    wire [7:0] difference_down = center_guide - guide;
    wire [7:0] difference = difference_up[8] ? difference_down : difference_up[7:0];

    // bin
    wire [7:0] shifted = difference >> guide_shift;
    wire       saturated = |shifted[7:4];
    wire [3:0] bin = saturated ? 4'd15 : shifted[3:0];

    // table read and confidence shift
    wire [5:0] entry = ring_table[6*bin +: 6];
    wire [1:0] drop = 2'd3 - confidence_class;
    wire [5:0] scaled = entry >> drop;
    wire       weighed = enable & (|disparity);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            weight <= 6'd0;
        end else begin
            weight <= weighed ? scaled : 6'd0;
        end
    end

    // the window has moved on by one column when the multiply runs, so product_disparity
    // is the same pixel taken from the column to the left
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            product <= 18'd0;
        end else begin
            product <= weight * product_disparity;
        end
    end

endmodule
