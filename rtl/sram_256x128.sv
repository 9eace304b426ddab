// ============================================================================
// sram_256x128.sv
// Eigenvector bank wrapper, 256 words of 128 bits
// ============================================================================

module sram_256x128 (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_async,
    input  logic         scan_en,
    input  logic         rd_en,
    input  logic [7:0]   rd_addr,
    input  logic         wr_en,
    input  logic [7:0]   wr_addr,
    input  logic [127:0] wr_data,
    output logic [127:0] rd_data
);

    logic         request;
    logic         request_write;
    logic [7:0]   request_addr;
    logic [127:0] request_data;
    logic         read_done;
    logic         bank_clk;
    logic [127:0] bank_out;

    // Request registers
    always_ff @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
            request_write <= 1'b0;
            read_done <= 1'b0;
        end else begin
            request <= rd_en | wr_en;
            request_write <= wr_en;
            read_done <= request & ~request_write;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_en | wr_en) begin
            request_addr <= wr_en ? wr_addr : rd_addr;
        end
        if (wr_en) begin
            request_data <= wr_data;
        end
    end

    // Bank clock gate
    clock_gate u_gate (
        .clk         (clk),
        .enable      (request | reset),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // Macro
    fakeram_256x128 u_bank (
        .clk     (bank_clk),
        .ce_in   (request & ~scan_en),
        .we_in   (request_write),
        .addr_in (request_addr),
        .wd_in   (request_data),
        .rd_out  (bank_out)
    );

    // Read data register
    always_ff @(posedge clk) begin
        if (reset) begin
            rd_data <= '0;
        end else if (read_done) begin
            rd_data <= bank_out;
        end
    end

    read_write_exclusive: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_async !== 1'b0) !(rd_en && wr_en));

endmodule
