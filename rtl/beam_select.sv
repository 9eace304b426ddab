// ============================================================================
// beam_select.sv
// Top-L beam selection and group decision
// ============================================================================

module beam_select (
    input  logic        clk,
    input  logic        reset,

    input  logic [2:0]  cfg_beams,

    // Result chain from lane 0
    input  logic        chain_valid,
    input  logic        chain_mode,
    input  logic [39:0] chain_value,

    // Winning group and beams
    output logic [1:0]  sel_q1,
    output logic [1:0]  sel_q2,
    output logic [15:0] sel_beams
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic               input_valid;
    logic signed [39:0] input_power;
    logic [3:0]         input_beam;
    logic [3:0]         input_group;
    logic [7:0]         beam_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
            input_beam  <= '0;
            input_group <= '0;
            beam_count  <= '0;
        end else begin
            input_valid <= chain_valid && !chain_mode;
            if (chain_valid && !chain_mode) begin
                input_beam  <= beam_count[3:0];
                input_group <= beam_count[7:4];
                beam_count  <= beam_count + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        input_power <= chain_value;
    end

    // Local copy of L, which is stable through the report
    logic beams_three;
    logic beams_four;

    always_ff @(posedge clk) begin
        if (reset) begin
            beams_three <= 1'b0;
            beams_four  <= 1'b0;
        end else begin
            beams_three <= cfg_beams >= 3'd3;
            beams_four  <= cfg_beams == 3'd4;
        end
    end

    // ------------------------------------------------------------------------
    // Sorted list of the four strongest beams
    // ------------------------------------------------------------------------

    // Slot 0 is the strongest. Equal powers keep their arrival order, so a tie
    // goes to the lower beam.
    logic               slot_valid [4];
    logic signed [39:0] slot_power [4];
    logic [3:0]         slot_beam  [4];

    // ------------------------------------------------------------------------
    // Stage 1: comparisons
    // ------------------------------------------------------------------------

    // The list seen here lacks the beam that stage 2 inserts in the same
    // cycle, so the new beam is also compared with that one and stage 2
    // corrects the result.
    logic               compare_valid;
    logic signed [39:0] compare_power;
    logic [3:0]         compare_beam;
    logic [3:0]         compare_group;
    logic [3:0]         compare_greater;
    logic               compare_over_previous;
    logic               list_stale;

    assign list_stale = input_beam == 4'd0 || (compare_valid && compare_beam == 4'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= input_valid;
        end
    end

    always_ff @(posedge clk) begin
        compare_power         <= input_power;
        compare_beam          <= input_beam;
        compare_group         <= input_group;
        compare_over_previous <= input_power > compare_power;
        for (int slot = 0; slot < 4; slot++) begin
            compare_greater[slot] <= list_stale || !slot_valid[slot] || input_power > slot_power[slot];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: insertion
    // ------------------------------------------------------------------------

    logic       inserted;
    logic [2:0] inserted_slot;
    logic [3:0] greater;
    logic [2:0] position;

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            if (!inserted || 3'(slot) < inserted_slot) begin
                greater[slot] = compare_greater[slot];
            end else if (3'(slot) == inserted_slot) begin
                greater[slot] = compare_over_previous;
            end else begin
                greater[slot] = compare_greater[slot == 0 ? 0 : slot - 1];
            end
        end
        if (compare_beam == 4'd0) begin
            position = 3'd0;
        end else if (greater[0]) begin
            position = 3'd0;
        end else if (greater[1]) begin
            position = 3'd1;
        end else if (greater[2]) begin
            position = 3'd2;
        end else if (greater[3]) begin
            position = 3'd3;
        end else begin
            position = 3'd4;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            inserted      <= 1'b0;
            inserted_slot <= '0;
            for (int slot = 0; slot < 4; slot++) begin
                slot_valid[slot] <= 1'b0;
            end
        end else begin
            inserted      <= compare_valid && position != 3'd4;
            inserted_slot <= position;
            if (compare_valid) begin
                for (int slot = 0; slot < 4; slot++) begin
                    if (compare_beam == 4'd0) begin
                        slot_valid[slot] <= slot == 0;
                    end else if (3'(slot) > position) begin
                        slot_valid[slot] <= slot_valid[slot == 0 ? 0 : slot - 1];
                    end else if (3'(slot) == position) begin
                        slot_valid[slot] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (compare_valid) begin
            for (int slot = 0; slot < 4; slot++) begin
                if (3'(slot) == position) begin
                    slot_power[slot] <= compare_power;
                    slot_beam[slot]  <= compare_beam;
                end else if (3'(slot) > position) begin
                    slot_power[slot] <= slot_power[slot == 0 ? 0 : slot - 1];
                    slot_beam[slot]  <= slot_beam[slot == 0 ? 0 : slot - 1];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group metric
    // ------------------------------------------------------------------------

    logic       group_done;
    logic [3:0] group_index;

    always_ff @(posedge clk) begin
        if (reset) begin
            group_done <= 1'b0;
        end else begin
            group_done <= compare_valid && compare_beam == 4'd15;
        end
    end

    always_ff @(posedge clk) begin
        if (compare_valid) begin
            group_index <= compare_group;
        end
    end

    // The chosen powers are reduced to a sum and a carry word, and the
    // metric is their sum one stage later.
    typedef struct packed {
        logic [39:0] sum;
        logic [39:0] carry;
    } redundant_t;

    function automatic redundant_t add3(input logic [39:0] first, input logic [39:0] second,
                                        input logic [39:0] third);
        add3.sum   = first ^ second ^ third;
        add3.carry = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    // Beams past L sort behind every real beam and read as zero
    logic [39:0] chosen_third;
    logic [39:0] chosen_fourth;
    redundant_t  partial;
    redundant_t  reduced;

    always_comb begin
        chosen_third  = slot_power[2] & {40{beams_three}};
        chosen_fourth = slot_power[3] & {40{beams_four}};
        partial       = add3(slot_power[0], slot_power[1], chosen_third);
        reduced       = add3(partial.sum, partial.carry, chosen_fourth);
    end

    logic        sum_valid;
    logic [3:0]  sum_group;
    logic [39:0] sum_word;
    logic [39:0] carry_word;
    logic [4:0]  sum_beam [4];

    always_ff @(posedge clk) begin
        if (reset) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= group_done;
        end
    end

    always_ff @(posedge clk) begin
        sum_group   <= group_index;
        sum_word    <= reduced.sum;
        carry_word  <= reduced.carry;
        sum_beam[0] <= {1'b0, slot_beam[0]};
        sum_beam[1] <= {1'b0, slot_beam[1]};
        sum_beam[2] <= beams_three ? {1'b0, slot_beam[2]} : 5'd16;
        sum_beam[3] <= beams_four ? {1'b0, slot_beam[3]} : 5'd16;
    end

    logic               metric_valid;
    logic [3:0]         metric_group;
    logic signed [39:0] metric;
    logic [4:0]         metric_beam [4];

    always_ff @(posedge clk) begin
        if (reset) begin
            metric_valid <= 1'b0;
        end else begin
            metric_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        metric_group <= sum_group;
        metric       <= sum_word + carry_word;
        metric_beam  <= sum_beam;
    end

    // ------------------------------------------------------------------------
    // Group decision
    // ------------------------------------------------------------------------

    logic               search_done;
    logic signed [39:0] best_metric;
    logic [3:0]         best_group;
    logic [4:0]         best_beam [4];
    logic               decide_valid;
    logic               decide_better;
    logic [3:0]         decide_group;
    logic signed [39:0] decide_metric;
    logic [4:0]         decide_beam [4];

    // A later group wins only with a strictly larger metric
    always_ff @(posedge clk) begin
        if (reset) begin
            decide_valid <= 1'b0;
        end else begin
            decide_valid <= metric_valid;
        end
    end

    always_ff @(posedge clk) begin
        decide_better <= metric_group == 4'd0 || metric > best_metric;
        decide_group  <= metric_group;
        decide_metric <= metric;
        decide_beam   <= metric_beam;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            search_done <= 1'b0;
            best_group <= '0;
        end else begin
            search_done <= decide_valid && decide_group == 4'd15;
            if (decide_valid && decide_better) begin
                best_group <= decide_group;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decide_valid && decide_better) begin
            best_metric <= decide_metric;
            best_beam   <= decide_beam;
        end
    end

    // ------------------------------------------------------------------------
    // Beam order
    // ------------------------------------------------------------------------

    logic [4:0] first_pair  [4];
    logic [4:0] second_pair [4];
    logic [4:0] layer_one   [4];
    logic       sort_valid;
    logic [4:0] sort_beam   [4];
    logic [3:0] sort_group;

    always_comb begin
        first_pair[0] = best_beam[0] < best_beam[1] ? best_beam[0] : best_beam[1];
        first_pair[1] = best_beam[0] < best_beam[1] ? best_beam[1] : best_beam[0];
        first_pair[2] = best_beam[2] < best_beam[3] ? best_beam[2] : best_beam[3];
        first_pair[3] = best_beam[2] < best_beam[3] ? best_beam[3] : best_beam[2];
        layer_one[0] = first_pair[0] < first_pair[2] ? first_pair[0] : first_pair[2];
        layer_one[2] = first_pair[0] < first_pair[2] ? first_pair[2] : first_pair[0];
        layer_one[1] = first_pair[1] < first_pair[3] ? first_pair[1] : first_pair[3];
        layer_one[3] = first_pair[1] < first_pair[3] ? first_pair[3] : first_pair[1];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sort_valid <= 1'b0;
        end else begin
            sort_valid <= search_done;
        end
    end

    always_ff @(posedge clk) begin
        sort_beam  <= layer_one;
        sort_group <= best_group;
    end

    always_comb begin
        second_pair[0] = sort_beam[0];
        second_pair[1] = sort_beam[1] < sort_beam[2] ? sort_beam[1] : sort_beam[2];
        second_pair[2] = sort_beam[1] < sort_beam[2] ? sort_beam[2] : sort_beam[1];
        second_pair[3] = sort_beam[3];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sel_q1    <= '0;
            sel_q2    <= '0;
            sel_beams <= '0;
        end else if (sort_valid) begin
            sel_q1    <= sort_group[3:2];
            sel_q2    <= sort_group[1:0];
            sel_beams <= {second_pair[3][3:0], second_pair[2][3:0], second_pair[1][3:0], second_pair[0][3:0]};
        end
    end

endmodule
