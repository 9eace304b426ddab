// ============================================================================
// beam_lane.sv
// Rotate-and-accumulate lane with result hold register
// ============================================================================

module beam_lane #(
    parameter int LANE  = 0,
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        reset,

    // Broadcast, index cycle
    input  logic        bcast_mode,
    input  logic        bcast_first,
    input  logic        bcast_last,
    input  logic        bcast_weight,
    input  logic        bcast_half,
    input  logic [3:0]  bcast_index1,
    input  logic [3:0]  bcast_index2,
    input  logic [1:0]  bcast_q1,
    input  logic [1:0]  bcast_q2,
    input  logic [3:0]  bcast_beam,

    // Broadcast, entry one cycle after its indices
    input  logic [31:0] bcast_entry,

    // Result chain
    input  logic        chain_in_valid,
    input  logic        chain_in_mode,
    input  logic [39:0] chain_in_value,
    output logic        chain_out_valid,
    output logic        chain_out_mode,
    output logic [39:0] chain_out_value
);

    // ------------------------------------------------------------------------
    // Lane constants
    // ------------------------------------------------------------------------

    localparam logic [1:0] SEARCH_U1   = 2'(LANE % 4);
    localparam logic [1:0] SEARCH_U2   = 2'((LANE % 16) / 4);
    localparam logic       JOB_IMAG    = 1'(LANE % 2);

    // ------------------------------------------------------------------------
    // Stage 1: twiddle index
    // ------------------------------------------------------------------------

    logic [1:0] beam_u1;
    logic [1:0] beam_u2;
    logic [3:0] beam_m1;
    logic [3:0] beam_m2;
    logic [3:0] phase_offset;
    logic [3:0] phase_next;

    // At 8 lanes the second half of a group takes beams u = 8 to 15
    always_comb begin
        if (bcast_mode) begin
            beam_u1 = bcast_beam[1:0];
            beam_u2 = bcast_beam[3:2];
        end else if (LANES == 8) begin
            beam_u1 = SEARCH_U1;
            beam_u2 = {bcast_half, SEARCH_U2[0]};
        end else begin
            beam_u1 = SEARCH_U1;
            beam_u2 = SEARCH_U2;
        end
        beam_m1 = {beam_u1, bcast_q1};
        beam_m2 = {beam_u2, bcast_q2};
        // Imaginary jobs use k - 4, which is k + 12 modulo 16
        phase_offset = (bcast_mode && JOB_IMAG) ? 4'd12 : 4'd0;
        phase_next = beam_m1 * bcast_index1 + beam_m2 * bcast_index2 + phase_offset;
    end

    logic [3:0] phase;
    logic       mode_1;
    logic       first_1;
    logic       last_1;
    logic       weight_1;

    always_ff @(posedge clk) begin
        phase <= phase_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            mode_1   <= 1'b0;
            first_1  <= 1'b0;
            last_1   <= 1'b0;
            weight_1 <= 1'b0;
        end else begin
            mode_1   <= bcast_mode;
            first_1  <= bcast_first;
            last_1   <= bcast_last;
            weight_1 <= bcast_weight;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: twiddle table and entry register
    // ------------------------------------------------------------------------

    // S_k equals C_(k - 4), so one table serves both
    function automatic logic signed [11:0] cosine_of(input logic [3:0] index);
        case (index)
            4'd0:    return 12'sd1024;
            4'd1:    return 12'sd946;
            4'd2:    return 12'sd724;
            4'd3:    return 12'sd392;
            4'd4:    return 12'sd0;
            4'd5:    return -12'sd392;
            4'd6:    return -12'sd724;
            4'd7:    return -12'sd946;
            4'd8:    return -12'sd1024;
            4'd9:    return -12'sd946;
            4'd10:   return -12'sd724;
            4'd11:   return -12'sd392;
            4'd12:   return 12'sd0;
            4'd13:   return 12'sd392;
            4'd14:   return 12'sd724;
            default: return 12'sd946;
        endcase
    endfunction

    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    logic signed [15:0] entry_re;
    logic signed [15:0] entry_im;
    logic               mode_2;
    logic               first_2;
    logic               last_2;
    logic               weight_2;

    always_ff @(posedge clk) begin
        cosine   <= cosine_of(phase);
        sine     <= cosine_of(phase - 4'd4);
        entry_re <= bcast_entry[15:0];
        entry_im <= bcast_entry[31:16];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            mode_2   <= 1'b0;
            first_2  <= 1'b0;
            last_2   <= 1'b0;
            weight_2 <= 1'b0;
        end else begin
            mode_2   <= mode_1;
            first_2  <= first_1;
            last_2   <= last_1;
            weight_2 <= weight_1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: products
    // ------------------------------------------------------------------------

    logic signed [27:0] product_cos;
    logic signed [27:0] product_sin;
    logic               mode_3;
    logic               first_3;
    logic               last_3;
    logic               weight_3;

    always_ff @(posedge clk) begin
        product_cos <= cosine * entry_re;
        product_sin <= sine * entry_im;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            mode_3   <= 1'b0;
            first_3  <= 1'b0;
            last_3   <= 1'b0;
            weight_3 <= 1'b0;
        end else begin
            mode_3   <= mode_2;
            first_3  <= first_2;
            last_3   <= last_2;
            weight_3 <= weight_2;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: weighted term
    // ------------------------------------------------------------------------

    logic signed [28:0] difference;
    logic signed [29:0] term;
    logic               mode_4;
    logic               first_4;
    logic               last_4;

    assign difference = 29'(product_cos) - 29'(product_sin);

    always_ff @(posedge clk) begin
        if (weight_3) begin
            term <= {difference, 1'b0};
        end else begin
            term <= 30'(difference);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            mode_4  <= 1'b0;
            first_4 <= 1'b0;
            last_4  <= 1'b0;
        end else begin
            mode_4  <= mode_3;
            first_4 <= first_3;
            last_4  <= last_3;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: accumulator
    // ------------------------------------------------------------------------

    // Only the first-of-pass select and the add sit on this loop, because it
    // is the path that sets the clock.
    logic signed [39:0] accumulator;
    logic signed [39:0] accumulator_base;
    logic               mode_5;
    logic               last_5;

    assign accumulator_base = first_4 ? 40'sd0 : accumulator;

    always_ff @(posedge clk) begin
        accumulator <= accumulator_base + 40'(term);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            mode_5 <= 1'b0;
            last_5 <= 1'b0;
        end else begin
            mode_5 <= mode_4;
            last_5 <= last_4;
        end
    end

    // ------------------------------------------------------------------------
    // Result chain
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            chain_out_valid <= 1'b0;
            chain_out_mode  <= 1'b0;
        end else if (last_5) begin
            chain_out_valid <= 1'b1;
            chain_out_mode  <= mode_5;
        end else begin
            chain_out_valid <= chain_in_valid;
            chain_out_mode  <= chain_in_mode;
        end
    end

    always_ff @(posedge clk) begin
        if (last_5) begin
            chain_out_value <= accumulator;
        end else begin
            chain_out_value <= chain_in_value;
        end
    end

endmodule
