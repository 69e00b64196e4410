module dpf_fpr (
    input  wire [23:0] centre,
    input  wire [35:0] above_disparity,
    input  wire [23:0] side_disparity,
    input  wire [35:0] below_disparity,
    input  wire        inside_above,
    input  wire        inside_below,
    input  wire        inside_left,
    input  wire        inside_right,
    input  wire [11:0] cfg_fpr_threshold,
    input  wire [3:0]  cfg_fpr_count,
    input  wire        cfg_bypass_fpr,
    output wire [23:0] filtered_pixel
);

    // neighbors, left to right in each row, the row above first
    wire [11:0] centre_disparity = centre[11:0];
    wire [95:0] disparities = {below_disparity, side_disparity, above_disparity};
    wire [7:0] neighbor_inside = {inside_below & inside_right,
                                  inside_below,
                                  inside_below & inside_left,
                                  inside_right,
                                  inside_left,
                                  inside_above & inside_right,
                                  inside_above,
                                  inside_above & inside_left};

    // neighbors that differ from the centre
    wire [12:0] upper = {1'b0, centre_disparity} + {1'b0, cfg_fpr_threshold};
    wire [12:0] lower = {1'b0, centre_disparity} - {1'b0, cfg_fpr_threshold};
    wire [7:0] different;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : neighbor
            wire [11:0] disparity = disparities[12*n +: 12];
            wire above_centre = {1'b0, disparity} > upper;
            wire below_centre = ~lower[12] & (disparity < lower[11:0]);
            assign different[n] = neighbor_inside[n] & (|disparity) & (above_centre | below_centre);
        end
    endgenerate

    // count and decide
    wire [3:0] count = {3'b000, different[0]} + {3'b000, different[1]}
                     + {3'b000, different[2]} + {3'b000, different[3]}
                     + {3'b000, different[4]} + {3'b000, different[5]}
                     + {3'b000, different[6]} + {3'b000, different[7]};
    wire centre_valid = |centre_disparity;
    wire remove = centre_valid & (count > cfg_fpr_count) & ~cfg_bypass_fpr;

    // a removed pixel keeps its guide
    assign filtered_pixel = remove ? {centre[23:16], 16'd0} : centre;

endmodule
