diff --git a/rtl/csr_bank.sv b/rtl/csr_bank.sv
index de33e3f..beca562 100644
--- a/rtl/csr_bank.sv
+++ b/rtl/csr_bank.sv
@@ -120,10 +120,8 @@ module csr_bank #(
     assign irq_enable_next = (write_irq_enable && write_strb[1]) ? write_data[13:8] : irq_enable;
 
     // Start, pending and flags
-    // irq follows the registered flags and enables one edge later, which
-    // keeps the decode of a write out of its path. A read of STATUS is
-    // taken one edge after the flag changes at the earliest, so the two
-    // views agree on the bus.
+    // irq is formed from the values that the flags and enables load at the
+    // same edge, so that it changes with STATUS and IRQ_ENABLE.
     always_ff @(posedge clk) begin
         if (reset) begin
             start_pulse <= 1'b0;
@@ -136,7 +134,7 @@ module csr_bank #(
             pending <= start_accept | (pending & ~event_done & ~core_reset);
             flags <= flags_next;
             irq_enable <= irq_enable_next;
-            irq <= |(flags & irq_enable) & ~reset_early;
+            irq <= |(flags_next & irq_enable_next) & ~reset_early;
         end
     end
 
diff --git a/rtl/stream_ingest.sv b/rtl/stream_ingest.sv
index 1607612..0c3d6ab 100644
--- a/rtl/stream_ingest.sv
+++ b/rtl/stream_ingest.sv
@@ -283,6 +283,9 @@ module stream_ingest (
     end
 
     // Table updates
+    // A set that starts points the table at the other buffer. Under a lock
+    // the chosen buffer can be the one that the pointer names, and it is no
+    // longer complete once its first beat is taken.
     always_ff @(posedge control_clk) begin
         if (reset) begin
             for (int c = 0; c < 8; c++) begin
@@ -297,8 +300,10 @@ module stream_ingest (
             if (beat_kind) begin
                 slot_valid[chosen_buffer] <= 1'b0;
                 slot_tag[chosen_buffer] <= beat_carrier;
+                newer <= ~chosen_buffer;
             end else begin
                 cov_flags[beat_carrier][chosen_buffer] <= 1'b0;
+                latest[beat_carrier] <= ~chosen_buffer;
             end
         end else if (set_complete) begin
             if (set_kind) begin
diff --git a/tests/unit/control/control_tb.sv b/tests/unit/control/control_tb.sv
index 326ac51..dc4835c 100644
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -302,6 +302,12 @@ module control_tb;
     logic [3:0] read_frame_count = '0;
     int         hidden_reads = 0;
 
+    // irq, flags and enables at the edge that accepts a read
+    logic       read_irq = 1'b0;
+    logic [5:0] read_flags = '0;
+    logic [5:0] read_enables = '0;
+    int         irq_mismatches = 0;
+
     task automatic check(input logic condition, input string what);
         if (condition) begin
             passed++;
@@ -323,6 +329,11 @@ module control_tb;
             read_core_reset = core_reset;
             read_frame_count = frame_count;
         end
+        if (arvalid && arready) begin
+            read_irq = irq;
+            read_flags = u_csr.flags;
+            read_enables = u_csr.irq_enable;
+        end
         if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)) begin
             if (axi_reset_early || axi_reset) begin
                 handshakes_in_reset++;
@@ -346,6 +357,20 @@ module control_tb;
 
     irq_in_reset: assert property (@(posedge axi_clk) axi_reset |-> !irq);
 
+    // irq against the flags and enables that STATUS and IRQ_ENABLE read,
+    // after every axi_clk edge outside reset
+    always @(posedge axi_clk) begin
+        #(PERIOD / 8);
+        if (axi_reset_early === 1'b0 && axi_reset === 1'b0
+            && irq !== |(u_csr.flags & u_csr.irq_enable)) begin
+            irq_mismatches++;
+            if (irq_mismatches <= 5) begin
+                check(1'b0, $sformatf("irq %b with flags %06b and enables %06b", irq, u_csr.flags,
+                                      u_csr.irq_enable));
+            end
+        end
+    end
+
     // Edge times match to within a quarter period, as the period is rounded
     // to the time precision.
     function automatic bit near(input realtime first, input realtime second);
