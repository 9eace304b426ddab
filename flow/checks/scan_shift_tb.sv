// ============================================================================
// scan_shift_tb.sv
// Flush of every scan chain of the layout netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS       = 8;
    localparam int  PATTERN_BITS = 96;
    localparam real HALF_PERIOD  = 2.5;

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int                lengths [CHAINS];
    logic [PATTERN_BITS-1:0] patterns [CHAINS];
    int                longest = 0;
    int                failures = 0;

    // Both clocks come from the tester at the shift rate, edges aligned
    always #(HALF_PERIOD) clock = ~clock;

    // Functional inputs rest at zero, resets are released
    csi_engine dut (
        .core_clk      (clock),
        .axi_clk       (clock),
        .core_rst_n    (1'b1),
        .axi_rst_n     (1'b1),
        .est_valid     (1'b0),
        .est_ready     (),
        .est_data      (128'd0),
        .est_carrier   (3'd0),
        .est_kind      (1'b0),
        .est_last      (1'b0),
        .rpt_valid     (),
        .rpt_last      (),
        .rpt_data      (),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .irq           (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Expected length of each chain, from the scan stage's report
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
                $fatal(1, "scan: no length given for chain %0d", chain);
            end
            longest = (lengths[chain] > longest) ? lengths[chain] : longest;
            for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
                patterns[chain][bit_index] = 1'($urandom_range(0, 1));
            end
        end
    end

    // Each flop inverts (the scan flop has only QN), so a chain of odd
    // length delivers the pattern inverted.
    function automatic logic expected(int chain, int cycle);
        int   position = cycle - lengths[chain];
        logic bit_value = (position >= 0 && position < PATTERN_BITS) ? patterns[chain][position] : 1'b0;
        return bit_value ^ 1'(lengths[chain] % 2);
    endfunction

    initial begin
        #1;

        // Fill every chain with zeros
        repeat (longest) begin
            @(negedge clock);
            scan_in = '0;
        end

        // Pattern in, and each chain's output checked from the first bit on
        for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < lengths[chain] + PATTERN_BITS && scan_out[chain] !== expected(chain, cycle)) begin
                    if (failures < 20) begin
                        $display("scan: chain %0d cycle %0d: out %b, expected %b", chain, cycle,
                                 scan_out[chain], expected(chain, cycle));
                    end
                    failures++;
                end
                scan_in[chain] = (cycle < PATTERN_BITS) ? patterns[chain][cycle] : 1'b0;
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d flops", chain, lengths[chain]);
        end
        if (failures != 0) begin
            $error("scan: %0d bits not delivered", failures);
        end else begin
            $display("scan: every chain delivered its pattern");
        end
        $finish;
    end

endmodule
