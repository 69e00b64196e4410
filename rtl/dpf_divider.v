module dpf_divider (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [22:0] dividend,
    input  wire [10:0] divisor,
    output wire [11:0] quotient
);

    // the dividend must stay below 4096 times the divisor, which makes its top eleven bits a
    // partial remainder that is already smaller than the divisor
    wire [10:0] remainder_in [0:5];
    wire [11:0] bits_in [0:6];
    wire [10:0] divisor_in [0:5];

    assign remainder_in[0] = dividend[22:12];
    assign bits_in[0] = dividend[11:0];
    assign divisor_in[0] = divisor;

    genvar stage;
    generate
        for (stage = 0; stage < 6; stage = stage + 1) begin : step

            // upper quotient bit
            wire [11:0] trial_upper = {remainder_in[stage], bits_in[stage][11]};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [12:0] difference_upper = {1'b0, trial_upper} - {2'b00, divisor_in[stage]};
            /* verilator lint_on UNUSEDSIGNAL */
            wire        take_upper = ~difference_upper[12];
            wire [10:0] remainder_upper = take_upper ? difference_upper[10:0] : trial_upper[10:0];

            // lower quotient bit
            wire [11:0] trial_lower = {remainder_upper, bits_in[stage][10]};
            wire        take_lower;

            // dividend bits shift out at the top as quotient bits enter at the bottom
            reg [11:0] bits;

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    bits <= 12'd0;
                end else begin
                    bits <= {bits_in[stage][9:0], take_upper, take_lower};
                end
            end

            assign bits_in[stage+1] = bits;

            if (stage < 5) begin : carry
                /* verilator lint_off UNUSEDSIGNAL */
                wire [12:0] difference_lower = {1'b0, trial_lower} - {2'b00, divisor_in[stage]};
                /* verilator lint_on UNUSEDSIGNAL */
                wire [10:0] remainder_lower = take_lower ? difference_lower[10:0] : trial_lower[10:0];
                reg  [10:0] remainder;
                reg  [10:0] held_divisor;

                assign take_lower = ~difference_lower[12];

                always @(posedge clk or negedge reset_n) begin
                    if (!reset_n) begin
                        remainder <= 11'd0;
                        held_divisor <= 11'd0;
                    end else begin
                        remainder <= remainder_lower;
                        held_divisor <= divisor_in[stage];
                    end
                end

                assign remainder_in[stage+1] = remainder;
                assign divisor_in[stage+1] = held_divisor;
            end else begin : last
                assign take_lower = trial_lower >= {1'b0, divisor_in[stage]};
            end

        end
    endgenerate

    assign quotient = bits_in[6];

endmodule
