module dpf_input (
    input  wire        clk,
    input  wire        reset_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,
    input  wire [31:0] s_axis_tdata,
    input  wire [1:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    output reg         in_valid,
    output reg  [31:0] in_data,
    output reg  [1:0]  in_user,
    output reg         in_last
);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            s_axis_tready <= 1'b0;
            in_valid <= 1'b0;
            in_data <= 32'd0;
            in_user <= 2'd0;
            in_last <= 1'b0;
        end else begin
            s_axis_tready <= 1'b1;
            in_valid <= s_axis_tvalid & s_axis_tready;
            in_data <= s_axis_tdata;
            in_user <= s_axis_tuser;
            in_last <= s_axis_tlast;
        end
    end

endmodule
