// ============================================================================
// csi_engine.sv
// Type II CSI compression engine, top level
// ============================================================================

module csi_engine #(
    parameter int LANES = 16
) (
    // Clocks and resets
    input  logic         core_clk,
    input  logic         axi_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,

    // West stream from channel estimation
    input  logic         est_valid,
    output logic         est_ready,
    input  logic [127:0] est_data,
    input  logic [2:0]   est_carrier,
    input  logic         est_kind,
    input  logic         est_last,

    // East report stream
    output logic         rpt_valid,
    output logic         rpt_last,
    output logic [63:0]  rpt_data,

    // AXI4-Lite slave
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         irq,

    // Scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);


    // =========================================================================
    // Resets
    // =========================================================================

    logic core_reset_early;
    logic core_reset;
    logic core_reset_async;
    logic axi_reset_early;
    logic axi_reset;

    reset_sync u_core_sync (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .reset_early (core_reset_early),
        .reset       (core_reset),
        .reset_async (core_reset_async)
    );

    reset_sync u_axi_sync (
        .clk         (axi_clk),
        .rst_n       (axi_rst_n),
        .test_mode   (test_mode),
        .reset_early (axi_reset_early),
        .reset       (axi_reset),
        .reset_async ()
    );

    // =========================================================================
    // Register bank
    // =========================================================================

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

    // =========================================================================
    // Clock bridge
    // =========================================================================

    logic        start_take;
    logic [7:0]  start_config;
    logic        core_busy;
    logic        report_end;
    logic        event_done;
    logic        event_no_cov;
    logic        event_no_eig;
    logic        event_stream_error;
    logic [15:0] cov_valid;
    logic [7:0]  cov_latest;
    logic [1:0]  eig_valid;
    logic [2:0]  eig_tag0;
    logic [2:0]  eig_tag1;
    logic        eig_newer;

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

    // =========================================================================
    // Ingest and input banks
    // =========================================================================

    logic             cov_found;
    logic             cov_buffer;
    logic             eig_found;
    logic             eig_slot;

    logic [7:0]       cov_rd_en;
    logic [7:0]       cov_rd_addr;
    logic [7:0]       cov_wr_en;
    logic [7:0]       cov_wr_addr;
    logic [63:0]      cov_wr_data;
    logic [7:0][63:0] cov_rd_data;

    logic [3:0]        eig_rd_en;
    logic [7:0]        eig_rd_addr;
    logic [3:0]        eig_wr_en;
    logic [7:0]        eig_wr_addr;
    logic [127:0]      eig_wr_data;
    logic [3:0][127:0] eig_rd_data;

    stream_ingest u_ingest (
        .clk                (core_clk),
        .reset              (core_reset),
        .reset_async        (core_reset_async),
        .reset_early        (core_reset_early),
        .est_valid          (est_valid),
        .est_ready          (est_ready),
        .est_data           (est_data),
        .est_carrier        (est_carrier),
        .est_kind           (est_kind),
        .est_last           (est_last),
        .start_take         (start_take),
        .start_carrier      (start_config[2:0]),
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

    // Instance c of an array takes bit c of each one-bit-per-bank vector and
    // word c of each packed read data array.
    sram_256x64 u_cov [7:0] (
        .clk     (core_clk),
        .reset   (core_reset),
        .reset_async (core_reset_async),
        .scan_en (scan_en),
        .rd_en   (cov_rd_en),
        .rd_addr (cov_rd_addr),
        .wr_en   (cov_wr_en),
        .wr_addr (cov_wr_addr),
        .wr_data (cov_wr_data),
        .rd_data (cov_rd_data)
    );

    sram_256x128 u_eig [3:0] (
        .clk     (core_clk),
        .reset   (core_reset),
        .reset_async (core_reset_async),
        .scan_en (scan_en),
        .rd_en   (eig_rd_en),
        .rd_addr (eig_rd_addr),
        .wr_en   (eig_wr_en),
        .wr_addr (eig_wr_addr),
        .wr_data (eig_wr_data),
        .rd_data (eig_rd_data)
    );

    // =========================================================================
    // Sequencer and clock gates
    // =========================================================================

    logic       quant_start;
    logic       quant_done;
    logic       frame_start;
    logic       gate_lanes_en;
    logic       gate_collect_en;
    logic       gate_quant_en;
    logic [2:0] cfg_carrier;
    logic [2:0] cfg_beams;
    logic       cfg_rank2;
    logic       cfg_psk8;
    logic       cfg_sbamp;
    logic       report_valid;
    logic       report_no_cov;
    logic       report_no_eig;
    logic [7:0] cov_select;
    logic [1:0] eig_select;
    logic       entry_mode;
    logic       entry_first;
    logic       entry_last;
    logic       entry_weight;
    logic       entry_half;
    logic [3:0] entry_index1;
    logic [3:0] entry_index2;
    logic [1:0] entry_q1;
    logic [1:0] entry_q2;
    logic [1:0] entry_part;

    report_sequencer #(
        .LANES (LANES)
    ) u_seq (
        .clk             (core_clk),
        .reset           (core_reset),
        .reset_async     (core_reset_async),
        .start_take      (start_take),
        .start_config    (start_config),
        .cov_found       (cov_found),
        .cov_buffer      (cov_buffer),
        .eig_found       (eig_found),
        .eig_slot        (eig_slot),
        .quant_done      (quant_done),
        .quant_start     (quant_start),
        .frame_start     (frame_start),
        .core_busy       (core_busy),
        .report_end      (report_end),
        .event_done      (event_done),
        .event_no_cov    (event_no_cov),
        .event_no_eig    (event_no_eig),
        .gate_lanes_en   (gate_lanes_en),
        .gate_collect_en (gate_collect_en),
        .gate_quant_en   (gate_quant_en),
        .cov_rd_en       (cov_rd_en),
        .cov_rd_addr     (cov_rd_addr),
        .eig_rd_en       (eig_rd_en),
        .eig_rd_addr     (eig_rd_addr),
        .cfg_carrier     (cfg_carrier),
        .cfg_beams       (cfg_beams),
        .cfg_rank2       (cfg_rank2),
        .cfg_psk8        (cfg_psk8),
        .cfg_sbamp       (cfg_sbamp),
        .report_valid    (report_valid),
        .report_no_cov   (report_no_cov),
        .report_no_eig   (report_no_eig),
        .cov_select      (cov_select),
        .eig_select      (eig_select),
        .entry_mode      (entry_mode),
        .entry_first     (entry_first),
        .entry_last      (entry_last),
        .entry_weight    (entry_weight),
        .entry_half      (entry_half),
        .entry_index1    (entry_index1),
        .entry_index2    (entry_index2),
        .entry_q1        (entry_q1),
        .entry_q2        (entry_q2),
        .entry_part      (entry_part)
    );

    // Gated registers see every edge while the core is in reset.
    logic lanes_clk;
    logic collect_clk;
    logic quant_clk;

    clock_gate u_lanes_gate (
        .clk         (core_clk),
        .enable      (gate_lanes_en | core_reset),
        .test_enable (scan_en),
        .gated_clk   (lanes_clk)
    );

    clock_gate u_collect_gate (
        .clk         (core_clk),
        .enable      (gate_collect_en | core_reset),
        .test_enable (scan_en),
        .gated_clk   (collect_clk)
    );

    clock_gate u_quant_gate (
        .clk         (core_clk),
        .enable      (gate_quant_en | core_reset),
        .test_enable (scan_en),
        .gated_clk   (quant_clk)
    );

    // =========================================================================
    // Broadcast and lanes
    // =========================================================================

    // Every net of the lane array is declared ascending, because an instance
    // array gives its last instance the lowest bits. Element i then connects
    // to u_lane[i].
    logic [1:0]             sel_q1;
    logic [1:0]             sel_q2;
    logic [15:0]            sel_beams;
    logic [0:LANES-1]       bcast_mode;
    logic [0:LANES-1]       bcast_first;
    logic [0:LANES-1]       bcast_last;
    logic [0:LANES-1]       bcast_weight;
    logic [0:LANES-1]       bcast_half;
    logic [0:LANES-1][3:0]  bcast_index1;
    logic [0:LANES-1][3:0]  bcast_index2;
    logic [0:LANES-1][1:0]  bcast_q1;
    logic [0:LANES-1][1:0]  bcast_q2;
    logic [0:LANES-1][3:0]  bcast_beam;
    logic [0:LANES-1][31:0] bcast_entry;

    broadcast_tree #(
        .LANES (LANES)
    ) u_bcast (
        .clk          (core_clk),
        .reset        (core_reset),
        .cov_rd_data  (cov_rd_data),
        .eig_rd_data  (eig_rd_data),
        .cov_select   (cov_select),
        .eig_select   (eig_select),
        .entry_mode   (entry_mode),
        .entry_first  (entry_first),
        .entry_last   (entry_last),
        .entry_weight (entry_weight),
        .entry_half   (entry_half),
        .entry_index1 (entry_index1),
        .entry_index2 (entry_index2),
        .entry_q1     (entry_q1),
        .entry_q2     (entry_q2),
        .entry_part   (entry_part),
        .sel_q1       (sel_q1),
        .sel_q2       (sel_q2),
        .sel_beams    (sel_beams),
        .bcast_mode   (bcast_mode),
        .bcast_first  (bcast_first),
        .bcast_last   (bcast_last),
        .bcast_weight (bcast_weight),
        .bcast_half   (bcast_half),
        .bcast_index1 (bcast_index1),
        .bcast_index2 (bcast_index2),
        .bcast_q1     (bcast_q1),
        .bcast_q2     (bcast_q2),
        .bcast_beam   (bcast_beam),
        .bcast_entry  (bcast_entry)
    );

    logic [0:LANES-1][3:0] lane_number;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_number
        assign lane_number[lane] = 4'(lane);
    end

    // Results shift from lane i + 1 into lane i and leave from lane 0
    logic [0:LANES]       chain_valid;
    logic [0:LANES]       chain_mode;
    logic [0:LANES][39:0] chain_value;

    assign chain_valid[LANES] = 1'b0;
    assign chain_mode[LANES]  = 1'b0;
    assign chain_value[LANES] = '0;

    beam_lane #(
        .LANES (LANES)
    ) u_lane [0:LANES-1] (
        .clk             (lanes_clk),
        .reset           (core_reset),
        .lane_index      (lane_number),
        .bcast_mode      (bcast_mode),
        .bcast_first     (bcast_first),
        .bcast_last      (bcast_last),
        .bcast_weight    (bcast_weight),
        .bcast_half      (bcast_half),
        .bcast_index1    (bcast_index1),
        .bcast_index2    (bcast_index2),
        .bcast_q1        (bcast_q1),
        .bcast_q2        (bcast_q2),
        .bcast_beam      (bcast_beam),
        .bcast_entry     (bcast_entry),
        .chain_in_valid  (chain_valid[1:LANES]),
        .chain_in_mode   (chain_mode[1:LANES]),
        .chain_in_value  (chain_value[1:LANES]),
        .chain_out_valid (chain_valid[0:LANES-1]),
        .chain_out_mode  (chain_mode[0:LANES-1]),
        .chain_out_value (chain_value[0:LANES-1])
    );

    // =========================================================================
    // Selection, collection and coefficient store
    // =========================================================================

    beam_select u_select (
        .clk         (core_clk),
        .reset       (core_reset),
        .cfg_beams   (cfg_beams),
        .chain_valid (chain_valid[0]),
        .chain_mode  (chain_mode[0]),
        .chain_value (chain_value[0]),
        .sel_q1      (sel_q1),
        .sel_q2      (sel_q2),
        .sel_beams   (sel_beams)
    );

    logic         coef_wr_en;
    logic [5:0]   coef_wr_addr;
    logic [255:0] coef_wr_data;
    logic         coef_rd_en;
    logic [5:0]   coef_rd_addr;
    logic [255:0] coef_rd_data;
    logic [591:0] wb_power;

    coef_collect u_collect (
        .clk          (collect_clk),
        .reset        (core_reset),
        .cfg_beams    (cfg_beams),
        .chain_valid  (chain_valid[0]),
        .chain_mode   (chain_mode[0]),
        .chain_value  (chain_value[0]),
        .coef_wr_en   (coef_wr_en),
        .coef_wr_addr (coef_wr_addr),
        .coef_wr_data (coef_wr_data),
        .wb_power     (wb_power)
    );

    sram_64x256 u_coef (
        .clk     (core_clk),
        .reset   (core_reset),
        .reset_async (core_reset_async),
        .scan_en (scan_en),
        .rd_en   (coef_rd_en),
        .rd_addr (coef_rd_addr),
        .wr_en   (coef_wr_en),
        .wr_addr (coef_wr_addr),
        .wr_data (coef_wr_data),
        .rd_data (coef_rd_data)
    );

    // =========================================================================
    // Quantizer and packer
    // =========================================================================

    logic        wide_valid;
    logic [5:0]  i13;
    logic [47:0] k1;
    logic        sub_valid;
    logic [5:0]  sub_word;
    logic [23:0] sub_field;

    coef_quantizer u_quant (
        .clk          (quant_clk),
        .reset        (core_reset),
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
        .clk           (core_clk),
        .reset         (core_reset),
        .reset_async   (core_reset_async),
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

    // =========================================================================
    // Scan
    // =========================================================================

    // The chains are stitched after placement, which connects scan_in and
    // drives scan_out.
    assign scan_out = '0;

endmodule
