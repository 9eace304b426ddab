// ============================================================================
// beam_lane_tb.sv
// Chained lanes against the model's beam powers and projections
// ============================================================================

module beam_lane_tb #(
    parameter int LANES = 16
);

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = !clk;

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------

    logic [11:0] case_word [1];
    logic        cov_found;
    logic        eig_found;
    logic [31:0] cov_entry [136];
    logic [31:0] eig_entry [1216];
    logic [39:0] power_expect [256];
    logic [19:0] select_expect [1];
    logic [39:0] project_expect [608];

    // ------------------------------------------------------------------------
    // Broadcast driven by the bench
    // ------------------------------------------------------------------------

    logic                   index_mode;
    logic                   index_first;
    logic                   index_last;
    logic                   index_weight;
    logic                   index_half;
    logic [3:0]             index1;
    logic [3:0]             index2;
    logic [1:0]             index_q1;
    logic [1:0]             index_q2;
    logic [15:0]            index_beams;
    logic [1:0][31:0]       entry_value;
    logic [0:LANES-1][31:0] lane_entry;
    logic [0:LANES-1][3:0]  lane_beam;
    logic [0:LANES-1][3:0]  lane_number;

    // Entries follow their indices by one cycle; lanes 8 to 15 take layer 1
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (LANES == 16 && lane >= 8) begin
                lane_entry[lane] <= entry_value[1];
            end else begin
                lane_entry[lane] <= entry_value[0];
            end
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        assign lane_beam[lane]   = index_beams[4 * ((lane % 8) / 2) +: 4];
        assign lane_number[lane] = 4'(lane);
    end

    // Lane i reads chain element i + 1 and drives element i
    logic [0:LANES]       chain_valid;
    logic [0:LANES]       chain_mode;
    logic [0:LANES][39:0] chain_value;

    assign chain_valid[LANES] = 1'b0;
    assign chain_mode[LANES]  = 1'b0;
    assign chain_value[LANES] = '0;

    beam_lane #(.LANES(LANES)) u_lane [0:LANES-1] (
        .clk             (clk),
        .reset           (reset),
        .lane_index      (lane_number),
        .bcast_mode      (index_mode),
        .bcast_first     (index_first),
        .bcast_last      (index_last),
        .bcast_weight    (index_weight),
        .bcast_half      (index_half),
        .bcast_index1    (index1),
        .bcast_index2    (index2),
        .bcast_q1        (index_q1),
        .bcast_q2        (index_q2),
        .bcast_beam      (lane_beam),
        .bcast_entry     (lane_entry),
        .chain_in_valid  (chain_valid[1:LANES]),
        .chain_in_mode   (chain_mode[1:LANES]),
        .chain_in_value  (chain_value[1:LANES]),
        .chain_out_valid (chain_valid[0:LANES-1]),
        .chain_out_mode  (chain_mode[0:LANES-1]),
        .chain_out_value (chain_value[0:LANES-1])
    );

    // ------------------------------------------------------------------------
    // Checks in chain order
    // ------------------------------------------------------------------------

    int errors = 0;
    int chain_errors = 0;
    int power_count = 0;
    int project_count = 0;

    always_ff @(posedge clk) begin
        if (!reset && chain_valid[0]) begin
            if (!chain_mode[0]) begin
                if (power_count >= 256 || chain_value[0] !== power_expect[power_count % 256]) begin
                    chain_errors <= chain_errors + 1;
                    $display("beam_lane_tb: beam power %0d is %h, expected %h", power_count,
                             chain_value[0], power_expect[power_count % 256]);
                end
                power_count <= power_count + 1;
            end else begin
                if (project_count >= 608 || chain_value[0] !== project_expect[project_count % 608]) begin
                    chain_errors <= chain_errors + 1;
                    $display("beam_lane_tb: projection %0d is %h, expected %h", project_count,
                             chain_value[0], project_expect[project_count % 608]);
                end
                project_count <= project_count + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic idle(input int cycles);
        index_first = 1'b0;
        index_last  = 1'b0;
        for (int count = 0; count < cycles; count++) begin
            index1         = 4'($urandom);
            index2         = 4'($urandom);
            entry_value[0] = $urandom;
            entry_value[1] = $urandom;
            @(negedge clk);
        end
    endtask

    task automatic search_pass(input int pass);
        int group;
        int entry;

        group = LANES == 16 ? pass : pass / 2;
        entry = 0;
        for (int e = 0; e < 16; e++) begin
            for (int f = e; f < 16; f++) begin
                index_mode   = 1'b0;
                index_first  = entry == 0;
                index_last   = entry == 135;
                index_weight = e != f;
                index_half   = LANES == 8 && pass % 2 == 1;
                index1       = 4'(f / 4 - e / 4);
                index2       = 4'(f % 4 - e % 4);
                index_q1     = 2'(group / 4);
                index_q2     = 2'(group % 4);
                entry_value[0] = cov_found ? cov_entry[entry] : 32'd0;
                entry_value[1] = entry_value[0];
                @(negedge clk);
                entry++;
            end
        end
    endtask

    task automatic project_pass(input int subband, input int pol, input int half);
        for (int element = 0; element < 16; element++) begin
            index_mode   = 1'b1;
            index_first  = element == 0;
            index_last   = element == 15;
            index_weight = 1'b0;
            index_half   = half[0];
            index1       = 4'(-(element / 4));
            index2       = 4'(-(element % 4));
            index_q1     = select_expect[0][19:18];
            index_q2     = select_expect[0][17:16];
            index_beams  = select_expect[0][15:0];
            if (LANES == 8) begin
                entry_value[0] = eig_entry[64 * subband + 32 * half + 16 * pol + element];
            end else begin
                entry_value[0] = eig_entry[64 * subband + 16 * pol + element];
                entry_value[1] = eig_entry[64 * subband + 32 + 16 * pol + element];
            end
            if (!eig_found) begin
                entry_value = '0;
            end
            @(negedge clk);
        end
    endtask

    initial begin
        string folder;

        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "beam_lane_tb: +case=FOLDER is required");
        end
        $readmemh({folder, "/case.hex"}, case_word);
        $readmemh({folder, "/cov.hex"}, cov_entry);
        $readmemh({folder, "/eig.hex"}, eig_entry);
        $readmemh({folder, "/powers.hex"}, power_expect);
        $readmemh({folder, "/select.hex"}, select_expect);
        $readmemh({folder, "/project.hex"}, project_expect);

        cov_found    = case_word[0][8];
        eig_found    = case_word[0][9];
        index_mode   = 1'b0;
        index_weight = 1'b0;
        index_half   = 1'b0;
        index_q1     = '0;
        index_q2     = '0;
        index_beams  = $urandom;
        idle(4);
        reset = 1'b0;
        idle(3);

        // Passes may follow each other directly or after a gap
        for (int pass = 0; pass < 256 / LANES; pass++) begin
            search_pass(pass);
            idle($urandom_range(0, 2) == 0 ? $urandom_range(1, 40) : 0);
        end
        idle(20);
        for (int subband = 0; subband < 19; subband++) begin
            for (int pol = 0; pol < 2; pol++) begin
                for (int half = 0; half < 16 / LANES; half++) begin
                    project_pass(subband, pol, half);
                    idle($urandom_range(0, 3) == 0 ? $urandom_range(1, 5) : 0);
                end
            end
        end
        idle(LANES + 12);

        if (power_count != 256 || project_count != 608) begin
            $display("beam_lane_tb: %0d beam powers and %0d projections", power_count, project_count);
            errors++;
        end
        if (errors + chain_errors != 0) begin
            $fatal(1, "beam_lane_tb: FAIL, %0d errors", errors + chain_errors);
        end
        $display("beam_lane_tb: PASS");
        $finish;
    end

endmodule
