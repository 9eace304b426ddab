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
    end

    logic               coef_valid;
    logic signed [15:0] coef_value;
    logic [3:0]         coef_job;
    logic               coef_pol;
    logic [4:0]         coef_subband;
    logic               coef_first;
    logic               round_fits;

    assign round_fits = round_value[25:15] == {11{round_value[15]}};

    always_ff @(posedge clk) begin
        if (reset) begin
            coef_valid <= 1'b0;
            coef_first <= 1'b0;
        end else begin
            coef_valid <= round_valid;
            coef_first <= round_first;
        end
    end

    always_ff @(posedge clk) begin
        if (round_fits) begin
            coef_value <= round_value[15:0];
        end else if (round_value[25]) begin
            coef_value <= 16'sh8000;
        end else begin
            coef_value <= 16'sh7fff;
        end
        coef_job     <= round_job;
        coef_pol     <= round_pol;
        coef_subband <= round_subband;
    end

    // ------------------------------------------------------------------------
    // Store words
    // ------------------------------------------------------------------------

    // Layer 0 collects in the write register itself. The first half of layer
    // 1 arrives before layer 0 is complete, so it waits in a second register.
    logic [1:0]   coef_beam;
    logic         coef_layer;
    logic         coef_imag;
    logic         coef_used;
    logic [2:0]   coef_slot;
    logic [15:0]  real_hold;
    logic [31:0]  layer1_hold [4];
    logic         write_layer;

    assign coef_beam  = coef_job[2:1];
    assign coef_layer = coef_job[3];
    assign coef_imag  = coef_job[0];
    assign coef_used  = {1'b0, coef_beam} < cfg_beams;
    assign coef_slot  = coef_pol ? 3'(coef_beam) + cfg_beams : 3'(coef_beam);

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
                coef_wr_data[32 * beam +: 32] <= 3'(beam) < cfg_beams ? layer1_hold[beam] : 32'd0;
            end
            coef_wr_data[255:128] <= '0;
        end else if (coef_valid && coef_imag && coef_used && (coef_pol || !coef_layer)) begin
            coef_wr_data[32 * coef_slot +: 32] <= {coef_value, real_hold};
        end
    end

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------

    // The square is split into byte products in the first stage and summed
    // in the second.
    logic               square_valid;
    logic               square_imag;
    logic               square_used;
    logic [3:0]         square_index;
    logic               square_first;
    logic signed [15:0] square_high;
    logic signed [16:0] square_cross;
    logic [15:0]        square_low;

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
        square_high  <= $signed(coef_value[15:8]) * $signed(coef_value[15:8]);
        square_cross <= $signed(coef_value[15:8]) * $signed({1'b0, coef_value[7:0]});
        square_low   <= coef_value[7:0] * coef_value[7:0];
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
        power_value    <= 31'({square_high, 16'd0} + {{5{square_cross[16]}}, square_cross, 9'd0} + {16'd0, square_low});
        power_previous <= power_value;
        power_imag     <= square_imag;
        power_used     <= square_used;
        power_index    <= square_index;
    end

    // ------------------------------------------------------------------------
    // Wideband powers
    // ------------------------------------------------------------------------

    // A coefficient returns to its accumulator once a pass, so the read and
    // the add take one stage each.
    logic        update_valid;
    logic [3:0]  update_index;
    logic [31:0] update_pair;
    logic [36:0] update_base;
    logic [36:0] wideband [16];

    always_ff @(posedge clk) begin
        if (reset) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= power_valid && power_imag && power_used;
        end
    end

    always_ff @(posedge clk) begin
        update_index <= power_index;
        update_pair  <= 32'(power_previous) + 32'(power_value);
        update_base  <= wideband[power_index];
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 16; index++) begin
            if (reset || power_first) begin
                wideband[index] <= '0;
            end else if (update_valid && update_index == 4'(index)) begin
                wideband[index] <= update_base + 37'(update_pair);
            end
        end
    end

    for (genvar index = 0; index < 16; index++) begin : gen_wideband
        assign wb_power[37 * index +: 37] = wideband[index];
    end

endmodule
