// ============================================================================
// stream_ingest.sv
// West stream receiver, buffer table and bank writes
// ============================================================================

module stream_ingest (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_async,
    input  logic         reset_early,

    // West stream
    input  logic         est_valid,
    output logic         est_ready,
    input  logic [127:0] est_data,
    input  logic [2:0]   est_carrier,
    input  logic         est_kind,
    input  logic         est_last,

    // Report control
    input  logic         start_take,
    input  logic [2:0]   start_carrier,
    input  logic         report_end,

    // Bank writes
    input  logic [7:0]   cov_rd_en,
    output logic [7:0]   cov_wr_en,
    output logic [7:0]   cov_wr_addr,
    output logic [63:0]  cov_wr_data,
    output logic [3:0]   eig_wr_en,
    output logic [7:0]   eig_wr_addr,
    output logic [127:0] eig_wr_data,

    // Lock result
    output logic         cov_found,
    output logic         cov_buffer,
    output logic         eig_found,
    output logic         eig_slot,

    // Buffer table and events
    output logic         event_stream_error,
    output logic [15:0]  cov_valid,
    output logic [7:0]   cov_latest,
    output logic [1:0]   eig_valid,
    output logic [2:0]   eig_tag0,
    output logic [2:0]   eig_tag1,
    output logic         eig_newer
);

    localparam int          BEAT_BITS      = 9;
    localparam int unsigned COV_LAST_BEAT  = 33;
    localparam int unsigned EIG_LAST_BEAT  = 303;

    // =========================================================================
    // Input registers
    // =========================================================================

    logic         ready;
    logic         beat_take;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic [2:0]   beat_carrier;
    logic         beat_kind;
    logic         beat_last;

    // The ready register is masked by the early reset, so no beat is taken
    // in the edge before the logic enters reset.
    assign est_ready = ready & ~reset_early;
    assign beat_take = est_valid & est_ready;

    // The beat registers load in every cycle, because an enable from
    // est_valid would fan out to 133 flops within the port budget. Only
    // beat_valid qualifies them.
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_carrier <= '0;
            beat_kind <= 1'b0;
            beat_last <= 1'b0;
        end else begin
            beat_valid <= beat_take;
            beat_carrier <= est_carrier;
            beat_kind <= est_kind;
            beat_last <= est_last;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= est_data;
    end

    // =========================================================================
    // Buffer table and locks
    // =========================================================================

    logic [1:0]   cov_flags [8];
    logic [7:0]   latest;
    logic [1:0]   slot_valid;
    logic [2:0]   slot_tag [2];
    logic         newer;
    logic         cov_locked;
    logic [2:0]   cov_lock_carrier;
    logic         cov_lock_buffer;
    logic         eig_locked;
    logic         eig_lock_slot;

    logic         start_cov_buffer;
    logic         start_cov_found;
    logic [1:0]   start_slot_match;
    logic         start_eig_found;
    logic         start_eig_slot;
    logic         eig_locked_now;
    logic         eig_lock_slot_now;

    // Lock candidates at START
    assign start_cov_buffer = latest[start_carrier];
    assign start_cov_found = cov_flags[start_carrier][start_cov_buffer];
    assign start_slot_match[0] = slot_valid[0] && (slot_tag[0] == start_carrier);
    assign start_slot_match[1] = slot_valid[1] && (slot_tag[1] == start_carrier);
    assign start_eig_found = |start_slot_match;
    assign start_eig_slot = (&start_slot_match) ? newer : start_slot_match[1];

    // START acts before a first beat at the same edge, so the beat chooses
    // its buffer with the new lock in force.
    assign eig_locked_now = start_take ? start_eig_found : eig_locked;
    assign eig_lock_slot_now = start_take ? start_eig_slot : eig_lock_slot;

    always_ff @(posedge clk) begin
        if (reset) begin
            cov_locked <= 1'b0;
            cov_lock_carrier <= '0;
            cov_lock_buffer <= 1'b0;
            eig_locked <= 1'b0;
            eig_lock_slot <= 1'b0;
        end else if (start_take) begin
            cov_locked <= start_cov_found;
            cov_lock_carrier <= start_carrier;
            cov_lock_buffer <= start_cov_buffer;
            eig_locked <= start_eig_found;
            eig_lock_slot <= start_eig_slot;
        end else if (report_end) begin
            cov_locked <= 1'b0;
            eig_locked <= 1'b0;
        end
    end

    assign cov_found = cov_locked;
    assign cov_buffer = cov_lock_buffer;
    assign eig_found = eig_locked;
    assign eig_slot = eig_lock_slot;

    // =========================================================================
    // Set tracking
    // =========================================================================

    logic                 in_set;
    logic                 discarding;
    logic                 at_last_beat;
    logic                 set_kind;
    logic [2:0]           set_carrier;
    logic                 set_buffer;
    logic [BEAT_BITS-1:0] set_count;

    logic                 first_beat;
    logic                 beat_matches;
    logic                 kind_after;
    logic [2:0]           carrier_after;
    logic                 next_at_last;
    logic                 beat_write;
    logic                 beat_drop;
    logic                 set_complete;
    logic                 chosen_buffer;
    logic                 beat_buffer;
    logic [BEAT_BITS-1:0] beat_index;

    assign first_beat = beat_valid & ~in_set & ~discarding;

    // Buffer choice at the first beat
    // No lock is held at an edge with start_take, because a report's locks
    // end with its last word and the next START waits for BUSY to fall. A
    // covariance lock made at this edge is on buffer latest[c], so the beat
    // chooses 1 - latest[c] with or without it, and only the eigenvector
    // choice needs the new lock.
    always_comb begin
        if (beat_kind) begin
            chosen_buffer = eig_locked_now ? ~eig_lock_slot_now : ~newer;
        end else if (cov_locked && (cov_lock_carrier == beat_carrier)) begin
            chosen_buffer = ~cov_lock_buffer;
        end else begin
            chosen_buffer = ~latest[beat_carrier];
        end
    end

    // Beat outcome
    // A set of one beat is always short, and a beat that follows a dropped
    // set without est_last is discarded up to the next est_last.
    assign beat_write = (first_beat & ~beat_last)
                      | (beat_valid & in_set & beat_matches & (at_last_beat == beat_last));
    assign set_complete = beat_valid & in_set & beat_matches & at_last_beat & beat_last;
    assign beat_drop = (first_beat & beat_last)
                     | (beat_valid & in_set & ~(beat_matches & (at_last_beat == beat_last)));

    // The last-beat flag is registered with the count that it belongs to,
    // which keeps the count comparison out of the write decision.
    assign next_at_last = set_kind ? (set_count == BEAT_BITS'(EIG_LAST_BEAT - 1))
                                   : (set_count == BEAT_BITS'(COV_LAST_BEAT - 1));

    assign beat_buffer = in_set ? set_buffer : chosen_buffer;
    assign beat_index = in_set ? set_count : '0;

    // A beat is compared with its set as it enters, against the set state
    // that the beat before it leaves, so that the comparison is a register
    // by the time the beat is checked.
    assign kind_after = first_beat ? beat_kind : set_kind;
    assign carrier_after = first_beat ? beat_carrier : set_carrier;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_matches <= 1'b0;
        end else begin
            beat_matches <= (est_kind == kind_after) && (est_carrier == carrier_after);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            in_set <= 1'b0;
            discarding <= 1'b0;
            set_kind <= 1'b0;
            set_carrier <= '0;
            set_buffer <= 1'b0;
            set_count <= '0;
            at_last_beat <= 1'b0;
            event_stream_error <= 1'b0;
        end else begin
            event_stream_error <= beat_drop;
            if (beat_valid) begin
                if (discarding) begin
                    discarding <= ~beat_last;
                end else if (first_beat) begin
                    in_set <= ~beat_last;
                    set_kind <= beat_kind;
                    set_carrier <= beat_carrier;
                    set_buffer <= chosen_buffer;
                    set_count <= BEAT_BITS'(1);
                    at_last_beat <= 1'b0;
                end else if (beat_write && !beat_last) begin
                    set_count <= set_count + 1'b1;
                    at_last_beat <= next_at_last;
                end else begin
                    in_set <= 1'b0;
                    discarding <= beat_drop & ~beat_last;
                end
            end
        end
    end

    // Table updates
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int c = 0; c < 8; c++) begin
                cov_flags[c] <= '0;
            end
            latest <= '0;
            slot_valid <= '0;
            slot_tag[0] <= '0;
            slot_tag[1] <= '0;
            newer <= 1'b0;
        end else if (first_beat) begin
            if (beat_kind) begin
                slot_valid[chosen_buffer] <= 1'b0;
                slot_tag[chosen_buffer] <= beat_carrier;
            end else begin
                cov_flags[beat_carrier][chosen_buffer] <= 1'b0;
            end
        end else if (set_complete) begin
            if (set_kind) begin
                slot_valid[set_buffer] <= 1'b1;
                newer <= set_buffer;
            end else begin
                cov_flags[set_carrier][set_buffer] <= 1'b1;
                latest[set_carrier] <= set_buffer;
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            cov_valid[2*c +: 2] = cov_flags[c];
        end
    end

    assign cov_latest = latest;
    assign eig_valid = slot_valid;
    assign eig_tag0 = slot_tag[0];
    assign eig_tag1 = slot_tag[1];
    assign eig_newer = newer;

    // =========================================================================
    // Eigenvector writes
    // =========================================================================

    // Beat 16 s + 8 r + k goes to bank 2 o + r at word 8 s + k.
    always_ff @(posedge clk) begin
        if (reset) begin
            eig_wr_en <= '0;
        end else begin
            eig_wr_en <= '0;
            if (beat_write && beat_kind) begin
                eig_wr_en[{beat_buffer, beat_index[3]}] <= 1'b1;
            end
        end
    end

    // Address and data load in every cycle and only the enable is
    // qualified, which keeps the set checks off a 136-flop enable.
    always_ff @(posedge clk) begin
        eig_wr_addr <= {beat_index[8:4], beat_index[2:0]};
        eig_wr_data <= beat_data;
    end

    // =========================================================================
    // Covariance write queue
    // =========================================================================

    // Two slots of one beat each, used in turn. A word leaves in any cycle
    // in which its bank is not read, so the queue drains at the bank's free
    // rate. The head slot's valid flag and bank are kept in registers of
    // their own, so that the pop does not wait for the slot multiplexer.
    logic         queue_valid [2];
    logic [2:0]   queue_bank [2];
    logic [6:0]   queue_base [2];
    logic [127:0] queue_data [2];
    logic         head;
    logic         half;
    logic         head_valid;
    logic [2:0]   head_bank;
    logic         word_slot;
    logic         word_half;

    logic         queue_push;
    logic         queue_pop;
    logic [1:0]   slot_load;
    logic         push_slot;
    logic         push_slot_next;
    logic         head_done;
    logic         queue_valid_next [2];
    logic         head_next;
    logic         half_next;
    logic [2:0]   words_next;

    assign queue_push = beat_write & ~beat_kind;
    assign queue_pop = head_valid & ~cov_rd_en[head_bank];
    assign head_done = queue_pop & half;
    assign push_slot = head ^ queue_valid[head];


    always_comb begin
        queue_valid_next[0] = queue_valid[0];
        queue_valid_next[1] = queue_valid[1];
        if (head_done) begin
            queue_valid_next[head] = 1'b0;
        end
        if (queue_push) begin
            queue_valid_next[push_slot] = 1'b1;
        end
    end

    assign head_next = head ^ head_done;
    assign half_next = half ^ queue_pop;
    assign push_slot_next = head_next ^ queue_valid_next[head_next];

    // A covariance beat is copied into the free slot before the set checks
    // decide whether it is written, and only the valid flags follow the
    // decision. The slot's load enable is a register set as the beat enters,
    // because it fans out to 135 flops.
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_load <= '0;
        end else begin
            slot_load[0] <= beat_take & ~est_kind & ~push_slot_next & ~queue_valid_next[0];
            slot_load[1] <= beat_take & ~est_kind & push_slot_next & ~queue_valid_next[1];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_valid[0] <= 1'b0;
            queue_valid[1] <= 1'b0;
            queue_bank[0] <= '0;
            queue_bank[1] <= '0;
            head <= 1'b0;
            half <= 1'b0;
            head_valid <= 1'b0;
            head_bank <= '0;
            word_slot <= 1'b0;
            word_half <= 1'b0;
        end else begin
            word_slot <= head_next;
            word_half <= half_next;
            queue_valid[0] <= queue_valid_next[0];
            queue_valid[1] <= queue_valid_next[1];
            head <= head_next;
            half <= half_next;
            head_valid <= queue_valid_next[head_next];
            head_bank <= queue_valid[head_next] ? queue_bank[head_next] : beat_carrier;
            for (int i = 0; i < 2; i++) begin
                if (slot_load[i]) begin
                    queue_bank[i] <= beat_carrier;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (slot_load[i]) begin
                queue_base[i] <= {beat_buffer, beat_index[5:0]};
                queue_data[i] <= beat_data;
            end
        end
    end

    // Covariance beat t carries entries 4t to 4t + 3, which are words 2t and
    // 2t + 1 of the buffer.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            cov_wr_en[c] = head_valid && (head_bank == 3'(c)) && !cov_rd_en[c];
        end
    end

    // Copies of head and half select the output word, so that the control
    // logic sees a light load on the originals.
    assign cov_wr_addr = {queue_base[word_slot], word_half};
    assign cov_wr_data = word_half ? queue_data[word_slot][127:64] : queue_data[word_slot][63:0];

    // =========================================================================
    // Ready
    // =========================================================================

    // The queue must hold every covariance word taken so far plus one more
    // beat before ready is raised. An eigenvector beat that is not a set's
    // last keeps ready high, because the beat after it can only be written if
    // it is an eigenvector beat too.
    assign words_next = (queue_valid_next[0] ? 3'd2 : 3'd0)
                      + (queue_valid_next[1] ? 3'd2 : 3'd0)
                      - {2'd0, half_next};

    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else if (beat_take && !est_kind) begin
            ready <= (words_next == 3'd0);
        end else begin
            ready <= (words_next <= 3'd2) | (beat_take & ~est_last);
        end
    end

    queue_capacity: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_async !== 1'b0)
        queue_push |-> !queue_valid[push_slot] && slot_load[push_slot]);

    start_without_lock: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_async !== 1'b0)
        start_take |-> !cov_locked && !eig_locked);

    no_write_on_read: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_async !== 1'b0)
        (cov_wr_en & cov_rd_en) == 8'd0);

endmodule
