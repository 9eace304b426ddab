// ============================================================================
// report_packer.sv
// Report frame assembly and east stream
// ============================================================================

module report_packer (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_async,

    // Committed configuration
    input  logic [2:0]   cfg_carrier,
    input  logic [2:0]   cfg_beams,
    input  logic         cfg_rank2,
    input  logic         cfg_psk8,
    input  logic         cfg_sbamp,
    input  logic         report_valid,
    input  logic         report_no_cov,
    input  logic         report_no_eig,

    // Beam selection
    input  logic [1:0]   sel_q1,
    input  logic [1:0]   sel_q2,
    input  logic [15:0]  sel_beams,

    // Quantizer results
    input  logic         wide_valid,
    input  logic [5:0]   i13,
    input  logic [47:0]  k1,
    input  logic         sub_valid,
    input  logic [5:0]   sub_word,
    input  logic [23:0]  sub_field,
    input  logic         quant_done,

    // East stream
    input  logic         frame_start,
    output logic         rpt_valid,
    output logic         rpt_last,
    output logic [63:0]  rpt_data
);

    localparam int WORDS  = 16;
    localparam int FIELDS = 38;

    // ========================================================================
    // Combinatorial beam index
    // ========================================================================

    // C(n, k) for n in 0..15 and k in 0..4, zero when n < k
    function automatic logic [10:0] binomial(input int n, input int k);
        int value;
        value = 1;
        for (int j = 0; j < k; j++) begin
            value = value * (n - j) / (j + 1);
        end
        return (n < k) ? 11'd0 : 11'(value);
    endfunction

    // Term b of i1,2 for every L and beam index n: C(15 - n, L - b) when
    // b < L, else zero. L outside 2..4 gives zero terms.
    function automatic logic [7:0][3:0][15:0][10:0] index_terms();
        logic [7:0][3:0][15:0][10:0] terms;
        terms = '0;
        for (int beams = 2; beams <= 4; beams++) begin
            for (int b = 0; b < beams; b++) begin
                for (int n = 0; n < 16; n++) begin
                    terms[beams][b][n] = binomial(15 - n, beams - b);
                end
            end
        end
        return terms;
    endfunction

    localparam logic [7:0][3:0][15:0][10:0] INDEX_TERM = index_terms();

    // i1,2 = sum over b < L of C(15 - n_b, L - b)
    logic [10:0] index_term [4];
    logic [10:0] beam_index;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            index_term[b] <= INDEX_TERM[cfg_beams][b][sel_beams[4*b +: 4]];
        end
        beam_index <= index_term[0] + index_term[1] + index_term[2] + index_term[3];
    end

    // ========================================================================
    // Quantizer results
    // ========================================================================

    // A field is registered once on arrival, so that the word decode and
    // the write enables of the 912 field bits start from local registers.
    logic [5:0]  strongest;
    logic [47:0] amplitude;
    logic        field_valid;
    logic [5:0]  field_word;
    logic [23:0] field_data;
    logic [23:0] field [FIELDS];

    always_ff @(posedge clk) begin
        if (reset) begin
            field_valid <= 1'b0;
        end else begin
            field_valid <= sub_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (wide_valid) begin
            strongest <= i13;
            amplitude <= k1;
        end
        field_word <= sub_word;
        field_data <= sub_field;
        for (int f = 0; f < FIELDS; f++) begin
            if (field_valid && field_word == 6'(f)) begin
                field[f] <= field_data;
            end
        end
    end

    // ========================================================================
    // Frame
    // ========================================================================

    // Everything above bit 14 is zero in an invalid report
    logic [1023:0] frame;

    always_comb begin
        frame = '0;
        frame[0] = report_valid;
        frame[1] = report_no_cov;
        frame[2] = report_no_eig;
        frame[6:4] = cfg_carrier;
        frame[10:8] = cfg_beams;
        frame[12] = cfg_rank2;
        frame[13] = cfg_psk8;
        frame[14] = cfg_sbamp;
        if (report_valid) begin
            frame[17:16] = sel_q1;
            frame[19:18] = sel_q2;
            frame[30:20] = beam_index;
            frame[34:32] = strongest[2:0];
            frame[38:36] = strongest[5:3];
            frame[111:64] = amplitude;
            for (int f = 0; f < FIELDS; f++) begin
                frame[112 + 24*f +: 24] = field[f];
            end
        end
    end

    // ========================================================================
    // East stream
    // ========================================================================

    // word_next[w] loads word w at the coming edge. frame_start itself
    // selects word 0, so word 0 is on the port in the cycle after it.
    logic [WORDS-1:0] word_pending;
    logic [WORDS-1:0] word_next;
    logic [63:0]      word_data;

    always_comb begin
        word_next = word_pending | {{(WORDS-1){1'b0}}, frame_start};
        word_data = '0;
        for (int w = 0; w < WORDS; w++) begin
            word_data = word_data | (frame[64*w +: 64] & {64{word_next[w]}});
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            word_pending <= '0;
            rpt_valid <= 1'b0;
            rpt_last <= 1'b0;
            rpt_data <= '0;
        end else begin
            word_pending <= {word_next[WORDS-2:0], 1'b0};
            rpt_valid <= |word_next;
            rpt_last <= word_next[WORDS-1];
            rpt_data <= word_data;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Every field must be in place before word 0 goes out
    logic quant_finished;

    always_ff @(posedge clk) begin
        if (reset) begin
            quant_finished <= 1'b0;
        end else if (quant_done) begin
            quant_finished <= 1'b1;
        end else if (frame_start) begin
            quant_finished <= 1'b0;
        end
    end

    frame_after_quant: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_async !== 1'b0)
        frame_start |-> quant_finished);

    results_before_frame: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_async !== 1'b0)
        (wide_valid || sub_valid) |-> !(|word_next));

endmodule
