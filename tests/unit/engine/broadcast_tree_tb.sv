// ============================================================================
// broadcast_tree_tb.sv
// Broadcast fields and entries as every lane sees them
// ============================================================================

module broadcast_tree_tb #(
    parameter int LANES = 16
);

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = !clk;

    // ------------------------------------------------------------------------
    // Bank models
    // ------------------------------------------------------------------------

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

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------

    logic [7:0]              cov_select;
    logic [1:0]              eig_select;
    logic                    entry_mode;
    logic                    entry_first;
    logic                    entry_last;
    logic                    entry_weight;
    logic                    entry_half;
    logic [3:0]              entry_index1;
    logic [3:0]              entry_index2;
    logic [1:0]              entry_q1;
    logic [1:0]              entry_q2;
    logic [1:0]              entry_part;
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

    broadcast_tree #(.LANES(LANES)) u_bcast (.*);

    // ------------------------------------------------------------------------
    // Expected fields, indexed by the cycle they reach the lanes
    // ------------------------------------------------------------------------

    localparam int INDEX_DELAY = 5;

    typedef struct packed {
        logic       check;
        logic       mode;
        logic       first;
        logic       last;
        logic       weight;
        logic       half;
        logic [3:0] index1;
        logic [3:0] index2;
        logic [1:0] q1;
        logic [1:0] q2;
    } fields_t;

    fields_t              expect_fields [16];
    logic [LANES-1:0][31:0] expect_entry [16];
    logic                 expect_entry_check [16];
    int                   cycle = 0;
    int                   errors = 0;
    int                   checked = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        fields_t seen;

        if (!reset && expect_fields[cycle % 16].check) begin
            for (int lane = 0; lane < LANES; lane++) begin
                seen = '{check: 1'b1, mode: bcast_mode[lane], first: bcast_first[lane], last: bcast_last[lane],
                         weight: bcast_weight[lane], half: bcast_half[lane], index1: bcast_index1[lane],
                         index2: bcast_index2[lane], q1: bcast_q1[lane], q2: bcast_q2[lane]};
                if (seen !== expect_fields[cycle % 16]) begin
                    errors++;
                    $display("broadcast_tree_tb: cycle %0d lane %0d fields %h, expected %h", cycle, lane, seen,
                             expect_fields[cycle % 16]);
                end
                if (bcast_mode[lane] && bcast_beam[lane] !== sel_beams[4 * ((lane % 8) / 2) +: 4]) begin
                    errors++;
                    $display("broadcast_tree_tb: lane %0d beam %h", lane, bcast_beam[lane]);
                end
            end
            checked++;
        end
        if (!reset && expect_entry_check[cycle % 16]) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (bcast_entry[lane] !== expect_entry[cycle % 16][lane]) begin
                    errors++;
                    $display("broadcast_tree_tb: cycle %0d lane %0d entry %h, expected %h", cycle, lane,
                             bcast_entry[lane], expect_entry[cycle % 16][lane]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream, as the sequencer issues it
    // ------------------------------------------------------------------------

    int carrier;
    int buffer;
    int slot;
    logic cov_locked;
    logic eig_locked;

    // Called at a negative edge: the control is for the coming cycle
    task automatic issue(input fields_t fields, input logic [1:0] part, input logic read_cov,
                         input logic read_eig, input logic [7:0] address,
                         input logic [LANES-1:0][31:0] entries);
        entry_mode   = fields.mode;
        entry_first  = fields.first;
        entry_last   = fields.last;
        entry_weight = fields.weight;
        entry_half   = fields.half;
        entry_index1 = fields.index1;
        entry_index2 = fields.index2;
        entry_q1     = fields.mode ? 2'($urandom) : fields.q1;
        entry_q2     = fields.mode ? 2'($urandom) : fields.q2;
        entry_part   = part;
        cov_rd_en    = read_cov ? cov_select : 8'd0;
        eig_rd_en    = read_eig ? {eig_select[1], eig_select[1], eig_select[0], eig_select[0]} : 4'd0;
        cov_rd_addr  = read_cov ? address : 8'($urandom);
        eig_rd_addr  = read_eig ? address : 8'($urandom);
        expect_fields[(cycle + INDEX_DELAY) % 16]          = fields;
        expect_entry[(cycle + INDEX_DELAY + 1) % 16]       = entries;
        expect_entry_check[(cycle + INDEX_DELAY + 1) % 16] = 1'b1;
        @(negedge clk);
    endtask

    task automatic idle(input int cycles);
        for (int count = 0; count < cycles; count++) begin
            entry_first = 1'b0;
            entry_last  = 1'b0;
            cov_rd_en   = '0;
            eig_rd_en   = '0;
            expect_fields[(cycle + INDEX_DELAY) % 16]          = '0;
            expect_entry_check[(cycle + INDEX_DELAY + 1) % 16] = 1'b0;
            @(negedge clk);
        end
    endtask

    task automatic search(input int passes);
        fields_t fields;
        logic [LANES-1:0][31:0] entries;
        logic [63:0] word;
        int entry;

        for (int pass = 0; pass < passes; pass++) begin
            entry = 0;
            for (int e = 0; e < 16; e++) begin
                for (int f = e; f < 16; f++) begin
                    word    = cov_locked ? cov_bank[carrier][128 * buffer + entry / 2] : 64'd0;
                    entries = {LANES{word[32 * (entry % 2) +: 32]}};
                    fields  = '{check: 1'b1, mode: 1'b0, first: entry == 0, last: entry == 135, weight: e != f,
                                half: LANES == 8 && pass % 2 == 1, index1: 4'(f / 4 - e / 4),
                                index2: 4'(f % 4 - e % 4), q1: 2'($urandom), q2: 2'($urandom)};
                    issue(fields, 2'(entry % 2), entry % 2 == 0, 1'b0, 8'(128 * buffer + entry / 2), entries);
                    entry++;
                end
            end
        end
    endtask

    task automatic project(input int passes);
        fields_t fields;
        logic [LANES-1:0][31:0] entries;
        logic [127:0] word;
        int subband;
        int pol;
        int half;
        int layer;

        for (int pass = 0; pass < passes; pass++) begin
            half    = LANES == 8 ? pass % 2 : 0;
            pol     = (pass / (16 / LANES)) % 2;
            subband = pass / (32 / LANES);
            for (int element = 0; element < 16; element++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    layer         = LANES == 8 ? half : lane / 8;
                    word          = eig_locked ? eig_bank[2 * slot + layer][8 * subband + 4 * pol + element / 4] : 128'd0;
                    entries[lane] = word[32 * (element % 4) +: 32];
                end
                fields = '{check: 1'b1, mode: 1'b1, first: element == 0, last: element == 15, weight: 1'b0,
                           half: half[0], index1: 4'(-(element / 4)), index2: 4'(-(element % 4)),
                           q1: sel_q1, q2: sel_q2};
                issue(fields, 2'(element % 4), 1'b0, element % 4 == 0, 8'(8 * subband + 4 * pol + element / 4),
                      entries);
            end
        end
    endtask

    initial begin
        int seed_value;

        for (int index = 0; index < 16; index++) begin
            expect_fields[index]      = '0;
            expect_entry_check[index] = 1'b0;
        end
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

        cov_select = '0;
        eig_select = '0;
        sel_q1     = '0;
        sel_q2     = '0;
        sel_beams  = '0;
        idle(4);
        reset = 1'b0;
        idle(4);

        // Each round locks a random carrier and slot, or none
        for (int round = 0; round < 4; round++) begin
            carrier    = $urandom_range(0, 7);
            buffer     = $urandom_range(0, 1);
            slot       = $urandom_range(0, 1);
            cov_locked = round != 1;
            eig_locked = round != 2;
            cov_select = cov_locked ? 8'(1 << carrier) : 8'd0;
            eig_select = eig_locked ? 2'(1 << slot) : 2'd0;
            idle(2);
            search(2 * 16 / LANES);
            idle(20);
            sel_q1    = 2'($urandom);
            sel_q2    = 2'($urandom);
            sel_beams = 16'($urandom);
            idle(6);
            project(6 * 16 / LANES);
            idle(10);
        end

        if (checked < 1000) begin
            $display("broadcast_tree_tb: only %0d cycles checked", checked);
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "broadcast_tree_tb: FAIL, %0d errors", errors);
        end
        $display("broadcast_tree_tb: PASS, %0d cycles checked", checked);
        $finish;
    end

endmodule
