// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.sv
// Behavioural model of the kit's asynchronous-reset flop
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic RESETN,
    input  logic SETN,
    input  logic CLK
);

    // SETN wins when both pins are low, as in the cell's Liberty function.
    always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= ~D;
        end
    end

endmodule
