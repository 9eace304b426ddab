// ============================================================================
// csi_engine.sv
// Type II CSI compression engine, top level
// ============================================================================

module csi_engine #(
    parameter int LANES = 16
) (
    // Clocks and resets
    input  logic         core_clk,
    input  logic         axi_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,

    // West stream from channel estimation
    input  logic         est_valid,
    output logic         est_ready,
    input  logic [127:0] est_data,
    input  logic [2:0]   est_carrier,
    input  logic         est_kind,
    input  logic         est_last,

    // East report stream
    output logic         rpt_valid,
    output logic         rpt_last,
    output logic [63:0]  rpt_data,

    // AXI4-Lite slave
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         irq,

    // Scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

endmodule
