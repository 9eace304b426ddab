// ============================================================================
// wrapper_tb.sv
// Reset synchronizer and bank wrapper unit testbench
// ============================================================================

`timescale 1ns/1ps

module wrapper_tb;

    localparam real PERIOD = 0.678168;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic         reset_early;
    logic         reset;

    logic         rd_en = 1'b0;
    logic [7:0]   rd_addr = '0;
    logic         wr_en = 1'b0;
    logic [7:0]   wr_addr = '0;
    logic [63:0]  wr_data = '0;
    logic [63:0]  rd_data;

    logic         wide_rd_en = 1'b0;
    logic [7:0]   wide_rd_addr = '0;
    logic         wide_wr_en = 1'b0;
    logic [7:0]   wide_wr_addr = '0;
    logic [127:0] wide_wr_data = '0;
    logic [127:0] wide_rd_data;

    logic         store_rd_en = 1'b0;
    logic [5:0]   store_rd_addr = '0;
    logic         store_wr_en = 1'b0;
    logic [5:0]   store_wr_addr = '0;
    logic [255:0] store_wr_data = '0;
    logic [255:0] store_rd_data;

    int           passed = 0;
    int           failed = 0;

    always #(PERIOD / 2) clk = ~clk;

    reset_sync u_sync (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .reset_early (reset_early),
        .reset       (reset),
        .reset_async ()
    );

    sram_256x64 u_cov (
        .clk     (clk),
        .reset   (reset),
        .reset_async (1'b0),
        .scan_en (scan_en),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_data (rd_data)
    );

    sram_256x128 u_eig (
        .clk     (clk),
        .reset   (reset),
        .reset_async (1'b0),
        .scan_en (scan_en),
        .rd_en   (wide_rd_en),
        .rd_addr (wide_rd_addr),
        .wr_en   (wide_wr_en),
        .wr_addr (wide_wr_addr),
        .wr_data (wide_wr_data),
        .rd_data (wide_rd_data)
    );

    sram_64x256 u_coef (
        .clk     (clk),
        .reset   (reset),
        .reset_async (1'b0),
        .scan_en (scan_en),
        .rd_en   (store_rd_en),
        .rd_addr (store_rd_addr),
        .wr_en   (store_wr_en),
        .wr_addr (store_wr_addr),
        .wr_data (store_wr_data),
        .rd_data (store_rd_data)
    );

    task automatic check(input logic condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // Inputs change a quarter period after the rising edge.
    task automatic step(input int cycles);
        repeat (cycles) @(posedge clk);
        #(PERIOD / 4);
    endtask

    // ------------------------------------------------------------------------
    // Reset synchronizer
    // ------------------------------------------------------------------------

    task automatic test_reset_sync();
        // Assertion is asynchronous, the outputs follow at the next edges
        step(5);
        rst_n = 1'b0;
        #(PERIOD / 4);
        check(reset_early == 1'b0, "reset_early waits for an edge");
        step(1);
        check(reset_early == 1'b1 && reset == 1'b0, "reset_early one edge after the pin");
        step(1);
        check(reset_early == 1'b1 && reset == 1'b1, "reset two edges after the pin");

        // Release after two edges, then the two registered stages
        rst_n = 1'b1;
        step(2);
        check(reset_early == 1'b1, "reset_early held for the two release edges");
        step(1);
        check(reset_early == 1'b0 && reset == 1'b1, "reset_early falls at the third edge");
        step(1);
        check(reset == 1'b0, "reset falls at the fourth edge");

        // Test mode passes the pin through the registered stages only
        test_mode = 1'b1;
        step(2);
        rst_n = 1'b0;
        step(1);
        check(reset_early == 1'b1 && reset == 1'b0, "test mode: reset_early one edge after the pin");
        rst_n = 1'b1;
        step(1);
        check(reset_early == 1'b0 && reset == 1'b1, "test mode: release after one edge");
        step(1);
        check(reset == 1'b0, "test mode: reset follows");
        test_mode = 1'b0;
        step(2);
    endtask

    // ------------------------------------------------------------------------
    // Bank wrappers
    // ------------------------------------------------------------------------

    task automatic write_cov(input logic [7:0] address, input logic [63:0] data);
        wr_en = 1'b1;
        wr_addr = address;
        wr_data = data;
        step(1);
        wr_en = 1'b0;
    endtask

    task automatic test_read_latency();
        logic [63:0] previous;

        write_cov(8'd3, 64'h0123_4567_89ab_cdef);
        write_cov(8'd4, 64'hfedc_ba98_7654_3210);
        write_cov(8'd3, 64'h0000_0000_0000_0010);
        step(3);

        // Read requested before edge E, data from edge E + 2
        previous = rd_data;
        rd_en = 1'b1;
        rd_addr = 8'd3;
        step(1);
        rd_en = 1'b0;
        check(rd_data == previous, "no data at E");
        step(1);
        check(rd_data == previous, "no data at E + 1");
        step(1);
        check(rd_data == 64'h0000_0000_0000_0010, "whole-word write, data at E + 2");
        step(5);
        check(rd_data == 64'h0000_0000_0000_0010, "read data holds");

        // Back-to-back reads
        rd_en = 1'b1;
        rd_addr = 8'd4;
        step(1);
        rd_addr = 8'd3;
        step(1);
        rd_en = 1'b0;
        step(1);
        check(rd_data == 64'hfedc_ba98_7654_3210, "first of two reads");
        step(1);
        check(rd_data == 64'h0000_0000_0000_0010, "second of two reads");

        // A write between reads leaves the read data alone
        write_cov(8'd4, 64'h1111_2222_3333_4444);
        step(3);
        check(rd_data == 64'h0000_0000_0000_0010, "a write leaves rd_data");

        // Scan shift holds the chip enable low
        scan_en = 1'b1;
        write_cov(8'd4, 64'hdead_beef_dead_beef);
        step(2);
        scan_en = 1'b0;
        rd_en = 1'b1;
        rd_addr = 8'd4;
        step(1);
        rd_en = 1'b0;
        step(2);
        check(rd_data == 64'h1111_2222_3333_4444, "no write during scan shift");
    endtask

    task automatic test_wide_banks();
        wide_wr_en = 1'b1;
        wide_wr_addr = 8'd151;
        wide_wr_data = {4{32'h5a5a_0f0f}};
        store_wr_en = 1'b1;
        store_wr_addr = 6'd37;
        store_wr_data = {8{32'h1234_8765}};
        step(1);
        wide_wr_en = 1'b0;
        store_wr_en = 1'b0;
        wide_rd_en = 1'b1;
        wide_rd_addr = 8'd151;
        store_rd_en = 1'b1;
        store_rd_addr = 6'd37;
        step(1);
        wide_rd_en = 1'b0;
        store_rd_en = 1'b0;
        step(1);
        check(wide_rd_data != {4{32'h5a5a_0f0f}}, "256x128 no data at E + 1");
        step(1);
        check(wide_rd_data == {4{32'h5a5a_0f0f}}, "256x128 read at E + 2");
        check(store_rd_data == {8{32'h1234_8765}}, "64x256 read at E + 2");
    endtask

    // The wrapper's assertion must stop the run on a read and a write together.
    task automatic bad_access();
        rd_en = 1'b1;
        wr_en = 1'b1;
        step(2);
        rd_en = 1'b0;
        wr_en = 1'b0;
    endtask

    initial begin
        step(4);
        rst_n = 1'b1;
        step(6);
        check(reset == 1'b0 && reset_early == 1'b0, "reset released");
        test_reset_sync();
        test_read_latency();
        test_wide_banks();
        if ($test$plusargs("bad_access")) begin
            bad_access();
        end
        step(2);
        $display("wrapper: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(PERIOD * 2000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
