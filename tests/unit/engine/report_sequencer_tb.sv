// ============================================================================
// report_sequencer_tb.sv
// Sequencer stream, bank reads, events and clock-gate windows
// ============================================================================

module report_sequencer_tb #(
    parameter int LANES = 16
);

    localparam int REPORT_CYCLES = 44544 / LANES + 216;
    localparam int BEAM_ENTRIES  = 136 * 256 / LANES;
    localparam int PROJ_ENTRIES  = 16 * 608 / LANES;

    // Pipeline depths of the other engine units, from the read request
    localparam int LANE_DEPTH    = 10;
    localparam int SELECT_DEPTH  = 9;
    localparam int COLLECT_DEPTH = 8;

    logic clk = 1'b0;
    logic reset = 1'b1;
    logic reset_async = 1'b0;

    always #1 clk = !clk;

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
    logic        gate_lanes_en;
    logic        gate_collect_en;
    logic        gate_quant_en;
    logic [7:0]  cov_rd_en;
    logic [7:0]  cov_rd_addr;
    logic [3:0]  eig_rd_en;
    logic [7:0]  eig_rd_addr;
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

    report_sequencer #(.LANES(LANES)) u_seq (.*);

    // ------------------------------------------------------------------------
    // Recorded cycles, counted from start_take
    // ------------------------------------------------------------------------

    int errors = 0;
    int cycle = 0;
    int quant_delay = 96;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("report_sequencer_tb: cycle %0d: %s", cycle, message);
        end
    endtask

    // Quantizer stand-in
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
    // One report
    // ------------------------------------------------------------------------

    task automatic run_report(input logic [7:0] config_value, input logic found_cov, input logic buffer,
                              input logic found_eig, input logic slot);
        int beam_entry;
        int proj_entry;
        int beam_first;
        int beam_last;
        int proj_first;
        int proj_last;
        int lanes_on;
        int lanes_off;
        int collect_on;
        int collect_off;
        int quant_on;
        int quant_off;
        int quant_cycle;
        int frame_cycle;
        int end_cycle;
        int done_cycle;
        int busy_first;
        int busy_last;
        int cov_reads;
        int eig_reads;
        int group;
        int half;
        int subband;
        int pol;
        int element;
        int e;
        int f;
        logic [2:0] beams_expect;

        beam_entry = 0;
        proj_entry = 0;
        lanes_on   = -1;
        lanes_off  = -1;
        collect_on = -1;
        collect_off = -1;
        quant_on   = -1;
        quant_off  = -1;
        quant_cycle = -1;
        frame_cycle = -1;
        end_cycle  = -1;
        done_cycle = -1;
        busy_first = -1;
        busy_last  = -1;
        cov_reads  = 0;
        eig_reads  = 0;

        // start_take in cycle 0
        start_take   = 1'b1;
        start_config = config_value;
        cycle        = 0;
        @(negedge clk);
        start_take   = 1'b0;
        start_config = 8'($urandom);
        cov_found    = found_cov;
        cov_buffer   = buffer;
        eig_found    = found_eig;
        eig_slot     = slot;

        for (cycle = 1; cycle < REPORT_CYCLES + 4; cycle++) begin
            if (cycle == 1) begin
                beams_expect = config_value[4] ? 3'd4 : (config_value[3] ? 3'd3 : 3'd2);
                if (cfg_carrier !== config_value[2:0] || cfg_beams !== beams_expect || cfg_rank2 !== config_value[5]
                    || cfg_psk8 !== config_value[6] || cfg_sbamp !== config_value[7]) begin
                    fail("committed configuration");
                end
            end
            if (cycle == 2) begin
                if (event_no_cov !== !found_cov || event_no_eig !== !found_eig) begin
                    fail("missing-set events");
                end
                if (report_valid !== (found_cov && found_eig) || report_no_cov !== !found_cov
                    || report_no_eig !== !found_eig) begin
                    fail("report flags");
                end
            end else if (event_no_cov || event_no_eig) begin
                fail("missing-set event outside cycle 2");
            end

            if (core_busy && busy_first < 0) busy_first = cycle;
            if (core_busy) busy_last = cycle;
            if (gate_lanes_en && lanes_on < 0) lanes_on = cycle;
            if (gate_lanes_en) lanes_off = cycle;
            if (gate_collect_en && collect_on < 0) collect_on = cycle;
            if (gate_collect_en) collect_off = cycle;
            if (gate_quant_en && quant_on < 0) quant_on = cycle;
            if (gate_quant_en) quant_off = cycle;
            if (quant_start) quant_cycle = cycle;
            if (frame_start) frame_cycle = cycle;
            if (report_end) end_cycle = cycle;
            if (event_done) done_cycle = cycle;

            // Entry stream: row-major covariance entries, then elements
            if (beam_entry < BEAM_ENTRIES && (beam_entry > 0 || entry_first) && !entry_mode) begin
                if (beam_entry == 0) beam_first = cycle;
                if (beam_entry == BEAM_ENTRIES - 1) beam_last = cycle;
                group = LANES == 16 ? beam_entry / 136 : beam_entry / 272;
                half  = LANES == 16 ? 0 : (beam_entry / 136) % 2;
                e = 0;
                f = 0;
                for (int count = 0; count < beam_entry % 136; count++) begin
                    if (f == 15) begin
                        e = e + 1;
                        f = e;
                    end else begin
                        f = f + 1;
                    end
                end
                if (entry_first !== (beam_entry % 136 == 0) || entry_last !== (beam_entry % 136 == 135)
                    || entry_weight !== (e != f) || entry_half !== half[0]
                    || entry_index1 !== 4'(f / 4 - e / 4) || entry_index2 !== 4'(f % 4 - e % 4)
                    || {entry_q1, entry_q2} !== 4'(group) || entry_part !== 2'(beam_entry % 2)) begin
                    fail($sformatf("covariance entry %0d control", beam_entry));
                end
                if (beam_entry % 2 == 0 && found_cov) begin
                    if (cov_rd_en !== 8'(1 << config_value[2:0]) || cov_rd_addr !== {buffer, 7'((beam_entry % 136) / 2)}) begin
                        fail($sformatf("covariance read of entry %0d: %b at %h", beam_entry, cov_rd_en, cov_rd_addr));
                    end
                end else if (cov_rd_en !== 8'd0) begin
                    fail("covariance read between words");
                end
                beam_entry++;
            end else if (cov_rd_en !== 8'd0) begin
                fail("covariance read outside beam search");
            end

            if (proj_entry < PROJ_ENTRIES && (proj_entry > 0 || entry_first) && entry_mode) begin
                if (proj_entry == 0) proj_first = cycle;
                if (proj_entry == PROJ_ENTRIES - 1) proj_last = cycle;
                element = proj_entry % 16;
                half    = LANES == 16 ? 0 : (proj_entry / 16) % 2;
                pol     = (proj_entry / (256 / LANES)) % 2;
                subband = proj_entry / (512 / LANES);
                if (entry_first !== (element == 0) || entry_last !== (element == 15) || entry_weight !== 1'b0
                    || entry_half !== half[0] || entry_index1 !== 4'(-(element / 4))
                    || entry_index2 !== 4'(-(element % 4)) || entry_part !== 2'(element % 4)) begin
                    fail($sformatf("eigenvector entry %0d control", proj_entry));
                end
                if (element % 4 == 0 && found_eig) begin
                    if (eig_rd_en !== (slot ? 4'b1100 : 4'b0011)
                        || eig_rd_addr !== 8'(8 * subband + 4 * pol + element / 4)) begin
                        fail($sformatf("eigenvector read of entry %0d: %b at %h", proj_entry, eig_rd_en, eig_rd_addr));
                    end
                end else if (eig_rd_en !== 4'd0) begin
                    fail("eigenvector read between words");
                end
                proj_entry++;
            end else if (eig_rd_en !== 4'd0) begin
                fail("eigenvector read outside projection");
            end

            if (cov_rd_en !== 8'd0) cov_reads++;
            if (eig_rd_en !== 4'd0) eig_reads++;
            @(negedge clk);
        end

        // Counts and fixed cycles
        if (beam_entry != BEAM_ENTRIES || proj_entry != PROJ_ENTRIES) begin
            fail($sformatf("%0d covariance and %0d eigenvector entries", beam_entry, proj_entry));
        end
        if (proj_last - proj_first != PROJ_ENTRIES - 1 || beam_last - beam_first != BEAM_ENTRIES - 1) begin
            fail("entry stream not contiguous");
        end
        if (frame_cycle != REPORT_CYCLES - 18 || end_cycle != REPORT_CYCLES - 2 || done_cycle != end_cycle) begin
            fail($sformatf("frame_start %0d, report_end %0d, event_done %0d", frame_cycle, end_cycle, done_cycle));
        end
        if (busy_first != 1 || busy_last != REPORT_CYCLES - 2) begin
            fail($sformatf("core_busy from %0d to %0d", busy_first, busy_last));
        end
        if (cov_reads != (found_cov ? BEAM_ENTRIES / 2 : 0) || eig_reads != (found_eig ? PROJ_ENTRIES / 4 : 0)) begin
            fail($sformatf("%0d covariance and %0d eigenvector reads", cov_reads, eig_reads));
        end

        // The schedule against the other units' depths
        if (beam_first != 3) begin
            fail($sformatf("beam search starts at %0d", beam_first));
        end
        if (proj_first < beam_last + LANE_DEPTH + LANES + SELECT_DEPTH - 2) begin
            fail($sformatf("projection at %0d leaves no time for the selection", proj_first));
        end
        if (quant_cycle < proj_last + LANE_DEPTH + LANES + COLLECT_DEPTH
            || quant_cycle + 100 >= frame_cycle) begin
            fail($sformatf("quant_start at %0d", quant_cycle));
        end

        // Clock gates cover every unit's work and are off between reports
        if (lanes_on > beam_first + 5 || lanes_off < proj_last + LANE_DEPTH + LANES) begin
            fail($sformatf("lane clock on from %0d to %0d", lanes_on, lanes_off));
        end
        if (collect_on > proj_first + LANE_DEPTH + 1 || collect_off < quant_cycle) begin
            fail($sformatf("collector clock on from %0d to %0d", collect_on, collect_off));
        end
        if (quant_on > quant_cycle || quant_off != quant_cycle + quant_delay + 1) begin
            fail($sformatf("quantizer clock on from %0d to %0d", quant_on, quant_off));
        end
        if (gate_lanes_en || gate_collect_en || gate_quant_en || core_busy) begin
            fail("clock gate or busy left on after the report");
        end
        $display("report_sequencer_tb: LANES %0d, beam entries %0d to %0d, projection %0d to %0d, quant_start %0d",
                 LANES, beam_first, beam_last, proj_first, proj_last, quant_cycle);
    endtask

    initial begin
        start_take   = 1'b0;
        start_config = '0;
        cov_found    = 1'b0;
        cov_buffer   = 1'b0;
        eig_found    = 1'b0;
        eig_slot     = 1'b0;
        if ($value$plusargs("quant=%d", quant_delay)) begin
            $display("report_sequencer_tb: quantizer stand-in takes %0d cycles", quant_delay);
        end
        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (2) @(negedge clk);

        run_report(8'h05, 1'b1, 1'b0, 1'b1, 1'b1);
        run_report(8'hea, 1'b1, 1'b1, 1'b0, 1'b0);
        run_report(8'h53, 1'b0, 1'b0, 1'b1, 1'b0);
        run_report(8'h9f, 1'b0, 1'b1, 1'b0, 1'b1);

        // A core reset in the middle of a report leaves the sequencer idle
        start_take   = 1'b1;
        start_config = 8'h11;
        @(negedge clk);
        start_take = 1'b0;
        repeat (1000) @(negedge clk);
        reset = 1'b1;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        if (core_busy || gate_lanes_en || gate_collect_en || gate_quant_en || cov_rd_en != 0 || entry_first
            || entry_last) begin
            fail("state left after a core reset");
        end
        run_report(8'h1a, 1'b1, 1'b1, 1'b1, 1'b0);

        if (errors != 0) begin
            $fatal(1, "report_sequencer_tb: FAIL, %0d errors", errors);
        end
        $display("report_sequencer_tb: PASS");
        $finish;
    end

endmodule
