// ============================================================================
// report_sequencer.sv
// Report schedule and fixed-latency counter
// ============================================================================

module report_sequencer #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_async,

    // Start and configuration
    input  logic        start_take,
    input  logic [7:0]  start_config,

    // Lock results
    input  logic        cov_found,
    input  logic        cov_buffer,
    input  logic        eig_found,
    input  logic        eig_slot,

    // Quantizer
    input  logic        quant_done,
    output logic        quant_start,
    output logic        frame_start,

    // Status and events
    output logic        core_busy,
    output logic        report_end,
    output logic        event_done,
    output logic        event_no_cov,
    output logic        event_no_eig,

    // Clock-gate enables
    output logic        gate_lanes_en,
    output logic        gate_collect_en,
    output logic        gate_quant_en,

    // Bank reads
    output logic [7:0]  cov_rd_en,
    output logic [7:0]  cov_rd_addr,
    output logic [3:0]  eig_rd_en,
    output logic [7:0]  eig_rd_addr,

    // Committed configuration
    output logic [2:0]  cfg_carrier,
    output logic [2:0]  cfg_beams,
    output logic        cfg_rank2,
    output logic        cfg_psk8,
    output logic        cfg_sbamp,
    output logic        report_valid,
    output logic        report_no_cov,
    output logic        report_no_eig,

    // Broadcast control
    output logic [7:0]  cov_select,
    output logic [1:0]  eig_select,
    output logic        entry_mode,
    output logic        entry_first,
    output logic        entry_last,
    output logic        entry_weight,
    output logic        entry_half,
    output logic [3:0]  entry_index1,
    output logic [3:0]  entry_index2,
    output logic [1:0]  entry_q1,
    output logic [1:0]  entry_q2,
    output logic [1:0]  entry_part
);

    // ------------------------------------------------------------------------
    // Lane count
    // ------------------------------------------------------------------------

    if (LANES != 8 && LANES != 16) begin : gen_lanes_unsupported
        $error("report_sequencer: LANES must be 8 or 16");
    end

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Every cycle below is counted from the cycle of start_take and is the
    // cycle in which the named output is high.
    localparam int BEAM_PASSES    = 256 / LANES;
    localparam int BEAM_CYCLES    = 136 * BEAM_PASSES;
    localparam int PROJ_PASSES    = 608 / LANES;
    localparam int PROJ_CYCLES    = 16 * PROJ_PASSES;
    localparam int REPORT_CYCLES  = 44544 / LANES + 216;

    // Pipeline depths of the other engine units
    localparam int LANE_DEPTH     = 10;    // read request to accumulator
    localparam int SELECT_DEPTH   = 9;     // last beam power to sel_*
    localparam int COLLECT_DEPTH  = 8;     // last projection to wideband power

    localparam int BEAM_FIRST     = 3;
    localparam int BEAM_LAST      = BEAM_FIRST + BEAM_CYCLES - 1;
    localparam int SELECT_READY   = BEAM_LAST + LANE_DEPTH + LANES + SELECT_DEPTH;
    // Projection indices reach the lanes five cycles after their read
    // request, while sel_* takes three cycles through the broadcast root,
    // so projection starts two cycles before sel_* is ready.
    localparam int PROJ_FIRST     = SELECT_READY - 2;
    localparam int PROJ_LAST      = PROJ_FIRST + PROJ_CYCLES - 1;
    localparam int LANES_ON       = BEAM_FIRST + 2;
    localparam int LANES_OFF      = PROJ_LAST + LANE_DEPTH + LANES + 2;
    localparam int COLLECT_ON     = PROJ_FIRST + LANE_DEPTH - 2;
    localparam int QUANT_START    = PROJ_LAST + LANE_DEPTH + LANES + COLLECT_DEPTH;
    localparam int COLLECT_OFF    = QUANT_START + 1;
    localparam int QUANT_ON       = QUANT_START - 1;
    localparam int QUANT_LIMIT    = 100;
    localparam int FRAME_START    = REPORT_CYCLES - 18;
    localparam int REPORT_END     = REPORT_CYCLES - 2;

    if (QUANT_START + QUANT_LIMIT >= FRAME_START) begin : gen_schedule_overrun
        $error("report_sequencer: the quantizer does not fit before the frame");
    end

    // ------------------------------------------------------------------------
    // Cycle counter and busy
    // ------------------------------------------------------------------------

    logic [12:0] cycle;
    logic        start;

    assign start = start_take && !core_busy;

    always_ff @(posedge clk) begin
        if (reset) begin
            core_busy <= 1'b0;
            cycle     <= '0;
        end else if (start) begin
            core_busy <= 1'b1;
            cycle     <= 13'd1;
        end else if (core_busy) begin
            core_busy <= cycle != 13'(REPORT_END);
            cycle     <= cycle + 13'd1;
        end
    end

    // Output in cycle N when the counter reads N - 1
    function automatic logic at(input logic [12:0] count, input int when);
        return count == 13'(when - 1);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration and lock
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_carrier <= '0;
            cfg_beams   <= 3'd2;
            cfg_rank2   <= 1'b0;
            cfg_psk8    <= 1'b0;
            cfg_sbamp   <= 1'b0;
        end else if (start) begin
            cfg_carrier <= start_config[2:0];
            cfg_beams   <= start_config[4] ? 3'd4 : (start_config[3] ? 3'd3 : 3'd2);
            cfg_rank2   <= start_config[5];
            cfg_psk8    <= start_config[6];
            cfg_sbamp   <= start_config[7];
        end
    end

    logic lock_take;

    assign lock_take = core_busy && at(cycle, 2);

    always_ff @(posedge clk) begin
        if (reset) begin
            report_valid  <= 1'b0;
            report_no_cov <= 1'b0;
            report_no_eig <= 1'b0;
            cov_select    <= '0;
            eig_select    <= '0;
            event_no_cov  <= 1'b0;
            event_no_eig  <= 1'b0;
        end else begin
            event_no_cov <= lock_take && !cov_found;
            event_no_eig <= lock_take && !eig_found;
            if (lock_take) begin
                report_valid  <= cov_found && eig_found;
                report_no_cov <= !cov_found;
                report_no_eig <= !eig_found;
                for (int carrier = 0; carrier < 8; carrier++) begin
                    cov_select[carrier] <= cov_found && cfg_carrier == 3'(carrier);
                end
                eig_select[0] <= eig_found && !eig_slot;
                eig_select[1] <= eig_found && eig_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beam search stream
    // ------------------------------------------------------------------------

    logic       search_run;
    logic [4:0] search_pass;
    logic [7:0] search_entry;
    logic [3:0] search_row;
    logic [3:0] search_column;
    logic       search_pass_end;

    assign search_pass_end = search_entry == 8'd135;

    always_ff @(posedge clk) begin
        if (reset) begin
            search_run    <= 1'b0;
            search_pass   <= '0;
            search_entry  <= '0;
            search_row    <= '0;
            search_column <= '0;
        end else if (core_busy && at(cycle, BEAM_FIRST - 1)) begin
            search_run    <= 1'b1;
            search_pass   <= '0;
            search_entry  <= '0;
            search_row    <= '0;
            search_column <= '0;
        end else if (search_run) begin
            if (search_pass_end) begin
                search_run    <= search_pass != 5'(BEAM_PASSES - 1);
                search_pass   <= search_pass + 5'd1;
                search_entry  <= '0;
                search_row    <= '0;
                search_column <= '0;
            end else begin
                search_entry <= search_entry + 8'd1;
                if (search_column == 4'd15) begin
                    search_row    <= search_row + 4'd1;
                    search_column <= search_row + 4'd1;
                end else begin
                    search_column <= search_column + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Projection stream
    // ------------------------------------------------------------------------

    logic       project_run;
    logic [4:0] project_subband;
    logic       project_pol;
    logic       project_half;
    logic [3:0] project_element;
    logic       project_pass_end;
    logic       project_half_end;

    assign project_pass_end = project_element == 4'd15;
    assign project_half_end = LANES == 16 || project_half;

    always_ff @(posedge clk) begin
        if (reset) begin
            project_run     <= 1'b0;
            project_subband <= '0;
            project_pol     <= 1'b0;
            project_half    <= 1'b0;
            project_element <= '0;
        end else if (core_busy && at(cycle, PROJ_FIRST - 1)) begin
            project_run     <= 1'b1;
            project_subband <= '0;
            project_pol     <= 1'b0;
            project_half    <= 1'b0;
            project_element <= '0;
        end else if (project_run) begin
            project_element <= project_element + 4'd1;
            if (project_pass_end) begin
                project_half <= LANES == 8 && !project_half;
                if (project_half_end) begin
                    project_pol <= !project_pol;
                    if (project_pol) begin
                        project_run     <= project_subband != 5'd18;
                        project_subband <= project_subband + 5'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry control and bank reads
    // ------------------------------------------------------------------------

    logic [3:0] search_group;

    assign search_group = LANES == 16 ? search_pass[3:0] : search_pass[4:1];

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_mode   <= 1'b0;
            entry_first  <= 1'b0;
            entry_last   <= 1'b0;
            entry_weight <= 1'b0;
            entry_half   <= 1'b0;
            entry_index1 <= '0;
            entry_index2 <= '0;
            entry_q1     <= '0;
            entry_q2     <= '0;
            entry_part   <= '0;
        end else if (project_run) begin
            entry_mode   <= 1'b1;
            entry_first  <= project_element == 4'd0;
            entry_last   <= project_pass_end;
            entry_weight <= 1'b0;
            entry_half   <= project_half;
            entry_index1 <= 4'd0 - {2'b00, project_element[3:2]};
            entry_index2 <= 4'd0 - {2'b00, project_element[1:0]};
            entry_q1     <= '0;
            entry_q2     <= '0;
            entry_part   <= project_element[1:0];
        end else begin
            entry_mode   <= 1'b0;
            entry_first  <= search_run && search_entry == 8'd0;
            entry_last   <= search_run && search_pass_end;
            entry_weight <= search_row != search_column;
            entry_half   <= LANES == 8 && search_pass[0];
            entry_index1 <= {2'b00, search_column[3:2]} - {2'b00, search_row[3:2]};
            entry_index2 <= {2'b00, search_column[1:0]} - {2'b00, search_row[1:0]};
            entry_q1     <= search_group[3:2];
            entry_q2     <= search_group[1:0];
            entry_part   <= {1'b0, search_entry[0]};
        end
    end

    logic cov_read;
    logic eig_read;

    assign cov_read = search_run && !search_entry[0];
    assign eig_read = project_run && project_element[1:0] == 2'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            cov_rd_en   <= '0;
            cov_rd_addr <= '0;
            eig_rd_en   <= '0;
            eig_rd_addr <= '0;
        end else begin
            cov_rd_en <= cov_read ? cov_select : 8'd0;
            eig_rd_en <= eig_read ? {eig_select[1], eig_select[1], eig_select[0], eig_select[0]} : 4'd0;
            if (cov_read) begin
                cov_rd_addr <= {cov_buffer, search_entry[7:1]};
            end
            if (eig_read) begin
                eig_rd_addr <= {project_subband, project_pol, project_element[3:2]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Events and clock gates
    // ------------------------------------------------------------------------

    assign event_done = report_end;

    always_ff @(posedge clk) begin
        if (reset) begin
            quant_start     <= 1'b0;
            frame_start     <= 1'b0;
            report_end      <= 1'b0;
            gate_lanes_en   <= 1'b0;
            gate_collect_en <= 1'b0;
            gate_quant_en   <= 1'b0;
        end else begin
            quant_start <= core_busy && at(cycle, QUANT_START);
            frame_start <= core_busy && at(cycle, FRAME_START);
            report_end  <= core_busy && at(cycle, REPORT_END);

            if (core_busy && at(cycle, LANES_ON)) begin
                gate_lanes_en <= 1'b1;
            end else if (core_busy && at(cycle, LANES_OFF)) begin
                gate_lanes_en <= 1'b0;
            end

            if (core_busy && at(cycle, COLLECT_ON)) begin
                gate_collect_en <= 1'b1;
            end else if (core_busy && at(cycle, COLLECT_OFF)) begin
                gate_collect_en <= 1'b0;
            end

            // The quantizer clock stops once quant_done has been clocked out
            if (core_busy && at(cycle, QUANT_ON)) begin
                gate_quant_en <= 1'b1;
            end else if (quant_done || report_end) begin
                gate_quant_en <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    start_while_busy : assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_async !== 1'b0)
        start_take |-> !core_busy);

    quant_late : assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_async !== 1'b0)
        frame_start |-> !gate_quant_en);

endmodule
