// ============================================================================
// beam_select_tb.sv
// Beam selection against the model's group decision
// ============================================================================

module beam_select_tb #(
    parameter int LANES = 16
);

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = !clk;

    logic [11:0] case_word [1];
    logic [39:0] power_value [256];
    logic [19:0] select_expect [1];

    logic [2:0]  cfg_beams;
    logic        chain_valid;
    logic        chain_mode;
    logic [39:0] chain_value;
    logic [1:0]  sel_q1;
    logic [1:0]  sel_q2;
    logic [15:0] sel_beams;

    beam_select u_select (
        .clk         (clk),
        .reset       (reset),
        .cfg_beams   (cfg_beams),
        .chain_valid (chain_valid),
        .chain_mode  (chain_mode),
        .chain_value (chain_value),
        .sel_q1      (sel_q1),
        .sel_q2      (sel_q2),
        .sel_beams   (sel_beams)
    );

    int errors = 0;

    task automatic shift(input logic valid, input logic mode, input logic [39:0] value);
        chain_valid = valid;
        chain_mode  = mode;
        chain_value = value;
        @(negedge clk);
    endtask

    // Each pass leaves the chain as LANES results in a row, then the chain
    // idles until the next pass ends.
    task automatic run_report(input string folder);
        logic [19:0] previous;

        $readmemh({folder, "/case.hex"}, case_word);
        $readmemh({folder, "/powers.hex"}, power_value);
        $readmemh({folder, "/select.hex"}, select_expect);
        cfg_beams = case_word[0][4] ? 3'd4 : (case_word[0][3] ? 3'd3 : 3'd2);
        previous  = {sel_q1, sel_q2, sel_beams};

        for (int pass = 0; pass < 256 / LANES; pass++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                shift(1'b1, 1'b0, power_value[LANES * pass + lane]);
            end
            for (int gap = 0; gap < 136 - LANES; gap++) begin
                shift(1'b0, $urandom_range(0, 1), {$urandom, $urandom});
                if ({sel_q1, sel_q2, sel_beams} !== previous && pass != 256 / LANES - 1) begin
                    $display("beam_select_tb: selection changed before the last group");
                    errors++;
                end
            end
        end

        // Projection results pass by without effect
        for (int count = 0; count < 608; count++) begin
            shift(1'b1, 1'b1, {$urandom, $urandom});
        end
        if ({sel_q1, sel_q2, sel_beams} !== select_expect[0]) begin
            $display("beam_select_tb: %s: selection %h, expected %h", folder, {sel_q1, sel_q2, sel_beams}, select_expect[0]);
            errors++;
        end
    endtask

    initial begin
        string first_case;
        string second_case;

        if (!$value$plusargs("case=%s", first_case)) begin
            $fatal(1, "beam_select_tb: +case=FOLDER is required");
        end
        if (!$value$plusargs("next=%s", second_case)) begin
            second_case = first_case;
        end
        cfg_beams   = 3'd2;
        chain_valid = 1'b0;
        chain_mode  = 1'b0;
        chain_value = '0;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (2) @(negedge clk);

        run_report(first_case);
        run_report(second_case);

        if (errors != 0) begin
            $fatal(1, "beam_select_tb: FAIL, %0d errors", errors);
        end
        $display("beam_select_tb: PASS");
        $finish;
    end

endmodule
