// ============================================================================
// coef_collect_tb.sv
// Collector against the model's store words and wideband powers
// ============================================================================

module coef_collect_tb #(
    parameter int LANES = 16
);

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = !clk;

    logic [11:0]  case_word [1];
    logic [39:0]  project_value [608];
    logic [255:0] store_expect [38];
    logic [36:0]  wideband_expect [16];

    logic [2:0]   cfg_beams;
    logic         chain_valid;
    logic         chain_mode;
    logic [39:0]  chain_value;
    logic         coef_wr_en;
    logic [5:0]   coef_wr_addr;
    logic [255:0] coef_wr_data;
    logic [591:0] wb_power;

    coef_collect u_collect (
        .clk          (clk),
        .reset        (reset),
        .cfg_beams    (cfg_beams),
        .chain_valid  (chain_valid),
        .chain_mode   (chain_mode),
        .chain_value  (chain_value),
        .coef_wr_en   (coef_wr_en),
        .coef_wr_addr (coef_wr_addr),
        .coef_wr_data (coef_wr_data),
        .wb_power     (wb_power)
    );

    int errors = 0;
    int write_errors = 0;
    int write_count = 0;

    always_ff @(posedge clk) begin
        if (!reset && coef_wr_en) begin
            if (coef_wr_addr != 6'(write_count % 38) || coef_wr_data !== store_expect[write_count % 38]) begin
                write_errors <= write_errors + 1;
                $display("coef_collect_tb: write %0d to %0d is %h, expected %h", write_count, coef_wr_addr,
                         coef_wr_data, store_expect[write_count % 38]);
            end
            write_count <= write_count + 1;
        end
    end

    task automatic shift(input logic valid, input logic mode, input logic [39:0] value);
        chain_valid = valid;
        chain_mode  = mode;
        chain_value = value;
        @(negedge clk);
    endtask

    // At 8 lanes a pass holds eight results and eight idle cycles
    task automatic run_report(input string folder);
        $readmemh({folder, "/case.hex"}, case_word);
        $readmemh({folder, "/project.hex"}, project_value);
        $readmemh({folder, "/store.hex"}, store_expect);
        $readmemh({folder, "/wideband.hex"}, wideband_expect);
        cfg_beams = case_word[0][4] ? 3'd4 : (case_word[0][3] ? 3'd3 : 3'd2);

        for (int count = 0; count < 20; count++) begin
            shift($urandom_range(0, 1), 1'b0, {$urandom, $urandom});
        end
        for (int pass = 0; pass < 608 / LANES; pass++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                shift(1'b1, 1'b1, project_value[LANES * pass + lane]);
            end
            for (int gap = LANES; gap < 16; gap++) begin
                shift(1'b0, 1'b1, {$urandom, $urandom});
            end
        end
        for (int count = 0; count < 12; count++) begin
            shift(1'b0, 1'b0, {$urandom, $urandom});
        end

        if (write_count % 38 != 0) begin
            $display("coef_collect_tb: %0d store writes", write_count);
            errors++;
        end
        for (int index = 0; index < 16; index++) begin
            if (wb_power[37 * index +: 37] !== wideband_expect[index]) begin
                $display("coef_collect_tb: %s: wideband power %0d is %h, expected %h", folder, index,
                         wb_power[37 * index +: 37], wideband_expect[index]);
                errors++;
            end
        end
    endtask

    initial begin
        string first_case;
        string second_case;

        if (!$value$plusargs("case=%s", first_case)) begin
            $fatal(1, "coef_collect_tb: +case=FOLDER is required");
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

        run_report(first_case);
        run_report(second_case);

        if (write_count != 76) begin
            $display("coef_collect_tb: %0d store writes in two reports", write_count);
            errors++;
        end
        if (errors + write_errors != 0) begin
            $fatal(1, "coef_collect_tb: FAIL, %0d errors", errors + write_errors);
        end
        $display("coef_collect_tb: PASS");
        $finish;
    end

endmodule
