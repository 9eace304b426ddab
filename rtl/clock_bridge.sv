// ============================================================================
// clock_bridge.sv
// START and event transfer between core and AXI clocks
// ============================================================================

module clock_bridge (
    input  logic        clk,
    input  logic        reset,

    // From the register bank (axi_clk)
    input  logic        start_pulse,
    input  logic [7:0]  config_shadow,

    // To the core
    output logic        start_take,
    output logic [7:0]  start_config,

    // Core events and state
    input  logic        core_busy,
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

    // To the register bank (axi_clk)
    output logic        axi_core_busy,
    output logic        axi_core_reset,
    output logic        axi_event_done,
    output logic        axi_event_no_cov,
    output logic        axi_event_no_eig,
    output logic        axi_event_stream_error,
    output logic [15:0] axi_cov_valid,
    output logic [7:0]  axi_cov_latest,
    output logic [1:0]  axi_eig_valid,
    output logic [2:0]  axi_eig_tag0,
    output logic [2:0]  axi_eig_tag1,
    output logic        axi_eig_newer
);

    logic       start_seen;
    logic       start_edge;
    logic [3:0] events;
    logic [3:0] events_delayed;
    logic [3:0] events_stretched;

    // START edge detection
    // The pulse spans two core edges, and only the first one takes it.
    assign start_edge = start_pulse & ~start_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            start_seen <= 1'b0;
            start_take <= 1'b0;
            start_config <= '0;
        end else begin
            start_seen <= start_pulse;
            start_take <= start_edge;
            if (start_edge) begin
                start_config <= config_shadow;
            end
        end
    end

    // Event stretch
    // A one-cycle event ORed with its delayed copy stays high for two core
    // cycles, so exactly one axi_clk edge samples it.
    assign events = {event_stream_error, event_no_eig, event_no_cov, event_done};

    always_ff @(posedge clk) begin
        if (reset) begin
            events_delayed <= '0;
        end else begin
            events_delayed <= events;
        end
    end

    assign events_stretched = events | events_delayed;
    assign axi_event_done = events_stretched[0];
    assign axi_event_no_cov = events_stretched[1];
    assign axi_event_no_eig = events_stretched[2];
    assign axi_event_stream_error = events_stretched[3];

    // Live state
    // The buffer table clears one edge after the reset rises, so it is masked
    // here to read zero for as long as CORE_RESET reads 1.
    assign axi_core_busy = core_busy;
    assign axi_core_reset = reset;
    assign axi_cov_valid = reset ? '0 : cov_valid;
    assign axi_cov_latest = reset ? '0 : cov_latest;
    assign axi_eig_valid = reset ? '0 : eig_valid;
    assign axi_eig_tag0 = reset ? '0 : eig_tag0;
    assign axi_eig_tag1 = reset ? '0 : eig_tag1;
    assign axi_eig_newer = reset ? 1'b0 : eig_newer;

endmodule