@@ -470,6 +495,16 @@ module control_tb;
                             read_core_reset));
             if (read_core_reset && read_frame_count != 4'd0) hidden_reads++;
         end
+
+        // irq at the accepting edge against the value read
+        if (address == STATUS) begin
+            check(read_irq == |(data[13:8] & read_enables),
+                  $sformatf("irq %b with STATUS %08x and enables %06b", read_irq, data, read_enables));
+        end
+        if (address == IRQ_ENABLE) begin
+            check(read_irq == |(read_flags & data[13:8]),
+                  $sformatf("irq %b with IRQ_ENABLE %08x and flags %06b", read_irq, data, read_flags));
+        end
     endtask
 
     task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
@@ -1051,6 +1086,130 @@ module control_tb;
         clear_flags();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Interrupt timing
+    // ------------------------------------------------------------------------
+
+    // A write taken at edge W alone, irq checked in the cycle after W, and
+    // a read of the same register taken at W + 1
+    task automatic write_then_read(input logic [11:0] address, input logic [31:0] data,
+                                   input logic expected_irq, input string what);
+        logic [31:0] value;
+
+        awvalid = 1'b1;
+        awaddr = address;
+        wvalid = 1'b1;
+        wdata = data;
+        wstrb = 4'hf;
+        axi_cycle();
+        awvalid = 1'b0;
+        wvalid = 1'b0;
+        check(bvalid && irq == expected_irq, $sformatf("%s: irq %b from the edge of the write", what, irq));
+        axi_read(address, value);
+        if (address == IRQ_ENABLE) begin
+            check(value == data, $sformatf("%s: IRQ_ENABLE reads %08x", what, value));
+        end
+        bready = 1'b1;
+        axi_cycle();
+        bready = 1'b0;
+    endtask
+
+    // Waits for the edge that sets the flag, checks irq in the cycle after
+    // it and reads STATUS at the next edge.
+    task automatic expect_irq_with_flag(input logic [31:0] flag, input string what);
+        logic [31:0] value;
+        int          guard = 0;
+
+        while ((u_csr.flags & flag[13:8]) == 6'd0 && guard < 200) begin
+            axi_cycle();
+            guard++;
+        end
+        check(guard < 200 && irq == 1'b1, $sformatf("%s: irq %b from the edge that sets it", what, irq));
+        axi_read(STATUS, value);
+        check((value & flag) != 0, $sformatf("%s: set in the next STATUS read", what));
+    endtask
+
+    task automatic test_irq_timing();
+        logic [31:0] event_flag [3];
+        string       event_name [3];
+
+        wait_idle();
+        clear_flags();
+        axi_write(IRQ_ENABLE, 32'h0);
+
+        // DONE
+        write_then_read(IRQ_ENABLE, DONE, 1'b0, "DONE enabled");
+        fork
+            axi_write(CTRL, 32'h1);
+            expect_irq_with_flag(DONE, "DONE");
+        join
+        write_then_read(STATUS, DONE, 1'b0, "W1C of DONE");
+
+        // START_IGNORED, with DONE set and not enabled
+        write_then_read(IRQ_ENABLE, START_IGNORED, 1'b0, "START_IGNORED enabled");
+        axi_write(CTRL, 32'h1);
+        fork
+            axi_write(CTRL, 32'h1);
+            expect_irq_with_flag(START_IGNORED, "START_IGNORED");
+        join
+        wait_idle();
+        write_then_read(STATUS, START_IGNORED, 1'b0, "W1C of START_IGNORED");
+        clear_flags();
+
+        // ABORTED
+        write_then_read(IRQ_ENABLE, ABORTED, 1'b0, "ABORTED enabled");
+        axi_write(CTRL, 32'h1);
+        repeat (6) axi_cycle();
+        fork
+            begin
+                core_rst_n = 1'b0;
+                repeat (2) axi_cycle();
+                core_rst_n = 1'b1;
+            end
+            expect_irq_with_flag(ABORTED, "ABORTED");
+        join
+        wait_idle();
+        write_then_read(STATUS, ABORTED, 1'b0, "W1C of ABORTED");
+
+        // Core events
+        event_flag[0] = NO_COVARIANCE;
+        event_flag[1] = NO_EIGENVECTORS;
+        event_flag[2] = STREAM_ERROR;
+        event_name[0] = "NO_COVARIANCE";
+        event_name[1] = "NO_EIGENVECTORS";
+        event_name[2] = "STREAM_ERROR";
+        for (int k = 0; k < 3; k++) begin
+            write_then_read(IRQ_ENABLE, event_flag[k], 1'b0, {event_name[k], " enabled"});
+            fork
+                pulse_event(k);
+                expect_irq_with_flag(event_flag[k], event_name[k]);
+            join
+            write_then_read(STATUS, event_flag[k], 1'b0, {"W1C of ", event_name[k]});
+        end
+
+        // Enabling a set flag, and disabling it
+        write_then_read(IRQ_ENABLE, 32'h0, 1'b0, "enables cleared");
+        pulse_event(1);
+        repeat (2) axi_cycle();
+        expect_status(NO_EIGENVECTORS, "NO_EIGENVECTORS set and not enabled");
+        write_then_read(IRQ_ENABLE, NO_EIGENVECTORS, 1'b1, "enabling a set flag");
+        write_then_read(IRQ_ENABLE, STREAM_ERROR, 1'b0, "disabling it");
+
+        // Two enabled flags cleared one at a time
+        write_then_read(IRQ_ENABLE, FLAGS, 1'b1, "enabling every flag");
+        pulse_event(2);
+        repeat (2) axi_cycle();
+        write_then_read(STATUS, NO_EIGENVECTORS, 1'b1, "W1C of one of two enabled flags");
+        write_then_read(STATUS, STREAM_ERROR, 1'b0, "W1C of the last enabled flag");
+
+        // Every flag enabled, DONE from a report, then W1C of every flag
+        axi_write(CTRL, 32'h1);
+        wait_idle();
+        check(irq == 1'b1, "irq for DONE with every flag enabled");
+        write_then_read(STATUS, FLAGS, 1'b0, "W1C of every flag");
+        axi_write(IRQ_ENABLE, 32'h0);
+    endtask
+
     // ------------------------------------------------------------------------
     // Sequence
     // ------------------------------------------------------------------------
@@ -1072,7 +1231,10 @@ module control_tb;
         end
         test_axi_reset_during_report();
         test_next_seq();
+        test_irq_timing();
         check(handshakes_in_reset == 0, "no handshake while the AXI domain is in reset");
+        check(irq_mismatches == 0, $sformatf("irq against the enabled flags in every cycle (%0d mismatches)",
+                                             irq_mismatches));
 
         $display("control: %0d passed, %0d failed", passed, failed);
         if (failed == 0) begin
diff --git a/tests/unit/control/ingest_tb.sv b/tests/unit/control/ingest_tb.sv
index 74567c6..ee6c8c0 100644
--- a/tests/unit/control/ingest_tb.sv
+++ b/tests/unit/control/ingest_tb.sv
@@ -210,10 +210,12 @@ module ingest_tb;
 
     // A covariance set from the stimulus, cut at length beats, with est_last
     // on beat last_at, and beat odd_at sent with odd_carrier and odd_kind.
+    // Beats before first are not sent, so that a set can be resumed.
     task automatic send_cov(input int set, input logic [2:0] carrier, input int length = 34,
                             input int last_at = 33, input int odd_at = -1,
-                            input logic [2:0] odd_carrier = 3'd0, input logic odd_kind = 1'b0);
-        for (int t = 0; t < length; t++) begin
+                            input logic [2:0] odd_carrier = 3'd0, input logic odd_kind = 1'b0,
+                            input int first = 0);
+        for (int t = first; t < length; t++) begin
             if (t == odd_at) begin
                 send_beat(cov_beats[(set * 34 + t) % (COV_SETS * 34)], odd_carrier, odd_kind, t == last_at);
             end else begin
@@ -225,8 +227,9 @@ module ingest_tb;
 
     task automatic send_eig(input int set, input logic [2:0] carrier, input int length = 304,
                             input int last_at = 303, input int odd_at = -1,
-                            input logic [2:0] odd_carrier = 3'd0, input logic odd_kind = 1'b1);
-        for (int t = 0; t < length; t++) begin
+                            input logic [2:0] odd_carrier = 3'd0, input logic odd_kind = 1'b1,
+                            input int first = 0);
+        for (int t = first; t < length; t++) begin
             if (t == odd_at) begin
                 send_beat(eig_beats[(set * 304 + t) % (EIG_SETS * 304)], odd_carrier, odd_kind, t == last_at);
             end else begin
@@ -605,6 +608,271 @@ module ingest_tb;
         expect_gates_closed("after the reset");
     endtask
 
+    // ------------------------------------------------------------------------
+    // Pointers while the other buffer is rewritten
+    // ------------------------------------------------------------------------
+
+    // Expected table, and the stimulus set that each buffer and slot holds
+    logic [15:0] table_valid;
+    logic [7:0]  table_latest;
+    int          buffer_set [16];
+    logic [1:0]  slots_valid;
+    logic [2:0]  slots_tag [2];
+    logic        slots_newer;
+    int          slot_set [2];
+
+    task automatic reset_core();
+        core_rst_n = 1'b0;
+        repeat (4) cycle();
+        core_rst_n = 1'b1;
+        settle();
+    endtask
+
+    task automatic expect_slot_table(input string what);
+        expect_slots(slots_valid, slots_tag[0], slots_tag[1], slots_newer, what);
+    endtask
+
+    // Report A locks the carrier's latest buffer. One set completes in the
+    // other buffer and the next starts there again, which leaves the locked
+    // buffer the only complete one. The third set resumes under report B,
+    // or it is short and dropped before report B. Every case starts from a
+    // core reset, so that a failing case leaves the next one alone.
+    task automatic cov_pointer_case(input int carrier, input logic dropped, input logic held);
+        logic  other;
+        int    set;
+        int    errors;
+        string name;
+
+        other = ~held;
+        name = $sformatf("carrier %0d, %s set, buffer %0d locked", carrier,
+                         dropped ? "dropped" : "resumed", held);
+
+        // Latest buffer complete
+        reset_core();
+        table_valid = '0;
+        table_latest = '0;
+        set = carrier % COV_SETS;
+        send_cov(set, 3'(carrier));
+        if (!held) begin
+            set = (set + 1) % COV_SETS;
+            send_cov(set, 3'(carrier));
+        end
+        settle();
+        table_valid[2 * carrier +: 2] = held ? 2'b10 : 2'b11;
+        table_latest[carrier] = held;
+        expect_table(table_valid, table_latest, {name, ": first sets"});
+
+        // Report A
+        start(3'(carrier));
+        check(cov_found && cov_buffer == held, {name, ": report A lock"});
+        send_cov((set + 1) % COV_SETS, 3'(carrier));
+        settle();
+        table_valid[2 * carrier + int'(other)] = 1'b1;
+        table_latest[carrier] = other;
+        expect_table(table_valid, table_latest, {name, ": second set"});
+
+        // First ten beats of the third set
+        errors = stream_errors;
+        send_cov((set + 2) % COV_SETS, 3'(carrier), 10, dropped ? 9 : 33);
+        settle();
+        check(stream_errors == errors + int'(dropped), {name, ": stream errors"});
+        table_valid[2 * carrier + int'(other)] = 1'b0;
+        table_latest[carrier] = held;
+        expect_table(table_valid, table_latest, {name, ": third set started"});
+        end_report();
+
+        // Report B, and the set after it
+        if (dropped) begin
+            repeat (100) cycle();
+            expect_table(table_valid, table_latest, {name, ": after the drop"});
+            start(3'(carrier));
+            check(cov_found && cov_buffer == held, {name, ": report B lock"});
+            end_report();
+            buffer_set[2 * carrier + int'(other)] = (set + 3) % COV_SETS;
+            send_cov(buffer_set[2 * carrier + int'(other)], 3'(carrier));
+            settle();
+        end else begin
+            start(3'(carrier));
+            check(cov_found && cov_buffer == held, {name, ": report B lock"});
+            buffer_set[2 * carrier + int'(other)] = (set + 2) % COV_SETS;
+            send_cov(buffer_set[2 * carrier + int'(other)], 3'(carrier), 34, 33, -1, 3'd0, 1'b0, 10);
+            settle();
+            end_report();
+        end
+        table_valid[2 * carrier + int'(other)] = 1'b1;
+        table_latest[carrier] = other;
+        expect_table(table_valid, table_latest, {name, ": next complete set"});
+        expect_cov_buffer(carrier, int'(held), set, {name, ": locked buffer kept"});
+        expect_cov_buffer(carrier, int'(other), buffer_set[2 * carrier + int'(other)], {name, ": other buffer"});
+    endtask
+
+    // Both variants meet both buffers across the carriers
+    task automatic test_cov_pointer();
+        for (int c = 0; c < 8; c++) begin
+            cov_pointer_case(c, c % 2 == 1, 1'b1);
+            cov_pointer_case(c, c % 2 == 0, 1'b0);
+        end
+        expect_gates_closed("after the covariance pointer cases");
+    endtask
+
+    // Report A locks the older slot, which holds the carrier. A set of
+    // another carrier completes in the other slot and the next starts there
+    // again, which leaves the locked slot the only complete one. The third
+    // set resumes under report B, or it is dropped at its 40th beat and one
+    // more set follows before report B. Sets of other carriers take
+    // other_carrier to other_carrier + 4.
+    task automatic eig_pointer_case(input logic [2:0] carrier, input logic dropped, input logic held,
+                                    input logic [2:0] other_carrier);
+        logic  other;
+        int    set;
+        int    errors;
+        string name;
+
+        other = ~held;
+        name = $sformatf("carrier %0d, %s set, slot %0d locked", carrier,
+                         dropped ? "dropped" : "resumed", held);
+
+        // Carrier's slot older than the other
+        reset_core();
+        if (held) begin
+            send_eig(0, carrier);
+            send_eig(1, other_carrier + 3'd3);
+            slot_set[0] = 1;
+            slot_set[1] = 0;
+            slots_tag[0] = other_carrier + 3'd3;
+            slots_tag[1] = carrier;
+        end else begin
+            send_eig(0, other_carrier + 3'd3);
+            send_eig(1, carrier);
+            send_eig(2, other_carrier + 3'd4);
+            slot_set[0] = 1;
+            slot_set[1] = 2;
+            slots_tag[0] = carrier;
+            slots_tag[1] = other_carrier + 3'd4;
+        end
+        settle();
+        slots_valid = 2'b11;
+        slots_newer = other;
+        set = slot_set[held];
+        expect_slot_table({name, ": first sets"});
+
+        // Report A
+        start(carrier);
+        check(eig_found && eig_slot == held, {name, ": report A lock"});
+        send_eig((set + 1) % EIG_SETS, other_carrier + 3'd1);
+        settle();
+        slots_valid[other] = 1'b1;
+        slots_tag[other] = other_carrier + 3'd1;
+        slots_newer = other;
+        expect_slot_table({name, ": second set"});
+
+        // First 40 beats of the third set
+        errors = stream_errors;
+        send_eig((set + 2) % EIG_SETS, other_carrier, 40, dropped ? 39 : 303);
+        settle();
+        check(stream_errors == errors + int'(dropped), {name, ": stream errors"});
+        slots_valid[other] = 1'b0;
+        slots_tag[other] = other_carrier;
+        slots_newer = held;
+        expect_slot_table({name, ": third set started"});
+        end_report();
+
+        // Report B, and the set before it
+        if (dropped) begin
+            repeat (100) cycle();
+            expect_slot_table({name, ": after the drop"});
+            slot_set[other] = (set + 3) % EIG_SETS;
+            send_eig(slot_set[other], other_carrier + 3'd2);
+            settle();
+            slots_tag[other] = other_carrier + 3'd2;
+            start(carrier);
+            check(eig_found && eig_slot == held, {name, ": report B lock"});
+            end_report();
+        end else begin
+            start(carrier);
+            check(eig_found && eig_slot == held, {name, ": report B lock"});
+            slot_set[other] = (set + 2) % EIG_SETS;
+            send_eig(slot_set[other], other_carrier, 304, 303, -1, 3'd0, 1'b1, 40);
+            settle();
+            end_report();
+        end
+        slots_valid[other] = 1'b1;
+        slots_newer = other;
+        expect_slot_table({name, ": next complete set"});
+        expect_eig_slot(int'(held), set, {name, ": locked slot kept"});
+        expect_eig_slot(int'(other), slot_set[other], {name, ": other slot"});
+    endtask
+
+    task automatic test_eig_pointer();
+        eig_pointer_case(3'd0, 1'b0, 1'b1, 3'd1);
+        eig_pointer_case(3'd0, 1'b1, 1'b1, 3'd1);
+        eig_pointer_case(3'd3, 1'b1, 1'b0, 3'd5);
+        eig_pointer_case(3'd3, 1'b0, 1'b0, 3'd5);
+        expect_gates_closed("after the eigenvector pointer cases");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Report events at the edge of a set's beat
+    // ------------------------------------------------------------------------
+
+    // The last beat is sent on its own, so that START is taken at the next
+    // edge, which is the one that completes the set.
+    task automatic test_start_meets_last_beat();
+        reset_core();
+        send_cov(3, 3'd6, 33, 33);
+        send_cov(3, 3'd6, 34, 33, -1, 3'd0, 1'b0, 33);
+        check(u_ingest.set_complete, "covariance set completes at the START edge");
+        start(3'd6);
+        check(!cov_found, "START with the last covariance beat after a reset finds no buffer");
+        settle();
+        expect_table(16'h2000, 8'h40, "carrier 6 complete after the START");
+        end_report();
+        start(3'd6);
+        check(cov_found && cov_buffer == 1'b1, "next START finds carrier 6");
+        end_report();
+
+        reset_core();
+        send_eig(2, 3'd6, 303, 303);
+        send_eig(2, 3'd6, 304, 303, -1, 3'd0, 1'b1, 303);
+        check(u_ingest.set_complete, "eigenvector set completes at the START edge");
+        start(3'd6);
+        check(!eig_found, "START with the last eigenvector beat after a reset finds no slot");
+        settle();
+        expect_slots(2'b10, 3'd0, 3'd6, 1'b1, "slot 1 complete after the START");
+        end_report();
+        start(3'd6);
+        check(eig_found && eig_slot == 1'b1, "next START finds slot 1");
+        end_report();
+        settle();
+        expect_gates_closed("after START with a last beat");
+    endtask
+
+    // Buffer 1 is locked and buffer 0 holds a newer set. The first beat of
+    // the next set meets report_end, so it still sees the lock and goes to
+    // buffer 0, where it would go to buffer 1 without the lock.
+    task automatic test_end_meets_first_beat();
+        reset_core();
+        send_cov(0, 3'd5);
+        settle();
+        start(3'd5);
+        check(cov_found && cov_buffer == 1'b1, "lock of carrier 5 buffer 1");
+        send_cov(1, 3'd5);
+        settle();
+        expect_table(16'h0c00, 8'h00, "newer set in buffer 0");
+
+        send_cov(2, 3'd5, 1, 33);
+        check(u_ingest.first_beat, "first beat chooses its buffer at report_end");
+        end_report();
+        check(!cov_found, "report_end releases the lock");
+        expect_table(16'h0800, 8'h20, "first beat clears buffer 0");
+        send_cov(2, 3'd5, 34, 33, -1, 3'd0, 1'b0, 1);
+        settle();
+        expect_table(16'h0c00, 8'h00, "set complete in buffer 0");
+        expect_cov_buffer(5, 0, 2, "set at report_end");
+        expect_cov_buffer(5, 1, 0, "buffer locked at report_end kept");
+        expect_gates_closed("after report_end with a first beat");
+    endtask
+
     initial begin
         string cases;
         if (!$value$plusargs("cases=%s", cases)) begin
@@ -623,6 +891,10 @@ module ingest_tb;
         test_start_meets_first_beat();
         test_bad_sets();
         test_reset();
+        test_cov_pointer();
+        test_eig_pointer();
+        test_start_meets_last_beat();
+        test_end_meets_first_beat();
 
         $display("ingest: %0d passed, %0d failed", passed, failed);
         if (failed == 0) begin
@@ -634,7 +906,7 @@ module ingest_tb;
     end
 
     initial begin
-        #(PERIOD * 40000);
+        #(PERIOD * 60000);
         $display("BENCH FAIL watchdog");
         $finish;
     end
