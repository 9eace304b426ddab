// ============================================================================
// coef_quantizer.sv
// Strongest coefficient, amplitude and phase quantization
// ============================================================================

module coef_quantizer (
    input  logic         clk,
    input  logic         reset,

    // Committed configuration
    input  logic [2:0]   cfg_beams,
    input  logic         cfg_rank2,
    input  logic         cfg_psk8,
    input  logic         cfg_sbamp,

    // Wideband powers
    input  logic [591:0] wb_power,
    input  logic         quant_start,

    // Coefficient store read port
    output logic         coef_rd_en,
    output logic [5:0]   coef_rd_addr,
    input  logic [255:0] coef_rd_data,

    // Wideband results
    output logic         wide_valid,
    output logic [5:0]   i13,
    output logic [47:0]  k1,

    // Subband fields
    output logic         sub_valid,
    output logic [5:0]   sub_word,
    output logic [23:0]  sub_field,
    output logic         quant_done
);

    // ========================================================================
    // Schedule
    // ========================================================================

    // Steps count core cycles after the quant_start cycle. The first word
    // enters the multipliers late enough for k1 to be final when its k2
    // threshold is formed.
    localparam int STRONGEST_STEP = 2;
    localparam int THRESHOLD_STEP = 4;
    localparam int COUNT_FIRST    = 5;
    localparam int COUNT_LAST     = 11;
    localparam int WORDS          = 38;
    localparam int READ_FIRST     = 4;
    localparam int READ_LAST      = READ_FIRST + 2 * (WORDS - 1);
    localparam int OPERAND_FIRST  = READ_FIRST + 4;
    localparam int OPERAND_LAST   = OPERAND_FIRST + 2 * WORDS - 1;

    // Stages of the subband pipeline: operands, two multiplier stages,
    // three decision stages
    localparam int STAGES = 6;

    // Sign extension of eight Booth rows of each of two products, folded
    // into one constant
    localparam logic [63:0] PAIR_OFFSET = 64'hFFFF_FFFE_AAAC_0000;

    // ========================================================================
    // Arithmetic functions
    // ========================================================================

    // Full-adder row
    function automatic logic [127:0] carry_save(
        input logic [63:0] a,
        input logic [63:0] b,
        input logic [63:0] c
    );
        logic [63:0] sum;
        logic [63:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // Radix-4 Booth digits, {negative, two, one} for each of eight digits
    function automatic logic [23:0] booth_digits(input logic [15:0] value);
        logic [23:0] digits;
        logic [16:0] padded;
        logic [2:0]  triple;
        padded = {value, 1'b0};
        for (int k = 0; k < 8; k++) begin
            triple = padded[2*k +: 3];
            digits[3*k] = triple[0] ^ triple[1];
            digits[3*k + 1] = (triple == 3'b011) || (triple == 3'b100);
            digits[3*k + 2] = triple[2];
        end
        return digits;
    endfunction

    // Partial product rows of a signed 16x16 product. The +1 of each
    // negative row sits in the free low bits of the next row.
    function automatic logic [8:0][63:0] product_rows(
        input logic [15:0] multiplicand,
        input logic [23:0] digits,
        input logic        negate
    );
        logic [8:0][63:0] rows;
        logic [17:0]      magnitude;
        logic [17:0]      partial;
        logic             negative;
        rows = '0;
        for (int k = 0; k < 8; k++) begin
            negative = digits[3*k + 2] ^ negate;
            if (digits[3*k]) begin
                magnitude = {{2{multiplicand[15]}}, multiplicand};
            end else if (digits[3*k + 1]) begin
                magnitude = {multiplicand[15], multiplicand, 1'b0};
            end else begin
                magnitude = '0;
            end
            partial = magnitude ^ {18{negative}};
            rows[k] = rows[k] | ({46'd0, ~partial[17], partial[16:0]} << (2*k));
            rows[k + 1] = rows[k + 1] | ({63'd0, negative} << (2*k));
        end
        return rows;
    endfunction

    // Sum of two signed products in carry-save form, six adder levels
    function automatic logic [127:0] product_pair(
        input logic [15:0] first,
        input logic [23:0] first_digits,
        input logic        first_negate,
        input logic [15:0] second,
        input logic [23:0] second_digits,
        input logic        second_negate
    );
        logic [18:0][63:0] rows;
        logic [12:0][63:0] level1;
        logic [8:0][63:0]  level2;
        logic [5:0][63:0]  level3;
        logic [3:0][63:0]  level4;
        logic [2:0][63:0]  level5;
        rows[8:0] = product_rows(first, first_digits, first_negate);
        rows[17:9] = product_rows(second, second_digits, second_negate);
        rows[18] = PAIR_OFFSET;
        for (int g = 0; g < 6; g++) begin
            {level1[2*g + 1], level1[2*g]} = carry_save(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
        end
        level1[12] = rows[18];
        for (int g = 0; g < 4; g++) begin
            {level2[2*g + 1], level2[2*g]} = carry_save(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
        end
        level2[8] = level1[12];
        for (int g = 0; g < 3; g++) begin
            {level3[2*g + 1], level3[2*g]} = carry_save(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
        end
        for (int g = 0; g < 2; g++) begin
            {level4[2*g + 1], level4[2*g]} = carry_save(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
        end
        {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
        level5[2] = level4[3];
        return carry_save(level5[0], level5[1], level5[2]);
    endfunction

    // Eight rows to carry-save form, four adder levels
    function automatic logic [127:0] eight_rows(input logic [7:0][63:0] rows);
        logic [5:0][63:0] level1;
        logic [3:0][63:0] level2;
        logic [2:0][63:0] level3;
        {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
        {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
        level1[4] = rows[6];
        level1[5] = rows[7];
        {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
        {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
        {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        return carry_save(level3[0], level3[1], level3[2]);
    endfunction

    // 23170 v - 1, with 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
    function automatic logic [127:0] amplitude_threshold(input logic [36:0] value);
        logic [7:0][63:0] rows;
        logic [63:0]      wide;
        wide = {27'd0, value};
        rows[0] = wide << 14;
        rows[1] = wide << 12;
        rows[2] = wide << 11;
        rows[3] = wide << 9;
        rows[4] = wide << 7;
        rows[5] = wide << 1;
        rows[6] = '1;
        rows[7] = '0;
        return eight_rows(rows);
    endfunction

    // ========================================================================
    // Step counter
    // ========================================================================

    logic       active;
    logic [6:0] step;

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            step <= '0;
        end else if (quant_start) begin
            active <= 1'b1;
            step <= 7'd1;
        end else if (active) begin
            active <= step != 7'(OPERAND_LAST);
            step <= step + 7'd1;
        end
    end

    // ========================================================================
    // Wideband powers
    // ========================================================================

    logic [36:0] power [2][8];
    logic        beams_three;
    logic        beams_four;
    logic [7:0]  eligible [2];

    always_comb begin
        beams_three = cfg_beams != 3'd2;
        beams_four = cfg_beams == 3'd4;
        for (int r = 0; r < 2; r++) begin
            for (int i = 0; i < 8; i++) begin
                power[r][i] = wb_power[37*(8*r + i) +: 37];
                eligible[r][i] = (4'(i) < {cfg_beams, 1'b0}) && (r == 0 || cfg_rank2);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Strongest coefficient
    // ------------------------------------------------------------------------

    // Comparison tree, one level a cycle. Ties keep the lower index, and
    // indices of 2L and above never win.
    logic [3:0]  pair_upper [2];
    logic [1:0]  lower_winner [2];
    logic [2:0]  upper_winner [2];
    logic [2:0]  strongest [2];
    logic [36:0] strongest_power [2];

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            for (int p = 0; p < 4; p++) begin
                pair_upper[r][p] <= power[r][2*p + 1] > power[r][2*p];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            logic [2:0] first;
            logic [2:0] second;
            logic [2:0] third;
            logic [2:0] fourth;
            first = {2'd0, pair_upper[r][0]};
            second = {2'd1, pair_upper[r][1]};
            third = {2'd2, pair_upper[r][2]};
            fourth = {2'd3, pair_upper[r][3]};
            lower_winner[r] <= (power[r][second] > power[r][first]) ? second[1:0] : first[1:0];
            upper_winner[r] <= (beams_four && power[r][fourth] > power[r][third]) ? fourth : third;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            strongest[0] <= '0;
            strongest[1] <= '0;
        end else if (active && step == 7'(STRONGEST_STEP)) begin
            for (int r = 0; r < 2; r++) begin
                logic [2:0] lower;
                lower = {1'b0, lower_winner[r]};
                if (r == 1 && !cfg_rank2) begin
                    strongest[r] <= '0;
                end else if (beams_three && power[r][upper_winner[r]] > power[r][lower]) begin
                    strongest[r] <= upper_winner[r];
                end else begin
                    strongest[r] <= lower;
                end
            end
        end
    end

    // P* of each layer, taken with the decision
    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            logic [2:0] lower;
            lower = {1'b0, lower_winner[r]};
            if (beams_three && power[r][upper_winner[r]] > power[r][lower]) begin
                strongest_power[r] <= power[r][upper_winner[r]];
            end else begin
                strongest_power[r] <= power[r][lower];
            end
        end
    end

    assign i13 = {strongest[1], strongest[0]};

    // ------------------------------------------------------------------------
    // Wideband amplitude
    // ------------------------------------------------------------------------

    // k1 counts the n in 0..6 with 32768 2^n P >= 23170 P*. For integer P
    // that is P > (23170 P* - 1) >> (15 + n), so one threshold per layer is
    // formed and halved each cycle. P* = 0 gives -1, and every count is 7.
    logic [53:0]        scaled_sum [2];
    logic [53:0]        scaled_carry [2];
    logic signed [37:0] threshold [2];
    logic [2:0]         amplitude [2][8];

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            logic [127:0] scaled;
            scaled = amplitude_threshold(strongest_power[r]);
            scaled_sum[r] <= scaled[53:0];
            scaled_carry[r] <= scaled[117:64];
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            logic [53:0] total;
            total = scaled_sum[r] + scaled_carry[r];
            if (active && step == 7'(THRESHOLD_STEP)) begin
                threshold[r] <= total[52:15];
            end else begin
                threshold[r] <= threshold[r] >>> 1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || quant_start) begin
            for (int r = 0; r < 2; r++) begin
                for (int i = 0; i < 8; i++) begin
                    amplitude[r][i] <= '0;
                end
            end
        end else if (active && step >= 7'(COUNT_FIRST) && step <= 7'(COUNT_LAST)) begin
            for (int r = 0; r < 2; r++) begin
                for (int i = 0; i < 8; i++) begin
                    logic signed [37:0] level;
                    level = {1'b0, power[r][i]};
                    if (eligible[r][i] && level > threshold[r]) begin
                        amplitude[r][i] <= amplitude[r][i] + 3'd1;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            for (int i = 0; i < 8; i++) begin
                k1[24*r + 3*i +: 3] = amplitude[r][i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            wide_valid <= 1'b0;
        end else begin
            wide_valid <= active && step == 7'(COUNT_LAST);
        end
    end

    // ------------------------------------------------------------------------
    // Priority order
    // ------------------------------------------------------------------------

    // Position of every coefficient, then the coefficient of every slot.
    // Indices of 2L and above have k1 = 0 and the highest indices, so they
    // take the last positions.
    logic [2:0] position [2][8];
    logic [2:0] slot_index [2][7];
    logic       slot_on [2][7];
    logic       slot_amplitude [7];

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            for (int i = 0; i < 8; i++) begin
                logic [3:0] key;
                logic [3:0] other;
                logic [2:0] count;
                key = {3'(i) == strongest[r], amplitude[r][i]};
                count = '0;
                for (int j = 0; j < 8; j++) begin
                    other = {3'(j) == strongest[r], amplitude[r][j]};
                    if ((j < i && other >= key) || (j > i && other > key)) begin
                        count = count + 3'd1;
                    end
                end
                position[r][i] <= count;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            for (int j = 0; j < 7; j++) begin
                logic [2:0] index;
                logic       on;
                index = '0;
                on = 1'b0;
                for (int i = 0; i < 8; i++) begin
                    if (position[r][i] == 3'(j + 1)) begin
                        index = index | 3'(i);
                        on = on | (amplitude[r][i] != 3'd0);
                    end
                end
                slot_index[r][j] <= index;
                slot_on[r][j] <= on;
            end
        end
        for (int j = 0; j < 7; j++) begin
            slot_amplitude[j] <= cfg_sbamp && (j < 3 || (beams_four && j < 5));
        end
    end

    // ========================================================================
    // Subband pipeline
    // ========================================================================

    // ------------------------------------------------------------------------
    // Store reads
    // ------------------------------------------------------------------------

    // One word every second cycle. A word stays in coef_rd_data for the two
    // cycles in which its halves are taken.
    always_ff @(posedge clk) begin
        if (reset) begin
            coef_rd_en <= 1'b0;
            coef_rd_addr <= '0;
        end else begin
            logic [6:0] offset;
            offset = step - 7'(READ_FIRST);
            coef_rd_en <= active && step >= 7'(READ_FIRST) && step <= 7'(READ_LAST) && !offset[0];
            coef_rd_addr <= offset[6:1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage tags
    // ------------------------------------------------------------------------

    logic              issue_valid;
    logic              issue_half;
    logic [5:0]        issue_word;
    logic [STAGES-1:0] tag_valid;
    logic [STAGES-1:0] tag_half;
    logic [5:0]        tag_word [STAGES];

    always_comb begin
        logic [6:0] offset;
        offset = step - 7'(OPERAND_FIRST);
        issue_valid = active && step >= 7'(OPERAND_FIRST) && step <= 7'(OPERAND_LAST);
        issue_half = offset[0];
        issue_word = offset[6:1];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[STAGES-2:0], issue_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_half <= {tag_half[STAGES-2:0], issue_half};
        tag_word[0] <= issue_word;
        for (int s = 1; s < STAGES; s++) begin
            tag_word[s] <= tag_word[s - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    // Lane q takes coefficient q in the first half of a word and q + 4 in
    // the second. The strongest coefficient of the word's layer goes to
    // every lane, Booth coded here. Each lane has its own copy of the
    // digits and of its coefficient for the squares, because one register
    // cannot drive the partial products of four lanes within the cycle.
    logic [31:0] operand [4];
    logic [31:0] operand_copy [4];
    logic [31:0] reference;
    logic [23:0] reference_real_digits [4];
    logic [23:0] reference_imag_digits [4];

    always_ff @(posedge clk) begin
        logic [31:0] selected;
        selected = coef_rd_data[32*strongest[issue_word[0]] +: 32];
        reference <= selected;
        for (int q = 0; q < 4; q++) begin
            operand[q] <= coef_rd_data[32*(4*issue_half + q) +: 32];
            operand_copy[q] <= coef_rd_data[32*(4*issue_half + q) +: 32];
            reference_real_digits[q] <= booth_digits(selected[15:0]);
            reference_imag_digits[q] <= booth_digits(selected[31:16]);
        end
    end

    // ------------------------------------------------------------------------
    // Reference power
    // ------------------------------------------------------------------------

    // |c*|^2, then 23170 |c*|^2 - 1 for the k2 thresholds. A 16-bit square
    // has 136 partial product bits, fewer than a 16x12 product, so each
    // square takes one stage and the sum the next.
    logic signed [15:0] reference_real;
    logic signed [15:0] reference_imag;
    logic [30:0]        reference_real_square;
    logic [30:0]        reference_imag_square;
    logic [31:0]        reference_square [2];
    logic signed [46:0] reference_threshold;

    assign reference_real = reference[15:0];
    assign reference_imag = reference[31:16];

    always_ff @(posedge clk) begin
        logic signed [31:0] real_product;
        logic signed [31:0] imag_product;
        real_product = reference_real * reference_real;
        imag_product = reference_imag * reference_imag;
        reference_real_square <= real_product[30:0];
        reference_imag_square <= imag_product[30:0];
        reference_square[0] <= {1'b0, reference_real_square} + {1'b0, reference_imag_square};
        reference_square[1] <= reference_square[0];
        reference_threshold <= 47'(reference_square[1]) * 47'd23170 - 47'd1;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [5:0] result [4];
    logic [5:0] result_first [4];

    for (genvar q = 0; q < 4; q++) begin : g_lane

        logic signed [15:0] coef_real;
        logic signed [15:0] coef_imag;

        logic [32:0] x_sum;
        logic [32:0] x_carry;
        logic [32:0] y_sum;
        logic [32:0] y_carry;
        logic [30:0] real_square;
        logic [30:0] imag_square;

        logic [31:0] x_inverted;
        logic [31:0] y_inverted;
        logic        x_negative [3];
        logic        y_negative [3];
        logic [31:0] square [3];

        logic        toward_x [2];
        logic [31:0] major;
        logic [31:0] minor [2];
        logic [45:0] scaled_major;
        logic [4:0]  shift;

        logic signed [15:0] copy_real;
        logic signed [15:0] copy_imag;

        assign coef_real = operand[q][15:0];
        assign coef_imag = operand[q][31:16];
        assign copy_real = operand_copy[q][15:0];
        assign copy_imag = operand_copy[q][31:16];

        // Products, in carry-save form for x and y
        always_ff @(posedge clk) begin
            logic [127:0]       x_rows;
            logic [127:0]       y_rows;
            logic signed [31:0] real_product;
            logic signed [31:0] imag_product;
            x_rows = product_pair(coef_real, reference_real_digits[q], 1'b0,
                                  coef_imag, reference_imag_digits[q], 1'b0);
            y_rows = product_pair(coef_imag, reference_real_digits[q], 1'b0,
                                  coef_real, reference_imag_digits[q], 1'b1);
            real_product = copy_real * copy_real;
            imag_product = copy_imag * copy_imag;
            x_sum <= x_rows[32:0];
            x_carry <= x_rows[96:64];
            y_sum <= y_rows[32:0];
            y_carry <= y_rows[96:64];
            real_square <= real_product[30:0];
            imag_square <= imag_product[30:0];
        end

        // Final adds. A negative x or y is kept inverted, one below its
        // magnitude, and the missing 1 is added in the next stage.
        always_ff @(posedge clk) begin
            logic [32:0] x;
            logic [32:0] y;
            x = x_sum + x_carry;
            y = y_sum + y_carry;
            x_inverted <= x[31:0] ^ {32{x[32]}};
            y_inverted <= y[31:0] ^ {32{y[32]}};
            x_negative[0] <= x[32];
            y_negative[0] <= y[32];
            square[0] <= {1'b0, real_square} + {1'b0, imag_square};
        end

        // Magnitudes, larger and smaller. One comparison against 13573
        // then decides both sector borders.
        always_ff @(posedge clk) begin
            logic [31:0] x_magnitude;
            logic [31:0] y_magnitude;
            logic        toward;
            x_magnitude = x_inverted + {31'd0, x_negative[0]};
            y_magnitude = y_inverted + {31'd0, y_negative[0]};
            toward = y_magnitude <= x_magnitude;
            toward_x[0] <= toward;
            major <= toward ? x_magnitude : y_magnitude;
            minor[0] <= toward ? y_magnitude : x_magnitude;
            x_negative[1] <= x_negative[0];
            y_negative[1] <= y_negative[0];
            square[1] <= square[0];
        end

        // 13573 times the larger, and the k2 threshold shift
        always_ff @(posedge clk) begin
            logic [2:0] coefficient;
            logic [2:0] level;
            coefficient = {tag_half[3], 2'(q)};
            level = amplitude[tag_word[3][0]][coefficient];
            shift <= 5'd22 - {2'd0, level};
            scaled_major <= 46'(major) * 46'd13573;
            minor[1] <= minor[0];
            toward_x[1] <= toward_x[0];
            x_negative[2] <= x_negative[1];
            y_negative[2] <= y_negative[1];
            square[2] <= square[1];
        end

        // Phase and subband amplitude decisions
        always_ff @(posedge clk) begin
            logic signed [46:0] scaled;
            logic signed [32:0] limit;
            logic signed [32:0] measure;
            logic               near_axis;
            logic [2:0]         phase8;
            logic [1:0]         phase4;
            logic               unit_amplitude;

            // k2 = 1 when |c|^2 > (23170 |c*|^2 - 1) >> (22 - k1)
            scaled = reference_threshold >>> shift;
            limit = scaled[32:0];
            measure = {1'b0, square[2]};
            unit_amplitude = measure > limit;

            // 32768 min(ax, ay) <= 13573 max(ax, ay), ties to the axes
            near_axis = {1'b0, minor[1], 15'd0} <= {2'b00, scaled_major};
            if (near_axis && toward_x[1]) begin
                phase8 = x_negative[2] ? 3'd4 : 3'd0;
            end else if (near_axis) begin
                phase8 = y_negative[2] ? 3'd6 : 3'd2;
            end else if (y_negative[2]) begin
                phase8 = x_negative[2] ? 3'd5 : 3'd7;
            end else begin
                phase8 = x_negative[2] ? 3'd3 : 3'd1;
            end

            if (toward_x[1]) begin
                phase4 = x_negative[2] ? 2'd2 : 2'd0;
            end else begin
                phase4 = y_negative[2] ? 2'd3 : 2'd1;
            end

            result[q] <= {unit_amplitude, phase4, phase8};
            result_first[q] <= result[q];
        end

    end

    // ------------------------------------------------------------------------
    // Field assembly
    // ------------------------------------------------------------------------

    // The second half of a word leaves the lanes one cycle after the first,
    // so all eight results are present at once.
    always_ff @(posedge clk) begin
        if (reset) begin
            sub_valid <= 1'b0;
            sub_word <= '0;
            sub_field <= '0;
            quant_done <= 1'b0;
        end else begin
            logic [5:0]  coefficient [8];
            logic [23:0] field;
            logic        layer;
            layer = tag_word[STAGES-1][0];
            for (int i = 0; i < 4; i++) begin
                coefficient[i] = result_first[i];
                coefficient[i + 4] = result[i];
            end
            field = '0;
            for (int j = 0; j < 7; j++) begin
                logic [5:0] chosen;
                logic [2:0] configured;
                logic [1:0] phase4;
                logic       unit_amplitude;
                chosen = coefficient[slot_index[layer][j]];
                phase4 = chosen[4:3];
                unit_amplitude = chosen[5];
                configured = cfg_psk8 ? chosen[2:0] : {1'b0, phase4};
                if (slot_on[layer][j]) begin
                    if (!cfg_sbamp) begin
                        field[3*j +: 3] = configured;
                    end else if (j >= 5) begin
                        field[20 + 2*(j - 5) +: 2] = phase4;
                    end else if (slot_amplitude[j]) begin
                        field[4*j +: 4] = {unit_amplitude, configured};
                    end else begin
                        field[4*j +: 4] = {2'b00, phase4};
                    end
                end
            end
            sub_valid <= tag_valid[STAGES-1] && tag_half[STAGES-1];
            if (tag_valid[STAGES-1] && tag_half[STAGES-1]) begin
                sub_word <= tag_word[STAGES-1];
                sub_field <= field;
            end
            quant_done <= sub_valid && sub_word == 6'(WORDS - 1);
        end
    end

endmodule
