// ============================================================================
// clock_gate_cell.sv
// Zero-delay model of the kit's integrated clock gates
// ============================================================================

// Every ICG master of the netlist is renamed to this module for the scan
// shift simulation, because the models made from Liberty leave clock gates
// out.
module clock_gate_cell (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_held;

    always_latch begin
        if (!CLK) begin
            enable_held <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_held;

endmodule
