// ============================================================================
// axi_slave.sv
// AXI4-Lite slave adapter for the register bank
// ============================================================================

module axi_slave (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_early,

    // AXI4-Lite
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // Register bank requests
    output logic        write_en,
    output logic [11:0] write_addr,
    output logic [31:0] write_data,
    output logic [3:0]  write_strb,
    input  logic        write_error,
    output logic [11:0] read_addr,
    input  logic [31:0] read_data,
    input  logic        read_error
);

    logic        address_ready;
    logic        data_ready;
    logic        read_ready;
    logic        address_held;
    logic        data_held;
    logic [11:0] held_addr;
    logic [31:0] held_data;
    logic [3:0]  held_strb;
    logic        address_take;
    logic        data_take;
    logic        read_take;
    logic        address_held_next;
    logic        data_held_next;
    logic        bvalid_next;
    logic        rvalid_next;
    logic        write_failed;
    logic        read_failed;

    // Readies
    // Each ready is a register that the early reset masks, so no handshake
    // completes in the edge before the logic enters reset.
    assign s_axi_awready = address_ready & ~reset_early;
    assign s_axi_wready = data_ready & ~reset_early;
    assign s_axi_arready = read_ready & ~reset_early;

    assign address_take = s_axi_awvalid & s_axi_awready;
    assign data_take = s_axi_wvalid & s_axi_wready;
    assign read_take = s_axi_arvalid & s_axi_arready;

    // Write request at the later handshake
    assign write_en = (address_take | address_held) & (data_take | data_held);
    assign write_addr = address_held ? held_addr : s_axi_awaddr;
    assign write_data = data_held ? held_data : s_axi_wdata;
    assign write_strb = data_held ? held_strb : s_axi_wstrb;

    assign address_held_next = (address_take | address_held) & ~write_en;
    assign data_held_next = (data_take | data_held) & ~write_en;
    assign bvalid_next = write_en | (s_axi_bvalid & ~s_axi_bready);

    // Responses are OKAY (2'b00) or SLVERR (2'b10)
    assign s_axi_bresp = {write_failed, 1'b0};
    assign s_axi_rresp = {read_failed, 1'b0};

    // Read request
    assign read_addr = s_axi_araddr;
    assign rvalid_next = read_take | (s_axi_rvalid & ~s_axi_rready);

    // Write channel state
    always_ff @(posedge clk) begin
        if (reset) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            address_ready <= 1'b0;
            data_ready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            write_failed <= 1'b0;
        end else begin
            address_held <= address_held_next;
            data_held <= data_held_next;
            address_ready <= ~address_held_next & ~bvalid_next;
            data_ready <= ~data_held_next & ~bvalid_next;
            s_axi_bvalid <= bvalid_next;
            if (write_en) begin
                write_failed <= write_error;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            held_addr <= '0;
            held_data <= '0;
            held_strb <= '0;
        end else begin
            if (address_take) begin
                held_addr <= s_axi_awaddr;
            end
            if (data_take) begin
                held_data <= s_axi_wdata;
                held_strb <= s_axi_wstrb;
            end
        end
    end

    // Read channel state
    always_ff @(posedge clk) begin
        if (reset) begin
            read_ready <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= '0;
            read_failed <= 1'b0;
        end else begin
            read_ready <= ~rvalid_next;
            s_axi_rvalid <= rvalid_next;
            if (read_take) begin
                s_axi_rdata <= read_data;
                read_failed <= read_error;
            end
        end
    end

endmodule
