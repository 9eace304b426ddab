// ============================================================================
// engine_tb.sv
// Sequencer, broadcast, lanes, selection and collector together
// ============================================================================

module engine_tb #(
    parameter int LANES = 16
);

    localparam int REPORT_CYCLES = 44544 / LANES + 216;
    localparam int BEAM_PASSES   = 256 / LANES;
    localparam int QUANT_CYCLES  = 100;

    // ------------------------------------------------------------------------
    // Clock, reset and clock gates
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = !clk;

    logic gate_lanes_en;
    logic gate_collect_en;
    logic gate_quant_en;
    logic lanes_latch;
    logic collect_latch;
    logic lanes_clk;
    logic collect_clk;

    always_latch begin
        if (!clk) begin
            lanes_latch   = gate_lanes_en || reset;
            collect_latch = gate_collect_en || reset;
        end
    end

    assign lanes_clk   = clk && lanes_latch;
    assign collect_clk = clk && collect_latch;

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------

    logic [11:0]  case_word [1];
    logic [31:0]  cov_entry [136];
    logic [31:0]  eig_entry [1216];
    logic [39:0]  power_expect [256];
    logic [19:0]  select_expect [1];
    logic [39:0]  project_expect [608];
    logic [255:0] store_expect [38];
    logic [36:0]  wideband_expect [16];

    logic [7:0]   start_config_value;
    logic         case_cov_found;
    logic         case_eig_found;
    logic         case_cov_buffer;
    logic         case_eig_slot;

    task automatic load_case(input string folder);
        $readmemh({folder, "/case.hex"}, case_word);
        $readmemh({folder, "/cov.hex"}, cov_entry);
        $readmemh({folder, "/eig.hex"}, eig_entry);
        $readmemh({folder, "/powers.hex"}, power_expect);
        $readmemh({folder, "/select.hex"}, select_expect);
        $readmemh({folder, "/project.hex"}, project_expect);
        $readmemh({folder, "/store.hex"}, store_expect);
        $readmemh({folder, "/wideband.hex"}, wideband_expect);
        start_config_value = case_word[0][7:0];
        case_cov_found     = case_word[0][8];
        case_eig_found     = case_word[0][9];
        case_cov_buffer    = case_word[0][10];
        case_eig_slot      = case_word[0][11];
    endtask

    // ------------------------------------------------------------------------
    // Bank models
    // ------------------------------------------------------------------------

    // Request before edge E, data from edge E + 2, held until the next read
    logic [7:0]          cov_rd_en;
    logic [7:0]          cov_rd_addr;
    logic [3:0]          eig_rd_en;
    logic [7:0]          eig_rd_addr;
    logic [7:0][63:0]    cov_rd_data;
    logic [3:0][127:0]   eig_rd_data;
    logic [63:0]         cov_bank [8][256];
    logic [127:0]        eig_bank [4][256];
    logic [7:0]          cov_request;
    logic [7:0]          cov_request_addr;
    logic [7:0]          cov_macro_valid;
    logic [7:0][63:0]    cov_macro_out;
    logic [3:0]          eig_request;
    logic [7:0]          eig_request_addr;
    logic [3:0]          eig_macro_valid;
    logic [3:0][127:0]   eig_macro_out;

    always_ff @(posedge clk) begin
        cov_request      <= cov_rd_en;
        cov_request_addr <= cov_rd_addr;
        eig_request      <= eig_rd_en;
        eig_request_addr <= eig_rd_addr;
        cov_macro_valid  <= cov_request;
        eig_macro_valid  <= eig_request;
        for (int bank = 0; bank < 8; bank++) begin
            if (cov_request[bank]) cov_macro_out[bank] <= cov_bank[bank][cov_request_addr];
            if (cov_macro_valid[bank]) cov_rd_data[bank] <= cov_macro_out[bank];
        end
        for (int bank = 0; bank < 4; bank++) begin
            if (eig_request[bank]) eig_macro_out[bank] <= eig_bank[bank][eig_request_addr];
            if (eig_macro_valid[bank]) eig_rd_data[bank] <= eig_macro_out[bank];
        end
    end

    task automatic fill_banks();
        for (int bank = 0; bank < 8; bank++) begin
            for (int word = 0; word < 256; word++) begin
                cov_bank[bank][word] = {$urandom, $urandom};
            end
        end
        for (int bank = 0; bank < 4; bank++) begin
            for (int word = 0; word < 256; word++) begin
                eig_bank[bank][word] = {$urandom, $urandom, $urandom, $urandom};
            end
        end
        for (int word = 0; word < 68; word++) begin
            cov_bank[start_config_value[2:0]][128 * case_cov_buffer + word] =
                {cov_entry[2 * word + 1], cov_entry[2 * word]};
        end
        for (int subband = 0; subband < 19; subband++) begin
            for (int layer = 0; layer < 2; layer++) begin
                for (int port = 0; port < 32; port++) begin
                    eig_bank[2 * case_eig_slot + layer][8 * subband + port / 4][32 * (port % 4) +: 32] =
                        eig_entry[64 * subband + 32 * layer + port];
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    logic        start_take;
    logic [7:0]  start_config;
    logic        cov_found;
    logic        cov_buffer;
    logic        eig_found;
    logic        eig_slot;
    logic        quant_done;
    logic        quant_start;
    logic        frame_start;
    logic        core_busy;
    logic        report_end;
    logic        event_done;
    logic        event_no_cov;
    logic        event_no_eig;
    logic [2:0]  cfg_carrier;
    logic [2:0]  cfg_beams;
    logic        cfg_rank2;
    logic        cfg_psk8;
    logic        cfg_sbamp;
    logic        report_valid;
    logic        report_no_cov;
    logic        report_no_eig;
    logic [7:0]  cov_select;
    logic [1:0]  eig_select;
    logic        entry_mode;
    logic        entry_first;
    logic        entry_last;
    logic        entry_weight;
    logic        entry_half;
    logic [3:0]  entry_index1;
    logic [3:0]  entry_index2;
    logic [1:0]  entry_q1;
    logic [1:0]  entry_q2;
    logic [1:0]  entry_part;

    report_sequencer #(.LANES(LANES)) u_seq (
        .clk             (clk),
        .reset           (reset),
        .reset_async     (1'b0),
        .start_take      (start_take),
        .start_config    (start_config),
        .cov_found       (cov_found),
        .cov_buffer      (cov_buffer),
        .eig_found       (eig_found),
        .eig_slot        (eig_slot),
        .quant_done      (quant_done),
        .quant_start     (quant_start),
        .frame_start     (frame_start),
        .core_busy       (core_busy),
        .report_end      (report_end),
        .event_done      (event_done),
        .event_no_cov    (event_no_cov),
        .event_no_eig    (event_no_eig),
        .gate_lanes_en   (gate_lanes_en),
        .gate_collect_en (gate_collect_en),
        .gate_quant_en   (gate_quant_en),
        .cov_rd_en       (cov_rd_en),
        .cov_rd_addr     (cov_rd_addr),
        .eig_rd_en       (eig_rd_en),
        .eig_rd_addr     (eig_rd_addr),
        .cfg_carrier     (cfg_carrier),
        .cfg_beams       (cfg_beams),
        .cfg_rank2       (cfg_rank2),
        .cfg_psk8        (cfg_psk8),
        .cfg_sbamp       (cfg_sbamp),
        .report_valid    (report_valid),
        .report_no_cov   (report_no_cov),
        .report_no_eig   (report_no_eig),
        .cov_select      (cov_select),
        .eig_select      (eig_select),
        .entry_mode      (entry_mode),
        .entry_first     (entry_first),
        .entry_last      (entry_last),
        .entry_weight    (entry_weight),
        .entry_half      (entry_half),
        .entry_index1    (entry_index1),
        .entry_index2    (entry_index2),
        .entry_q1        (entry_q1),
        .entry_q2        (entry_q2),
        .entry_part      (entry_part)
    );

    logic [1:0]              sel_q1;
    logic [1:0]              sel_q2;
    logic [15:0]             sel_beams;
    logic [0:LANES-1]        bcast_mode;
    logic [0:LANES-1]        bcast_first;
    logic [0:LANES-1]        bcast_last;
    logic [0:LANES-1]        bcast_weight;
    logic [0:LANES-1]        bcast_half;
    logic [0:LANES-1][3:0]   bcast_index1;
    logic [0:LANES-1][3:0]   bcast_index2;
    logic [0:LANES-1][1:0]   bcast_q1;
    logic [0:LANES-1][1:0]   bcast_q2;
    logic [0:LANES-1][3:0]   bcast_beam;
    logic [0:LANES-1][31:0]  bcast_entry;

    broadcast_tree #(.LANES(LANES)) u_bcast (
        .clk          (clk),
        .reset        (reset),
        .cov_rd_data  (cov_rd_data),
        .eig_rd_data  (eig_rd_data),
        .cov_select   (cov_select),
        .eig_select   (eig_select),
        .entry_mode   (entry_mode),
        .entry_first  (entry_first),
        .entry_last   (entry_last),
        .entry_weight (entry_weight),
        .entry_half   (entry_half),
        .entry_index1 (entry_index1),
        .entry_index2 (entry_index2),
        .entry_q1     (entry_q1),
        .entry_q2     (entry_q2),
        .entry_part   (entry_part),
        .sel_q1       (sel_q1),
        .sel_q2       (sel_q2),
        .sel_beams    (sel_beams),
        .bcast_mode   (bcast_mode),
        .bcast_first  (bcast_first),
        .bcast_last   (bcast_last),
        .bcast_weight (bcast_weight),
        .bcast_half   (bcast_half),
        .bcast_index1 (bcast_index1),
        .bcast_index2 (bcast_index2),
        .bcast_q1     (bcast_q1),
        .bcast_q2     (bcast_q2),
        .bcast_beam   (bcast_beam),
        .bcast_entry  (bcast_entry)
    );

    logic [0:LANES-1][3:0]   lane_number;
    logic [0:LANES]          chain_valid;
    logic [0:LANES]          chain_mode;
    logic [0:LANES][39:0]    chain_value;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_number
        assign lane_number[lane] = 4'(lane);
    end

    assign chain_valid[LANES] = 1'b0;
    assign chain_mode[LANES]  = 1'b0;
    assign chain_value[LANES] = '0;

    beam_lane #(.LANES(LANES)) u_lane [0:LANES-1] (
        .clk             (lanes_clk),
        .reset           (reset),
        .lane_index      (lane_number),
        .bcast_mode      (bcast_mode),
        .bcast_first     (bcast_first),
        .bcast_last      (bcast_last),
        .bcast_weight    (bcast_weight),
        .bcast_half      (bcast_half),
        .bcast_index1    (bcast_index1),
        .bcast_index2    (bcast_index2),
        .bcast_q1        (bcast_q1),
        .bcast_q2        (bcast_q2),
        .bcast_beam      (bcast_beam),
        .bcast_entry     (bcast_entry),
        .chain_in_valid  (chain_valid[1:LANES]),
        .chain_in_mode   (chain_mode[1:LANES]),
        .chain_in_value  (chain_value[1:LANES]),
        .chain_out_valid (chain_valid[0:LANES-1]),
        .chain_out_mode  (chain_mode[0:LANES-1]),
        .chain_out_value (chain_value[0:LANES-1])
    );

    beam_select u_select (
        .clk         (clk),
        .reset       (reset),
        .cfg_beams   (cfg_beams),
        .chain_valid (chain_valid[0]),
        .chain_mode  (chain_mode[0]),
        .chain_value (chain_value[0]),
        .sel_q1      (sel_q1),
        .sel_q2      (sel_q2),
        .sel_beams   (sel_beams)
    );

    logic         coef_wr_en;
    logic [5:0]   coef_wr_addr;
    logic [255:0] coef_wr_data;
    logic [591:0] wb_power;

    coef_collect u_collect (
        .clk          (collect_clk),
        .reset        (reset),
        .cfg_beams    (cfg_beams),
        .chain_valid  (chain_valid[0]),
        .chain_mode   (chain_mode[0]),
        .chain_value  (chain_value[0]),
        .coef_wr_en   (coef_wr_en),
        .coef_wr_addr (coef_wr_addr),
        .coef_wr_data (coef_wr_data),
        .wb_power     (wb_power)
    );

    // ------------------------------------------------------------------------
    // Quantizer stand-in
    // ------------------------------------------------------------------------

    int quant_delay = QUANT_CYCLES;
    int quant_count = 0;

    always_ff @(posedge clk) begin
        if (reset) begin
            quant_count <= 0;
            quant_done  <= 1'b0;
        end else begin
            quant_done <= quant_count == 1;
            if (quant_start) begin
                quant_count <= quant_delay;
            end else if (quant_count > 0) begin
                quant_count <= quant_count - 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors = 0;
    int checking = 0;
    int cycle = 0;
    int power_count;
    int project_count;
    int write_count;
    int cov_reads;
    int eig_reads;
    int frame_cycle;
    int end_cycle;
    int quant_cycle;
    int last_write_cycle;
    int busy_cycles;
    int no_cov_seen;
    int no_eig_seen;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("engine_tb: cycle %0d: %s", cycle, message);
        end
    endtask

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (start_take) begin
            power_count      <= 0;
            project_count    <= 0;
            write_count      <= 0;
            cov_reads        <= 0;
            eig_reads        <= 0;
            frame_cycle      <= -1;
            end_cycle        <= -1;
            quant_cycle      <= -1;
            last_write_cycle <= -1;
            busy_cycles      <= 0;
            no_cov_seen      <= 0;
            no_eig_seen      <= 0;
        end else if (checking != 0 && !reset) begin
            if (event_no_cov) begin
                no_cov_seen <= no_cov_seen + 1;
            end
            if (event_no_eig) begin
                no_eig_seen <= no_eig_seen + 1;
            end
            if (core_busy) begin
                busy_cycles <= busy_cycles + 1;
            end

            // Lane results in chain order
            if (chain_valid[0] && !chain_mode[0]) begin
                if (power_count >= 256) begin
                    fail("more than 256 beam powers");
                end else if (chain_value[0] !== power_expect[power_count]) begin
                    fail($sformatf("beam power %0d is %h, expected %h", power_count, chain_value[0], power_expect[power_count]));
                end
                power_count <= power_count + 1;
            end
            if (chain_valid[0] && chain_mode[0]) begin
                if (project_count >= 608) begin
                    fail("more than 608 projection results");
                end else if (chain_value[0] !== project_expect[project_count]) begin
                    fail($sformatf("projection result %0d is %h, expected %h", project_count, chain_value[0], project_expect[project_count]));
                end
                project_count <= project_count + 1;
            end

            // Projection entries see the final selection
            for (int lane = 0; lane < LANES; lane++) begin
                if (bcast_mode[lane] && ({bcast_q1[lane], bcast_q2[lane]} !== select_expect[0][19:16]
                    || bcast_beam[lane] !== select_expect[0][4 * ((lane % 8) / 2) +: 4])) begin
                    fail($sformatf("lane %0d sees group %h beam %h in projection", lane,
                                   {bcast_q1[lane], bcast_q2[lane]}, bcast_beam[lane]));
                end
            end

            // Bank reads of the locked banks only
            if (cov_rd_en != 8'd0) begin
                cov_reads <= cov_reads + 1;
                if (!case_cov_found || cov_rd_en != 8'(1 << start_config_value[2:0])) begin
                    fail($sformatf("covariance read enables %b", cov_rd_en));
                end
                if (cov_rd_addr[7] !== case_cov_buffer || cov_rd_addr[6:0] > 7'd67) begin
                    fail($sformatf("covariance read address %h", cov_rd_addr));
                end
            end
            if (eig_rd_en != 4'd0) begin
                eig_reads <= eig_reads + 1;
                if (!case_eig_found || eig_rd_en != (case_eig_slot ? 4'b1100 : 4'b0011)) begin
                    fail($sformatf("eigenvector read enables %b", eig_rd_en));
                end
            end

            // Store writes in address order
            if (coef_wr_en) begin
                if (coef_wr_addr != 6'(write_count)) begin
                    fail($sformatf("store write to %0d, expected %0d", coef_wr_addr, write_count));
                end else if (coef_wr_data !== store_expect[write_count]) begin
                    fail($sformatf("store word %0d is %h, expected %h", write_count, coef_wr_data, store_expect[write_count]));
                end
                write_count      <= write_count + 1;
                last_write_cycle <= cycle;
            end

            // Everything final at quant_start
            if (quant_start) begin
                quant_cycle <= cycle;
                if (power_count != 256 || project_count != 608 || write_count != 38) begin
                    fail($sformatf("quant_start after %0d powers, %0d results, %0d words", power_count, project_count, write_count));
                end
                if ({sel_q1, sel_q2, sel_beams} !== select_expect[0]) begin
                    fail($sformatf("selection %h, expected %h", {sel_q1, sel_q2, sel_beams}, select_expect[0]));
                end
                for (int index = 0; index < 16; index++) begin
                    if (wb_power[37 * index +: 37] !== wideband_expect[index]) begin
                        fail($sformatf("wideband power %0d is %h, expected %h", index, wb_power[37 * index +: 37], wideband_expect[index]));
                    end
                end
            end
            if (frame_start) begin
                frame_cycle <= cycle;
            end
            if (report_end) begin
                end_cycle <= cycle;
                if (!event_done) begin
                    fail("report_end without event_done");
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------------

    task automatic run_report(input bit check, input int abort_after);
        int start_cycle;

        fill_banks();
        checking = check ? 1 : 0;

        @(negedge clk);
        start_take   = 1'b1;
        start_config = start_config_value;
        start_cycle  = cycle;
        @(negedge clk);
        start_take   = 1'b0;
        start_config = $urandom;
        cov_found    = case_cov_found;
        cov_buffer   = case_cov_buffer;
        eig_found    = case_eig_found;
        eig_slot     = case_eig_slot;

        if (abort_after > 0) begin
            repeat (abort_after) @(negedge clk);
            reset = 1'b1;
            repeat (4) @(negedge clk);
            reset = 1'b0;
            cov_found = 1'b0;
            eig_found = 1'b0;
            checking  = 0;
            return;
        end

        while (core_busy || cycle <= start_cycle + 2) begin
            @(negedge clk);
        end
        cov_found = 1'b0;
        eig_found = 1'b0;
        checking  = 0;

        if (!check) return;
        if (frame_cycle - start_cycle != REPORT_CYCLES - 18) begin
            fail($sformatf("frame_start %0d cycles after start_take, expected %0d", frame_cycle - start_cycle, REPORT_CYCLES - 18));
        end
        if (end_cycle - start_cycle != REPORT_CYCLES - 2) begin
            fail($sformatf("report_end %0d cycles after start_take, expected %0d", end_cycle - start_cycle, REPORT_CYCLES - 2));
        end
        if (busy_cycles != REPORT_CYCLES - 2) begin
            fail($sformatf("core_busy for %0d cycles, expected %0d", busy_cycles, REPORT_CYCLES - 2));
        end
        if (quant_cycle <= last_write_cycle || quant_cycle + QUANT_CYCLES >= frame_cycle) begin
            fail($sformatf("quant_start at %0d, last write %0d, frame %0d", quant_cycle, last_write_cycle, frame_cycle));
        end
        if (cov_reads != (case_cov_found ? 68 * BEAM_PASSES : 0)) begin
            fail($sformatf("%0d covariance reads", cov_reads));
        end
        if (eig_reads != (case_eig_found ? 4 * 38 * 16 / LANES : 0)) begin
            fail($sformatf("%0d eigenvector reads", eig_reads));
        end
        if (no_cov_seen != (case_cov_found ? 0 : 1) || no_eig_seen != (case_eig_found ? 0 : 1)) begin
            fail($sformatf("missing-set events %0d and %0d", no_cov_seen, no_eig_seen));
        end
        if (report_valid !== (case_cov_found && case_eig_found) || report_no_cov !== !case_cov_found
            || report_no_eig !== !case_eig_found) begin
            fail("report_valid, report_no_cov or report_no_eig");
        end
        $display("engine_tb: LANES %0d, quant_start %0d cycles after start_take, last store write %0d, frame_start %0d",
                 LANES, quant_cycle - start_cycle, last_write_cycle - start_cycle, frame_cycle - start_cycle);
    endtask

    initial begin
        string first_case;
        string second_case;
        int    abort_at;

        start_take   = 1'b0;
        start_config = '0;
        cov_found    = 1'b0;
        cov_buffer   = 1'b0;
        eig_found    = 1'b0;
        eig_slot     = 1'b0;
        if (!$value$plusargs("case=%s", first_case)) begin
            $fatal(1, "engine_tb: +case=FOLDER is required");
        end
        if (!$value$plusargs("next=%s", second_case)) begin
            second_case = first_case;
        end
        if (!$value$plusargs("abort=%d", abort_at)) begin
            abort_at = 0;
        end
        if ($value$plusargs("quant=%d", quant_delay)) begin
            $display("engine_tb: quantizer stand-in takes %0d cycles", quant_delay);
        end

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (3) @(negedge clk);

        if (abort_at > 0) begin
            load_case(second_case);
            run_report(1'b0, abort_at);
        end
        load_case(first_case);
        run_report(1'b1, 0);
        load_case(second_case);
        run_report(1'b1, 0);

        if (errors != 0) begin
            $fatal(1, "engine_tb: FAIL, %0d errors", errors);
        end
        $display("engine_tb: PASS");
        $finish;
    end

endmodule
