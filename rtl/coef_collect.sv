// ============================================================================
// coef_collect.sv
// Coefficient rounding, store words and wideband powers
// ============================================================================

module coef_collect (
    input  logic         clk,
    input  logic         reset,

    input  logic [2:0]   cfg_beams,

    // Result chain from lane 0
    input  logic         chain_valid,
    input  logic         chain_mode,
    input  logic [39:0]  chain_value,

    // Coefficient store write port
    output logic         coef_wr_en,
    output logic [5:0]   coef_wr_addr,
    output logic [255:0] coef_wr_data,

    // Wideband power of layer r, coefficient i at bits [37 (8 r + i) +: 37]
    output logic [591:0] wb_power
);

    // ------------------------------------------------------------------------
    // Input register and job count
    // ------------------------------------------------------------------------

    // Jobs arrive in the order of the projection passes: subband, then
    // polarization, then job 0 to 15.
    logic               input_valid;
    logic [39:13]       input_value;
    logic [9:0]         job_count;
    logic [3:0]         input_job;
    logic               input_pol;
    logic [4:0]         input_subband;
    logic               input_first;

    always_ff @(posedge clk) begin
        if (reset) begin
            input_valid   <= 1'b0;
            input_job     <= '0;
            input_pol     <= 1'b0;
            input_subband <= '0;
            input_first   <= 1'b0;
            job_count     <= '0;
        end else begin
            input_valid <= chain_valid && chain_mode;
            if (chain_valid && chain_mode) begin
                input_job     <= job_count[3:0];
                input_pol     <= job_count[4];
                input_subband <= job_count[9:5];
                input_first   <= job_count == 10'd0;
                job_count     <= job_count == 10'd607 ? 10'd0 : job_count + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        input_value <= chain_value[39:13];
    end

    // Local copy of L, which is stable through the report, so that the slot
    // decode does not start at the sequencer
    logic [2:0] beams;

    always_ff @(posedge clk) begin
        if (reset) begin
            beams <= 3'd2;
        end else begin
            beams <= cfg_beams;
        end
    end

    // ------------------------------------------------------------------------
    // Rounding
    // ------------------------------------------------------------------------

    // (value + 8192) >>> 14 is the upper 26 bits plus bit 13
    logic               round_valid;
    logic signed [25:0] round_value;
    logic [3:0]         round_job;
    logic               round_pol;
    logic [4:0]         round_subband;
    logic               round_first;
    logic               round_used;
    logic [2:0]         round_slot;

    always_ff @(posedge clk) begin
        if (reset) begin
            round_valid <= 1'b0;
            round_first <= 1'b0;
        end else begin
            round_valid <= input_valid;
            round_first <= input_valid && input_first;
        end
    end

    always_ff @(posedge clk) begin
        round_value   <= input_value[39:14] + 26'(input_value[13]);
        round_job     <= input_job;
        round_pol     <= input_pol;
        round_subband <= input_subband;
        round_used    <= {1'b0, input_job[2:1]} < beams;
        round_slot    <= input_pol ? 3'(input_job[2:1]) + beams : 3'(input_job[2:1]);
    end

    logic               coef_valid;
    logic signed [15:0] coef_value;
    logic [3:0]         coef_job;
    logic               coef_pol;
    logic [4:0]         coef_subband;
    logic               coef_first;
    logic               coef_used;
    logic [2:0]         coef_slot;
    logic [7:0]         coef_write;
    logic [14:0]        coef_folded;
    logic               coef_negative;
    logic               round_fits;
    logic signed [15:0] round_saturated;

    assign round_fits = round_value[25:15] == {11{round_value[15]}};

    always_comb begin
        if (round_fits) begin
            round_saturated = round_value[15:0];
        end else if (round_value[25]) begin
            round_saturated = 16'sh8000;
        end else begin
            round_saturated = 16'sh7fff;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            coef_valid <= 1'b0;
            coef_first <= 1'b0;
            coef_write <= '0;
        end else begin
            coef_valid <= round_valid;
            coef_first <= round_first;
            for (int slot = 0; slot < 8; slot++) begin
                coef_write[slot] <= round_valid && round_job[0] && round_used && (round_pol || !round_job[3])
                                    && round_slot == 3'(slot);
            end
        end
    end

    // With s the sign and y = x ^ s, x^2 equals y^2 + s (2 y + 1), so the
    // squarer needs no negation.
    always_ff @(posedge clk) begin
        coef_value    <= round_saturated;
        coef_job      <= round_job;
        coef_pol      <= round_pol;
        coef_subband  <= round_subband;
        coef_used     <= round_used;
        coef_slot     <= round_slot;
        coef_folded   <= round_saturated[14:0] ^ {15{round_saturated[15]}};
        coef_negative <= round_saturated[15];
    end

    // ------------------------------------------------------------------------
    // Store words
    // ------------------------------------------------------------------------

    // Layer 0 collects in the write register itself. The first half of layer
    // 1 arrives before layer 0 is complete, so it waits in a second register.
    logic [1:0]   coef_beam;
    logic         coef_layer;
    logic         coef_imag;
    logic [15:0]  real_hold;
    logic [31:0]  layer1_hold [4];
    logic         write_layer;

    assign coef_beam  = coef_job[2:1];
    assign coef_layer = coef_job[3];
    assign coef_imag  = coef_job[0];

    always_ff @(posedge clk) begin
        if (coef_valid && !coef_imag) begin
            real_hold <= coef_value;
        end
        if (coef_valid && coef_imag && coef_layer && !coef_pol) begin
            layer1_hold[coef_beam] <= {coef_value, real_hold};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            coef_wr_en   <= 1'b0;
            coef_wr_addr <= '0;
            write_layer  <= 1'b0;
        end else begin
            coef_wr_en <= coef_valid && coef_pol && coef_job[2:0] == 3'd7;
            if (coef_valid && coef_pol && coef_job[2:0] == 3'd7) begin
                coef_wr_addr <= {coef_subband, coef_layer};
                write_layer  <= coef_layer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            coef_wr_data <= '0;
        end else if (coef_wr_en && write_layer) begin
            coef_wr_data <= '0;
        end else if (coef_wr_en) begin
            for (int beam = 0; beam < 4; beam++) begin
                coef_wr_data[32 * beam +: 32] <= 3'(beam) < beams ? layer1_hold[beam] : 32'd0;
            end
            coef_wr_data[255:128] <= '0;
        end else begin
            for (int slot = 0; slot < 8; slot++) begin
                if (coef_write[slot]) begin
                    coef_wr_data[32 * slot +: 32] <= {coef_value, real_hold};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------

    // Row i of y^2 holds y_i at bit 2 i and y_i y_j at bit i + j + 1 for
    // j > i, bits 2 i to i + 15, so rows i and i + 8 never overlap and share
    // one word. The eight words and the sign row are reduced to a sum and a
    // carry word here and added in the next stage.
    typedef struct packed {
        logic [30:0] sum;
        logic [30:0] carry;
    } redundant_t;

    function automatic redundant_t add3(input logic [30:0] first, input logic [30:0] second,
                                        input logic [30:0] third);
        add3.sum   = first ^ second ^ third;
        add3.carry = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    logic [30:0] square_row [9];
    redundant_t  square_level1 [3];
    redundant_t  square_level2 [2];
    redundant_t  square_level3;
    redundant_t  square_level4;

    always_comb begin
        for (int word = 0; word < 8; word++) begin
            square_row[word] = '0;
            for (int bit_index = word; bit_index < 15; bit_index += 8) begin
                if (coef_folded[bit_index]) begin
                    square_row[word] = square_row[word]
                                     | ((31'(coef_folded) >> (bit_index + 1)) << (2 * bit_index + 2))
                                     | (31'd1 << (2 * bit_index));
                end
            end
        end
        square_row[8] = coef_negative ? {15'd0, coef_folded, 1'b1} : 31'd0;

        square_level1[0] = add3(square_row[0], square_row[1], square_row[2]);
        square_level1[1] = add3(square_row[3], square_row[4], square_row[5]);
        square_level1[2] = add3(square_row[6], square_row[7], square_row[8]);
        square_level2[0] = add3(square_level1[0].sum, square_level1[0].carry, square_level1[1].sum);
        square_level2[1] = add3(square_level1[1].carry, square_level1[2].sum, square_level1[2].carry);
        square_level3    = add3(square_level2[0].sum, square_level2[0].carry, square_level2[1].sum);
        square_level4    = add3(square_level3.sum, square_level3.carry, square_level2[1].carry);
    end

    logic               square_valid;
    logic               square_imag;
    logic               square_used;
    logic [3:0]         square_index;
    logic               square_first;
    logic [30:0]        square_sum;
    logic [30:0]        square_carry;

    always_ff @(posedge clk) begin
        if (reset) begin
            square_valid <= 1'b0;
            square_first <= 1'b0;
        end else begin
            square_valid <= coef_valid;
            square_first <= coef_first;
        end
    end

    always_ff @(posedge clk) begin
        square_sum   <= square_level4.sum;
        square_carry <= square_level4.carry;
        square_imag  <= coef_imag;
        square_used  <= coef_used;
        square_index <= {coef_layer, coef_slot};
    end

    logic               power_valid;
    logic               power_imag;
    logic               power_used;
    logic [3:0]         power_index;
    logic               power_first;
    logic [30:0]        power_value;
    logic [30:0]        power_previous;

    always_ff @(posedge clk) begin
        if (reset) begin
            power_valid <= 1'b0;
            power_first <= 1'b0;
        end else begin
            power_valid <= square_valid;
            power_first <= square_first;
        end
    end

    always_ff @(posedge clk) begin
        power_value    <= square_sum + square_carry;
        power_previous <= power_value;
        power_imag     <= square_imag;
        power_used     <= square_used;
        power_index    <= square_index;
    end

    // ------------------------------------------------------------------------
    // Wideband powers
    // ------------------------------------------------------------------------

    // A coefficient returns to its accumulator once a pass, at least 32
    // cycles apart, so the read, the add and the write take one stage each.
    logic        update_valid;
    logic [3:0]  update_index;
    logic [31:0] update_pair;
    logic [36:0] update_base;
    logic        total_valid;
    logic [3:0]  total_index;
    logic [36:0] total;
    logic [36:0] wideband [16];

    always_ff @(posedge clk) begin
        if (reset) begin
            update_valid <= 1'b0;
            total_valid  <= 1'b0;
        end else begin
            update_valid <= power_valid && power_imag && power_used;
            total_valid  <= update_valid;
        end
    end

    always_ff @(posedge clk) begin
        update_index <= power_index;
        update_pair  <= 32'(power_previous) + 32'(power_value);
        update_base  <= wideband[power_index];
        total_index  <= update_index;
        total        <= update_base + 37'(update_pair);
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 16; index++) begin
            if (reset || power_first) begin
                wideband[index] <= '0;
            end else if (total_valid && total_index == 4'(index)) begin
                wideband[index] <= total;
            end
        end
    end

    for (genvar index = 0; index < 16; index++) begin : gen_wideband
        assign wb_power[37 * index +: 37] = wideband[index];
    end

endmodule
