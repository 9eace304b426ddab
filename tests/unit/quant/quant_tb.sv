// ============================================================================
// quant_tb.sv
// Unit testbench of the quantizer and the packer
// ============================================================================

module quant_tb;

    localparam int CASE_LINES  = 80;
    localparam int MAX_CASES   = 400;
    localparam int WORDS       = 38;
    localparam int WIDE_CYCLE  = 12;
    localparam int FIELD_CYCLE = 16;
    localparam int DONE_CYCLE  = 91;

    // ========================================================================
    // Clocks, reset and the quantizer clock gate
    // ========================================================================

    logic clk;
    logic reset;
    logic gate_enable;
    logic gate_open;
    logic quant_clk;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    always_latch begin
        if (!clk) begin
            gate_open = gate_enable | reset;
        end
    end

    assign quant_clk = clk & gate_open;

    // ========================================================================
    // Units
    // ========================================================================

    logic [2:0]   cfg_carrier;
    logic [2:0]   cfg_beams;
    logic         cfg_rank2;
    logic         cfg_psk8;
    logic         cfg_sbamp;
    logic         report_valid;
    logic         report_no_cov;
    logic         report_no_eig;
    logic [1:0]   sel_q1;
    logic [1:0]   sel_q2;
    logic [15:0]  sel_beams;
    logic [591:0] wb_power;
    logic         quant_start;
    logic         frame_start;

    logic         coef_rd_en;
    logic [5:0]   coef_rd_addr;
    logic [255:0] coef_rd_data;
    logic         wide_valid;
    logic [5:0]   i13;
    logic [47:0]  k1;
    logic         sub_valid;
    logic [5:0]   sub_word;
    logic [23:0]  sub_field;
    logic         quant_done;
    logic         rpt_valid;
    logic         rpt_last;
    logic [63:0]  rpt_data;

    coef_quantizer u_quant (
        .clk          (quant_clk),
        .reset        (reset),
        .cfg_beams    (cfg_beams),
        .cfg_rank2    (cfg_rank2),
        .cfg_psk8     (cfg_psk8),
        .cfg_sbamp    (cfg_sbamp),
        .wb_power     (wb_power),
        .quant_start  (quant_start),
        .coef_rd_en   (coef_rd_en),
        .coef_rd_addr (coef_rd_addr),
        .coef_rd_data (coef_rd_data),
        .wide_valid   (wide_valid),
        .i13          (i13),
        .k1           (k1),
        .sub_valid    (sub_valid),
        .sub_word     (sub_word),
        .sub_field    (sub_field),
        .quant_done   (quant_done)
    );

    report_packer u_pack (
        .clk           (clk),
        .reset         (reset),
        .reset_async   (1'b0),
        .cfg_carrier   (cfg_carrier),
        .cfg_beams     (cfg_beams),
        .cfg_rank2     (cfg_rank2),
        .cfg_psk8      (cfg_psk8),
        .cfg_sbamp     (cfg_sbamp),
        .report_valid  (report_valid),
        .report_no_cov (report_no_cov),
        .report_no_eig (report_no_eig),
        .sel_q1        (sel_q1),
        .sel_q2        (sel_q2),
        .sel_beams     (sel_beams),
        .wide_valid    (wide_valid),
        .i13           (i13),
        .k1            (k1),
        .sub_valid     (sub_valid),
        .sub_word      (sub_word),
        .sub_field     (sub_field),
        .quant_done    (quant_done),
        .frame_start   (frame_start),
        .rpt_valid     (rpt_valid),
        .rpt_last      (rpt_last),
        .rpt_data      (rpt_data)
    );

    // ========================================================================
    // Coefficient store
    // ========================================================================

    // Request, macro and read data registers, as in the store wrapper
    logic [255:0] store [64];
    logic         request;
    logic [5:0]   request_addr;
    logic         read_done;
    logic [255:0] bank_out;

    always_ff @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
            read_done <= 1'b0;
            coef_rd_data <= '0;
        end else begin
            request <= coef_rd_en;
            read_done <= request;
            if (read_done) begin
                coef_rd_data <= bank_out;
            end
        end
        request_addr <= coef_rd_addr;
        if (request) begin
            bank_out <= store[request_addr];
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    logic [1023:0] vectors [CASE_LINES*MAX_CASES + 1];
    int            failures;
    int            checks;

    task automatic expect_equal(input string what, input logic [1023:0] seen, input logic [1023:0] wanted);
        checks++;
        if (seen !== wanted) begin
            failures++;
            if (failures <= 20) begin
                $display("MISMATCH %s: got %0h, expected %0h", what, seen, wanted);
            end
        end
    endtask

    task automatic load_case(input int index);
        int          base;
        logic [63:0] control;
        base = 1 + CASE_LINES * index;
        control = vectors[base][63:0];
        cfg_carrier = control[2:0];
        cfg_beams = control[6:4];
        cfg_rank2 = control[8];
        cfg_psk8 = control[9];
        cfg_sbamp = control[10];
        report_valid = control[12];
        report_no_cov = control[13];
        report_no_eig = control[14];
        sel_q1 = control[17:16];
        sel_q2 = control[19:18];
        sel_beams = control[35:20];
        for (int w = 0; w < WORDS; w++) begin
            store[w] = vectors[base + 1 + w][255:0];
        end
        wb_power = vectors[base + 39][591:0];
    endtask

    // Runs one case from quant_start to the end of its frame. A reset can
    // be applied at one cycle of the quantizer or at one word of the frame.
    task automatic run_case(input int index, input int reset_cycle, input int reset_word);
        int            base;
        logic [1023:0] wanted_wide;
        logic [1023:0] wanted_frame;
        int            gap;
        string         name;
        base = 1 + CASE_LINES * index;
        wanted_wide = vectors[base + 40];
        wanted_frame = vectors[base + 79];
        name = $sformatf("case %0d", index);

        @(negedge clk);
        load_case(index);
        gate_enable = 1'b1;
        @(negedge clk);
        quant_start = 1'b1;
        @(negedge clk);
        quant_start = 1'b0;

        for (int cycle = 1; cycle <= DONE_CYCLE + 1; cycle++) begin
            bit field_cycle;
            int word;
            field_cycle = cycle >= FIELD_CYCLE && cycle < FIELD_CYCLE + 2 * WORDS && (cycle - FIELD_CYCLE) % 2 == 0;
            word = (cycle - FIELD_CYCLE) / 2;
            if (cycle == reset_cycle) begin
                reset = 1'b1;
                repeat (5) @(negedge clk);
                reset = 1'b0;
                gate_enable = 1'b0;
                return;
            end
            expect_equal({name, " wide_valid"}, 1024'(wide_valid), 1024'(cycle == WIDE_CYCLE));
            expect_equal({name, " sub_valid"}, 1024'(sub_valid), 1024'(field_cycle));
            expect_equal({name, " quant_done"}, 1024'(quant_done), 1024'(cycle == DONE_CYCLE));
            expect_equal({name, " rpt_valid idle"}, 1024'({rpt_valid, rpt_last, rpt_data}), '0);
            if (cycle == WIDE_CYCLE) begin
                expect_equal({name, " i13"}, 1024'(i13), 1024'(wanted_wide[5:0]));
                expect_equal({name, " k1"}, 1024'(k1), 1024'(wanted_wide[53:6]));
            end
            if (field_cycle) begin
                expect_equal({name, " sub_word"}, 1024'(sub_word), 1024'(word));
                expect_equal($sformatf("%s field %0d", name, word), 1024'(sub_field), 1024'(vectors[base + 41 + word][23:0]));
            end
            @(negedge clk);
        end
        gate_enable = 1'b0;

        gap = $urandom_range(0, 4);
        repeat (gap) @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;

        for (int w = 0; w < 16; w++) begin
            if (w == reset_word) begin
                reset = 1'b1;
                @(negedge clk);
                expect_equal({name, " rpt after reset"}, 1024'({rpt_valid, rpt_last, rpt_data}), '0);
                repeat (4) @(negedge clk);
                reset = 1'b0;
                return;
            end
            expect_equal($sformatf("%s word %0d", name, w), 1024'({rpt_valid, rpt_last, rpt_data}), 1024'({1'b1, w == 15, wanted_frame[64*w +: 64]}));
            @(negedge clk);
        end
        expect_equal({name, " rpt after frame"}, 1024'({rpt_valid, rpt_last, rpt_data}), '0);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        string path;
        int    cases;

        reset = 1'b1;
        gate_enable = 1'b0;
        quant_start = 1'b0;
        frame_start = 1'b0;
        cfg_carrier = '0;
        cfg_beams = 3'd2;
        cfg_rank2 = 1'b0;
        cfg_psk8 = 1'b0;
        cfg_sbamp = 1'b0;
        report_valid = 1'b0;
        report_no_cov = 1'b0;
        report_no_eig = 1'b0;
        sel_q1 = '0;
        sel_q2 = '0;
        sel_beams = '0;
        wb_power = '0;
        failures = 0;
        checks = 0;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors=FILE given");
        end
        $readmemh(path, vectors);
        cases = int'(vectors[0]);
        if (cases < 1 || cases > MAX_CASES) begin
            $fatal(1, "bad case count %0d in %s", cases, path);
        end

        repeat (5) @(negedge clk);
        reset = 1'b0;

        // A frame_start ahead of quant_done must trip the packer's check
        if ($test$plusargs("early_frame")) begin
            @(negedge clk);
            load_case(0);
            gate_enable = 1'b1;
            quant_start = 1'b1;
            @(negedge clk);
            quant_start = 1'b0;
            repeat (20) @(negedge clk);
            frame_start = 1'b1;
            @(negedge clk);
            frame_start = 1'b0;
            repeat (100) @(negedge clk);
        end

        for (int index = 0; index < cases; index++) begin
            run_case(index, 0, -1);
        end

        // Core reset inside the quantizer run and inside a frame, each
        // followed by a full case
        run_case(1, 40, -1);
        run_case(2, 0, -1);
        run_case(3, 0, 5);
        run_case(4, 0, -1);
        run_case(5, 0, 0);
        run_case(cases - 1, 0, -1);

        $display("quant_tb: %0d cases, %0d checks, %0d mismatches", cases + 6, checks, failures);
        if (failures != 0) begin
            $display("BENCH FAIL");
            $fatal(1, "quant_tb failed");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
