// ============================================================================
// reset_sync.sv
// Reset synchronizer with early reset output
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_early,
    output logic reset,
    output logic reset_async
);

    logic first_qn;
    logic second_qn;
    logic synchronized;

    // Asynchronous assertion, release after two edges
    // The first flop is set by the pin and the second cleared, so the second
    // flop's inverted output is the active-high reset without an inverter.
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b0),
        .SETN   (rst_n),
        .RESETN (1'b1),
        .QN     (first_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_qn),
        .SETN   (1'b1),
        .RESETN (rst_n),
        .QN     (second_qn)
    );

    // Test mode bypass
    assign synchronized = test_mode ? ~rst_n : second_qn;

    // The asynchronously asserted reset is read only by the assertions of
    // other units, which must not judge the random power-up state of the
    // edges before the registered reset takes effect.
    assign reset_async = synchronized;

    // Registered outputs
    always_ff @(posedge clk) begin
        reset_early <= synchronized;
        reset <= reset_early;
    end

endmodule
