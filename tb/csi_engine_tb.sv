// ============================================================================
// csi_engine_tb.sv
// Self-checking top-level testbench of csi_engine
// ============================================================================

module csi_engine_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import csi_reference::*;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int CASE_LINES    = 347;
    localparam int MAX_CASES     = 64;
    localparam int MAX_DATASETS  = 96;
    localparam int COV_BEATS     = 34;
    localparam int EIG_BEATS     = 304;
    localparam int SETTLE_EDGES  = 12;
    localparam int ERROR_LIMIT   = 20;

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CTRL        = 12'h004;
    localparam logic [11:0] ADDR_CONFIG      = 12'h008;
    localparam logic [11:0] ADDR_STATUS      = 12'h00C;
    localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
    localparam logic [11:0] ADDR_COV_BUFFERS = 12'h014;
    localparam logic [11:0] ADDR_EIG_BUFFERS = 12'h018;

    localparam logic [31:0] CONFIG_MASK = 32'h0001_1137;
    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;

    // STATUS flags, counted from bit 8
    localparam int FLAG_DONE          = 0;
    localparam int FLAG_ABORTED       = 1;
    localparam int FLAG_START_IGNORED = 2;
    localparam int FLAG_NO_COV        = 3;
    localparam int FLAG_NO_EIG        = 4;
    localparam int FLAG_STREAM_ERROR  = 5;

    // West stream faults
    localparam int FAULT_NONE    = 0;
    localparam int FAULT_SHORT   = 1;
    localparam int FAULT_LONG    = 2;
    localparam int FAULT_CARRIER = 3;
    localparam int FAULT_KIND    = 4;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic         core_clk = 1'b0;
    logic         axi_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         axi_rst_n = 1'b0;

    logic         est_valid = 1'b0;
    logic         est_ready;
    logic [127:0] est_data = '0;
    logic [2:0]   est_carrier = '0;
    logic         est_kind = 1'b0;
    logic         est_last = 1'b0;

    logic         rpt_valid;
    logic         rpt_last;
    logic [63:0]  rpt_data;

    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b1;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr = '0;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b1;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         irq;

    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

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
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Run options and errors
    // ========================================================================

    // Loops are marked unroll_disable, because Verilator would otherwise
    // expand them, with every task that they call, into one function too
    // large to compile.

    string       test_name = "workload";
    int          seed = 1;
    string       skip_reset = "";
    int          error_count = 0;
    bit          checks_armed = 0;
    int          lanes = 16;
    longint      report_latency = 3000;
    longint      core_edge = 0;

    function automatic void report_error(input string message);
        error_count++;
        $display("ERROR at %0.3f ns, core edge %0d: %s", $realtime / 1ns, core_edge, message);
        if (error_count >= ERROR_LIMIT) begin
            $display("Stopped after %0d errors", error_count);
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // axi_clk toggles in the same step as every core_clk rising edge, so the
    // two clocks have no delta-cycle skew at the aligned edges.
    real    period_ns = 0.678168;
    longint half_period_ps = 339;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.678168;
        half_period_ps = longint'(period_ns * 500.0);
        forever begin
            #(half_period_ps * 1ps);
            core_clk = 1'b1;
            axi_clk = !axi_clk;
            #(half_period_ps * 1ps);
            core_clk = 1'b0;
        end
    end

    // Readers at a rising edge see the index of that edge
    always @(posedge core_clk) core_edge <= core_edge + 1;

    // ========================================================================
    // Reset pipelines as specified
    // ========================================================================

    logic   core_sync_first = 1'b0;
    logic   core_sync_second = 1'b0;
    logic   core_early = 1'b1;
    logic   core_reset = 1'b1;
    logic   core_reset_late = 1'b1;
    logic   axi_sync_first = 1'b0;
    logic   axi_sync_second = 1'b0;
    logic   axi_early = 1'b1;
    logic   axi_reset = 1'b1;
    logic   axi_reset_late = 1'b1;
    int     core_reset_count = 0;
    int     axi_reset_count = 0;
    longint core_release_edge = 0;
    longint axi_release_edge = 0;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_sync_first <= 1'b0;
            core_sync_second <= 1'b0;
        end else begin
            core_sync_first <= 1'b1;
            core_sync_second <= core_sync_first;
        end
    end

    always @(posedge core_clk) begin
        core_early <= !core_sync_second;
        core_reset <= core_early;
        core_reset_late <= core_reset;
    end

    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_sync_first <= 1'b0;
            axi_sync_second <= 1'b0;
        end else begin
            axi_sync_first <= 1'b1;
            axi_sync_second <= axi_sync_first;
        end
    end

    always @(posedge axi_clk) begin
        axi_early <= !axi_sync_second;
        axi_reset <= axi_early;
        axi_reset_late <= axi_reset;
    end

    function automatic bit core_reset_window();
        return !core_rst_n || core_early || core_reset || core_reset_late || !core_sync_second;
    endfunction

    function automatic bit axi_reset_window();
        return !axi_rst_n || axi_early || axi_reset || axi_reset_late || !axi_sync_second;
    endfunction

    // Pins change at falling core_clk edges, away from both clocks' rising
    // edges. The release edge is the first one at which the logic is out of
    // reset: two synchronizer edges and two register edges after the pin.
    task automatic pulse_core_reset(input int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_reset_count++;
        core_release_edge = core_edge + cycles + 4;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_axi_reset(input int cycles);
        @(negedge core_clk);
        axi_rst_n = 1'b0;
        axi_reset_count++;
        repeat (2 * cycles) @(negedge core_clk);
        axi_rst_n = 1'b1;
        axi_release_edge = ((core_edge % 2 == 0) ? core_edge : core_edge + 1) + 8;
    endtask

    task automatic pulse_both_resets(input int core_cycles, input int axi_cycles);
        fork
            pulse_core_reset(core_cycles);
            pulse_axi_reset(axi_cycles);
        join
    endtask

    task automatic wait_core_edges(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_until_out_of_reset();
        while (core_reset_window() || axi_reset_window()) @(posedge core_clk);
        wait_core_edges(4);
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================

    int unsigned random_state = 32'h1234_5678;
    int unsigned west_random_state = 32'h8765_4321;
    int unsigned axi_random_state = 32'h0bad_cafe;

    function automatic int unsigned next_random(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(next_random(random_state) % limit);
    endfunction

    // ========================================================================
    // Cases and data sets
    // ========================================================================

    logic [31:0]   dataset_cov [MAX_DATASETS][COV_ENTRIES];
    logic [31:0]   dataset_eig [MAX_DATASETS][EIG_ENTRIES];
    int            dataset_case [MAX_DATASETS];
    int            dataset_count = 0;

    string         case_name [MAX_CASES];
    logic [31:0]   case_config [MAX_CASES];
    bit            case_has_cov [MAX_CASES];
    bit            case_has_eig [MAX_CASES];
    logic [2:0]    case_carrier [MAX_CASES];
    logic [1023:0] case_frame [MAX_CASES];
    int            case_count = 0;

    function automatic bit blank_character(input byte character);
        return character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D || character == 8'h00;
    endfunction

    function automatic string trim_line(input string text);
        int first;
        int last;
        first = 0;
        last = text.len() - 1;
        while (first <= last && blank_character(text.getc(first))) first++;
        while (last >= first && blank_character(text.getc(last))) last--;
        if (last < first) return "";
        return text.substr(first, last);
    endfunction

    task automatic load_cases();
        int           file;
        string        line;
        string        name;
        logic [127:0] lines [CASE_LINES];
        int           status;

        file = $fopen("tests/cases/index.txt", "r");
        if (file == 0) begin
            report_error("tests/cases/index.txt cannot be opened");
            return;
        end
        while (!$feof(file) && case_count < MAX_CASES) begin
            line = "";
            status = $fgets(line, file);
            if (status == 0) break;
            name = trim_line(line);
            if (name.len() == 0) continue;
            if (name.len() >= 2 && name.substr(0, 1) == "//") continue;
            /*verilator unroll_disable*/
            for (int index = 0; index < CASE_LINES; index++) lines[index] = 'x;
            $readmemh({"tests/cases/", name, ".hex"}, lines);
            if ($isunknown(lines[CASE_LINES - 1])) begin
                report_error($sformatf("case %s is incomplete", name));
                continue;
            end
            case_name[case_count] = name;
            case_config[case_count] = lines[0][31:0];
            case_has_cov[case_count] = lines[0][32];
            case_has_eig[case_count] = lines[0][33];
            case_carrier[case_count] = lines[0][38:36];
            /*verilator unroll_disable*/
            for (int word = 0; word < 8; word++) case_frame[case_count][128 * word +: 128] = lines[339 + word];
            /*verilator unroll_disable*/
            for (int entry = 0; entry < COV_ENTRIES; entry++) begin
                dataset_cov[case_count][entry] = lines[1 + entry / 4][32 * (entry % 4) +: 32];
            end
            /*verilator unroll_disable*/
            for (int entry = 0; entry < EIG_ENTRIES; entry++) begin
                dataset_eig[case_count][entry] = lines[35 + entry / 4][32 * (entry % 4) +: 32];
            end
            dataset_case[case_count] = case_count;
            case_count++;
        end
        $fclose(file);
        dataset_count = case_count;
        if (case_count == 0) report_error("no test cases found");
    endtask

    function automatic int find_case(input string name);
        /*verilator unroll_disable*/
        for (int index = 0; index < case_count; index++) begin
            if (case_name[index] == name) return index;
        end
        return -1;
    endfunction

    function automatic bit case_is_complete(input int index);
        return case_has_cov[index] && case_has_eig[index] && case_carrier[index] == case_config[index][2:0];
    endfunction

    function automatic logic [1023:0] model_frame(input int cov_set, input int eig_set, input logic [31:0] config_value,
                                                  input bit cov_found, input bit eig_found);
        logic [31:0] cov [COV_ENTRIES];
        logic [31:0] eig [EIG_ENTRIES];
        /*verilator unroll_disable*/
        for (int entry = 0; entry < COV_ENTRIES; entry++) cov[entry] = cov_found ? dataset_cov[cov_set][entry] : 32'd0;
        /*verilator unroll_disable*/
        for (int entry = 0; entry < EIG_ENTRIES; entry++) eig[entry] = eig_found ? dataset_eig[eig_set][entry] : 32'd0;
        return report_frame(cov, eig, config_value & CONFIG_MASK, cov_found, eig_found);
    endfunction

    // A report from one case's data and configuration uses the case's own
    // expected words, with the carrier field following the committed CONFIG.
    function automatic logic [1023:0] expected_frame(input int cov_set, input int eig_set, input logic [31:0] config_value,
                                                     input bit cov_found, input bit eig_found);
        logic [1023:0] frame;
        int            index;
        if (cov_found && eig_found && dataset_case[cov_set] >= 0 && dataset_case[cov_set] == dataset_case[eig_set]) begin
            index = dataset_case[cov_set];
            if (case_is_complete(index) && (config_value & CONFIG_MASK & ~32'h7) == (case_config[index] & CONFIG_MASK & ~32'h7)) begin
                frame = case_frame[index];
                frame[6:4] = config_value[2:0];
                return frame;
            end
        end
        return model_frame(cov_set, eig_set, config_value, cov_found, eig_found);
    endfunction

    // The reference model must agree with every case before it is trusted
    task automatic check_reference_model();
        logic [1023:0] frame;
        bit            found;
        /*verilator unroll_disable*/
        for (int index = 0; index < case_count; index++) begin
            found = case_carrier[index] == case_config[index][2:0];
            frame = model_frame(index, index, case_config[index], case_has_cov[index] && found, case_has_eig[index] && found);
            if (frame !== case_frame[index]) begin
                report_error($sformatf("reference model disagrees with case %s", case_name[index]));
                /*verilator unroll_disable*/
                for (int word = 0; word < 16; word++) begin
                    if (frame[64 * word +: 64] !== case_frame[index][64 * word +: 64]) begin
                        $display("  word %0d model %h case %h", word, frame[64 * word +: 64], case_frame[index][64 * word +: 64]);
                    end
                end
            end
        end
    endtask

    // Generated data sets
    function automatic logic [31:0] pack_entry(input longint re, input longint im);
        if (re > 32767) re = 32767;
        if (re < -32768) re = -32768;
        if (im > 32767) im = 32767;
        if (im < -32768) im = -32768;
        return {16'(im), 16'(re)};
    endfunction

    function automatic longint random_signed(input int magnitude);
        return longint'(random_below(2 * magnitude + 1)) - magnitude;
    endfunction

    function automatic int new_dataset();
        int index;
        index = dataset_count;
        if (dataset_count < MAX_DATASETS - 1) dataset_count++;
        dataset_case[index] = -1;
        return index;
    endfunction

    // Style 0 is uniform noise of the given size. Style 1 sums a few beams of
    // the oversampled grid, so that the search and quantizer see real structure.
    function automatic int make_dataset(input int style, input int magnitude);
        int     index;
        int     paths;
        int     m1 [3];
        int     m2 [3];
        longint amplitude [3];
        int     offset [3];
        longint re;
        longint im;
        int     entry;
        int     k;
        index = new_dataset();
        paths = 1 + random_below(3);
        /*verilator unroll_disable*/
        for (int path = 0; path < 3; path++) begin
            m1[path] = random_below(16);
            m2[path] = random_below(16);
            amplitude[path] = longint'(magnitude) >> path;
        end
        entry = 0;
        /*verilator unroll_disable*/
        for (int e = 0; e < 16; e++) begin
            /*verilator unroll_disable*/
            for (int f = e; f < 16; f++) begin
                if (style == 0) begin
                    re = random_signed(magnitude);
                    im = random_signed(magnitude);
                end else begin
                    re = random_signed(magnitude / 64);
                    im = random_signed(magnitude / 64);
                    /*verilator unroll_disable*/
                    for (int path = 0; path < paths; path++) begin
                        k = (m1[path] * (e / 4 - f / 4) + m2[path] * (e % 4 - f % 4)) & 15;
                        re += amplitude[path] * twiddle_cos(k) / 1024 / 2;
                        im += amplitude[path] * twiddle_sin(k) / 1024 / 2;
                    end
                end
                dataset_cov[index][entry] = pack_entry(re, im);
                entry++;
            end
        end
        /*verilator unroll_disable*/
        for (int s = 0; s < SUBBANDS; s++) begin
            /*verilator unroll_disable*/
            for (int r = 0; r < 2; r++) begin
                /*verilator unroll_disable*/
                for (int path = 0; path < 3; path++) offset[path] = random_below(16);
                /*verilator unroll_disable*/
                for (int p = 0; p < 32; p++) begin
                    if (style == 0) begin
                        re = random_signed(magnitude);
                        im = random_signed(magnitude);
                    end else begin
                        re = random_signed(magnitude / 32);
                        im = random_signed(magnitude / 32);
                        /*verilator unroll_disable*/
                        for (int path = 0; path < paths; path++) begin
                            k = (m1[(path + r) % 3] * ((p % 16) / 4) + m2[(path + r) % 3] * (p % 4) + offset[path] + 3 * (p / 16)) & 15;
                            re += (amplitude[path] / 4) * twiddle_cos(k) / 1024;
                            im += (amplitude[path] / 4) * twiddle_sin(k) / 1024;
                        end
                    end
                    dataset_eig[index][64 * s + 32 * r + p] = pack_entry(re, im);
                end
            end
        end
        return index;
    endfunction

    function automatic logic [31:0] random_config(input logic [2:0] carrier);
        logic [31:0] value;
        value = '0;
        value[2:0] = carrier;
        value[5:4] = 2'(random_below(4));
        value[8] = 1'(random_below(2));
        value[12] = 1'(random_below(2));
        value[16] = 1'(random_below(2));
        return value;
    endfunction

    function automatic logic [127:0] dataset_beat(input int dataset, input bit kind, input int beat);
        logic [127:0] value;
        /*verilator unroll_disable*/
        for (int entry = 0; entry < 4; entry++) begin
            value[32 * entry +: 32] = kind ? dataset_eig[dataset][4 * beat + entry] : dataset_cov[dataset][4 * beat + entry];
        end
        return value;
    endfunction

    // ========================================================================
    // Register and flag model
    // ========================================================================

    logic [31:0] config_model = '0;
    logic [5:0]  enable_model = '0;
    logic [5:0]  flag_model = '0;
    logic [5:0]  flag_unknown = '0;
    bit          pending_model = 0;
    longint      flag_set_edge [6];
    longint      flag_clear_edge [6];
    longint      flag_event_edge = 0;
    longint      enable_event_edge = 0;
    longint      config_event_edge = 0;
    longint      pending_event_edge = 0;
    longint      busy_event_edge = 0;
    longint      core_reset_event_edge = 0;
    longint      table_event_edge = 0;

    function automatic bit quiet_since(input longint event_edge, input longint accept_edge);
        return accept_edge - event_edge >= SETTLE_EDGES;
    endfunction

    function automatic void set_flag(input int flag);
        flag_model[flag] = 1'b1;
        if (core_edge - flag_clear_edge[flag] >= SETTLE_EDGES) flag_unknown[flag] = 1'b0;
        flag_set_edge[flag] = core_edge;
        flag_event_edge = core_edge;
    endfunction

    // A clear close to a hardware set of the same flag can go either way
    function automatic void clear_flags(input logic [5:0] clears);
        /*verilator unroll_disable*/
        for (int flag = 0; flag < 6; flag++) begin
            if (clears[flag]) begin
                if (core_edge - flag_set_edge[flag] < SETTLE_EDGES) flag_unknown[flag] = 1'b1;
                flag_model[flag] = 1'b0;
                flag_clear_edge[flag] = core_edge;
            end
        end
        flag_event_edge = core_edge;
    endfunction

    // AXI reset returns the AXI-side state to its reset values
    always @(posedge core_clk) begin
        if (axi_reset_window()) begin
            flag_event_edge = core_edge;
            enable_event_edge = core_edge;
            config_event_edge = core_edge;
            pending_event_edge = core_edge;
        end
        if (axi_reset) begin
            config_model = '0;
            enable_model = '0;
            flag_model = '0;
            flag_unknown = '0;
            pending_model = 0;
        end
        if (core_reset_window()) begin
            core_reset_event_edge = core_edge;
            table_event_edge = core_edge;
            busy_event_edge = core_edge;
            flag_event_edge = core_edge;
            pending_event_edge = core_edge;
        end
    end

    // ========================================================================
    // Buffer table and report start
    // ========================================================================

    bit          cov_valid [8][2];
    bit          cov_latest [8];
    int          cov_content [8][2];
    bit          eig_valid [2];
    logic [2:0]  eig_tag [2];
    bit          eig_newer = 0;
    int          eig_content [2];
    bit          cov_locked = 0;
    int          cov_lock_carrier = 0;
    int          cov_lock_buffer = 0;
    bit          eig_locked = 0;
    int          eig_lock_slot = 0;
    bit          report_running = 0;
    longint      report_end_edge = 0;

    bit          set_open = 0;
    bit          set_discard = 0;
    bit          set_kind = 0;
    logic [2:0]  set_carrier = '0;
    int          set_beats = 0;
    int          set_target = 0;
    int          set_dataset = 0;
    bit          set_in_order = 0;
    int          stream_errors = 0;
    int          sets_completed = 0;

    int          west_dataset = -1;
    int          west_index = 0;

    longint      start_decision_edge = -1;
    longint      start_write_edge = 0;
    logic [31:0] start_config = '0;
    bit          start_accepted = 0;
    int          start_decisions = 0;
    longint      read_accept_edge = -1;
    logic [11:0] read_accept_address = '0;

    logic [1023:0] expect_frame_queue [$];
    longint        expect_end_queue [$];
    longint        expect_accept_queue [$];

    function automatic void clear_buffer_table();
        /*verilator unroll_disable*/
        for (int carrier = 0; carrier < 8; carrier++) begin
            cov_latest[carrier] = 0;
            /*verilator unroll_disable*/
            for (int buffer = 0; buffer < 2; buffer++) begin
                cov_valid[carrier][buffer] = 0;
                cov_content[carrier][buffer] = -1;
            end
        end
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 2; slot++) begin
            eig_valid[slot] = 0;
            eig_tag[slot] = '0;
            eig_content[slot] = -1;
        end
        eig_newer = 0;
        cov_locked = 0;
        eig_locked = 0;
        set_open = 0;
        set_discard = 0;
    endfunction

    function automatic logic [31:0] cov_buffers_model();
        logic [31:0] value;
        value = '0;
        /*verilator unroll_disable*/
        for (int carrier = 0; carrier < 8; carrier++) begin
            value[2 * carrier] = cov_valid[carrier][0];
            value[2 * carrier + 1] = cov_valid[carrier][1];
            value[16 + carrier] = cov_latest[carrier];
        end
        return value;
    endfunction

    function automatic logic [31:0] eig_buffers_model();
        logic [31:0] value;
        value = '0;
        value[0] = eig_valid[0];
        value[1] = eig_valid[1];
        value[6:4] = eig_tag[0];
        value[10:8] = eig_tag[1];
        value[12] = eig_newer;
        return value;
    endfunction

    function automatic void stream_error(input string reason);
        $display("Set dropped at core edge %0d: %s, %0d beats", core_edge, reason, set_beats);
        stream_errors++;
        set_flag(FLAG_STREAM_ERROR);
    endfunction

    // START is taken one core edge after the write is accepted. The STATUS
    // read accepted at the same edge tells whether PENDING, BUSY or
    // CORE_RESET turned it away, and the model must agree when it is settled.
    function automatic void decide_start();
        bit          model_accepts;
        bit          cov_found;
        bit          eig_found;
        int          carrier;
        int          slot;
        int          cov_set;
        int          eig_set;
        logic [1023:0] frame;

        start_decisions++;
        model_accepts = !pending_model && !report_running && !core_reset;
        if (read_accept_edge == start_write_edge && read_accept_address == ADDR_STATUS) begin
            start_accepted = s_axi_rdata[2:0] == 3'b000;
            if (quiet_since(busy_event_edge, start_write_edge) && quiet_since(pending_event_edge, start_write_edge)
                && quiet_since(core_reset_event_edge, start_write_edge) && start_accepted != model_accepts) begin
                report_error($sformatf("START %s, expected it %s", start_accepted ? "accepted" : "ignored",
                                       model_accepts ? "accepted" : "ignored"));
            end
        end else begin
            start_accepted = model_accepts;
        end
        if (!start_accepted) begin
            set_flag(FLAG_START_IGNORED);
            return;
        end
        pending_model = 1;
        pending_event_edge = core_edge;
        if (core_reset) return;
        carrier = start_config[2:0];
        cov_found = cov_valid[carrier][cov_latest[carrier]];
        cov_set = cov_found ? cov_content[carrier][cov_latest[carrier]] : 0;
        if (cov_found) begin
            cov_locked = 1;
            cov_lock_carrier = carrier;
            cov_lock_buffer = cov_latest[carrier];
        end
        slot = -1;
        if (eig_valid[eig_newer] && eig_tag[eig_newer] == 3'(carrier)) slot = eig_newer;
        else if (eig_valid[!eig_newer] && eig_tag[!eig_newer] == 3'(carrier)) slot = !eig_newer;
        eig_found = slot >= 0;
        eig_set = eig_found ? eig_content[slot] : 0;
        if (eig_found) begin
            eig_locked = 1;
            eig_lock_slot = slot;
        end
        if (cov_set < 0 || eig_set < 0) report_error("testbench lost track of the data in a locked buffer");
        frame = expected_frame(cov_set, eig_set, start_config, cov_found, eig_found);
        expect_frame_queue.push_back(frame);
        expect_end_queue.push_back(start_write_edge + report_latency);
        expect_accept_queue.push_back(start_write_edge);
        report_running = 1;
        report_end_edge = start_write_edge + report_latency;
        busy_event_edge = core_edge;
        if (!cov_found) set_flag(FLAG_NO_COV);
        if (!eig_found) set_flag(FLAG_NO_EIG);
    endfunction

    function automatic void process_beat();
        int expected_beats;
        if (set_discard) begin
            if (est_last) set_discard = 0;
            return;
        end
        if (!set_open) begin
            set_open = 1;
            set_kind = est_kind;
            set_carrier = est_carrier;
            set_beats = 0;
            set_dataset = west_dataset;
            set_in_order = 1;
            if (!est_kind) begin
                if (cov_locked && cov_lock_carrier == int'(est_carrier)) set_target = 1 - cov_lock_buffer;
                else set_target = 1 - cov_latest[est_carrier];
                cov_valid[est_carrier][set_target] = 0;
            end else begin
                if (eig_locked) set_target = 1 - eig_lock_slot;
                else set_target = 1 - eig_newer;
                eig_valid[set_target] = 0;
                eig_tag[set_target] = est_carrier;
            end
            table_event_edge = core_edge;
        end
        if (est_kind != set_kind || est_carrier != set_carrier) begin
            stream_error("interleaved");
            set_open = 0;
            set_discard = !est_last;
            return;
        end
        if (west_dataset != set_dataset || west_index != set_beats) set_in_order = 0;
        set_beats++;
        expected_beats = set_kind ? EIG_BEATS : COV_BEATS;
        if (est_last) begin
            set_open = 0;
            if (set_beats == expected_beats) begin
                if (!set_kind) begin
                    cov_valid[set_carrier][set_target] = 1;
                    cov_latest[set_carrier] = 1'(set_target);
                    cov_content[set_carrier][set_target] = set_in_order ? set_dataset : -1;
                end else begin
                    eig_valid[set_target] = 1;
                    eig_newer = 1'(set_target);
                    eig_content[set_target] = set_in_order ? set_dataset : -1;
                end
                sets_completed++;
                table_event_edge = core_edge;
            end else begin
                stream_error("short");
            end
        end else if (set_beats == expected_beats) begin
            stream_error("long");
            set_open = 0;
            set_discard = 1;
        end
    endfunction

    always @(posedge core_clk) begin
        if (core_reset) begin
            clear_buffer_table();
            if (report_running) busy_event_edge = core_edge;
            report_running = 0;
        end
        if (core_edge == start_decision_edge) decide_start();
        if (pending_model && core_reset) begin
            set_flag(FLAG_ABORTED);
            pending_model = 0;
            pending_event_edge = core_edge;
        end
        if (est_valid && est_ready === 1'b1 && !core_reset) process_beat();
        if (report_running && core_edge == report_end_edge) begin
            report_running = 0;
            cov_locked = 0;
            eig_locked = 0;
            busy_event_edge = core_edge;
        end
    end

    // ========================================================================
    // East stream monitor
    // ========================================================================

    int            frame_word = 0;
    bit            frame_expected = 0;
    bit            frame_abortable = 0;
    logic [1023:0] frame_words = '0;
    longint        frame_end_edge = 0;
    longint        frame_accept_edge = 0;
    int            reports_checked = 0;
    int            reports_valid = 0;
    int            reports_aborted = 0;
    int            reports_flushed = 0;
    longint        latency_seen = -1;
    bit            latency_varies = 0;

    function automatic void report_done();
        if (axi_reset_window()) begin
            flag_event_edge = core_edge;
        end else begin
            set_flag(FLAG_DONE);
        end
        pending_model = 0;
        pending_event_edge = core_edge;
    endfunction

    always @(posedge core_clk) begin
        if (checks_armed) begin
            if (core_reset_late && rpt_valid !== 1'b0) report_error("rpt_valid high while the core logic is in reset");
            if (rpt_valid !== 1'b1 && rpt_data !== 64'd0) report_error($sformatf("rpt_data %h without rpt_valid", rpt_data));
            if (rpt_valid !== 1'b1 && rpt_last !== 1'b0) report_error("rpt_last without rpt_valid");

            if (rpt_valid === 1'b1) begin
                if (frame_word == 0) begin
                    frame_abortable = 0;
                    if (expect_frame_queue.size() == 0) begin
                        report_error("report started with none expected");
                        frame_expected = 0;
                    end else begin
                        frame_expected = 1;
                        frame_words = expect_frame_queue.pop_front();
                        frame_end_edge = expect_end_queue.pop_front();
                        frame_accept_edge = expect_accept_queue.pop_front();
                        if (core_edge != frame_end_edge - 15) begin
                            report_error($sformatf("report starts %0d edges after START, expected %0d",
                                                   core_edge - frame_accept_edge, frame_end_edge - 15 - frame_accept_edge));
                        end
                    end
                end
                if (frame_expected && rpt_data !== frame_words[64 * frame_word +: 64]) begin
                    report_error($sformatf("report word %0d is %h, expected %h", frame_word, rpt_data,
                                           frame_words[64 * frame_word +: 64]));
                end
                if (rpt_last !== (frame_word == 15)) report_error($sformatf("rpt_last is %b at word %0d", rpt_last, frame_word));
                frame_word++;
                if (frame_word == 16) begin
                    frame_word = 0;
                    if (frame_expected) begin
                        reports_checked++;
                        if (frame_words[0]) reports_valid++;
                        if (latency_seen < 0) latency_seen = core_edge - frame_accept_edge;
                        else if (latency_seen != core_edge - frame_accept_edge) latency_varies = 1;
                        if (core_edge - frame_accept_edge != report_latency) begin
                            report_error($sformatf("last word %0d edges after START, expected %0d",
                                                   core_edge - frame_accept_edge, report_latency));
                        end
                    end
                    report_done();
                end
            end else if (frame_word != 0) begin
                if (!frame_abortable) report_error($sformatf("report stopped after %0d words", frame_word));
                frame_word = 0;
                reports_aborted++;
            end

            if (frame_word == 0 && expect_end_queue.size() > 0 && core_edge >= expect_end_queue[0] - 15) begin
                report_error("expected report did not start on time");
                void'(expect_frame_queue.pop_front());
                void'(expect_end_queue.pop_front());
                void'(expect_accept_queue.pop_front());
            end
        end

        // A core reset ends the running report and every report not yet sent
        if (core_reset) begin
            if (frame_word != 0) frame_abortable = 1;
            reports_flushed += expect_frame_queue.size();
            expect_frame_queue.delete();
            expect_end_queue.delete();
            expect_accept_queue.delete();
        end
    end

    // ========================================================================
    // Port checks
    // ========================================================================

    always @(posedge core_clk) begin
        if (checks_armed) begin
            if ($isunknown({est_ready, rpt_valid, rpt_last})) report_error("unknown value on est_ready, rpt_valid or rpt_last");
            if ((core_early || core_reset) && est_ready !== 1'b0) report_error("est_ready high while the core logic is in reset");
        end
    end

    always @(posedge axi_clk) begin
        if (checks_armed) begin
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq})) begin
                report_error("unknown value on an AXI ready or valid or on irq");
            end
            if ((axi_early || axi_reset) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
                report_error("AXI ready high while the AXI logic is in reset");
            end
            if (axi_reset_late && (irq !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
                report_error("irq, BVALID or RVALID high while the AXI logic is in reset");
            end
            if (!axi_reset_window() && quiet_since(flag_event_edge, core_edge) && quiet_since(enable_event_edge, core_edge)
                && (flag_unknown & enable_model) == '0 && irq !== |(flag_model & enable_model)) begin
                report_error($sformatf("irq is %b with flags %b and enables %b", irq, flag_model, enable_model));
            end
        end
    end

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    bit     axi_random_delays = 0;
    int     write_data_lag = 0;
    int     writes_outstanding = 0;
    int     reads_outstanding = 0;
    longint write_done_edge = -1;
    longint read_done_edge = -1;

    function automatic bit address_mapped(input logic [11:0] address);
        return address[1:0] == 2'b00 && address <= ADDR_EIG_BUFFERS;
    endfunction

    function automatic int axi_delay();
        if (!axi_random_delays) return 0;
        return int'(next_random(axi_random_state) % 4);
    endfunction

    // Model effects of a write taken at the given edge
    function automatic void write_taken(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                        input longint accept_edge);
        if (!address_mapped(address)) return;
        case (address)
            ADDR_CTRL: begin
                if (data[0] && strobe[0]) begin
                    start_write_edge = accept_edge;
                    start_decision_edge = accept_edge + 1;
                    start_config = config_model;
                end
            end
            ADDR_CONFIG: begin
                /*verilator unroll_disable*/
                for (int lane = 0; lane < 4; lane++) begin
                    if (strobe[lane]) config_model[8 * lane +: 8] = data[8 * lane +: 8] & CONFIG_MASK[8 * lane +: 8];
                end
                config_event_edge = core_edge;
            end
            ADDR_STATUS: begin
                if (strobe[1]) clear_flags(data[13:8]);
            end
            ADDR_IRQ_ENABLE: begin
                if (strobe[1]) enable_model = data[13:8];
                enable_event_edge = core_edge;
            end
            default: ;
        endcase
    endfunction

    task automatic check_write_response(input logic [11:0] address, input logic [1:0] response);
        logic [1:0] expected;
        expected = address_mapped(address) ? RESP_OKAY : RESP_SLVERR;
        if (response !== expected) report_error($sformatf("write to %h answered %b, expected %b", address, response, expected));
    endtask

    // Inputs are sampled at rising edges and driven at the following falling
    // core_clk edge, so no clocked process sees a drive on its own edge.
    task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output longint accept_edge, output bit lost);
        int     address_delay;
        int     data_delay;
        bit     address_done;
        bit     data_done;
        longint address_edge;
        longint data_edge;
        int     resets;

        address_delay = axi_delay();
        data_delay = axi_delay() + write_data_lag;
        address_done = 0;
        data_done = 0;
        address_edge = 0;
        data_edge = 0;
        lost = 0;
        response = 2'bxx;
        accept_edge = -1;
        resets = axi_reset_count;

        // Address and data channels
        @(negedge core_clk);
        forever begin
            if (!address_done && !s_axi_awvalid) begin
                if (address_delay == 0) begin
                    s_axi_awvalid = 1'b1;
                    s_axi_awaddr = address;
                end else begin
                    address_delay--;
                end
            end
            if (!data_done && !s_axi_wvalid) begin
                if (data_delay == 0) begin
                    s_axi_wvalid = 1'b1;
                    s_axi_wdata = data;
                    s_axi_wstrb = strobe;
                end else begin
                    data_delay--;
                end
            end
            @(posedge axi_clk);
            if (address_done && s_axi_awready === 1'b1 && !axi_reset_window()) report_error("AWREADY high while a write address is held");
            if (data_done && s_axi_wready === 1'b1 && !axi_reset_window()) report_error("WREADY high while write data is held");
            if (s_axi_awvalid && s_axi_awready === 1'b1) begin
                address_done = 1;
                address_edge = core_edge;
            end
            if (s_axi_wvalid && s_axi_wready === 1'b1) begin
                data_done = 1;
                data_edge = core_edge;
            end
            if (!address_done && !axi_reset_window() && quiet_since(axi_release_edge, core_edge) && s_axi_awready !== 1'b1) begin
                report_error("AWREADY low with no write address held");
            end
            if (!data_done && !axi_reset_window() && quiet_since(axi_release_edge, core_edge) && s_axi_wready !== 1'b1) begin
                report_error("WREADY low with no write data held");
            end
            @(negedge core_clk);
            if (address_done) s_axi_awvalid = 1'b0;
            if (data_done) s_axi_wvalid = 1'b0;
            if (address_done && data_done) break;
            if (axi_reset_count != resets && (address_done || data_done)) begin
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                lost = 1;
                break;
            end
        end

        // Response channel
        if (!lost) begin
            accept_edge = (address_edge > data_edge) ? address_edge : data_edge;
            write_taken(address, data, strobe, accept_edge);
            writes_outstanding++;
            resets = axi_reset_count;
            forever begin
                @(posedge axi_clk);
                if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
                    response = s_axi_bresp;
                    break;
                end
                if (axi_reset_count != resets) begin
                    lost = 1;
                    break;
                end
                if (core_edge == accept_edge + 2 && s_axi_bvalid !== 1'b1) report_error("BVALID did not rise with the write");
                if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) report_error("write ready high while a response waits");
                @(negedge core_clk);
                s_axi_bready = axi_random_delays ? 1'(next_random(axi_random_state) % 2) : 1'b1;
            end
            writes_outstanding--;
            write_done_edge = core_edge;
            @(negedge core_clk);
            s_axi_bready = 1'b1;
            if (!lost) check_write_response(address, response);
        end
    endtask

    // Each read is compared with the model when nothing that it shows has
    // changed in the settling time before the read was accepted.
    task automatic check_read(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response,
                              input longint accept_edge);
        logic [31:0] expected;
        if (!address_mapped(address)) begin
            if (response !== RESP_SLVERR) report_error($sformatf("read of %h answered %b, expected SLVERR", address, response));
            return;
        end
        if (response !== RESP_OKAY) report_error($sformatf("read of %h answered %b, expected OKAY", address, response));
        case (address)
            ADDR_ID: begin
                expected = {16'd0, 8'(lanes), 8'h01};
                if (data !== expected) report_error($sformatf("ID reads %h, expected %h", data, expected));
            end
            ADDR_CTRL: begin
                if (data !== 32'd0) report_error($sformatf("CTRL reads %h", data));
            end
            ADDR_CONFIG: begin
                if (quiet_since(config_event_edge, accept_edge) && data !== config_model) begin
                    report_error($sformatf("CONFIG reads %h, expected %h", data, config_model));
                end
            end
            ADDR_STATUS: begin
                if ((data & ~32'h0000_3F07) !== 32'd0) report_error($sformatf("STATUS reserved bits read %h", data));
                if (quiet_since(flag_event_edge, accept_edge)) begin
                    if ((data[13:8] & ~flag_unknown) !== (flag_model & ~flag_unknown)) begin
                        report_error($sformatf("STATUS flags read %b, expected %b", data[13:8], flag_model));
                    end
                    flag_model = (flag_model & ~flag_unknown) | (data[13:8] & flag_unknown);
                    flag_unknown = '0;
                end
                if (quiet_since(busy_event_edge, accept_edge) && data[0] !== report_running) begin
                    report_error($sformatf("STATUS.BUSY reads %b, expected %b", data[0], report_running));
                end
                if (quiet_since(core_reset_event_edge, accept_edge) && data[1] !== 1'b0) begin
                    report_error("STATUS.CORE_RESET reads 1 with the core out of reset");
                end
                if (quiet_since(pending_event_edge, accept_edge) && data[2] !== pending_model) begin
                    report_error($sformatf("STATUS.PENDING reads %b, expected %b", data[2], pending_model));
                end
            end
            ADDR_IRQ_ENABLE: begin
                expected = {18'd0, enable_model, 8'd0};
                if (quiet_since(enable_event_edge, accept_edge) && data !== expected) begin
                    report_error($sformatf("IRQ_ENABLE reads %h, expected %h", data, expected));
                end
            end
            ADDR_COV_BUFFERS: begin
                expected = cov_buffers_model();
                if (quiet_since(table_event_edge, accept_edge) && data !== expected) begin
                    report_error($sformatf("COV_BUFFERS reads %h, expected %h", data, expected));
                end
            end
            ADDR_EIG_BUFFERS: begin
                expected = eig_buffers_model();
                if (quiet_since(table_event_edge, accept_edge) && data !== expected) begin
                    report_error($sformatf("EIG_BUFFERS reads %h, expected %h", data, expected));
                end
            end
            default: ;
        endcase
    endtask

    task automatic read_transfer(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output longint accept_edge, output bit lost);
        int delay;
        int resets;

        delay = axi_delay();
        lost = 0;
        data = 'x;
        response = 2'bxx;
        accept_edge = -1;

        @(negedge core_clk);
        forever begin
            if (!s_axi_arvalid) begin
                if (delay == 0) begin
                    s_axi_arvalid = 1'b1;
                    s_axi_araddr = address;
                end else begin
                    delay--;
                end
            end
            @(posedge axi_clk);
            if (s_axi_arvalid && s_axi_arready === 1'b1) begin
                accept_edge = core_edge;
                read_accept_edge = core_edge;
                read_accept_address = address;
                @(negedge core_clk);
                s_axi_arvalid = 1'b0;
                break;
            end
            if (!axi_reset_window() && quiet_since(axi_release_edge, core_edge) && s_axi_arready !== 1'b1) begin
                report_error("ARREADY low with no read response waiting");
            end
            @(negedge core_clk);
        end

        reads_outstanding++;
        resets = axi_reset_count;
        forever begin
            @(posedge axi_clk);
            if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
                data = s_axi_rdata;
                response = s_axi_rresp;
                break;
            end
            if (axi_reset_count != resets) begin
                lost = 1;
                break;
            end
            if (core_edge == accept_edge + 2 && s_axi_rvalid !== 1'b1) report_error("RVALID did not rise with the read address");
            if (s_axi_arready === 1'b1) report_error("ARREADY high while a read response waits");
            @(negedge core_clk);
            s_axi_rready = axi_random_delays ? 1'(next_random(axi_random_state) % 2) : 1'b1;
        end
        reads_outstanding--;
        read_done_edge = core_edge;
        @(negedge core_clk);
        s_axi_rready = 1'b1;
        if (!lost) check_read(address, data, response, accept_edge);
    endtask

    // One process serves each channel, so that the transfer tasks are
    // expanded once and every caller only posts a request.
    bit          write_requested = 0;
    logic [11:0] request_write_address = '0;
    logic [31:0] request_write_data = '0;
    logic [3:0]  request_write_strobe = '0;
    logic [1:0]  result_write_response = '0;
    longint      result_write_edge = 0;
    bit          result_write_lost = 0;
    bit          read_requested = 0;
    logic [11:0] request_read_address = '0;
    logic [31:0] result_read_data = '0;
    logic [1:0]  result_read_response = '0;
    longint      result_read_edge = 0;
    bit          result_read_lost = 0;

    initial begin
        forever begin
            wait (write_requested);
            write_transfer(request_write_address, request_write_data, request_write_strobe, result_write_response,
                           result_write_edge, result_write_lost);
            write_requested = 0;
        end
    end

    initial begin
        forever begin
            wait (read_requested);
            read_transfer(request_read_address, result_read_data, result_read_response, result_read_edge, result_read_lost);
            read_requested = 0;
        end
    end

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output longint accept_edge, output bit lost);
        while (write_requested) wait (!write_requested);
        request_write_address = address;
        request_write_data = data;
        request_write_strobe = strobe;
        write_requested = 1;
        wait (!write_requested);
        response = result_write_response;
        accept_edge = result_write_edge;
        lost = result_write_lost;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output longint accept_edge, output bit lost);
        while (read_requested) wait (!read_requested);
        request_read_address = address;
        read_requested = 1;
        wait (!read_requested);
        data = result_read_data;
        response = result_read_response;
        accept_edge = result_read_edge;
        lost = result_read_lost;
    endtask

    // Responses only follow requests
    always @(posedge axi_clk) begin
        if (checks_armed) begin
            if (s_axi_bvalid === 1'b1 && writes_outstanding == 0 && write_done_edge != core_edge) begin
                report_error("BVALID with no write outstanding");
            end
            if (s_axi_rvalid === 1'b1 && reads_outstanding == 0 && read_done_edge != core_edge) begin
                report_error("RVALID with no read outstanding");
            end
        end
    end

    // ========================================================================
    // Register access helpers
    // ========================================================================

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        logic [1:0] response;
        longint     accept_edge;
        bit         lost;
        axi_write(address, data, strobe, response, accept_edge, lost);
        if (lost) report_error($sformatf("write to %h lost outside a reset", address));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        longint     accept_edge;
        bit         lost;
        axi_read(address, data, response, accept_edge, lost);
        if (lost) report_error($sformatf("read of %h lost outside a reset", address));
    endtask

    task automatic read_and_check(input logic [11:0] address);
        logic [31:0] data;
        read_register(address, data);
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                   input string what);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (expected & mask)) begin
            report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
        end
    endtask

    task automatic settle();
        wait_core_edges(SETTLE_EDGES + 4);
    endtask

    task automatic read_all_registers();
        /*verilator unroll_disable*/
        for (int address = 0; address <= 'h18; address += 4) read_and_check(12'(address));
    endtask

    task automatic clear_all_flags();
        settle();
        write_register(ADDR_STATUS, 32'h0000_3F00);
        settle();
    endtask

    // START with a STATUS read accepted at the same edge
    task automatic start_report(output bit accepted, output longint accept_edge);
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        logic [31:0] status;
        longint      read_edge;
        bit          write_lost;
        bit          read_lost;
        bit          saved_delays;
        int          decisions;
        int          resets;

        saved_delays = axi_random_delays;
        axi_random_delays = 0;
        while (write_requested || read_requested) @(posedge axi_clk);
        decisions = start_decisions;
        resets = axi_reset_count;
        fork
            axi_write(ADDR_CTRL, 32'd1, 4'h1, write_response, accept_edge, write_lost);
            axi_read(ADDR_STATUS, status, read_response, read_edge, read_lost);
        join
        axi_random_delays = saved_delays;
        if (accept_edge >= 0) begin
            while (core_edge <= accept_edge + 1) @(posedge core_clk);
        end
        if (read_edge != accept_edge && axi_reset_count == resets) report_error("START and its STATUS read were not taken together");
        accepted = start_decisions != decisions && start_accepted;
    endtask

    task automatic start_expecting(input bit expected, input string what);
        bit     accepted;
        longint accept_edge;
        start_report(accepted, accept_edge);
        if (accepted != expected) report_error($sformatf("%s: START %s", what, accepted ? "accepted" : "ignored"));
    endtask

    task automatic wait_busy_low();
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            read_register(ADDR_STATUS, status);
            polls++;
        end while (status[0] && polls < 4000);
        if (status[0]) report_error("BUSY never fell");
    endtask

    task automatic wait_reports_done();
        int guard;
        guard = 0;
        while ((report_running || frame_word != 0 || expect_frame_queue.size() != 0) && guard < 20000) begin
            @(posedge core_clk);
            guard++;
        end
        settle();
    endtask

    // ========================================================================
    // West stream driver
    // ========================================================================
    int     west_present_edge = -1;
    longint west_first_edge = 0;

    task automatic stream_set(input int dataset, input bit kind, input logic [2:0] carrier, input int fault,
                              input int fault_beat, input int idle_percent, output bit aborted);
        int     beats;
        int     total;
        int     resets;
        bit     report_seen;
        bit     taken;
        longint first_edge;
        longint last_edge;
        longint allowed;

        beats = kind ? EIG_BEATS : COV_BEATS;
        case (fault)
            FAULT_SHORT: total = fault_beat + 1;
            FAULT_LONG:  total = beats + fault_beat;
            default:     total = beats;
        endcase
        aborted = 0;
        resets = core_reset_count;
        report_seen = report_running;
        first_edge = 0;
        last_edge = 0;

        // The lock is released with the last word of a report
        while (report_running && core_edge >= report_end_edge - 24 && core_edge <= report_end_edge + 2) @(posedge core_clk);

        // Beats are driven at falling edges. At a falling edge core_edge
        // already holds the index of the next rising edge.
        @(negedge core_clk);
        if (west_present_edge >= 0) begin
            while (core_edge < west_present_edge + 1) @(negedge core_clk);
            west_present_edge = -1;
        end

        /*verilator unroll_disable*/
        for (int beat = 0; beat < total; beat++) begin
            while (idle_percent > 0 && int'(next_random(west_random_state) % 100) < idle_percent) begin
                est_valid = 1'b0;
                @(negedge core_clk);
            end
            est_valid = 1'b1;
            est_data = dataset_beat(dataset, kind, beat % beats);
            est_kind = (fault == FAULT_KIND && beat == fault_beat) ? !kind : kind;
            est_carrier = (fault == FAULT_CARRIER && beat == fault_beat) ? carrier + 3'd1 : carrier;
            est_last = beat == total - 1;
            west_dataset = dataset;
            west_index = beat;
            forever begin
                @(posedge core_clk);
                report_seen |= report_running;
                taken = est_ready === 1'b1;
                if (taken) begin
                    if (beat == 0) first_edge = core_edge;
                    last_edge = core_edge;
                end
                @(negedge core_clk);
                if (taken) break;
                if (core_reset_count != resets) begin
                    aborted = 1;
                    break;
                end
            end
            if (aborted) break;
        end
        est_valid = 1'b0;
        est_last = 1'b0;
        west_first_edge = first_edge;

        // Guaranteed rates
        if (!aborted && fault == FAULT_NONE && idle_percent == 0 && core_reset_count == resets) begin
            allowed = kind ? EIG_BEATS + 8 : COV_BEATS * (report_seen ? 4 : 2) + 8;
            if (last_edge - first_edge > allowed) begin
                report_error($sformatf("%s set took %0d cycles, at most %0d allowed", kind ? "eigenvector" : "covariance",
                                       last_edge - first_edge, allowed));
            end
        end
    endtask

    bit          stream_requested = 0;
    int          request_dataset = 0;
    bit          request_kind = 0;
    logic [2:0]  request_carrier = '0;
    int          request_fault = 0;
    int          request_fault_beat = 0;
    int          request_idle = 0;
    bit          result_aborted = 0;

    initial begin
        forever begin
            wait (stream_requested);
            stream_set(request_dataset, request_kind, request_carrier, request_fault, request_fault_beat, request_idle,
                       result_aborted);
            stream_requested = 0;
        end
    end

    task automatic send_set(input int dataset, input bit kind, input logic [2:0] carrier, input int fault,
                            input int fault_beat, input int idle_percent, output bit aborted);
        while (stream_requested) wait (!stream_requested);
        request_dataset = dataset;
        request_kind = kind;
        request_carrier = carrier;
        request_fault = fault;
        request_fault_beat = fault_beat;
        request_idle = idle_percent;
        stream_requested = 1;
        wait (!stream_requested);
        aborted = result_aborted;
    endtask

    task automatic send_good_set(input int dataset, input bit kind, input logic [2:0] carrier, input int idle_percent = 0);
        bit aborted;
        send_set(dataset, kind, carrier, FAULT_NONE, 0, idle_percent, aborted);
    endtask

    task automatic load_sets(input int dataset, input logic [2:0] carrier, input int idle_percent = 0);
        send_good_set(dataset, 0, carrier, idle_percent);
        send_good_set(dataset, 1, carrier, idle_percent);
    endtask

    // Sends a case's sets as its header says, on another carrier if asked
    task automatic load_case(input int index, input int carrier = -1, input int idle_percent = 0);
        logic [2:0] set_carrier_value;
        set_carrier_value = (carrier >= 0) ? 3'(carrier) : case_carrier[index];
        if (case_has_cov[index]) send_good_set(index, 0, set_carrier_value, idle_percent);
        if (case_has_eig[index]) send_good_set(index, 1, set_carrier_value, idle_percent);
    endtask

    function automatic logic [31:0] case_config_on(input int index, input int carrier);
        logic [31:0] value;
        value = case_config[index];
        if (carrier >= 0) value[2:0] = 3'(carrier);
        return value;
    endfunction

    task automatic run_case(input int index, input int carrier = -1);
        load_case(index, carrier);
        write_register(ADDR_CONFIG, case_config_on(index, carrier));
        start_expecting(1, case_name[index]);
        wait_reports_done();
    endtask

    // ========================================================================
    // Start of every run
    // ========================================================================

    task automatic initial_reset();
        core_rst_n = (skip_reset == "core") ? 1'b1 : 1'b0;
        axi_rst_n = (skip_reset == "axi") ? 1'b1 : 1'b0;
        /*verilator unroll_disable*/
        for (int flag = 0; flag < 6; flag++) begin
            flag_set_edge[flag] = -100;
            flag_clear_edge[flag] = -100;
        end
        clear_buffer_table();
        repeat (12) @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);
        checks_armed = 1;
        wait_until_out_of_reset();
    endtask

    task automatic read_lanes();
        logic [31:0] id;
        read_register(ADDR_ID, id);
        lanes = int'(id[15:8]);
        if (lanes != 8 && lanes != 16) begin
            report_error($sformatf("ID reports %0d lanes", lanes));
            lanes = 16;
        end
        report_latency = 44544 / lanes + 216;
        read_and_check(ADDR_ID);
    endtask

    // ========================================================================
    // Scheduling helpers
    // ========================================================================

    // Waits for the rising edge with the given index. The caller must be
    // ahead of it, because the wait passes at least one edge.
    task automatic wait_for_edge(input longint target);
        do @(posedge core_clk); while (core_edge < target);
        if (core_edge != target) report_error($sformatf("scheduled edge %0d already passed", target));
    endtask

    // First rising edge at or after the given one that is also an axi_clk edge
    function automatic longint axi_edge_at_or_after(input longint edge_index);
        return (edge_index % 2 == 0) ? edge_index : edge_index + 1;
    endfunction

    // A request posted at rising edge W - 2 is driven at the next falling edge
    // and taken at W when the adapter is idle
    task automatic write_at(input longint target, input logic [11:0] address, input logic [31:0] data,
                            output longint accept_edge);
        logic [1:0] response;
        bit         lost;
        wait_for_edge(target - 2);
        axi_write(address, data, 4'hF, response, accept_edge, lost);
        if (accept_edge != target) report_error($sformatf("write meant for edge %0d taken at %0d", target, accept_edge));
    endtask

    task automatic read_at(input longint target, input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        longint     accept_edge;
        bit         lost;
        wait_for_edge(target - 2);
        axi_read(address, data, response, accept_edge, lost);
        if (accept_edge != target) report_error($sformatf("read meant for edge %0d taken at %0d", target, accept_edge));
    endtask

    // One-beat short set whose beat is taken at the given edge
    task automatic short_beat_at(input int dataset, input longint target);
        bit aborted;
        west_present_edge = target - 1;
        send_set(dataset, 0, 3'd4, FAULT_SHORT, 0, 0, aborted);
        if (west_first_edge != target) report_error($sformatf("beat meant for edge %0d taken at %0d", target, west_first_edge));
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task automatic test_workload();
        int     cases [8];
        int     count;
        bit     accepted;
        longint accept_edge;

        count = 0;
        /*verilator unroll_disable*/
        for (int index = 0; index < case_count && count < 8; index++) begin
            if (case_is_complete(index) && case_name[index].substr(0, 6) == "random_") begin
                cases[count] = index;
                count++;
            end
        end
        if (count == 0) begin
            report_error("no complete case for the workload");
            return;
        end

        load_case(cases[0]);
        write_register(ADDR_CONFIG, case_config[cases[0]]);
        start_expecting(1, case_name[cases[0]]);
        /*verilator unroll_disable*/
        for (int step = 1; step < count; step++) begin
            load_case(cases[step]);
            write_register(ADDR_CONFIG, case_config[cases[step]]);
            wait_busy_low();
            start_report(accepted, accept_edge);
            if (!accepted) report_error($sformatf("%s: START right after BUSY fell was ignored", case_name[cases[step]]));
        end
        wait_reports_done();
        read_and_check(ADDR_STATUS);
        if (reports_checked != count) report_error($sformatf("%0d reports checked, %0d sent", reports_checked, count));
        if (latency_varies) report_error("report latency varies");
        if (latency_seen >= 0) $display("FIGURE report_cycles %0d", latency_seen);
    endtask

    // ========================================================================
    // Test: registers
    // ========================================================================

    task automatic test_registers();
        logic [31:0] data;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        longint      write_edge;
        longint      read_edge;
        bit          write_lost;
        bit          read_lost;
        int          dataset;
        bit          aborted;
        logic [11:0] unmapped [16];

        // Reset values
        expect_register(ADDR_ID, 32'hFFFF_FFFF, {16'd0, 8'(lanes), 8'h01}, "ID");
        expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after reset");
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'd0, "CONFIG after reset");
        expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after reset");
        expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "IRQ_ENABLE after reset");
        expect_register(ADDR_COV_BUFFERS, 32'hFFFF_FFFF, 32'd0, "COV_BUFFERS after reset");
        expect_register(ADDR_EIG_BUFFERS, 32'hFFFF_FFFF, 32'd0, "EIG_BUFFERS after reset");
        if (irq !== 1'b0) report_error("irq high after reset");

        // Access types and reserved bits
        write_register(ADDR_CONFIG, 32'hFFFF_FFFF);
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_MASK, "CONFIG writable bits");
        write_register(ADDR_CONFIG, 32'h0000_0000);
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'd0, "CONFIG cleared");
        write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_3F00, "IRQ_ENABLE writable bits");
        write_register(ADDR_IRQ_ENABLE, 32'h0);
        write_register(ADDR_ID, 32'hFFFF_FFFF);
        write_register(ADDR_COV_BUFFERS, 32'hFFFF_FFFF);
        write_register(ADDR_EIG_BUFFERS, 32'hFFFF_FFFF);
        write_register(ADDR_STATUS, 32'hFFFF_FFFF);
        write_register(ADDR_CTRL, 32'hFFFF_FFFE);
        write_register(ADDR_CTRL, 32'h0000_0001, 4'hE);
        settle();
        read_all_registers();
        expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after CTRL writes without START");

        // Byte strobes
        write_register(ADDR_CONFIG, 32'hFFFF_FFFF, 4'b0001);
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_0037, "CONFIG byte 0");
        write_register(ADDR_CONFIG, 32'hFFFF_FFFF, 4'b0010);
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_1137, "CONFIG byte 1");
        write_register(ADDR_CONFIG, 32'hFFFF_FFFF, 4'b1000);
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_1137, "CONFIG byte 3");
        write_register(ADDR_CONFIG, 32'hFFFF_FFFF, 4'b0100);
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0001_1137, "CONFIG byte 2");
        write_register(ADDR_CONFIG, 32'h0000_0000, 4'b0101);
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_1100, "CONFIG bytes 0 and 2 cleared");
        write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1101);
        expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "IRQ_ENABLE without its byte");
        write_register(ADDR_IRQ_ENABLE, 32'h0000_2A00, 4'b0010);
        expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_2A00, "IRQ_ENABLE byte 1");
        write_register(ADDR_IRQ_ENABLE, 32'h0);
        write_register(ADDR_CONFIG, 32'h0);

        // Unmapped and misaligned addresses, some with the address ahead of
        // the data. Each high address bit aliases a register if it is lost.
        unmapped = '{12'h01C, 12'h020, 12'h100, 12'hFFC, 12'h800, 12'h005, 12'h009, 12'h00D, 12'h012, 12'h003,
                     12'h104, 12'h208, 12'h40C, 12'h810, 12'h108, 12'h20C};
        /*verilator unroll_disable*/
        for (int index = 0; index < 16; index++) begin
            write_data_lag = (index >= 10) ? 2 : 0;
            axi_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, write_response, write_edge, write_lost);
            axi_read(unmapped[index], data, read_response, read_edge, read_lost);
        end
        write_data_lag = 0;
        settle();
        read_all_registers();
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'd0, "CONFIG after unmapped writes");
        expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after unmapped writes");

        // Same-edge write and read of CONFIG returns the old value
        write_register(ADDR_CONFIG, 32'h0000_0012);
        settle();
        fork
            axi_write(ADDR_CONFIG, 32'h0001_1025, 4'hF, write_response, write_edge, write_lost);
            axi_read(ADDR_CONFIG, data, read_response, read_edge, read_lost);
        join
        if (write_edge != read_edge) report_error("CONFIG write and read were not taken at one edge");
        else if (data !== 32'h0000_0012) report_error($sformatf("read at the edge of a write returned %h, expected 00000012", data));
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0001_1025, "CONFIG after the same-edge write");
        write_register(ADDR_CONFIG, 32'h0);

        // W1C, byte strobes on W1C, and the interrupt level
        dataset = make_dataset(0, 4000);
        send_set(dataset, 0, 3'd1, FAULT_SHORT, 3, 0, aborted);
        settle();
        expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_2000, "STREAM_ERROR after a short set");
        if (irq !== 1'b0) report_error("irq high with no enable");
        write_register(ADDR_IRQ_ENABLE, 32'h0000_1F00);
        settle();
        if (irq !== 1'b0) report_error("irq high with STREAM_ERROR not enabled");
        write_register(ADDR_IRQ_ENABLE, 32'h0000_2000);
        settle();
        if (irq !== 1'b1) report_error("irq low after enabling a set flag");
        write_register(ADDR_STATUS, 32'h0000_2000, 4'b1101);
        settle();
        expect_register(ADDR_STATUS, 32'h0000_3F00, 32'h0000_2000, "W1C without its byte strobe");
        write_register(ADDR_STATUS, 32'h0000_1F00);
        settle();
        expect_register(ADDR_STATUS, 32'h0000_3F00, 32'h0000_2000, "W1C of other flags");
        write_register(ADDR_STATUS, 32'h0000_2000);
        settle();
        expect_register(ADDR_STATUS, 32'h0000_3F00, 32'h0000_0000, "W1C of STREAM_ERROR");
        if (irq !== 1'b0) report_error("irq high after the flag was cleared");
        write_register(ADDR_IRQ_ENABLE, 32'h0);

        // Two dropped sets before a clear leave one flag
        send_set(dataset, 1, 3'd2, FAULT_LONG, 2, 0, aborted);
        send_set(dataset, 0, 3'd2, FAULT_CARRIER, 5, 0, aborted);
        settle();
        expect_register(ADDR_STATUS, 32'h0000_3F00, 32'h0000_2000, "two dropped sets");
        write_register(ADDR_STATUS, 32'h0000_2000);
        settle();
        read_and_check(ADDR_STATUS);

        test_set_wins(dataset);

        // Buffer tables after loading sets
        /*verilator unroll_disable*/
        for (int carrier = 0; carrier < 8; carrier++) begin
            send_good_set(dataset, 0, 3'(carrier));
            if (carrier % 3 == 0) send_good_set(dataset, 0, 3'(carrier));
            settle();
            read_and_check(ADDR_COV_BUFFERS);
        end
        expect_register(ADDR_COV_BUFFERS, 32'hFFFF_FFFF, 32'h00B6_BAEB, "COV_BUFFERS after loading every carrier");
        send_good_set(dataset, 1, 3'd5);
        settle();
        expect_register(ADDR_EIG_BUFFERS, 32'hFFFF_FFFF, 32'h0000_1502, "EIG_BUFFERS after one set");
        send_good_set(dataset, 1, 3'd3);
        settle();
        expect_register(ADDR_EIG_BUFFERS, 32'hFFFF_FFFF, 32'h0000_0533, "EIG_BUFFERS after two sets");
        send_set(dataset, 1, 3'd6, FAULT_SHORT, 10, 0, aborted);
        settle();
        expect_register(ADDR_EIG_BUFFERS, 32'hFFFF_FFFF, 32'h0000_0631, "EIG_BUFFERS after a dropped set");
        clear_all_flags();

        // START_IGNORED and DONE raise irq through their enables
        write_register(ADDR_IRQ_ENABLE, 32'h0000_0500);
        write_register(ADDR_CONFIG, 32'h0000_0007);
        start_expecting(1, "START with no matching slot");
        start_expecting(0, "second START");
        settle();
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0000_1405, "START_IGNORED and NO_EIGENVECTORS while pending");
        if (irq !== 1'b1) report_error("irq low with START_IGNORED enabled");
        write_register(ADDR_STATUS, 32'h0000_0400);
        settle();
        if (irq !== 1'b0) report_error("irq high after START_IGNORED was cleared");
        wait_reports_done();
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0000_1100, "DONE after the report");
        if (irq !== 1'b1) report_error("irq low with DONE enabled");
        write_register(ADDR_STATUS, 32'h0000_1100);
        settle();
        read_all_registers();
        if (irq !== 1'b0) report_error("irq high after DONE was cleared");
    endtask

    // A W1C write taken at the edge where hardware sets the flag leaves it
    // set. That edge is first found from reads, because it follows the
    // dropped beat by a fixed number of cycles.
    task automatic test_set_wins(input int dataset);
        logic [31:0] data;
        longint      beat_edge;
        longint      write_edge;
        longint      first_seen;
        longint      set_delay;

        first_seen = -1;
        /*verilator unroll_disable*/
        for (int step = 1; step <= 24 && first_seen < 0; step++) begin
            beat_edge = axi_edge_at_or_after(core_edge + 10);
            fork
                short_beat_at(dataset, beat_edge);
                read_at(beat_edge + 2 * step, ADDR_STATUS, data);
            join
            if (data[13]) first_seen = 2 * step;
            settle();
            write_register(ADDR_STATUS, 32'h0000_2000);
            settle();
        end
        if (first_seen < 0) begin
            report_error("STREAM_ERROR never seen after a short set");
            return;
        end
        set_delay = first_seen - 2;
        $display("STREAM_ERROR is set %0d core edges after the dropped beat", set_delay);

        /*verilator unroll_disable*/
        for (int offset = -2; offset <= 2; offset += 2) begin
            beat_edge = axi_edge_at_or_after(core_edge + 10);
            fork
                short_beat_at(dataset, beat_edge);
                write_at(beat_edge + set_delay + offset, ADDR_STATUS, 32'h0000_2000, write_edge);
            join
            settle();
            expect_register(ADDR_STATUS, 32'h0000_2000, (offset <= 0) ? 32'h0000_2000 : 32'h0,
                            $sformatf("W1C %0d edges from the hardware set", offset));
            write_register(ADDR_STATUS, 32'h0000_2000);
            settle();
        end
    endtask

    // ========================================================================
    // Test: random reports
    // ========================================================================

    task automatic test_random();
        int          pool [MAX_CASES];
        int          pool_count;
        int          dataset;
        int          carrier;
        logic [31:0] config_value;
        int          idle;
        int          reports;
        logic [31:0] data;
        logic [1:0]  response;
        longint      accept_edge;
        bit          lost;
        bit          accepted;

        pool_count = 0;
        /*verilator unroll_disable*/
        for (int index = 0; index < case_count; index++) begin
            if (case_is_complete(index)) begin
                pool[pool_count] = index;
                pool_count++;
            end
        end
        axi_random_delays = 1;
        reports = 5;

        /*verilator unroll_disable*/
        for (int step = 0; step < reports; step++) begin
            carrier = random_below(8);
            idle = random_below(4) * 10;
            if (pool_count > 0 && random_below(2) == 0) begin
                dataset = pool[random_below(pool_count)];
                config_value = case_config_on(dataset, carrier);
            end else begin
                dataset = make_dataset(random_below(2), (random_below(3) == 0) ? 300 : ((random_below(2) == 0) ? 4000 : 30000));
                config_value = random_config(3'(carrier));
            end
            $display("Random report %0d: data set %0d on carrier %0d, CONFIG %h, %0d%% idle", step, dataset, carrier,
                     config_value, idle);

            // Register traffic while the sets stream
            fork
                begin
                    load_sets(dataset, 3'(carrier), idle);
                end
                begin
                    /*verilator unroll_disable*/
                    for (int access = 0; access < 12; access++) begin
                        case (random_below(5))
                            0: write_register(ADDR_IRQ_ENABLE, {18'd0, 6'(random_below(64)), 8'd0});
                            1: axi_read(12'(4 * random_below(12) + random_below(2)), data, response, accept_edge, lost);
                            2: read_and_check(ADDR_COV_BUFFERS);
                            3: read_and_check(ADDR_EIG_BUFFERS);
                            default: read_and_check(ADDR_STATUS);
                        endcase
                        wait_core_edges(random_below(60));
                    end
                    if (report_running && core_edge < report_end_edge - 200 && random_below(2) == 0) begin
                        start_expecting(0, "START during a report");
                    end
                end
            join
            write_register(ADDR_CONFIG, config_value);
            wait_busy_low();
            wait_core_edges(random_below(3) * 7);
            if (random_below(2) == 0) clear_all_flags();
            start_report(accepted, accept_edge);
            if (!accepted) report_error("START after BUSY fell was ignored");
        end
        wait_reports_done();
        read_all_registers();
        axi_random_delays = 0;
    endtask

    // ========================================================================
    // Test: corners
    // ========================================================================

    task automatic test_corners();
        /*verilator unroll_disable*/
        for (int index = 0; index < case_count; index++) begin
            if (case_name[index].len() >= 7 && case_name[index].substr(0, 6) == "random_") continue;
            $display("Corner case %s", case_name[index]);
            pulse_core_reset(4);
            wait_until_out_of_reset();
            load_case(index);
            write_register(ADDR_CONFIG, case_config[index]);
            start_expecting(1, case_name[index]);
            wait_reports_done();
            read_all_registers();
            clear_all_flags();
        end
    endtask

    // ========================================================================
    // Test: streams
    // ========================================================================

    int stream_case_first = 0;
    int stream_case_second = 1;

    task automatic pick_two_cases();
        int found;
        found = 0;
        /*verilator unroll_disable*/
        for (int index = 0; index < case_count && found < 2; index++) begin
            if (case_is_complete(index)) begin
                if (found == 0) stream_case_first = index;
                else stream_case_second = index;
                found++;
            end
        end
        if (found < 2) report_error("fewer than two complete cases");
    endtask

    task automatic test_streams();
        int          first;
        int          second;
        bit          aborted;
        longint      take_edge;
        longint      accept_edge;
        logic [31:0] data;
        int          rewrite [4];
        int          eig_set;

        pick_two_cases();
        first = stream_case_first;
        second = stream_case_second;

        // Dropped sets, each followed by a good one
        /*verilator unroll_disable*/
        for (int fault = FAULT_SHORT; fault <= FAULT_KIND; fault++) begin
            /*verilator unroll_disable*/
            for (int kind = 0; kind < 2; kind++) begin
                send_set(first, kind, 3'd1, fault, (fault == FAULT_LONG) ? 3 : 1 + random_below(kind ? 300 : 30), 0, aborted);
                settle();
                expect_register(ADDR_STATUS, 32'h0000_2000, 32'h0000_2000, $sformatf("STREAM_ERROR after fault %0d", fault));
                read_and_check(ADDR_COV_BUFFERS);
                read_and_check(ADDR_EIG_BUFFERS);
                write_register(ADDR_STATUS, 32'h0000_2000);
                settle();
                read_and_check(ADDR_STATUS);
            end
        end
        send_set(first, 0, 3'd1, FAULT_SHORT, 5, 0, aborted);
        send_good_set(first, 0, 3'd1);
        send_set(first, 1, 3'd1, FAULT_CARRIER, 40, 0, aborted);
        send_good_set(first, 1, 3'd1);
        settle();
        read_and_check(ADDR_STATUS);
        clear_all_flags();
        write_register(ADDR_CONFIG, case_config_on(first, 1));
        start_expecting(1, "report after dropped sets");
        wait_reports_done();
        clear_all_flags();

        // New sets for locked buffers during a report. The second covariance
        // set would replace the locked buffer if the lock were ignored.
        load_case(first, 2);
        write_register(ADDR_CONFIG, case_config_on(first, 2));
        start_expecting(1, "report on locked buffers");
        wait_core_edges(200);
        send_good_set(make_dataset(0, 20000), 0, 3'd2);
        send_good_set(make_dataset(0, 20000), 1, 3'd2);
        load_case(second, 2);
        read_and_check(ADDR_COV_BUFFERS);
        read_and_check(ADDR_EIG_BUFFERS);
        write_register(ADDR_CONFIG, case_config_on(second, 2));
        wait_busy_low();
        start_expecting(1, "report on the sets sent during the last one");
        wait_reports_done();
        clear_all_flags();

        // START taken at the edge of the first beat of an eigenvector set for
        // the slot that it would replace. Slot 1 holds carrier 3 and is the
        // older slot, so an unlocked set would go there.
        /*verilator unroll_disable*/
        for (int offset = -1; offset <= 1; offset++) begin
            pulse_core_reset(4);
            wait_until_out_of_reset();
            send_good_set(first, 0, 3'd3);
            send_good_set(first, 1, 3'd3);
            send_good_set(second, 1, 3'd5);
            write_register(ADDR_CONFIG, case_config_on(first, 3));
            settle();
            expect_register(ADDR_EIG_BUFFERS, 32'hFFFF_FFFF, 32'h0000_0353, "slots before the START");
            accept_edge = axi_edge_at_or_after(core_edge + 12);
            take_edge = accept_edge + 1;
            fork
                begin
                    bit accepted;
                    wait_for_edge(accept_edge - 2);
                    start_report(accepted, accept_edge);
                end
                begin
                    west_present_edge = take_edge + offset - 1;
                    send_set(second, 1, 3'd6, FAULT_NONE, 0, 0, aborted);
                    if (west_first_edge != take_edge + offset) begin
                        report_error($sformatf("first beat taken at %0d, meant for %0d", west_first_edge, take_edge + offset));
                    end
                end
            join
            if (accept_edge != take_edge - 1) report_error($sformatf("START taken at %0d, meant for %0d", accept_edge, take_edge - 1));
            settle();
            expect_register(ADDR_STATUS, 32'h0000_1000, (offset < 0) ? 32'h0000_1000 : 32'h0,
                            $sformatf("NO_EIGENVECTORS with the first beat %0d edges from the START", offset));
            read_and_check(ADDR_EIG_BUFFERS);
            wait_reports_done();
            clear_all_flags();
        end

        // A report with no matching slot while a set for its carrier arrives
        pulse_core_reset(4);
        wait_until_out_of_reset();
        send_good_set(first, 0, 3'd4);
        write_register(ADDR_CONFIG, case_config_on(first, 4));
        start_expecting(1, "report with no eigenvectors");
        wait_core_edges(100);
        send_good_set(first, 1, 3'd4);
        settle();
        read_and_check(ADDR_EIG_BUFFERS);
        wait_busy_low();
        start_expecting(1, "report after the missing set arrived");
        wait_reports_done();
        clear_all_flags();

        // Every covariance buffer rewritten with a different set
        /*verilator unroll_disable*/
        for (int index = 0; index < 4; index++) rewrite[index] = make_dataset(1, 20000);
        eig_set = make_dataset(1, 20000);
        /*verilator unroll_disable*/
        for (int carrier = 0; carrier < 8; carrier++) begin
            send_good_set(eig_set, 1, 3'(carrier));
            /*verilator unroll_disable*/
            for (int index = 0; index < 3; index++) send_good_set(rewrite[(index + carrier) % 4], 0, 3'(carrier));
            write_register(ADDR_CONFIG, random_config(3'(carrier)));
            wait_busy_low();
            start_expecting(1, $sformatf("rewritten buffer 1 of carrier %0d", carrier));
            send_good_set(rewrite[(3 + carrier) % 4], 0, 3'(carrier));
            settle();
            read_and_check(ADDR_COV_BUFFERS);
            wait_busy_low();
            start_expecting(1, $sformatf("rewritten buffer 0 of carrier %0d", carrier));
        end
        wait_reports_done();
    endtask

    // ========================================================================
    // Test: START rules
    // ========================================================================

    task automatic test_start_rules();
        int          first;
        int          second;
        logic [31:0] other_config;

        pick_two_cases();
        first = stream_case_first;
        second = stream_case_second;
        load_case(first);
        write_register(ADDR_IRQ_ENABLE, 32'h0000_0500);

        // Two STARTs as close as the adapter takes them
        write_register(ADDR_CONFIG, case_config[first]);
        start_expecting(1, "first of two STARTs");
        start_expecting(0, "second of two STARTs");

        // CONFIG written after START leaves the running report alone
        other_config = case_config[first] ^ 32'h0001_1120;
        write_register(ADDR_CONFIG, other_config);
        settle();
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0000_0405, "one START_IGNORED while the report runs");
        if (irq !== 1'b1) report_error("irq low with START_IGNORED enabled");

        // START while BUSY
        wait_core_edges(1000);
        start_expecting(0, "START while BUSY");
        wait_reports_done();
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0000_0500, "DONE and START_IGNORED after the report");
        if (reports_checked != 1) report_error($sformatf("%0d reports for two STARTs", reports_checked));

        // DONE is W1C behind irq
        write_register(ADDR_STATUS, 32'h0000_0400);
        settle();
        if (irq !== 1'b1) report_error("irq low with DONE set and enabled");
        write_register(ADDR_STATUS, 32'h0000_0100);
        settle();
        if (irq !== 1'b0) report_error("irq high after DONE was cleared");
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0, "STATUS after the clears");

        // The next START takes the new CONFIG, and another right after BUSY falls
        start_expecting(1, "START with the CONFIG written during the last report");
        load_case(second);
        write_register(ADDR_CONFIG, case_config[second]);
        wait_busy_low();
        start_expecting(1, "START right after BUSY fell");
        wait_reports_done();
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0000_0100, "DONE after two reports");
        if (irq !== 1'b1) report_error("irq low after the last report");
    endtask

    // ========================================================================
    // Test: core reset alone
    // ========================================================================

    task automatic test_reset_core();
        int          first;
        bit          aborted;
        bit          accepted;
        longint      accept_edge;
        longint      release_edge;
        logic [31:0] data;

        pick_two_cases();
        first = stream_case_first;
        write_register(ADDR_IRQ_ENABLE, 32'h0000_0200);

        // During the frame of a report, long enough to read CORE_RESET
        load_case(first);
        write_register(ADDR_CONFIG, case_config[first]);
        start_expecting(1, "report cut by a core reset");
        while (frame_word != 5) @(posedge core_clk);
        fork
            pulse_core_reset(24);
            begin
                wait_core_edges(8);
                expect_register(ADDR_STATUS, 32'h0000_0006, 32'h0000_0002, "CORE_RESET during the reset");
                expect_register(ADDR_COV_BUFFERS, 32'hFFFF_FFFF, 32'h0, "COV_BUFFERS during the reset");
                expect_register(ADDR_EIG_BUFFERS, 32'hFFFF_FFFF, 32'h0, "EIG_BUFFERS during the reset");
            end
        join
        wait_until_out_of_reset();
        settle();
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0000_0200, "ABORTED after the reset");
        if (irq !== 1'b1) report_error("irq low with ABORTED enabled");
        if (reports_aborted != 1) report_error("the report was not cut");
        clear_all_flags();

        // During a west set, with the next set's first beat held through the reset
        send_good_set(first, 0, case_carrier[first]);
        fork
            begin
                send_set(first, 1, case_carrier[first], FAULT_NONE, 0, 0, aborted);
                if (!aborted) report_error("the eigenvector set was not cut by the reset");
                send_good_set(first, 1, case_carrier[first]);
                $display("First beat after the core reset taken %0d edges after the logic left reset",
                         west_first_edge - core_release_edge);
            end
            begin
                wait_core_edges(150);
                pulse_core_reset(4);
            end
        join
        settle();
        read_and_check(ADDR_COV_BUFFERS);
        expect_register(ADDR_EIG_BUFFERS, 32'h0000_0003, 32'h0000_0002, "only the set after the reset");
        send_good_set(first, 0, case_carrier[first]);
        start_expecting(1, "report after a reset during a set");
        wait_reports_done();
        clear_all_flags();

        // START in the first cycles after the reset ends. The STATUS read
        // taken with it tells whether CORE_RESET still turned it away.
        accepted = 0;
        /*verilator unroll_disable*/
        for (int offset = -4; offset <= 8 && !accepted; offset += 2) begin
            fork
                pulse_core_reset(4);
                begin
                    while (core_rst_n) @(negedge core_clk);
                    accept_edge = axi_edge_at_or_after(core_release_edge + offset);
                    wait_for_edge(accept_edge - 2);
                    start_report(accepted, accept_edge);
                end
            join
            $display("START %0d edges after the core logic left reset: %s", accept_edge - core_release_edge,
                     accepted ? "accepted" : "ignored");
            wait_reports_done();
            clear_all_flags();
        end
        if (!accepted) report_error("no START accepted after the core reset");

        // No report starts by itself after an odd or an even number of STARTs
        /*verilator unroll_disable*/
        for (int starts = 1; starts <= 2; starts++) begin
            load_case(first);
            write_register(ADDR_CONFIG, case_config[first]);
            /*verilator unroll_disable*/
            for (int count = 0; count < starts; count++) begin
                wait_busy_low();
                start_expecting(1, "START before a core reset");
            end
            wait_reports_done();
            pulse_core_reset(4);
            wait_until_out_of_reset();
            wait_core_edges(60);
            expect_register(ADDR_STATUS, 32'h0000_0007, 32'h0, "no report after the core reset");
            clear_all_flags();
        end
    endtask

    // ========================================================================
    // Test: AXI reset alone
    // ========================================================================

    task automatic test_reset_axi();
        int          first;
        logic [31:0] data;
        logic [31:0] held_config;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        longint      write_edge;
        longint      read_edge;
        bit          write_lost;
        bit          read_lost;

        pick_two_cases();
        first = stream_case_first;
        load_case(first);

        // During a report, with an access held through the reset
        write_register(ADDR_IRQ_ENABLE, 32'h0000_3F00);
        write_register(ADDR_CONFIG, case_config[first]);
        start_expecting(1, "report across an AXI reset");
        start_expecting(0, "START that sets a flag before the reset");
        settle();
        if (irq !== 1'b1) report_error("irq low before the AXI reset");
        wait_core_edges(800);
        held_config = case_config[first] ^ 32'h0000_0031;
        fork
            pulse_axi_reset(4);
            begin
                while (axi_rst_n) @(posedge core_clk);
                fork
                    axi_write(ADDR_CONFIG, held_config, 4'hF, write_response, write_edge, write_lost);
                    axi_read(ADDR_CONFIG, data, read_response, read_edge, read_lost);
                join
            end
        join
        if (write_lost || read_lost) report_error("access held through the AXI reset was lost");
        $display("Held write taken %0d edges and read %0d edges after the AXI logic left reset",
                 write_edge - axi_release_edge, read_edge - axi_release_edge);
        if (read_edge <= write_edge && data !== 32'd0) report_error($sformatf("CONFIG read %h before the held write, expected 0", data));
        if (read_edge > write_edge && data !== held_config) report_error($sformatf("CONFIG read %h after the held write", data));
        settle();
        read_all_registers();
        expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after the AXI reset");
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0000_0001, "STATUS after the AXI reset during a report");
        if (irq !== 1'b0) report_error("irq high after the AXI reset");
        start_expecting(0, "START while BUSY after the AXI reset");
        wait_reports_done();
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0000_0500, "DONE after the report that crossed the reset");
        clear_all_flags();

        // Done event during the AXI reset is dropped
        write_register(ADDR_CONFIG, case_config[first]);
        start_expecting(1, "report that ends in an AXI reset");
        while (core_edge < report_end_edge - 12) @(posedge core_clk);
        pulse_axi_reset(10);
        wait_reports_done();
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0, "done event dropped in the AXI reset");

        // No report starts by itself after an odd or an even number of STARTs
        /*verilator unroll_disable*/
        for (int starts = 1; starts <= 2; starts++) begin
            write_register(ADDR_CONFIG, case_config[first]);
            /*verilator unroll_disable*/
            for (int count = 0; count < starts; count++) begin
                wait_busy_low();
                start_expecting(1, "START before an AXI reset");
            end
            wait_reports_done();
            pulse_axi_reset(4);
            wait_until_out_of_reset();
            wait_core_edges(60);
            expect_register(ADDR_STATUS, 32'h0000_0007, 32'h0, "no report after the AXI reset");
            read_all_registers();
        end
    endtask

    // ========================================================================
    // Test: minimum-length resets
    // ========================================================================

    task automatic normal_report(input int index, input string what);
        load_case(index, 0);
        write_register(ADDR_CONFIG, case_config_on(index, 0));
        wait_busy_low();
        start_expecting(1, what);
        wait_reports_done();
        clear_all_flags();
    endtask

    task automatic test_reset_min();
        int          first;
        longint      base;
        bit          accepted;
        longint      accept_edge;
        int          resets_before;

        pick_two_cases();
        first = stream_case_first;

        // Each reset alone and both together at the minimum length
        pulse_core_reset(4);
        wait_until_out_of_reset();
        normal_report(first, "report after a minimum core reset");
        pulse_axi_reset(4);
        wait_until_out_of_reset();
        normal_report(first, "report after a minimum AXI reset");
        pulse_both_resets(4, 4);
        wait_until_out_of_reset();
        normal_report(first, "report after minimum resets together");

        // Core reset started in each cycle of a START transfer
        /*verilator unroll_disable*/
        for (int offset = 0; offset < 10; offset++) begin
            write_register(ADDR_CONFIG, case_config_on(first, 0));
            base = axi_edge_at_or_after(core_edge + 12);
            fork
                begin
                    wait_for_edge(base);
                    start_report(accepted, accept_edge);
                end
                begin
                    wait_for_edge(base + offset);
                    pulse_core_reset(4);
                end
            join
            wait_until_out_of_reset();
            settle();
            read_and_check(ADDR_STATUS);
            $display("Core reset %0d edges into a START: %s", offset,
                     flag_model[FLAG_ABORTED] ? "START aborted" : "START ignored");
            if (flag_model[FLAG_ABORTED] == flag_model[FLAG_START_IGNORED]) begin
                report_error($sformatf("core reset %0d edges after the START write: ABORTED %b, START_IGNORED %b",
                                       offset, flag_model[FLAG_ABORTED], flag_model[FLAG_START_IGNORED]));
            end
            clear_all_flags();
            normal_report(first, $sformatf("report after a core reset %0d edges into a START", offset));
        end

        // AXI reset started in each cycle of a START transfer. The write is
        // held through the reset, so it is taken before or after it.
        /*verilator unroll_disable*/
        for (int offset = 0; offset < 10; offset++) begin
            write_register(ADDR_CONFIG, case_config_on(first, 0));
            base = axi_edge_at_or_after(core_edge + 12);
            resets_before = axi_reset_count;
            fork
                begin
                    wait_for_edge(base);
                    start_report(accepted, accept_edge);
                end
                begin
                    wait_for_edge(base + offset);
                    pulse_axi_reset(4);
                end
            join
            wait_until_out_of_reset();
            $display("AXI reset %0d edges into a START: START taken %s the reset", offset,
                     (accept_edge < axi_release_edge) ? "before" : "after");
            if (!accepted) report_error($sformatf("START with an AXI reset %0d edges into it was ignored", offset));
            wait_reports_done();
            clear_all_flags();
            if (accept_edge < axi_release_edge) normal_report(first, $sformatf("report after an AXI reset %0d edges into a START", offset));
        end
    endtask

    // ========================================================================
    // Test: power-up from a random state
    // ========================================================================

    // Meant for runs with the simulator's random initialization. The lanes,
    // the collector and the quantizer get clock edges in reset only through
    // the reset ORed into their gates' enables, so without it they can keep
    // their power-up state, and the first reports then differ from the model.
    task automatic test_power_up();
        int cases [2];

        cases[0] = find_case("random_l4_r2_8psk_sb");
        cases[1] = find_case("random_l3_r2_qpsk");
        if (cases[0] < 0 || cases[1] < 0) begin
            report_error("cases for the power-up run are missing");
            return;
        end

        // Reset values
        expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'd0, "CONFIG after power-up");
        expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after power-up");
        expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "IRQ_ENABLE after power-up");
        expect_register(ADDR_COV_BUFFERS, 32'hFFFF_FFFF, 32'd0, "COV_BUFFERS after power-up");
        expect_register(ADDR_EIG_BUFFERS, 32'hFFFF_FFFF, 32'd0, "EIG_BUFFERS after power-up");
        if (irq !== 1'b0) report_error("irq high after power-up");

        // First two reports, back to back
        load_case(cases[0]);
        write_register(ADDR_CONFIG, case_config[cases[0]]);
        start_expecting(1, "first report after power-up");
        load_case(cases[1]);
        write_register(ADDR_CONFIG, case_config[cases[1]]);
        wait_busy_low();
        start_expecting(1, "second report after power-up");
        wait_reports_done();
        expect_register(ADDR_STATUS, 32'h0000_3F07, 32'h0000_0100, "STATUS after the first reports");
        clear_all_flags();

        // Minimum core reset after the reports
        pulse_core_reset(4);
        wait_until_out_of_reset();
        normal_report(cases[1], "report after a minimum core reset");
    endtask

    // ========================================================================
    // Test: core resets late in a report
    // ========================================================================

    // A minimum core reset whose first edge in the logic falls on each edge
    // of two windows, and a whole report after each. The windows are placed
    // for 16 lanes: one holds an update of the wideband power of layer 0,
    // coefficient 2, and the other the quantizer's wideband amplitude count.
    // The pin falls three edges before the logic sees the reset.
    localparam int SWEEP_WINDOWS = 2;
    localparam int SWEEP_FIRST [SWEEP_WINDOWS] = '{2279, 2857};
    localparam int SWEEP_WIDTH [SWEEP_WINDOWS] = '{8, 11};

    task automatic test_reset_sweep();
        int     index;
        bit     accepted;
        longint accept_edge;

        test_power_up();
        index = find_case("random_l4_r2_8psk_sb");
        if (index < 0) return;

        /*verilator unroll_disable*/
        for (int window = 0; window < SWEEP_WINDOWS; window++) begin
            /*verilator unroll_disable*/
            for (int offset = 0; offset < SWEEP_WIDTH[window]; offset++) begin
                load_case(index, 0);
                write_register(ADDR_CONFIG, case_config_on(index, 0));
                wait_busy_low();
                start_report(accepted, accept_edge);
                if (!accepted) report_error("START before a core reset late in the report was ignored");
                wait_for_edge(accept_edge + SWEEP_FIRST[window] + offset - 3);
                pulse_core_reset(4);
                wait_until_out_of_reset();
                clear_all_flags();
                normal_report(index, $sformatf("report after a core reset %0d edges after START",
                                               SWEEP_FIRST[window] + offset));
            end
        end
    endtask

    // ========================================================================
    // Test: four-state check run
    // ========================================================================

    task automatic test_xcheck();
        int first;
        pick_two_cases();
        first = stream_case_first;
        run_case(first);
        pulse_core_reset(4);
        wait_until_out_of_reset();
        read_all_registers();
        pulse_axi_reset(4);
        wait_until_out_of_reset();
        read_all_registers();
        pulse_both_resets(4, 4);
        wait_until_out_of_reset();
        read_all_registers();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    int watchdog_edges = 400000;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("skip_reset=%s", skip_reset));
        random_state = 32'h9E37_79B9 ^ seed;
        west_random_state = 32'h7F4A_7C15 ^ (seed * 3);
        axi_random_state = 32'h85EB_CA6B ^ (seed * 7);
        /*verilator unroll_disable*/
        for (int index = 0; index < MAX_DATASETS; index++) dataset_case[index] = -1;

        load_cases();
        initial_reset();
        read_lanes();
        if (test_name != "xcheck") check_reference_model();

        case (test_name)
            "workload":    test_workload();
            "registers":   test_registers();
            "random":      test_random();
            "corners":     test_corners();
            "streams":     test_streams();
            "start_rules": test_start_rules();
            "reset_core":  test_reset_core();
            "reset_axi":   test_reset_axi();
            "reset_min":   test_reset_min();
            "power_up":    test_power_up();
            "reset_sweep": test_reset_sweep();
            "xcheck":      test_xcheck();
            default:       report_error($sformatf("unknown test %s", test_name));
        endcase

        wait_reports_done();
        read_all_registers();
        if (expect_frame_queue.size() != 0) report_error("expected reports never came");
        $display("%0d reports checked (%0d valid), %0d cut by a core reset, %0d ended by one before they began",
                 reports_checked, reports_valid, reports_aborted, reports_flushed);
        $display("%0d sets stored, %0d dropped", sets_completed, stream_errors);
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("watchdog=%d", watchdog_edges));
        wait_core_edges(watchdog_edges);
        $display("Watchdog: run still going after %0d core cycles", watchdog_edges);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
