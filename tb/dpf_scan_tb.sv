`timescale 1ns/1ps

module dpf_scan_tb;

    localparam real PERIOD_NS = 20.0;
    localparam int CHAINS = 8;

    // random bits compared at each chain's output
    localparam int PATTERN_BITS = 512;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;
    wire s_axis_tready;
    wire m_axis_tvalid;
    wire [15:0] m_axis_tdata;
    wire m_axis_tuser;
    wire m_axis_tlast;
    wire frame_error;

    // the tester holds the stream idle while the chains shift
    dpf dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (32'd0),
        .s_axis_tuser  (2'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .frame_error   (frame_error)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    int length[CHAINS];
    int longest = 0;
    bit sent[CHAINS][$];
    int compared[CHAINS];
    int wrong[CHAINS];
    int failures = 0;

    initial begin
        int seed;
        int edges;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $error("no length for chain %0d (+length%0d=N)", chain, chain);
                $finish;
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end

        // Bit k is driven before edge k. After edge n the last flop of a chain of
        // length L holds bit n - L + 1, which scan_out shows until the next edge.
        edges = 0;
        while (edges < longest + PATTERN_BITS) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int bit_index;
                bit_index = edges - length[chain];
                if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
                    compared[chain]++;
                    if (scan_out[chain] !== sent[chain][bit_index]) begin
                        wrong[chain]++;
                        if (wrong[chain] <= 3)
                            $display("chain %0d: bit %0d came out as %b, sent %b", chain, bit_index, scan_out[chain],
                                     sent[chain][bit_index]);
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = 1'($urandom);
                sent[chain].push_back(scan_in[chain]);
            end
            @(posedge clk);
            edges++;
        end
        @(negedge clk);

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], wrong[chain]);
            if (wrong[chain] != 0 || compared[chain] != PATTERN_BITS)
                failures++;
        end
        if (failures != 0) begin
            $error("%0d chains failed to shift", failures);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
