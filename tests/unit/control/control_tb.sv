// ============================================================================
// control_tb.sv
// Register bank, adapter and clock bridge unit testbench
// ============================================================================

`timescale 1ns/1ps

module control_tb;

    localparam real PERIOD   = 0.678168;
    localparam int  LANES    = 16;
    localparam int  RUN      = 40;

    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] CTRL        = 12'h004;
    localparam logic [11:0] CONFIG      = 12'h008;
    localparam logic [11:0] STATUS      = 12'h00c;
    localparam logic [11:0] IRQ_ENABLE  = 12'h010;
    localparam logic [11:0] COV_BUFFERS = 12'h014;
    localparam logic [11:0] EIG_BUFFERS = 12'h018;

    localparam logic [31:0] BUSY            = 32'h0000_0001;
    localparam logic [31:0] CORE_RESET      = 32'h0000_0002;
    localparam logic [31:0] PENDING         = 32'h0000_0004;
    localparam logic [31:0] DONE            = 32'h0000_0100;
    localparam logic [31:0] ABORTED         = 32'h0000_0200;
    localparam logic [31:0] START_IGNORED   = 32'h0000_0400;
    localparam logic [31:0] NO_COVARIANCE   = 32'h0000_0800;
    localparam logic [31:0] NO_EIGENVECTORS = 32'h0000_1000;
    localparam logic [31:0] STREAM_ERROR    = 32'h0000_2000;
    localparam logic [31:0] FLAGS           = 32'h0000_3f00;

    localparam logic [1:0]  OKAY   = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic test_mode = 1'b0;

    // Rising edges of axi_clk fall on every second core_clk rising edge.
    initial begin
        forever begin
            #(PERIOD / 2);
            core_clk = 1'b1;
            axi_clk = 1'b1;
            #(PERIOD / 2);
            core_clk = 1'b0;
            #(PERIOD / 2);
            core_clk = 1'b1;
            axi_clk = 1'b0;
            #(PERIOD / 2);
            core_clk = 1'b0;
        end
    end

    logic core_reset_early;
    logic core_reset;
    logic axi_reset_early;
    logic axi_reset;

    reset_sync u_core_sync (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .reset_early (core_reset_early),
        .reset       (core_reset),
        .reset_async ()
    );

    reset_sync u_axi_sync (
        .clk         (axi_clk),
        .rst_n       (axi_rst_n),
        .test_mode   (test_mode),
        .reset_early (axi_reset_early),
        .reset       (axi_reset),
        .reset_async ()
    );

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic        awvalid = 1'b0;
    logic        awready;
    logic [11:0] awaddr = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [1:0]  bresp;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [11:0] araddr = '0;
    logic        rvalid;
    logic        rready = 1'b0;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        irq;

    logic        write_en;
    logic [11:0] write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strb;
    logic        write_error;
    logic [11:0] read_addr;
    logic [31:0] read_data;
    logic        read_error;

    logic        start_pulse;
    logic [7:0]  config_shadow;
    logic        start_take;
    logic [7:0]  start_config;

    logic        core_busy;
    logic        event_done;
    logic        event_no_cov = 1'b0;
    logic        event_no_eig = 1'b0;
    logic        event_stream_error = 1'b0;
    logic [15:0] cov_valid = '0;
    logic [7:0]  cov_latest = '0;
    logic [1:0]  eig_valid = '0;
    logic [2:0]  eig_tag0 = '0;
    logic [2:0]  eig_tag1 = '0;
    logic        eig_newer = 1'b0;

    logic        axi_core_busy;
    logic        axi_core_reset;
    logic        axi_event_done;
    logic        axi_event_no_cov;
    logic        axi_event_no_eig;
    logic        axi_event_stream_error;
    logic [15:0] axi_cov_valid;
    logic [7:0]  axi_cov_latest;
    logic [1:0]  axi_eig_valid;
    logic [2:0]  axi_eig_tag0;
    logic [2:0]  axi_eig_tag1;
    logic        axi_eig_newer;

    axi_slave u_axi (
        .clk           (axi_clk),
        .reset         (axi_reset),
        .reset_early   (axi_reset_early),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_awaddr  (awaddr),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (wstrb),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_bresp   (bresp),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_araddr  (araddr),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .write_en      (write_en),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .write_strb    (write_strb),
        .write_error   (write_error),
        .read_addr     (read_addr),
        .read_data     (read_data),
        .read_error    (read_error)
    );

    csr_bank #(
        .LANES (LANES)
    ) u_csr (
        .clk                (axi_clk),
        .reset              (axi_reset),
        .reset_early        (axi_reset_early),
        .write_en           (write_en),
        .write_addr         (write_addr),
        .write_data         (write_data),
        .write_strb         (write_strb),
        .write_error        (write_error),
        .read_addr          (read_addr),
        .read_data          (read_data),
        .read_error         (read_error),
        .core_busy          (axi_core_busy),
        .core_reset         (axi_core_reset),
        .event_done         (axi_event_done),
        .event_no_cov       (axi_event_no_cov),
        .event_no_eig       (axi_event_no_eig),
        .event_stream_error (axi_event_stream_error),
        .cov_valid          (axi_cov_valid),
        .cov_latest         (axi_cov_latest),
        .eig_valid          (axi_eig_valid),
        .eig_tag0           (axi_eig_tag0),
        .eig_tag1           (axi_eig_tag1),
        .eig_newer          (axi_eig_newer),
        .start_pulse        (start_pulse),
        .config_shadow      (config_shadow),
        .irq                (irq)
    );

    clock_bridge u_bridge (
        .clk                    (core_clk),
        .reset                  (core_reset),
        .start_pulse            (start_pulse),
        .config_shadow          (config_shadow),
        .start_take             (start_take),
        .start_config           (start_config),
        .core_busy              (core_busy),
        .event_done             (event_done),
        .event_no_cov           (event_no_cov),
        .event_no_eig           (event_no_eig),
        .event_stream_error     (event_stream_error),
        .cov_valid              (cov_valid),
        .cov_latest             (cov_latest),
        .eig_valid              (eig_valid),
        .eig_tag0               (eig_tag0),
        .eig_tag1               (eig_tag1),
        .eig_newer              (eig_newer),
        .axi_core_busy          (axi_core_busy),
        .axi_core_reset         (axi_core_reset),
        .axi_event_done         (axi_event_done),
        .axi_event_no_cov       (axi_event_no_cov),
        .axi_event_no_eig       (axi_event_no_eig),
        .axi_event_stream_error (axi_event_stream_error),
        .axi_cov_valid          (axi_cov_valid),
        .axi_cov_latest         (axi_cov_latest),
        .axi_eig_valid          (axi_eig_valid),
        .axi_eig_tag0           (axi_eig_tag0),
        .axi_eig_tag1           (axi_eig_tag1),
        .axi_eig_newer          (axi_eig_newer)
    );

    // ------------------------------------------------------------------------
    // Core stand-in: a report of RUN cycles for each start_take
    // ------------------------------------------------------------------------

    int         run_count;
    logic [7:0] committed_config;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            core_busy <= 1'b0;
            event_done <= 1'b0;
            run_count <= 0;
        end else begin
            event_done <= 1'b0;
            if (start_take) begin
                core_busy <= 1'b1;
                run_count <= RUN;
                committed_config <= start_config;
            end else if (core_busy) begin
                run_count <= run_count - 1;
                if (run_count == 2) begin
                    event_done <= 1'b1;
                end
                if (run_count == 1) begin
                    core_busy <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    int     passed = 0;
    int     failed = 0;
    int     takes = 0;
    realtime last_write_time = 0.0;
    realtime last_take_time = 0.0;
    logic   core_reset_at_write = 1'b0;
    logic   core_reset_after_write = 1'b0;
    logic   write_seen = 1'b0;
    int     handshakes_in_reset = 0;

    task automatic check(input logic condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // Sampled at the edge, before the registers move
    always @(posedge axi_clk) begin
        if (write_en) begin
            last_write_time = $realtime;
            write_seen = 1'b1;
            core_reset_at_write = axi_core_reset;
            core_reset_after_write = 1'b0;
        end
        if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)) begin
            if (axi_reset_early || axi_reset) begin
                handshakes_in_reset++;
            end
        end
    end

    always @(posedge core_clk) begin
        if (start_take) begin
            takes++;
            last_take_time = $realtime;
        end
        if (core_reset) begin
            core_reset_after_write = 1'b1;
        end
    end

    // No ready is high while its domain is in reset or about to enter it.
    readies_in_reset: assert property (@(posedge axi_clk)
        (axi_reset_early || axi_reset) |-> !(awready || wready || arready));

    irq_in_reset: assert property (@(posedge axi_clk) axi_reset |-> !irq);

    // Edge times match to within a quarter period, as the period is rounded
    // to the time precision.
    function automatic bit near(input realtime first, input realtime second);
        return (first - second < PERIOD / 4) && (second - first < PERIOD / 4);
    endfunction

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    // Inputs change a quarter core period after an axi_clk edge, and a
    // handshake happens at the next edge when valid and ready are both high.
    task automatic axi_cycle();
        @(posedge axi_clk);
        #(PERIOD / 4);
    endtask

    task automatic core_cycle();
        @(posedge core_clk);
        #(PERIOD / 8);
    endtask

    task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input int address_delay,
                                  input int data_delay, input int response_delay,
                                  output logic [1:0] response);
        bit address_done = 0;
        bit data_done = 0;
        bit address_shake;
        bit data_shake;
        int address_wait = address_delay;
        int data_wait = data_delay;
        int guard = 0;

        while (!(address_done && data_done) && guard < 100) begin
            if (!address_done) begin
                if (address_wait == 0) begin
                    awvalid = 1'b1;
                    awaddr = address;
                end else begin
                    address_wait--;
                end
            end
            if (!data_done) begin
                if (data_wait == 0) begin
                    wvalid = 1'b1;
                    wdata = data;
                    wstrb = strobe;
                end else begin
                    data_wait--;
                end
            end
            address_shake = awvalid && awready;
            data_shake = wvalid && wready;
            axi_cycle();
            if (address_shake) begin
                address_done = 1;
                awvalid = 1'b0;
            end
            if (data_shake) begin
                data_done = 1;
                wvalid = 1'b0;
            end
            guard++;
        end
        check(guard < 100, "write address and data taken");

        guard = 0;
        while (!bvalid && guard < 100) begin
            axi_cycle();
            guard++;
        end
        check(bvalid, "write response");
        repeat (response_delay) begin
            check(bvalid && !awready && !wready, "response held with readies low");
            axi_cycle();
        end
        response = bresp;
        bready = 1'b1;
        axi_cycle();
        bready = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hf,
                             input logic [1:0] expected = OKAY);
        logic [1:0] response;
        axi_write_full(address, data, strobe, 0, 0, 0, response);
        check(response == expected, $sformatf("write response to %03x", address));
    endtask

    task automatic axi_read_full(input logic [11:0] address, input int response_delay,
                                 output logic [31:0] data, output logic [1:0] response);
        bit shake;
        int guard = 0;

        arvalid = 1'b1;
        araddr = address;
        shake = 1'b0;
        while (!shake && guard < 100) begin
            shake = arvalid && arready;
            axi_cycle();
            guard++;
        end
        arvalid = 1'b0;
        check(rvalid, "read data valid after the address edge");
        repeat (response_delay) begin
            check(rvalid && !arready, "read response held with arready low");
            axi_cycle();
        end
        data = rdata;
        response = rresp;
        rready = 1'b1;
        axi_cycle();
        rready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                            input logic [1:0] expected = OKAY);
        logic [1:0] response;
        axi_read_full(address, 0, data, response);
        check(response == expected, $sformatf("read response from %03x", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input string what);
        logic [31:0] data;
        axi_read(address, data);
        check(data == expected, $sformatf("%s: read %08x, expected %08x", what, data, expected));
    endtask

    task automatic expect_status(input logic [31:0] expected, input string what);
        expect_register(STATUS, expected, what);
    endtask

    task automatic clear_flags();
        axi_write(STATUS, FLAGS);
    endtask

    task automatic wait_idle();
        int guard = 0;
        while ((core_busy || u_csr.pending) && guard < 400) begin
            axi_cycle();
            guard++;
        end
        repeat (4) axi_cycle();
    endtask

    task automatic reset_both();
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (4) axi_cycle();
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (6) axi_cycle();
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic test_reset_values();
        logic [31:0] data;

        expect_register(ID, 32'h0000_1001, "ID");
        expect_register(CTRL, 32'h0, "CTRL");
        expect_register(CONFIG, 32'h0, "CONFIG");
        expect_status(32'h0, "STATUS");
        expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
        expect_register(COV_BUFFERS, 32'h0, "COV_BUFFERS");
        expect_register(EIG_BUFFERS, 32'h0, "EIG_BUFFERS");
        check(irq == 1'b0, "irq low after reset");

        // Unmapped and misaligned accesses
        axi_read(12'h01c, data, SLVERR);
        axi_read(12'hffc, data, SLVERR);
        axi_read(12'h00a, data, SLVERR);
        axi_read(12'h001, data, SLVERR);
        axi_write(12'h01c, 32'hffff_ffff, 4'hf, SLVERR);
        axi_write(12'h00a, 32'hffff_ffff, 4'hf, SLVERR);
        axi_write(12'h809, 32'hffff_ffff, 4'hf, SLVERR);
        expect_register(CONFIG, 32'h0, "SLVERR writes have no effect");

        // A misaligned CTRL write is no START
        axi_write(12'h005, 32'h0000_0001, 4'hf, SLVERR);
        repeat (4) axi_cycle();
        check(takes == 0, "misaligned CTRL write starts nothing");
        expect_status(32'h0, "misaligned CTRL write sets no flag");
    endtask

    task automatic test_config_strobes();
        axi_write(CONFIG, 32'hffff_ffff);
        expect_register(CONFIG, 32'h0001_1137, "CONFIG reserved bits read zero");
        axi_write(CONFIG, 32'h0000_0000, 4'b0001);
        expect_register(CONFIG, 32'h0001_1100, "CONFIG byte 0 only");
        axi_write(CONFIG, 32'h0000_0000, 4'b0100);
        expect_register(CONFIG, 32'h0000_1100, "CONFIG byte 2 only");
        axi_write(CONFIG, 32'h0000_0000, 4'b1000);
        expect_register(CONFIG, 32'h0000_1100, "CONFIG byte 3 holds nothing");
        axi_write(CONFIG, 32'h0000_0000, 4'b0010);
        expect_register(CONFIG, 32'h0000_0000, "CONFIG byte 1 only");
        axi_write(CONFIG, 32'h0001_0125, 4'b0000);
        expect_register(CONFIG, 32'h0000_0000, "CONFIG without strobes");

        // Read-only registers take a write with OKAY and keep their value
        axi_write(ID, 32'hffff_ffff);
        expect_register(ID, 32'h0000_1001, "ID after a write");
        axi_write(COV_BUFFERS, 32'hffff_ffff);
        expect_register(COV_BUFFERS, 32'h0, "COV_BUFFERS after a write");

        // IRQ_ENABLE
        axi_write(IRQ_ENABLE, 32'hffff_ffff);
        expect_register(IRQ_ENABLE, FLAGS, "IRQ_ENABLE reserved bits");
        axi_write(IRQ_ENABLE, 32'h0, 4'b1101);
        expect_register(IRQ_ENABLE, FLAGS, "IRQ_ENABLE needs byte 1");
        axi_write(IRQ_ENABLE, 32'h0);
        expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
    endtask

    task automatic test_handshakes();
        logic [1:0]  response;
        logic [31:0] data;

        // Address first, data first, both late, slow response
        axi_write_full(CONFIG, 32'h0000_0001, 4'hf, 0, 3, 2, response);
        check(response == OKAY, "address before data");
        expect_register(CONFIG, 32'h0000_0001, "write with address first");
        axi_write_full(CONFIG, 32'h0000_0002, 4'hf, 4, 0, 0, response);
        expect_register(CONFIG, 32'h0000_0002, "write with data first");
        axi_write_full(CONFIG, 32'h0000_0003, 4'hf, 2, 2, 3, response);
        expect_register(CONFIG, 32'h0000_0003, "write with both late");
        axi_read_full(CONFIG, 3, data, response);
        check(data == 32'h0000_0003 && response == OKAY, "read with a slow RREADY");
        axi_write(CONFIG, 32'h0);

        // Live buffer table
        cov_valid = 16'ha5c3;
        cov_latest = 8'h96;
        eig_valid = 2'b10;
        eig_tag0 = 3'd5;
        eig_tag1 = 3'd2;
        eig_newer = 1'b1;
        expect_register(COV_BUFFERS, 32'h0096_a5c3, "COV_BUFFERS live");
        expect_register(EIG_BUFFERS, 32'h0000_1252, "EIG_BUFFERS live");
    endtask

    // A read and a write of one register taken at one edge
    task automatic test_same_edge_read_write();
        logic [31:0] data;

        axi_write(CONFIG, 32'h0000_0004);
        awvalid = 1'b1;
        awaddr = CONFIG;
        wvalid = 1'b1;
        wdata = 32'h0000_0006;
        wstrb = 4'hf;
        arvalid = 1'b1;
        araddr = CONFIG;
        check(awready && wready && arready, "all readies high");
        axi_cycle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        check(bvalid && rvalid, "write and read responses at one edge");
        check(rdata == 32'h0000_0004, "read returns the value before the write");
        bready = 1'b1;
        rready = 1'b1;
        axi_cycle();
        bready = 1'b0;
        rready = 1'b0;
        expect_register(CONFIG, 32'h0000_0006, "write taken");
        axi_write(CONFIG, 32'h0);
    endtask

    // ------------------------------------------------------------------------
    // Flags and interrupt
    // ------------------------------------------------------------------------

    // Raise a core event in the core cycle that ends at the next axi_clk edge
    // but one, so that the edge after the next samples it.
    task automatic pulse_event(input int which);
        @(posedge axi_clk);
        @(posedge core_clk);
        #(PERIOD / 8);
        case (which)
            0: event_no_cov = 1'b1;
            1: event_no_eig = 1'b1;
            default: event_stream_error = 1'b1;
        endcase
        @(posedge core_clk);
        #(PERIOD / 8);
        event_no_cov = 1'b0;
        event_no_eig = 1'b0;
        event_stream_error = 1'b0;
    endtask

    task automatic test_flags();
        // Events set their flags once
        pulse_event(0);
        pulse_event(1);
        pulse_event(2);
        pulse_event(2);
        axi_cycle();
        expect_status(NO_COVARIANCE | NO_EIGENVECTORS | STREAM_ERROR, "event flags");
        check(irq == 1'b0, "no irq without enables");

        // Enabling a set flag raises irq
        axi_write(IRQ_ENABLE, STREAM_ERROR);
        check(irq == 1'b1, "irq on enabling a set flag");

        // W1C needs data and strobe
        axi_write(STATUS, STREAM_ERROR, 4'b1101);
        expect_status(NO_COVARIANCE | NO_EIGENVECTORS | STREAM_ERROR, "W1C without strobe");
        axi_write(STATUS, NO_COVARIANCE, 4'b0010);
        expect_status(NO_EIGENVECTORS | STREAM_ERROR, "W1C of one flag");
        check(irq == 1'b1, "irq stays with the enabled flag");
        axi_write(STATUS, STREAM_ERROR | BUSY | PENDING);
        expect_status(NO_EIGENVECTORS, "W1C of the enabled flag");
        check(irq == 1'b0, "irq falls with the last enabled flag");

        // A W1C write and a hardware set of the same flag at one edge
        awvalid = 1'b1;
        awaddr = STATUS;
        wvalid = 1'b1;
        wdata = STREAM_ERROR | NO_EIGENVECTORS;
        wstrb = 4'hf;
        fork
            pulse_event_now();
        join_none
        axi_cycle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        axi_cycle();
        bready = 1'b0;
        expect_status(STREAM_ERROR, "set wins over a clear at one edge");
        check(irq == 1'b1, "irq with the set flag");
        clear_flags();
        check(irq == 1'b0, "irq cleared");
        axi_write(IRQ_ENABLE, 32'h0);
    endtask

    // Event high in the core cycle that ends at the coming axi_clk edge
    task automatic pulse_event_now();
        @(posedge core_clk);
        #(PERIOD / 8);
        event_stream_error = 1'b1;
        @(posedge core_clk);
        #(PERIOD / 8);
        event_stream_error = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // START
    // ------------------------------------------------------------------------

    task automatic test_start();
        int takes_before;

        axi_write(CONFIG, 32'h0001_1125);
        axi_write(IRQ_ENABLE, DONE | START_IGNORED);
        takes_before = takes;
        axi_write(CTRL, 32'h1);
        check(takes == takes_before + 1, "one start_take");
        check(last_take_time - last_write_time > PERIOD * 1.5
              && last_take_time - last_write_time < PERIOD * 2.5,
              "start_take in the core cycle after edge t0 + 1");
        check(start_config == 8'hf5, "start_config carries the shadow");
        expect_register(CTRL, 32'h0, "CTRL reads zero");
        expect_status(BUSY | PENDING, "BUSY and PENDING while running");

        // CONFIG write after START changes the shadow only
        axi_write(CONFIG, 32'h0000_0003);
        check(committed_config == 8'hf5, "running report keeps its configuration");

        // START while BUSY is ignored
        axi_write(CTRL, 32'h1);
        check(takes == takes_before + 1, "no second start_take");
        expect_status(BUSY | PENDING | START_IGNORED, "START_IGNORED while busy");
        check(irq == 1'b1, "irq for START_IGNORED");
        axi_write(STATUS, START_IGNORED);
        wait_idle();
        expect_status(DONE, "DONE after the report");
        check(irq == 1'b1, "irq for DONE");
        clear_flags();
        check(irq == 1'b0, "irq cleared after DONE");

        // A write without the strobe or the bit is no START
        axi_write(CTRL, 32'h1, 4'b1110);
        axi_write(CTRL, 32'h2);
        repeat (4) axi_cycle();
        check(takes == takes_before + 1, "CTRL writes without START");
        expect_status(32'h0, "no flags from those writes");

        // Two STARTs as close as the adapter takes them
        takes_before = takes;
        awvalid = 1'b1;
        awaddr = CTRL;
        wvalid = 1'b1;
        wdata = 32'h1;
        wstrb = 4'hf;
        axi_cycle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        axi_cycle();
        awvalid = 1'b1;
        wvalid = 1'b1;
        check(awready && wready, "readies back after the response");
        axi_cycle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        axi_cycle();
        bready = 1'b0;
        expect_status(BUSY | PENDING | START_IGNORED, "two STARTs give one flag");
        wait_idle();
        check(takes == takes_before + 1, "two STARTs give one report");
        expect_status(DONE | START_IGNORED, "one report, one START_IGNORED");
        clear_flags();
        axi_write(IRQ_ENABLE, 32'h0);
        axi_write(CONFIG, 32'h0);
    endtask

    // ------------------------------------------------------------------------
    // Core reset against a START, at every offset
    // ------------------------------------------------------------------------

    // The CTRL write is taken at axi_clk edge t0. core_rst_n falls for the
    // minimum four core cycles, starting offset core cycles from t0.
    task automatic start_with_core_reset(input int offset);
        int          takes_before;
        realtime     edge_time;
        logic [31:0] status;

        wait_idle();
        clear_flags();
        takes_before = takes;
        write_seen = 1'b0;

        // t0 is ten axi_clk edges ahead
        @(posedge axi_clk);
        edge_time = $realtime + 20.0 * PERIOD;
        fork
            begin
                repeat (9) @(posedge axi_clk);
                #(PERIOD / 4);
                awvalid = 1'b1;
                awaddr = CTRL;
                wvalid = 1'b1;
                wdata = 32'h1;
                wstrb = 4'hf;
                axi_cycle();
                awvalid = 1'b0;
                wvalid = 1'b0;
                bready = 1'b1;
                axi_cycle();
                bready = 1'b0;
            end
            begin
                repeat (20 + offset) @(posedge core_clk);
                #(PERIOD / 8);
                core_rst_n = 1'b0;
                #(4 * PERIOD);
                core_rst_n = 1'b1;
            end
        join
        check(write_seen && near(last_write_time, edge_time), $sformatf("offset %0d: write at t0", offset));
        wait_idle();
        axi_read(STATUS, status);

        if (core_reset_at_write) begin
            check(status == START_IGNORED && takes == takes_before,
                  $sformatf("offset %0d: START during CORE_RESET ignored (%08x)", offset, status));
        end else if (core_reset_after_write) begin
            check(status == ABORTED && takes - takes_before <= 1,
                  $sformatf("offset %0d: START aborted (%08x)", offset, status));
        end else begin
            check(status == DONE && takes == takes_before + 1,
                  $sformatf("offset %0d: report done (%08x)", offset, status));
        end
        clear_flags();
    endtask

    // A core reset in the middle of a report
    task automatic test_core_reset_during_report();
        int takes_before = takes;

        axi_write(IRQ_ENABLE, ABORTED);
        axi_write(CTRL, 32'h1);
        repeat (6) axi_cycle();
        core_rst_n = 1'b0;
        repeat (2) axi_cycle();
        expect_status(CORE_RESET | ABORTED, "CORE_RESET live, ABORTED, PENDING cleared");
        check(irq == 1'b1, "irq for ABORTED");
        axi_write(CTRL, 32'h1);
        core_rst_n = 1'b1;
        repeat (4) axi_cycle();
        expect_status(ABORTED | START_IGNORED, "ABORTED, and START during CORE_RESET ignored");
        check(takes == takes_before + 1, "no start_take during the core reset");
        clear_flags();
        axi_write(IRQ_ENABLE, 32'h0);

        // The buffer table reads zero in reset
        core_rst_n = 1'b0;
        repeat (2) axi_cycle();
        expect_register(COV_BUFFERS, 32'h0, "COV_BUFFERS zero in core reset");
        expect_register(EIG_BUFFERS, 32'h0, "EIG_BUFFERS zero in core reset");
        core_rst_n = 1'b1;
        repeat (3) axi_cycle();
        expect_register(COV_BUFFERS, 32'h0096_a5c3, "COV_BUFFERS after core reset");
    endtask

    // ------------------------------------------------------------------------
    // AXI reset against a START, at every offset
    // ------------------------------------------------------------------------

    task automatic start_with_axi_reset(input int offset);
        int          takes_before;
        realtime     edge_time;
        logic [31:0] status;
        logic [31:0] data;

        wait_idle();
        clear_flags();
        takes_before = takes;
        write_seen = 1'b0;

        @(posedge axi_clk);
        edge_time = $realtime + 20.0 * PERIOD;
        fork
            begin
                repeat (9) @(posedge axi_clk);
                #(PERIOD / 4);
                awvalid = 1'b1;
                awaddr = CTRL;
                wvalid = 1'b1;
                wdata = 32'h1;
                wstrb = 4'hf;
                bready = 1'b1;
                axi_cycle();
                awvalid = 1'b0;
                wvalid = 1'b0;
                axi_cycle();
                bready = 1'b0;
            end
            begin
                repeat (20 + offset) @(posedge core_clk);
                #(PERIOD / 8);
                axi_rst_n = 1'b0;
                #(8 * PERIOD);
                axi_rst_n = 1'b1;
            end
        join

        // An access in the first cycle after the reset ends
        axi_read(STATUS, status);
        if (write_seen && near(last_write_time, edge_time)) begin
            check(takes == takes_before + 1, $sformatf("offset %0d: accepted START runs once", offset));
            check(status == BUSY, $sformatf("offset %0d: status after AXI reset (%08x)", offset, status));
        end else begin
            check(takes == takes_before, $sformatf("offset %0d: refused START runs nothing", offset));
            check(status == 32'h0, $sformatf("offset %0d: status after AXI reset (%08x)", offset, status));
        end
        wait_idle();
        check(takes - takes_before <= 1, $sformatf("offset %0d: never a second report", offset));
        axi_read(CONFIG, data);
        check(data == 32'h0, "CONFIG reset");
    endtask

    // A report started before an AXI reset completes, and a START is refused
    // until BUSY falls.
    task automatic test_axi_reset_during_report();
        int takes_before = takes;

        axi_write(CTRL, 32'h1);
        repeat (3) axi_cycle();
        axi_rst_n = 1'b0;
        repeat (4) axi_cycle();
        axi_rst_n = 1'b1;
        check(irq == 1'b0 && !awready && !arready, "irq and readies low in AXI reset");
        axi_cycle();
        expect_status(BUSY, "BUSY live after the AXI reset");
        axi_write(CTRL, 32'h1);
        expect_status(BUSY | START_IGNORED, "START refused while BUSY");
        wait_idle();
        check(takes == takes_before + 1, "one report across the AXI reset");
        expect_status(DONE | START_IGNORED, "DONE after the AXI reset");
        clear_flags();

        // No report after an AXI reset alone, after odd and even STARTs
        takes_before = takes;
        axi_rst_n = 1'b0;
        repeat (4) axi_cycle();
        axi_rst_n = 1'b1;
        repeat (40) axi_cycle();
        check(takes == takes_before, "AXI reset alone starts nothing");
        axi_write(CTRL, 32'h1);
        wait_idle();
        clear_flags();
        axi_rst_n = 1'b0;
        repeat (4) axi_cycle();
        axi_rst_n = 1'b1;
        repeat (40) axi_cycle();
        check(takes == takes_before + 1, "AXI reset after a START starts nothing");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        reset_both();
        test_reset_values();
        test_config_strobes();
        test_handshakes();
        test_same_edge_read_write();
        test_flags();
        test_start();
        test_core_reset_during_report();
        for (int offset = -12; offset <= 6; offset++) begin
            start_with_core_reset(offset);
        end
        for (int offset = -10; offset <= 4; offset++) begin
            start_with_axi_reset(offset);
        end
        test_axi_reset_during_report();
        check(handshakes_in_reset == 0, "no handshake while the AXI domain is in reset");

        $display("control: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(PERIOD * 60000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
