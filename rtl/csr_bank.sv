// ============================================================================
// csr_bank.sv
// Control and status registers with interrupt
// ============================================================================

module csr_bank #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_early,

    // Requests from the adapter
    input  logic        write_en,
    input  logic [11:0] write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strb,
    output logic        write_error,
    input  logic [11:0] read_addr,
    output logic [31:0] read_data,
    output logic        read_error,

    // Live core state and stretched events
    input  logic        core_busy,
    input  logic        core_reset,
    input  logic        event_done,
    input  logic        event_no_cov,
    input  logic        event_no_eig,
    input  logic        event_stream_error,
    input  logic [15:0] cov_valid,
    input  logic [7:0]  cov_latest,
    input  logic [1:0]  eig_valid,
    input  logic [2:0]  eig_tag0,
    input  logic [2:0]  eig_tag1,
    input  logic        eig_newer,

    // Start and configuration
    output logic        start_pulse,
    output logic [7:0]  config_shadow,
    output logic        irq
);

    localparam logic [7:0] VERSION = 8'h01;

    // Word offsets
    localparam logic [9:0] WORD_ID          = 10'd0;
    localparam logic [9:0] WORD_CTRL        = 10'd1;
    localparam logic [9:0] WORD_CONFIG      = 10'd2;
    localparam logic [9:0] WORD_STATUS      = 10'd3;
    localparam logic [9:0] WORD_IRQ_ENABLE  = 10'd4;
    localparam logic [9:0] WORD_COV_BUFFERS = 10'd5;
    localparam logic [9:0] WORD_EIG_BUFFERS = 10'd6;

    // Flag positions inside STATUS[13:8]
    localparam int DONE            = 0;
    localparam int ABORTED         = 1;
    localparam int START_IGNORED   = 2;
    localparam int NO_COVARIANCE   = 3;
    localparam int NO_EIGENVECTORS = 4;
    localparam int STREAM_ERROR    = 5;

    logic [2:0]  carrier;
    logic [1:0]  beams;
    logic        rank;
    logic        psk;
    logic        sbamp;
    logic        pending;
    logic [5:0]  flags;
    logic [5:0]  irq_enable;

    logic [9:0]  write_word;
    logic        write_mapped;
    logic        write_ctrl;
    logic        write_config;
    logic        write_status;
    logic        write_irq_enable;
    logic        start_request;
    logic        start_accept;
    logic        aborted;
    logic [5:0]  flag_set;
    logic [5:0]  flag_clear;
    logic [5:0]  flags_next;
    logic [5:0]  irq_enable_next;

    logic [9:0]  read_word;
    logic [31:0] id_value;
    logic [31:0] config_value;
    logic [31:0] status_value;
    logic [31:0] irq_enable_value;
    logic [31:0] cov_buffers_value;
    logic [31:0] eig_buffers_value;

    // Write decode
    assign write_word = write_addr[11:2];
    assign write_mapped = (write_addr[1:0] == 2'b00) && (write_word <= WORD_EIG_BUFFERS);
    assign write_error = ~write_mapped;
    assign write_ctrl = write_en && write_mapped && (write_word == WORD_CTRL);
    assign write_config = write_en && write_mapped && (write_word == WORD_CONFIG);
    assign write_status = write_en && write_mapped && (write_word == WORD_STATUS);
    assign write_irq_enable = write_en && write_mapped && (write_word == WORD_IRQ_ENABLE);

    // START accept rule
    assign start_request = write_ctrl & write_data[0] & write_strb[0];
    assign start_accept = start_request & ~pending & ~core_busy & ~core_reset;

    // A done event that arrives with the core reset ends the report normally.
    assign aborted = pending & core_reset & ~event_done;

    // Event flags, set wins over clear
    assign flag_set[DONE] = event_done;
    assign flag_set[ABORTED] = aborted;
    assign flag_set[START_IGNORED] = start_request & ~start_accept;
    assign flag_set[NO_COVARIANCE] = event_no_cov;
    assign flag_set[NO_EIGENVECTORS] = event_no_eig;
    assign flag_set[STREAM_ERROR] = event_stream_error;

    assign flag_clear = (write_status && write_strb[1]) ? write_data[13:8] : 6'd0;
    assign flags_next = (flags & ~flag_clear) | flag_set;
    assign irq_enable_next = (write_irq_enable && write_strb[1]) ? write_data[13:8] : irq_enable;

    // Start, pending and flags
    // irq follows the registered flags and enables one edge later, which
    // keeps the decode of a write out of its path. A read of STATUS is
    // taken one edge after the flag changes at the earliest, so the two
    // views agree on the bus.
    always_ff @(posedge clk) begin
        if (reset) begin
            start_pulse <= 1'b0;
            pending <= 1'b0;
            flags <= '0;
            irq_enable <= '0;
            irq <= 1'b0;
        end else begin
            start_pulse <= start_accept;
            pending <= start_accept | (pending & ~event_done & ~core_reset);
            flags <= flags_next;
            irq_enable <= irq_enable_next;
            irq <= |(flags & irq_enable) & ~reset_early;
        end
    end

    // Configuration shadow
    always_ff @(posedge clk) begin
        if (reset) begin
            carrier <= '0;
            beams <= '0;
            rank <= 1'b0;
            psk <= 1'b0;
            sbamp <= 1'b0;
        end else if (write_config) begin
            if (write_strb[0]) begin
                carrier <= write_data[2:0];
                beams <= write_data[5:4];
            end
            if (write_strb[1]) begin
                rank <= write_data[8];
                psk <= write_data[12];
            end
            if (write_strb[2]) begin
                sbamp <= write_data[16];
            end
        end
    end

    assign config_shadow = {sbamp, psk, rank, beams, carrier};

    // Read values
    assign id_value          = {16'd0, 8'(LANES), VERSION};
    assign config_value      = {15'd0, sbamp, 3'd0, psk, 3'd0, rank, 2'd0, beams, 1'b0, carrier};
    assign status_value      = {18'd0, flags, 5'd0, pending, core_reset, core_busy};
    assign irq_enable_value  = {18'd0, irq_enable, 8'd0};
    assign cov_buffers_value = {8'd0, cov_latest, cov_valid};
    assign eig_buffers_value = {19'd0, eig_newer, 1'b0, eig_tag1, 1'b0, eig_tag0, 2'd0, eig_valid};

    // Read decode
    assign read_word = read_addr[11:2];
    assign read_error = (read_addr[1:0] != 2'b00) || (read_word > WORD_EIG_BUFFERS);

    always_comb begin
        read_data = '0;
        if (!read_error) begin
            case (read_word)
                WORD_ID:          read_data = id_value;
                WORD_CONFIG:      read_data = config_value;
                WORD_STATUS:      read_data = status_value;
                WORD_IRQ_ENABLE:  read_data = irq_enable_value;
                WORD_COV_BUFFERS: read_data = cov_buffers_value;
                WORD_EIG_BUFFERS: read_data = eig_buffers_value;
                default:          read_data = '0;
            endcase
        end
    end

endmodule
