// ============================================================================
// ingest_tb.sv
// West stream receiver and bank write unit testbench
// ============================================================================

`timescale 1ns/1ps

module ingest_tb;

    localparam real PERIOD   = 0.678168;
    localparam int  COV_SETS = 6;
    localparam int  EIG_SETS = 4;

    // ------------------------------------------------------------------------
    // Clock, reset and stimulus files
    // ------------------------------------------------------------------------

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reset_early;
    logic reset;

    always #(PERIOD / 2) core_clk = ~core_clk;

    reset_sync u_sync (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (1'b0),
        .reset_early (reset_early),
        .reset       (reset),
        .reset_async ()
    );

    logic [127:0] cov_beats [COV_SETS * 34];
    logic [63:0]  cov_words [COV_SETS * 68];
    logic [127:0] eig_beats [EIG_SETS * 304];
    logic [127:0] eig_words [EIG_SETS * 304];

    // ------------------------------------------------------------------------
    // Unit under test and banks
    // ------------------------------------------------------------------------

    logic         est_valid = 1'b0;
    logic         est_ready;
    logic [127:0] est_data = '0;
    logic [2:0]   est_carrier = '0;
    logic         est_kind = 1'b0;
    logic         est_last = 1'b0;

    logic         start_take = 1'b0;
    logic [2:0]   start_carrier = '0;
    logic         report_end = 1'b0;

    logic [7:0]   cov_rd_en = '0;
    logic [7:0]   cov_rd_addr = '0;
    logic [3:0]   eig_rd_en = '0;
    logic [7:0]   eig_rd_addr = '0;
    logic [7:0]   cov_wr_en;
    logic [7:0]   cov_wr_addr;
    logic [63:0]  cov_wr_data;
    logic [3:0]   eig_wr_en;
    logic [7:0]   eig_wr_addr;
    logic [127:0] eig_wr_data;
    logic [63:0]  cov_rd_data [8];
    logic [127:0] eig_rd_data [4];

    logic         cov_found;
    logic         cov_buffer;
    logic         eig_found;
    logic         eig_slot;
    logic         event_stream_error;
    logic [15:0]  cov_valid;
    logic [7:0]   cov_latest;
    logic [1:0]   eig_valid;
    logic [2:0]   eig_tag0;
    logic [2:0]   eig_tag1;
    logic         eig_newer;

    stream_ingest u_ingest (
        .clk                (core_clk),
        .reset              (reset),
        .reset_async        (1'b0),
        .reset_early        (reset_early),
        .est_valid          (est_valid),
        .est_ready          (est_ready),
        .est_data           (est_data),
        .est_carrier        (est_carrier),
        .est_kind           (est_kind),
        .est_last           (est_last),
        .start_take         (start_take),
        .start_carrier      (start_carrier),
        .report_end         (report_end),
        .cov_rd_en          (cov_rd_en),
        .cov_wr_en          (cov_wr_en),
        .cov_wr_addr        (cov_wr_addr),
        .cov_wr_data        (cov_wr_data),
        .eig_wr_en          (eig_wr_en),
        .eig_wr_addr        (eig_wr_addr),
        .eig_wr_data        (eig_wr_data),
        .cov_found          (cov_found),
        .cov_buffer         (cov_buffer),
        .eig_found          (eig_found),
        .eig_slot           (eig_slot),
        .event_stream_error (event_stream_error),
        .cov_valid          (cov_valid),
        .cov_latest         (cov_latest),
        .eig_valid          (eig_valid),
        .eig_tag0           (eig_tag0),
        .eig_tag1           (eig_tag1),
        .eig_newer          (eig_newer)
    );

    for (genvar c = 0; c < 8; c++) begin : cov_bank
        sram_256x64 u_wrap (
            .clk     (core_clk),
            .reset   (reset),
            .reset_async (1'b0),
            .scan_en (1'b0),
            .rd_en   (cov_rd_en[c]),
            .rd_addr (cov_rd_addr),
            .wr_en   (cov_wr_en[c]),
            .wr_addr (cov_wr_addr),
            .wr_data (cov_wr_data),
            .rd_data (cov_rd_data[c])
        );
    end

    for (genvar k = 0; k < 4; k++) begin : eig_bank
        sram_256x128 u_wrap (
            .clk     (core_clk),
            .reset   (reset),
            .reset_async (1'b0),
            .scan_en (1'b0),
            .rd_en   (eig_rd_en[k]),
            .rd_addr (eig_rd_addr),
            .wr_en   (eig_wr_en[k]),
            .wr_addr (eig_wr_addr),
            .wr_data (eig_wr_data),
            .rd_data (eig_rd_data[k])
        );
    end

    // ------------------------------------------------------------------------
    // Checks and monitors
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;
    int stream_errors = 0;
    int beats_taken = 0;

    task automatic check(input logic condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    always @(posedge core_clk) begin
        if (event_stream_error) begin
            stream_errors++;
        end
        if (est_valid && est_ready) begin
            beats_taken++;
        end
    end

    ready_in_reset: assert property (@(posedge core_clk) (reset_early || reset) |-> !est_ready);

    // Inputs change an eighth of a period after the rising edge, and a beat
    // is taken at the next edge when valid and ready are both high.
    task automatic cycle();
        @(posedge core_clk);
        #(PERIOD / 8);
    endtask

    // ------------------------------------------------------------------------
    // Sender
    // ------------------------------------------------------------------------

    // Presents one beat and returns at the drive point after the edge that
    // takes it, with valid still high so that the next beat can follow.
    task automatic send_beat(input logic [127:0] data, input logic [2:0] carrier,
                             input logic kind, input logic last);
        logic shake;
        int   guard = 0;

        est_valid = 1'b1;
        est_data = data;
        est_carrier = carrier;
        est_kind = kind;
        est_last = last;
        shake = 1'b0;
        while (!shake && guard < 1000) begin
            shake = est_ready;
            cycle();
            guard++;
        end
        check(shake, "beat taken");
    endtask

    task automatic stop_sending();
        est_valid = 1'b0;
        est_last = 1'b0;
    endtask

    // A covariance set from the stimulus, cut at length beats, with est_last
    // on beat last_at, and beat odd_at sent with odd_carrier and odd_kind.
    task automatic send_cov(input int set, input logic [2:0] carrier, input int length = 34,
                            input int last_at = 33, input int odd_at = -1,
                            input logic [2:0] odd_carrier = 3'd0, input logic odd_kind = 1'b0);
        for (int t = 0; t < length; t++) begin
            if (t == odd_at) begin
                send_beat(cov_beats[(set * 34 + t) % (COV_SETS * 34)], odd_carrier, odd_kind, t == last_at);
            end else begin
                send_beat(cov_beats[(set * 34 + t) % (COV_SETS * 34)], carrier, 1'b0, t == last_at);
            end
        end
        stop_sending();
    endtask

    task automatic send_eig(input int set, input logic [2:0] carrier, input int length = 304,
                            input int last_at = 303, input int odd_at = -1,
                            input logic [2:0] odd_carrier = 3'd0, input logic odd_kind = 1'b1);
        for (int t = 0; t < length; t++) begin
            if (t == odd_at) begin
                send_beat(eig_beats[(set * 304 + t) % (EIG_SETS * 304)], odd_carrier, odd_kind, t == last_at);
            end else begin
                send_beat(eig_beats[(set * 304 + t) % (EIG_SETS * 304)], carrier, 1'b1, t == last_at);
            end
        end
        stop_sending();
    endtask

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    // A read requested before edge E is in rd_data from edge E + 2.
    task automatic read_cov(input int carrier, input int address, output logic [63:0] data);
        cov_rd_en[carrier] = 1'b1;
        cov_rd_addr = 8'(address);
        cycle();
        cov_rd_en[carrier] = 1'b0;
        cycle();
        cycle();
        data = cov_rd_data[carrier];
    endtask

    task automatic read_eig(input int bank, input int address, output logic [127:0] data);
        eig_rd_en[bank] = 1'b1;
        eig_rd_addr = 8'(address);
        cycle();
        eig_rd_en[bank] = 1'b0;
        cycle();
        cycle();
        data = eig_rd_data[bank];
    endtask

    task automatic expect_cov_buffer(input int carrier, input int buffer, input int set,
                                     input string what);
        logic [63:0] data;
        int          wrong = 0;
        for (int w = 0; w < 68; w++) begin
            read_cov(carrier, 128 * buffer + w, data);
            if (data != cov_words[set * 68 + w]) begin
                wrong++;
            end
        end
        check(wrong == 0, $sformatf("%s: carrier %0d buffer %0d holds set %0d (%0d words wrong)",
                                    what, carrier, buffer, set, wrong));
    endtask

    task automatic expect_eig_slot(input int slot, input int set, input string what);
        logic [127:0] data;
        int           wrong = 0;
        for (int r = 0; r < 2; r++) begin
            for (int w = 0; w < 152; w++) begin
                read_eig(2 * slot + r, w, data);
                if (data != eig_words[set * 304 + 152 * r + w]) begin
                    wrong++;
                end
            end
        end
        check(wrong == 0, $sformatf("%s: slot %0d holds set %0d (%0d words wrong)",
                                    what, slot, set, wrong));
    endtask

    // Background reader in the pattern of beam search: one word of the
    // locked buffer every second cycle, each checked three edges later.
    logic       reading = 1'b0;
    int         read_carrier;
    int         read_buffer;
    int         read_set;
    int         read_word = 0;
    int         read_errors = 0;
    int         reads_done = 0;
    logic       read_phase = 1'b0;
    logic [2:0] read_pending = '0;
    int         read_expect [3];

    always @(posedge core_clk) begin
        #(PERIOD / 8);
        if (read_pending[2]) begin
            if (cov_rd_data[read_carrier] != cov_words[read_expect[2]]) begin
                read_errors++;
            end
            reads_done++;
        end
        read_pending[2] = read_pending[1];
        read_expect[2] = read_expect[1];
        read_pending[1] = read_pending[0];
        read_expect[1] = read_expect[0];
        read_pending[0] = 1'b0;
        if (reading && !read_phase) begin
            cov_rd_en[read_carrier] = 1'b1;
            cov_rd_addr = 8'(128 * read_buffer + read_word);
            read_pending[0] = 1'b1;
            read_expect[0] = read_set * 68 + read_word;
            read_word = (read_word + 1) % 68;
        end else if (reading) begin
            cov_rd_en[read_carrier] = 1'b0;
        end
        read_phase = reading ? ~read_phase : 1'b0;
    end

    // ------------------------------------------------------------------------
    // Report control
    // ------------------------------------------------------------------------

    task automatic start(input logic [2:0] carrier);
        start_take = 1'b1;
        start_carrier = carrier;
        cycle();
        start_take = 1'b0;
    endtask

    task automatic end_report();
        report_end = 1'b1;
        cycle();
        report_end = 1'b0;
    endtask

    task automatic expect_table(input logic [15:0] valid, input logic [7:0] latest,
                                input string what);
        check(cov_valid == valid && cov_latest == latest,
              $sformatf("%s: valid %04x latest %02x, expected %04x %02x",
                        what, cov_valid, cov_latest, valid, latest));
    endtask

    task automatic expect_slots(input logic [1:0] valid, input logic [2:0] tag0,
                                input logic [2:0] tag1, input logic newer, input string what);
        check(eig_valid == valid && eig_tag0 == tag0 && eig_tag1 == tag1 && eig_newer == newer,
              $sformatf("%s: slots %b tags %0d %0d newer %0d", what, eig_valid, eig_tag0,
                        eig_tag1, eig_newer));
    endtask

    task automatic settle();
        repeat (8) cycle();
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    task automatic test_good_sets();
        int first;

        // Covariance at the unthrottled rate of one beat in two cycles
        first = beats_taken;
        fork
            send_cov(0, 3'd3);
            begin
                repeat (34 * 2 + 3) cycle();
                check(beats_taken - first == 34, $sformatf("covariance rate (%0d beats)", beats_taken - first));
            end
        join
        settle();
        expect_table(16'h0080, 8'h08, "first set of carrier 3");
        expect_cov_buffer(3, 1, 0, "first set");

        send_cov(1, 3'd3);
        settle();
        expect_table(16'h00c0, 8'h00, "second set of carrier 3");
        expect_cov_buffer(3, 0, 1, "second set");
        expect_cov_buffer(3, 1, 0, "first set kept");

        // Eigenvectors at one beat a cycle
        first = beats_taken;
        fork
            send_eig(0, 3'd2);
            begin
                repeat (304 + 2) cycle();
                check(beats_taken - first == 304, $sformatf("eigenvector rate (%0d beats)", beats_taken - first));
            end
        join
        settle();
        expect_slots(2'b10, 3'd0, 3'd2, 1'b1, "first eigenvector set");
        expect_eig_slot(1, 0, "first eigenvector set");

        // An eigenvector set straight after a covariance set
        first = beats_taken;
        fork
            begin
                send_cov(4, 3'd6);
                send_eig(1, 3'd5);
            end
            begin
                repeat (34 * 2 + 304 + 6) cycle();
                check(beats_taken - first == 338, $sformatf("covariance then eigenvectors (%0d beats)",
                                                            beats_taken - first));
            end
        join
        settle();
        expect_slots(2'b11, 3'd5, 3'd2, 1'b0, "second eigenvector set");
        expect_table(16'h20c0, 8'h40, "carrier 6");
        expect_eig_slot(0, 1, "second eigenvector set");
        expect_cov_buffer(6, 1, 4, "carrier 6 set");
        check(stream_errors == 0, "no stream error from good sets");
    endtask

    // Locked buffers, writes beside reads, and the throttled rate
    task automatic test_locks();
        int first;

        start(3'd3);
        check(cov_found && cov_buffer == 1'b0 && !eig_found, "lock of carrier 3");
        read_carrier = 3;
        read_buffer = 0;
        read_set = 1;
        reading = 1'b1;

        // New sets of the carrier being read go to the other buffer, at one
        // beat in four cycles
        first = beats_taken;
        fork
            send_cov(2, 3'd3);
            begin
                repeat (34 * 4 + 4) cycle();
                check(beats_taken - first == 34, $sformatf("throttled rate (%0d beats)", beats_taken - first));
            end
        join
        settle();
        expect_table(16'h20c0, 8'h48, "set beside the lock");
        send_cov(3, 3'd3);

        // Another carrier keeps one beat in two cycles
        first = beats_taken;
        fork
            send_cov(5, 3'd1);
            begin
                repeat (34 * 2 + 4) cycle();
                check(beats_taken - first == 34, $sformatf("other carrier's rate (%0d beats)", beats_taken - first));
            end
        join
        settle();
        reading = 1'b0;
        settle();
        check(read_errors == 0 && reads_done > 150,
              $sformatf("locked buffer read beside writes (%0d reads, %0d wrong)", reads_done, read_errors));
        expect_table(16'h20c8, 8'h4a, "sets beside the lock");
        check(cov_found && cov_buffer == 1'b0, "lock held to report_end");
        end_report();
        check(!cov_found && !eig_found, "report_end releases the locks");
        expect_cov_buffer(3, 1, 3, "last set beside the lock");
        expect_cov_buffer(3, 0, 1, "locked buffer kept");
        expect_cov_buffer(1, 1, 5, "carrier 1 set");

        // Lock of the older eigenvector slot when only it matches
        start(3'd2);
        check(eig_found && eig_slot == 1'b1 && !cov_found, "lock of the older slot");
        end_report();
    endtask

    // START at the edge at which a first beat chooses its buffer
    task automatic test_start_meets_first_beat();
        // Slot 1 (carrier 2) is older and slot 0 (carrier 5) newer, so the
        // set would go to slot 1 without the lock.
        expect_slots(2'b11, 3'd5, 3'd2, 1'b0, "before START");
        fork
            send_eig(2, 3'd7);
            begin
                // The first beat is taken at the first edge, and the ingest
                // unit chooses its buffer at the next one.
                cycle();
                start_take = 1'b1;
                start_carrier = 3'd2;
                cycle();
                start_take = 1'b0;
                check(eig_found && eig_slot == 1'b1, "START locks slot 1 first");
            end
        join
        settle();
        expect_slots(2'b11, 3'd7, 3'd2, 1'b0, "set written beside the locked slot");
        expect_eig_slot(1, 0, "locked slot kept");
        expect_eig_slot(0, 2, "new set in slot 0");
        end_report();

        // START at the edge of a set's last beat locks the state before it
        fork
            send_cov(0, 3'd4);
            begin
                while (!(est_valid && est_ready && est_last)) begin
                    cycle();
                end
                cycle();
                start_take = 1'b1;
                start_carrier = 3'd4;
                cycle();
                start_take = 1'b0;
                check(!cov_found, "START with the last beat finds no buffer");
            end
        join
        settle();
        expect_table(16'h22c8, 8'h5a, "carrier 4 complete after the START");
        end_report();
        start(3'd4);
        check(cov_found && cov_buffer == 1'b1, "next START finds carrier 4");
        end_report();
    endtask

    task automatic test_bad_sets();
        int errors = stream_errors;

        // Short: buffer 0 of carrier 3 cleared
        send_cov(2, 3'd3, 10, 9);
        settle();
        check(stream_errors == errors + 1, "short set flagged once");
        expect_table(16'h2288, 8'h5a, "short set leaves its buffer invalid");

        // One beat with est_last
        send_cov(2, 3'd5, 1, 0);
        settle();
        check(stream_errors == errors + 2, "one-beat set flagged once");

        // Long: the 35th beat has no est_last, two more beats are discarded
        send_cov(2, 3'd3, 37, 36);
        settle();
        check(stream_errors == errors + 3, "long set flagged once");
        expect_table(16'h2288, 8'h5a, "long set leaves its buffer invalid");

        // Interleaved carrier, then discard to est_last
        send_cov(2, 3'd6, 34, 33, 5, 3'd1, 1'b0);
        settle();
        check(stream_errors == errors + 4, "interleaved carrier flagged once");
        expect_table(16'h2288, 8'h5a, "interleaved set leaves its buffer invalid");

        // Interleaved kind whose odd beat carries est_last ends the set there
        send_eig(3, 3'd1, 100, 99, 99, 3'd1, 1'b0);
        settle();
        check(stream_errors == errors + 5, "interleaved kind flagged once");
        expect_slots(2'b01, 3'd7, 3'd1, 1'b0, "interleaved eigenvector set leaves slot 1 invalid");

        // Good sets after the errors
        send_cov(2, 3'd3);
        send_eig(3, 3'd1);
        settle();
        check(stream_errors == errors + 5, "good sets after errors");
        expect_table(16'h22c8, 8'h52, "good set after errors");
        expect_slots(2'b11, 3'd7, 3'd1, 1'b1, "good eigenvector set after errors");
        expect_cov_buffer(3, 0, 2, "set after errors");
        expect_eig_slot(1, 3, "eigenvector set after errors");
    endtask

    task automatic test_reset();
        start(3'd3);
        check(cov_found, "lock before the reset");

        // Reset in the middle of a set, with the sender still offering beats
        fork
            send_cov(0, 3'd2);
            begin
                repeat (20) cycle();
                core_rst_n = 1'b0;
                repeat (4) cycle();
                core_rst_n = 1'b1;
            end
        join
        settle();
        check(!cov_found && !eig_found, "reset clears the locks");
        expect_table(16'h0000, 8'h00, "reset clears the buffer table");

        // The beat in the first cycle after the reset starts a set
        core_rst_n = 1'b0;
        repeat (2) cycle();
        est_valid = 1'b1;
        repeat (2) cycle();
        core_rst_n = 1'b1;
        send_cov(1, 3'd2);
        settle();
        expect_table(16'h0020, 8'h04, "set right after the reset");
        expect_cov_buffer(2, 1, 1, "set right after the reset");
    endtask

    initial begin
        string cases;
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "build/rtl_control/ingest";
        end
        $readmemh({cases, "/cov_beats.hex"}, cov_beats);
        $readmemh({cases, "/cov_words.hex"}, cov_words);
        $readmemh({cases, "/eig_beats.hex"}, eig_beats);
        $readmemh({cases, "/eig_words.hex"}, eig_words);

        repeat (4) cycle();
        core_rst_n = 1'b1;
        repeat (6) cycle();
        test_good_sets();
        test_locks();
        test_start_meets_first_beat();
        test_bad_sets();
        test_reset();

        $display("ingest: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(PERIOD * 40000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
