// ============================================================================
// power_tb.sv
// Report, idle and ingest workload of a layout netlist
// ============================================================================

`timescale 1ns / 1fs

module power_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int CASE_LINES  = 347;
    localparam int COV_BEATS   = 34;
    localparam int EIG_BEATS   = 304;
    localparam int FRAME_WORDS = 16;

    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_CONFIG     = 12'h008;
    localparam logic [11:0] ADDR_STATUS     = 12'h00C;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;

    localparam logic [31:0] START       = 32'h0000_0001;
    localparam logic [31:0] DONE        = 32'h0000_0100;
    localparam logic [31:0] EVENT_FLAGS = 32'h0000_3F00;


    localparam int RESET_CYCLES   = 8;
    localparam int IDLE_DELAY     = 100;
    localparam int INGEST_TAIL    = 8;
    localparam int WAIT_LIMIT     = 64;
    localparam int WATCHDOG_EDGES = 12000;

    // ========================================================================
    // Run options
    // ========================================================================

    string  case_name = "random_l4_r2_8psk";
    string  window = "";
    string  schedule_file = "";
    int     idle_cycles = 2000;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic         core_clk = 1'b0;
    logic         axi_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         axi_rst_n = 1'b0;

    logic         est_valid = 1'b0;
    wire          est_ready;
    logic [127:0] est_data = '0;
    logic [2:0]   est_carrier = '0;
    logic         est_kind = 1'b0;
    logic         est_last = 1'b0;

    wire          rpt_valid;
    wire          rpt_last;
    wire  [63:0]  rpt_data;

    logic         s_axi_awvalid = 1'b0;
    wire          s_axi_awready;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    wire          s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    wire          s_axi_bvalid;
    logic         s_axi_bready = 1'b1;
    wire  [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    wire          s_axi_arready;
    logic [11:0]  s_axi_araddr = '0;
    wire          s_axi_rvalid;
    logic         s_axi_rready = 1'b1;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;
    wire          irq;

    wire  [7:0]   scan_out;

    csi_engine dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .est_valid     (est_valid),
        .est_ready     (est_ready),
        .est_data      (est_data),
        .est_carrier   (est_carrier),
        .est_kind      (est_kind),
        .est_last      (est_last),
        .rpt_valid     (rpt_valid),
        .rpt_last      (rpt_last),
        .rpt_data      (rpt_data),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // Edges are 678.168 ps apart unless +period_fs gives a grade's period,
    // and window bounds fall a quarter period after a rising edge, where no
    // net of the zero-delay netlist switches. An odd period gives the high
    // phase the extra femtosecond.
    longint period_fs = 678168;
    longint low_fs;
    longint quarter_fs;

    // axi_clk toggles in the same step as every core_clk rising edge, so its
    // rising edges fall on every second one.
    initial begin
        void'($value$plusargs("period_fs=%d", period_fs));
        low_fs = period_fs / 2;
        quarter_fs = period_fs / 4;
        $display("power: core_clk period %0d fs, axi_clk period %0d fs", period_fs, 2 * period_fs);
        forever begin
            #(low_fs * 1fs);
            core_clk = 1'b1;
            axi_clk = !axi_clk;
            #((period_fs - low_fs) * 1fs);
            core_clk = 1'b0;
        end
    end

    // Readers at a rising edge see the index of that edge
    longint core_edge = 0;

    always @(posedge core_clk) core_edge <= core_edge + 1;

    function automatic longint bound_fs(input longint edge_index);
        return low_fs + period_fs * edge_index + quarter_fs;
    endfunction

    task automatic wait_edges(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // ========================================================================
    // Errors
    // ========================================================================

    int error_count = 0;

    function automatic void fail(input string message);
        error_count++;
        $display("power: ERROR at core edge %0d: %s", core_edge, message);
    endfunction

    // ========================================================================
    // Case file
    // ========================================================================

    logic [127:0] case_lines [CASE_LINES];
    logic [31:0]  config_value;
    logic [2:0]   carrier;
    logic [63:0]  expected [FRAME_WORDS];

    task automatic load_case();
        for (int line = 0; line < CASE_LINES; line++) case_lines[line] = 'x;
        $readmemh({"tests/cases/", case_name, ".hex"}, case_lines);
        if ($isunknown(case_lines[CASE_LINES - 1])) begin
            $fatal(1, "power: case %s cannot be read", case_name);
        end
        if (!case_lines[0][32] || !case_lines[0][33]) begin
            $fatal(1, "power: case %s does not send both sets", case_name);
        end
        config_value = case_lines[0][31:0];
        carrier = case_lines[0][38:36];
        if (config_value[2:0] != carrier) $fatal(1, "power: case %s reports another carrier", case_name);
        for (int word = 0; word < FRAME_WORDS; word++) begin
            expected[word] = case_lines[339 + word / 2][64 * (word % 2) +: 64];
        end
    endtask

    // ========================================================================
    // West stream
    // ========================================================================

    longint last_beat_edge = -1;

    // Beats are driven at falling edges. At a falling edge core_edge already
    // holds the index of the next rising edge.
    task automatic send_set(input bit kind, output longint first_edge);
        int beats;
        int waited;

        beats = kind ? EIG_BEATS : COV_BEATS;
        @(negedge core_clk);
        for (int beat = 0; beat < beats; beat++) begin
            est_valid = 1'b1;
            est_kind = kind;
            est_carrier = carrier;
            est_last = beat == beats - 1;
            est_data = case_lines[(kind ? 35 : 1) + beat];
            if (beat == 0) first_edge = core_edge;
            waited = 0;
            forever begin
                @(posedge core_clk);
                if (est_ready === 1'b1) begin
                    last_beat_edge = core_edge;
                    break;
                end
                waited++;
                if (waited > WAIT_LIMIT) $fatal(1, "power: est_ready stayed low for %0d cycles", waited);
                @(negedge core_clk);
            end
            @(negedge core_clk);
        end
        est_valid = 1'b0;
        est_last = 1'b0;
        est_data = '0;
    endtask

    // ========================================================================
    // AXI4-Lite
    // ========================================================================

    // Address and data go out together at a falling edge. The write is taken
    // at the axi_clk edge of the later handshake, here both at once.
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output longint accept_edge);
        int waited;

        @(negedge core_clk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        waited = 0;
        forever begin
            @(posedge axi_clk);
            if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) break;
            if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) $fatal(1, "power: write channels taken apart");
            waited++;
            if (waited > WAIT_LIMIT) $fatal(1, "power: write to %h not taken", address);
        end
        accept_edge = core_edge;
        @(negedge core_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_awaddr = '0;
        s_axi_wstrb = '0;
        forever begin
            @(posedge axi_clk);
            if (s_axi_bvalid === 1'b1) break;
            if (core_edge > accept_edge + 4) $fatal(1, "power: no write response from %h", address);
        end
        if (s_axi_bresp !== 2'b00) fail($sformatf("write to %h answered %b", address, s_axi_bresp));
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        longint accept_edge;
        int     waited;

        @(negedge core_clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        waited = 0;
        forever begin
            @(posedge axi_clk);
            if (s_axi_arready === 1'b1) break;
            waited++;
            if (waited > WAIT_LIMIT) $fatal(1, "power: read of %h not taken", address);
        end
        accept_edge = core_edge;
        @(negedge core_clk);
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        forever begin
            if (s_axi_rvalid === 1'b1) break;
            @(posedge axi_clk);
            if (core_edge > accept_edge + 4) $fatal(1, "power: no read response from %h", address);
        end
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
        @(posedge axi_clk);
    endtask

    // ========================================================================
    // East stream
    // ========================================================================

    bit     checks_armed = 0;
    int     words_seen = 0;
    longint last_word_edge = -1;

    always @(posedge core_clk) begin
        if (checks_armed && rpt_valid !== 1'b0) begin
            if (rpt_valid !== 1'b1) begin
                fail("rpt_valid unknown");
            end else if (words_seen >= FRAME_WORDS) begin
                fail("a second report on the east stream");
            end else begin
                if (rpt_data !== expected[words_seen]) begin
                    fail($sformatf("word %0d is %h, expected %h", words_seen, rpt_data, expected[words_seen]));
                end
                if (rpt_last !== (words_seen == FRAME_WORDS - 1)) fail($sformatf("rpt_last wrong at word %0d", words_seen));
                if (words_seen == FRAME_WORDS - 1) last_word_edge = core_edge;
                words_seen++;
            end
        end
    end

    // ========================================================================
    // Windows
    // ========================================================================

    // A window of edges a to b - 1 runs from a quarter period after edge
    // a - 1 to a quarter period after edge b - 1. With +window=NAME the run
    // ends at the end of that window, whose start must be +from_fs.
    int     schedule = 0;
    longint from_fs = -1;

    task automatic open_window(input string name, input longint first, input longint after);
        longint start_fs;
        longint end_fs;

        start_fs = bound_fs(first - 1);
        end_fs = bound_fs(after - 1);
        if (core_edge >= after - 1) $fatal(1, "power: window %s opened after its end", name);
        if (schedule != 0) $fdisplay(schedule, "%s %0d %0d %0d %0d", name, first, after, start_fs, end_fs);
        $display("power: window %s edges %0d to %0d, %0d cycles, %0d fs to %0d fs", name, first, after - 1,
                 after - first, start_fs, end_fs);
        if (window == name) begin
            if (from_fs != start_fs) $fatal(1, "power: window %s starts at %0d fs, not at %0d fs", name, start_fs, from_fs);
            fork
                begin
                    do @(posedge core_clk); while (core_edge != after - 1);
                    #(quarter_fs * 1fs);
                    finish_run();
                end
            join_none
        end
    endtask

    task automatic finish_run();
        if (error_count != 0) $fatal(1, "power: bench failed with %0d errors", error_count);
        if (schedule != 0) $fclose(schedule);
        $display("power: bench passed");
        $finish;
    endtask

    // The idle window comes last, so the limit grows with it
    always @(posedge core_clk) begin
        if (core_edge > WATCHDOG_EDGES + idle_cycles) $fatal(1, "power: time-out after %0d cycles", core_edge);
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [31:0] read_data;
    longint      accept_edge;
    longint      ingest_first;
    longint      eigenvector_first;
    longint      start_edge;
    longint      latency;
    longint      idle_first;
    int          lanes;

    initial begin
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("window=%s", window));
        void'($value$plusargs("from_fs=%d", from_fs));
        void'($value$plusargs("idle_cycles=%d", idle_cycles));
        if ($value$plusargs("schedule=%s", schedule_file)) begin
            schedule = $fopen(schedule_file, "w");
            if (schedule == 0) $fatal(1, "power: %s cannot be written", schedule_file);
        end
        if (window != "" && window != "ingest" && window != "report" && window != "idle") begin
            $fatal(1, "power: no window named %s", window);
        end
        if (idle_cycles < 2000) $fatal(1, "power: the idle window needs at least 2000 cycles");
        load_case();

        // Reset
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        for (int waited = 0; est_ready !== 1'b1 || s_axi_awready !== 1'b1; waited++) begin
            if (waited > WAIT_LIMIT) $fatal(1, "power: the block did not leave reset");
            @(posedge core_clk);
        end
        wait_edges(4);
        checks_armed = 1;

        // Configuration
        axi_read(ADDR_ID, read_data);
        lanes = read_data[15:8];
        if (lanes != 8 && lanes != 16) $fatal(1, "power: ID reads %h", read_data);
        latency = 44544 / lanes + 216;
        axi_write(ADDR_IRQ_ENABLE, DONE, accept_edge);
        axi_write(ADDR_CONFIG, config_value, accept_edge);

        // Ingest of one set of each kind
        send_set(1'b0, ingest_first);
        send_set(1'b1, eigenvector_first);
        open_window("ingest", ingest_first, last_beat_edge + INGEST_TAIL);
        wait_edges(INGEST_TAIL);

        // Report
        if (irq !== 1'b0) fail("irq high before the report");
        axi_write(ADDR_CTRL, START, start_edge);
        open_window("report", start_edge, start_edge + latency);
        while (last_word_edge < 0) @(posedge core_clk);
        if (last_word_edge != start_edge + latency) begin
            fail($sformatf("last word at edge %0d, %0d after START", last_word_edge, last_word_edge - start_edge));
        end

        // Done and interrupt
        for (int waited = 0; irq !== 1'b1; waited++) begin
            if (waited > WAIT_LIMIT) $fatal(1, "power: irq did not rise after the report");
            @(posedge core_clk);
        end
        axi_read(ADDR_STATUS, read_data);
        if ((read_data & EVENT_FLAGS) !== DONE) fail($sformatf("STATUS reads %h after the report", read_data));
        if (words_seen != FRAME_WORDS) fail($sformatf("%0d report words", words_seen));

        // Idle
        idle_first = last_word_edge + IDLE_DELAY;
        if (core_edge >= idle_first) $fatal(1, "power: the idle window begins before the STATUS read ends");
        open_window("idle", idle_first, idle_first + idle_cycles);
        while (core_edge < idle_first + idle_cycles) begin
            @(posedge core_clk);
            if (irq !== 1'b1) fail("irq fell in the idle window");
            if (rpt_valid !== 1'b0) fail("rpt_valid in the idle window");
        end
        finish_run();
    end

endmodule
