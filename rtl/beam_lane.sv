// ============================================================================
// beam_lane.sv
// Rotate-and-accumulate lane with result hold register
// ============================================================================

module beam_lane #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        reset,

    // Position in the lane array, tied to a constant
    input  logic [3:0]  lane_index,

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
            beam_u1 = lane_index[1:0];
            beam_u2 = {bcast_half, lane_index[2]};
        end else begin
            beam_u1 = lane_index[1:0];
            beam_u2 = lane_index[3:2];
        end
        beam_m1 = {beam_u1, bcast_q1};
        beam_m2 = {beam_u2, bcast_q2};
        // Imaginary jobs use k - 4, which is k + 12 modulo 16
        phase_offset = (bcast_mode && lane_index[0]) ? 4'd12 : 4'd0;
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
    // Stage 2: operands and row controls
    // ------------------------------------------------------------------------

    // For k = 4 q + r the term C_k x_re - S_k x_im equals C_r a + S_r b, with
    // a and b taken from +-x_re and +-x_im by the quadrant q. No multiplier
    // is used, because C_r and S_r are short sums of signed powers of two:
    //   1024 = 2^10            946 = 2^10 - 2^6 - 2^4 + 2^1
    //   724 = 2^10 - 2^8 - 2^5 - 2^3 - 2^2    392 = 2^9 - 2^7 + 2^3
    // Rows 0 to 4 hold shifted copies of a and rows 5 to 9 those of b.
    localparam int ROWS  = 10;
    localparam int WIDTH = 28;

    // Shifts of each row, the values of r that use each shift, the values of
    // r that subtract the row, and the number of shifts
    localparam logic [3:0] ROW_SHIFT [ROWS][3] = '{
        '{4'd10, 4'd9, 4'd0}, '{4'd6, 4'd8, 4'd7}, '{4'd4, 4'd5, 4'd3}, '{4'd1, 4'd3, 4'd0}, '{4'd2, 4'd0, 4'd0},
        '{4'd9, 4'd10, 4'd0}, '{4'd7, 4'd8, 4'd6}, '{4'd3, 4'd5, 4'd4}, '{4'd3, 4'd1, 4'd0}, '{4'd2, 4'd0, 4'd0}
    };
    localparam logic [3:0] ROW_USE [ROWS][3] = '{
        '{4'b0111, 4'b1000, 4'b0000}, '{4'b0010, 4'b0100, 4'b1000}, '{4'b0010, 4'b0100, 4'b1000},
        '{4'b0010, 4'b0100, 4'b0000}, '{4'b0100, 4'b0000, 4'b0000},
        '{4'b0010, 4'b1100, 4'b0000}, '{4'b0010, 4'b0100, 4'b1000}, '{4'b0010, 4'b0100, 4'b1000},
        '{4'b0100, 4'b1000, 4'b0000}, '{4'b0100, 4'b0000, 4'b0000}
    };
    localparam logic [3:0] ROW_MINUS [ROWS] = '{
        4'b0000, 4'b1110, 4'b0110, 4'b0100, 4'b0100,
        4'b0000, 4'b1110, 4'b1100, 4'b0100, 4'b0100
    };
    localparam int ROW_CHOICES [ROWS] = '{2, 3, 3, 2, 1, 2, 3, 3, 2, 1};

    // Row subtracted at twiddle index k
    function automatic logic row_inverted(input int row, input logic [3:0] k);
        logic negate_a;
        logic negate_b;

        negate_a = k[3:2] == 2'd1 || k[3:2] == 2'd2;
        negate_b = !k[3];
        return ROW_MINUS[row][k[1:0]] ^ (row < 5 ? negate_a : negate_b);
    endfunction

    // A row holds its 17-bit operand at the shift, with the operand's sign
    // bit inverted in place of a sign extension, and the correction row adds
    // -2^(16 + shift) for that. A subtracted row holds the inverted operand
    // and the correction adds 2^shift, because ~v equals -v - 1.
    function automatic logic [WIDTH-1:0] correction_of(input logic [3:0] k);
        logic [WIDTH-1:0] total;

        total = '0;
        for (int row = 0; row < ROWS; row++) begin
            for (int choice = 0; choice < 3; choice++) begin
                if (ROW_USE[row][choice][k[1:0]]) begin
                    total = total - (WIDTH'(1) << (16 + ROW_SHIFT[row][choice]));
                    if (row_inverted(row, k)) begin
                        total = total + (WIDTH'(1) << ROW_SHIFT[row][choice]);
                    end
                end
            end
        end
        return total;
    endfunction

    logic [WIDTH-1:0] correction_table [16];

    for (genvar index = 0; index < 16; index++) begin : gen_correction
        assign correction_table[index] = correction_of(4'(index));
    end

    // Odd quadrants swap the parts
    logic signed [15:0] swap_a;
    logic signed [15:0] swap_b;

    always_comb begin
        swap_a = phase[2] ? bcast_entry[31:16] : bcast_entry[15:0];
        swap_b = phase[2] ? bcast_entry[15:0] : bcast_entry[31:16];
    end

    // The weight of an off-diagonal entry doubles the operands
    logic [16:0] operand_a;
    logic [16:0] operand_b;
    logic [3:0]  phase_2;
    logic        mode_2;
    logic        first_2;
    logic        last_2;

    always_ff @(posedge clk) begin
        operand_a <= weight_1 ? {swap_a, 1'b0} : 17'(swap_a);
        operand_b <= weight_1 ? {swap_b, 1'b0} : 17'(swap_b);
        phase_2   <= phase;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            mode_2  <= 1'b0;
            first_2 <= 1'b0;
            last_2  <= 1'b0;
        end else begin
            mode_2  <= mode_1;
            first_2 <= first_1;
            last_2  <= last_1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: rows reduced to a sum and a carry word
    // ------------------------------------------------------------------------

    // Every value is taken modulo 2^28, which holds the term exactly
    logic [WIDTH-1:0] row [ROWS + 1];

    // Each row has enables of its own, loaded in stage 2, to keep their
    // fanout within one row.
    for (genvar index = 0; index < ROWS; index++) begin : gen_row
        logic [ROW_CHOICES[index]-1:0] add;
        logic [ROW_CHOICES[index]-1:0] subtract;
        logic [16:0]                   operand;
        logic [16:0]                   plus;
        logic [16:0]                   minus;

        always_ff @(posedge clk) begin
            for (int choice = 0; choice < ROW_CHOICES[index]; choice++) begin
                add[choice]      <= ROW_USE[index][choice][phase[1:0]] && !row_inverted(index, phase);
                subtract[choice] <= ROW_USE[index][choice][phase[1:0]] && row_inverted(index, phase);
            end
        end

        always_comb begin
            operand    = index < 5 ? operand_a : operand_b;
            plus       = {!operand[16], operand[15:0]};
            minus      = {operand[16], ~operand[15:0]};
            row[index] = '0;
            for (int choice = 0; choice < ROW_CHOICES[index]; choice++) begin
                row[index] = row[index]
                           | ({WIDTH{add[choice]}} & (WIDTH'(plus) << ROW_SHIFT[index][choice]))
                           | ({WIDTH{subtract[choice]}} & (WIDTH'(minus) << ROW_SHIFT[index][choice]));
            end
        end
    end

    assign row[ROWS] = correction_table[phase_2];

    typedef struct packed {
        logic [WIDTH-1:0] sum;
        logic [WIDTH-1:0] carry;
    } redundant_t;

    function automatic redundant_t add3(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                        input logic [WIDTH-1:0] third);
        add3.sum   = first ^ second ^ third;
        add3.carry = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    // Eleven rows, five levels of 3:2 compression
    redundant_t level1 [3];
    redundant_t level2 [2];
    redundant_t level3 [2];
    redundant_t level4;
    redundant_t level5;

    always_comb begin
        level1[0] = add3(row[0], row[1], row[2]);
        level1[1] = add3(row[3], row[4], row[5]);
        level1[2] = add3(row[6], row[7], row[8]);
        level2[0] = add3(level1[0].sum, level1[0].carry, level1[1].sum);
        level2[1] = add3(level1[1].carry, level1[2].sum, level1[2].carry);
        level3[0] = add3(level2[0].sum, level2[0].carry, level2[1].sum);
        level3[1] = add3(level2[1].carry, row[9], row[10]);
        level4    = add3(level3[0].sum, level3[0].carry, level3[1].sum);
        level5    = add3(level4.sum, level4.carry, level3[1].carry);
    end

    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;
    logic             mode_3;
    logic             first_3;
    logic             last_3;

    always_ff @(posedge clk) begin
        partial_sum   <= level5.sum;
        partial_carry <= level5.carry;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            mode_3  <= 1'b0;
            first_3 <= 1'b0;
            last_3  <= 1'b0;
        end else begin
            mode_3  <= mode_2;
            first_3 <= first_2;
            last_3  <= last_2;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: term
    // ------------------------------------------------------------------------

    logic signed [WIDTH-1:0] term;
    logic                    mode_4;
    logic                    first_4;
    logic                    last_4;

    always_ff @(posedge clk) begin
        term <= partial_sum + partial_carry;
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
