// ============================================================================
// broadcast_tree.sv
// Bank read multiplexer and lane broadcast registers
// ============================================================================

module broadcast_tree #(
    parameter int LANES = 16
) (
    input  logic                     clk,
    input  logic                     reset,

    // Bank read data
    input  logic [7:0][63:0]         cov_rd_data,
    input  logic [3:0][127:0]        eig_rd_data,

    // Locked banks, all zero for a missing kind
    input  logic [7:0]               cov_select,
    input  logic [1:0]               eig_select,

    // Entry control, in the cycle of the read request
    input  logic                     entry_mode,
    input  logic                     entry_first,
    input  logic                     entry_last,
    input  logic                     entry_weight,
    input  logic                     entry_half,
    input  logic [3:0]               entry_index1,
    input  logic [3:0]               entry_index2,
    input  logic [1:0]               entry_q1,
    input  logic [1:0]               entry_q2,
    input  logic [1:0]               entry_part,

    // Chosen beams
    input  logic [1:0]               sel_q1,
    input  logic [1:0]               sel_q2,
    input  logic [15:0]              sel_beams,

    // Lanes, in the ascending order of the lane array
    output logic [0:LANES-1]         bcast_mode,
    output logic [0:LANES-1]         bcast_first,
    output logic [0:LANES-1]         bcast_last,
    output logic [0:LANES-1]         bcast_weight,
    output logic [0:LANES-1]         bcast_half,
    output logic [0:LANES-1][3:0]    bcast_index1,
    output logic [0:LANES-1][3:0]    bcast_index2,
    output logic [0:LANES-1][1:0]    bcast_q1,
    output logic [0:LANES-1][1:0]    bcast_q2,
    output logic [0:LANES-1][3:0]    bcast_beam,
    output logic [0:LANES-1][31:0]   bcast_entry
);

    localparam int BRANCHES = LANES / 4;

    // ------------------------------------------------------------------------
    // Control delay
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [1:0] part;
        logic [1:0] q2;
        logic [1:0] q1;
        logic [3:0] index2;
        logic [3:0] index1;
        logic       half;
        logic       weight;
        logic       last;
        logic       first;
        logic       mode;
    } control_t;

    // Three stages match the bank read latency, so that the entry select
    // reaches the read multiplexer with the word it belongs to.
    control_t control_in;
    control_t control_delay [3];

    assign control_in = '{part:   entry_part,
                          q2:     entry_q2,
                          q1:     entry_q1,
                          index2: entry_index2,
                          index1: entry_index1,
                          half:   entry_half,
                          weight: entry_weight,
                          last:   entry_last,
                          first:  entry_first,
                          mode:   entry_mode};

    always_ff @(posedge clk) begin
        if (reset) begin
            control_delay[0] <= '0;
            control_delay[1] <= '0;
            control_delay[2] <= '0;
        end else begin
            control_delay[0] <= control_in;
            control_delay[1] <= control_delay[0];
            control_delay[2] <= control_delay[1];
        end
    end

    control_t   read_control;
    logic [1:0] read_part;
    logic       read_mode;

    assign read_control = control_delay[2];
    assign read_part    = read_control.part;
    assign read_mode    = read_control.mode;

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    logic [63:0]  cov_word;
    logic [127:0] eig_word0;
    logic [127:0] eig_word1;

    always_comb begin
        cov_word = '0;
        for (int bank = 0; bank < 8; bank++) begin
            cov_word = cov_word | (cov_rd_data[bank] & {64{cov_select[bank]}});
        end
        eig_word0 = (eig_rd_data[0] & {128{eig_select[0]}}) | (eig_rd_data[2] & {128{eig_select[1]}});
        eig_word1 = (eig_rd_data[1] & {128{eig_select[0]}}) | (eig_rd_data[3] & {128{eig_select[1]}});
    end

    logic [31:0] read_first;
    logic [31:0] read_second;

    always_ff @(posedge clk) begin
        if (read_mode) begin
            read_first <= eig_word0[32 * read_part +: 32];
        end else begin
            read_first <= cov_word[32 * read_part[0] +: 32];
        end
        read_second <= eig_word1[32 * read_part +: 32];
    end

    // ------------------------------------------------------------------------
    // Root
    // ------------------------------------------------------------------------

    logic [1:0]  root_sel_q1;
    logic [1:0]  root_sel_q2;
    logic [15:0] root_beams;

    always_ff @(posedge clk) begin
        if (reset) begin
            root_sel_q1 <= '0;
            root_sel_q2 <= '0;
            root_beams  <= '0;
        end else begin
            root_sel_q1 <= sel_q1;
            root_sel_q2 <= sel_q2;
            root_beams  <= sel_beams;
        end
    end

    logic       root_mode;
    logic       root_first;
    logic       root_last;
    logic       root_weight;
    logic       root_half;
    logic [3:0] root_index1;
    logic [3:0] root_index2;
    logic [1:0] root_q1;
    logic [1:0] root_q2;

    always_ff @(posedge clk) begin
        if (reset) begin
            root_mode   <= 1'b0;
            root_first  <= 1'b0;
            root_last   <= 1'b0;
            root_weight <= 1'b0;
            root_half   <= 1'b0;
            root_index1 <= '0;
            root_index2 <= '0;
            root_q1     <= '0;
            root_q2     <= '0;
        end else begin
            root_mode   <= read_control.mode;
            root_first  <= read_control.first;
            root_last   <= read_control.last;
            root_weight <= read_control.weight;
            root_half   <= read_control.half;
            root_index1 <= read_control.index1;
            root_index2 <= read_control.index2;
            if (read_control.mode) begin
                root_q1 <= root_sel_q1;
                root_q2 <= root_sel_q2;
            end else begin
                root_q1 <= read_control.q1;
                root_q2 <= read_control.q2;
            end
        end
    end

    // The entries follow their indices by one cycle. At 16 lanes, lanes 0 to
    // 7 take layer 0 and lanes 8 to 15 layer 1. At 8 lanes every lane takes
    // the layer of the half.
    logic        second_for_low;
    logic        second_for_high;
    logic [31:0] root_entry_low;
    logic [31:0] root_entry_high;

    always_comb begin
        if (LANES == 8) begin
            second_for_low  = root_mode && root_half;
            second_for_high = root_mode && root_half;
        end else begin
            second_for_low  = 1'b0;
            second_for_high = root_mode;
        end
    end

    always_ff @(posedge clk) begin
        root_entry_low  <= second_for_low  ? read_second : read_first;
        root_entry_high <= second_for_high ? read_second : read_first;
    end

    // ------------------------------------------------------------------------
    // Branches, four lanes each
    // ------------------------------------------------------------------------

    // Lane l computes beam b = (l mod 8) div 2 in projection, so a branch
    // carries only the two beams of its lanes.

    for (genvar branch = 0; branch < BRANCHES; branch++) begin : gen_branch
        logic        mode;
        logic        first;
        logic        last;
        logic        weight;
        logic        half;
        logic [3:0]  index1;
        logic [3:0]  index2;
        logic [1:0]  q1;
        logic [1:0]  q2;
        logic [7:0]  beams;
        logic [31:0] entry;

        always_ff @(posedge clk) begin
            if (reset) begin
                mode   <= 1'b0;
                first  <= 1'b0;
                last   <= 1'b0;
                weight <= 1'b0;
                half   <= 1'b0;
                index1 <= '0;
                index2 <= '0;
                q1     <= '0;
                q2     <= '0;
                beams  <= '0;
            end else begin
                mode   <= root_mode;
                first  <= root_first;
                last   <= root_last;
                weight <= root_weight;
                half   <= root_half;
                index1 <= root_index1;
                index2 <= root_index2;
                q1     <= root_q1;
                q2     <= root_q2;
                beams  <= root_beams[8 * (branch % 2) +: 8];
            end
        end

        always_ff @(posedge clk) begin
            if (branch < BRANCHES / 2) begin
                entry <= root_entry_low;
            end else begin
                entry <= root_entry_high;
            end
        end

        for (genvar lane = 4 * branch; lane < 4 * branch + 4; lane++) begin : gen_lane
            assign bcast_mode[lane]   = mode;
            assign bcast_first[lane]  = first;
            assign bcast_last[lane]   = last;
            assign bcast_weight[lane] = weight;
            assign bcast_half[lane]   = half;
            assign bcast_index1[lane] = index1;
            assign bcast_index2[lane] = index2;
            assign bcast_q1[lane]     = q1;
            assign bcast_q2[lane]     = q2;
            assign bcast_beam[lane]   = beams[4 * ((lane % 4) / 2) +: 4];
            assign bcast_entry[lane]  = entry;
        end
    end

endmodule
