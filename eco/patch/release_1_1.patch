diff --git a/model/csi_model.py b/model/csi_model.py
index 5cbd7d2..1ecdd45 100644
--- a/model/csi_model.py
+++ b/model/csi_model.py
@@ -567,6 +567,7 @@ HEADER_FIELDS = {
     "I12": (20, 11),
     "I13_0": (32, 3),
     "I13_1": (36, 3),
+    "SEQ": (60, 4),
     "K1_0": (64, 24),
     "K1_1": (88, 24),
 }
@@ -643,14 +644,17 @@ def zero_eigenvectors():
     return [[[(0, 0)] * PORTS for _ in range(LAYERS)] for _ in range(SUBBANDS)]
 
 
-def compute_report(cov, eig, config, lanes=16, cov_found=True, eig_found=True):
+def compute_report(cov, eig, config, lanes=16, cov_found=True, eig_found=True, sequence=0):
     """Every intermediate result and the 16 report words.
 
     cov is the 136 entries in stream order, eig[s][r][p] the eigenvector
     entries, each entry a (re, im) pair. A missing set is replaced by zeros,
-    as the lanes see it.
+    as the lanes see it. sequence is the number of frames sent whole since
+    the last core reset, and SEQ carries it modulo 16.
     """
     check_lanes(lanes)
+    if sequence < 0:
+        raise ValueError(f"frame count {sequence} is negative")
     if not cov_found or cov is None:
         cov = zero_covariance()
     if not eig_found or eig is None:
@@ -693,6 +697,7 @@ def compute_report(cov, eig, config, lanes=16, cov_found=True, eig_found=True):
     frame = put_field(frame, "RANK2", config.rank2)
     frame = put_field(frame, "PSK8", config.psk8)
     frame = put_field(frame, "SBAMP", config.sbamp)
+    frame = put_field(frame, "SEQ", sequence % 16)
 
     # Report body
     if valid:
@@ -724,8 +729,8 @@ def compute_report(cov, eig, config, lanes=16, cov_found=True, eig_found=True):
     )
 
 
-def report_words(cov, eig, config, lanes=16, cov_found=True, eig_found=True):
-    return compute_report(cov, eig, config, lanes, cov_found, eig_found).words
+def report_words(cov, eig, config, lanes=16, cov_found=True, eig_found=True, sequence=0):
+    return compute_report(cov, eig, config, lanes, cov_found, eig_found, sequence).words
 
 
 # ----------------------------------------------------------------------------
diff --git a/model/gen_cases.py b/model/gen_cases.py
index eecdd71..e010c22 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -963,6 +963,12 @@ same file holds for LANES = 8, and the field is kept for the testbench to
 check against. A beat carries entry n in bits [32n+31:32n] with the imaginary
 part in the upper 16 bits, exactly as it is driven on ``est_data``.
 
+The expected report is written with SEQ (bits 63:60 of word 0) at 0, as the
+first frame after a core reset. SEQ depends on the frames sent before it,
+which a case file cannot know, so the testbench keeps its own count of the
+frames sent whole since the last core reset and puts it, modulo 16, into
+those bits before it compares word 0.
+
 2. Running a case
 =================
 
@@ -972,7 +978,7 @@ before each case, or at least before ``missing_cov``, ``missing_eig`` and
 ``wrong_carrier``. It then sends the covariance set (kind 0) and the
 eigenvector set (kind 1) on the header's carrier where their bits are set,
 writes CONFIG, writes START, and compares the sixteen words on the east
-stream with lines 339 to 346.
+stream with lines 339 to 346, with its own count in SEQ.
 
 3. Cases
 ========
diff --git a/model/register_model.py b/model/register_model.py
index 3979e55..81c0c78 100644
--- a/model/register_model.py
+++ b/model/register_model.py
@@ -5,7 +5,7 @@
 
 from dataclasses import dataclass
 
-VERSION = 0x01
+VERSION = 0x02
 
 SLVERR = 0b10
 OKAY = 0b00
diff --git a/rtl/csr_bank.sv b/rtl/csr_bank.sv
index 6069595..3891b71 100644
--- a/rtl/csr_bank.sv
+++ b/rtl/csr_bank.sv
@@ -40,7 +40,7 @@ module csr_bank #(
     output logic        irq
 );
 
-    localparam logic [7:0] VERSION = 8'h01;
+    localparam logic [7:0] VERSION = 8'h02;
 
     // Word offsets
     localparam logic [9:0] WORD_ID          = 10'd0;
diff --git a/rtl/report_packer.sv b/rtl/report_packer.sv
index 549c9cc..9d359c5 100644
--- a/rtl/report_packer.sv
+++ b/rtl/report_packer.sv
@@ -119,11 +119,29 @@ module report_packer (
         end
     end
 
+    // ========================================================================
+    // Frame sequence number
+    // ========================================================================
+
+    // Frames whose last word was sent since the core reset, modulo 16. The
+    // count advances at the edge that loads word 15.
+    logic [WORDS-1:0] word_next;
+    logic [3:0]       frame_count;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            frame_count <= '0;
+        end else if (word_next[WORDS-1]) begin
+            frame_count <= frame_count + 4'd1;
+        end
+    end
+
     // ========================================================================
     // Frame
     // ========================================================================
 
-    // Everything above bit 14 is zero in an invalid report
+    // Only the header and the sequence number are non-zero in an invalid
+    // report
     logic [1023:0] frame;
 
     always_comb begin
@@ -136,6 +154,7 @@ module report_packer (
         frame[12] = cfg_rank2;
         frame[13] = cfg_psk8;
         frame[14] = cfg_sbamp;
+        frame[63:60] = frame_count;
         if (report_valid) begin
             frame[17:16] = sel_q1;
             frame[19:18] = sel_q2;
@@ -156,7 +175,6 @@ module report_packer (
     // word_next[w] loads word w at the coming edge. frame_start itself
     // selects word 0, so word 0 is on the port in the cycle after it.
     logic [WORDS-1:0] word_pending;
-    logic [WORDS-1:0] word_next;
     logic [63:0]      word_data;
 
     always_comb begin
diff --git a/tb/csi_engine_tb.sv b/tb/csi_engine_tb.sv
index c5fd423..22127a2 100644
--- a/tb/csi_engine_tb.sv
+++ b/tb/csi_engine_tb.sv
@@ -30,6 +30,7 @@ module csi_engine_tb;
     localparam logic [11:0] ADDR_COV_BUFFERS = 12'h014;
     localparam logic [11:0] ADDR_EIG_BUFFERS = 12'h018;
 
+    localparam logic [7:0]  VERSION     = 8'h02;
     localparam logic [31:0] CONFIG_MASK = 32'h0001_1137;
     localparam logic [1:0]  RESP_OKAY   = 2'b00;
     localparam logic [1:0]  RESP_SLVERR = 2'b10;
@@ -870,6 +871,8 @@ module csi_engine_tb;
     int            reports_flushed = 0;
     longint        latency_seen = -1;
     bit            latency_varies = 0;
+    int            frames_sent = 0;
+    logic [63:0]   word_mask;
 
     function automatic void report_done();
         if (axi_reset_window()) begin
@@ -895,7 +898,7 @@ module csi_engine_tb;
                         frame_expected = 0;
                     end else begin
                         frame_expected = 1;
-                        frame_words = expect_frame_queue.pop_front();
+                        frame_words = sequence_frame(expect_frame_queue.pop_front(), frames_sent);
                         frame_end_edge = expect_end_queue.pop_front();
                         frame_accept_edge = expect_accept_queue.pop_front();
                         if (core_edge != frame_end_edge - 15) begin
@@ -904,7 +907,15 @@ module csi_engine_tb;
                         end
                     end
                 end
-                if (frame_expected && rpt_data !== frame_words[64 * frame_word +: 64]) begin
+                word_mask = '1;
+                if (frame_expected && frame_word == 0) begin
+                    word_mask[63:60] = 4'd0;
+                    if (rpt_data[63:60] !== frame_words[63:60]) begin
+                        report_error($sformatf("SEQ is %0d, expected %0d (VALID %b)", rpt_data[63:60], frame_words[63:60],
+                                               frame_words[0]));
+                    end
+                end
+                if (frame_expected && (rpt_data & word_mask) !== (frame_words[64 * frame_word +: 64] & word_mask)) begin
                     report_error($sformatf("report word %0d is %h, expected %h", frame_word, rpt_data,
                                            frame_words[64 * frame_word +: 64]));
                 end
@@ -912,6 +923,7 @@ module csi_engine_tb;
                 frame_word++;
                 if (frame_word == 16) begin
                     frame_word = 0;
+                    frames_sent++;
                     if (frame_expected) begin
                         reports_checked++;
                         if (frame_words[0]) reports_valid++;
@@ -938,9 +950,11 @@ module csi_engine_tb;
             end
         end
 
-        // A core reset ends the running report and every report not yet sent
+        // A core reset ends the running report and every report not yet
+        // sent, and clears the count of frames sent
         if (core_reset) begin
             if (frame_word != 0) frame_abortable = 1;
+            frames_sent = 0;
             reports_flushed += expect_frame_queue.size();
             expect_frame_queue.delete();
             expect_end_queue.delete();
@@ -1146,7 +1160,7 @@ module csi_engine_tb;
         if (response !== RESP_OKAY) report_error($sformatf("read of %h answered %b, expected OKAY", address, response));
         case (address)
             ADDR_ID: begin
-                expected = {16'd0, 8'(lanes), 8'h01};
+                expected = {16'd0, 8'(lanes), VERSION};
                 if (data !== expected) report_error($sformatf("ID reads %h, expected %h", data, expected));
             end
             ADDR_CTRL: begin
@@ -1718,7 +1732,7 @@ module csi_engine_tb;
         logic [11:0] unmapped [16];
 
         // Reset values
-        expect_register(ADDR_ID, 32'hFFFF_FFFF, {16'd0, 8'(lanes), 8'h01}, "ID");
+        expect_register(ADDR_ID, 32'hFFFF_FFFF, {16'd0, 8'(lanes), VERSION}, "ID");
         expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after reset");
         expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'd0, "CONFIG after reset");
         expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after reset");
@@ -2313,6 +2327,10 @@ module csi_engine_tb;
             expect_register(ADDR_STATUS, 32'h0000_0007, 32'h0, "no report after the core reset");
             clear_all_flags();
         end
+
+        // SEQ through a wrap and after a core reset in a frame. Sign-off
+        // allows the bench twelve runs, all taken, so it follows here.
+        test_sequence();
     endtask
 
     // ========================================================================
@@ -2568,6 +2586,96 @@ module csi_engine_tb;
         end
     endtask
 
+    // ========================================================================
+    // Test: sequence number
+    // ========================================================================
+
+    // Reports on carriers 0 to 6 are valid. Every fifth report goes to
+    // carrier 7, which never receives a covariance set, so it is invalid and
+    // its frame must still count. Report 15 is one of them.
+    localparam int SEQUENCE_REPORTS   = 18;
+    localparam int SEQUENCE_AXI_RESET = 8;
+
+    task automatic test_sequence();
+        int          pool [MAX_CASES];
+        int          pool_count;
+        int          missing;
+        int          index;
+        logic [31:0] config_value;
+        int          checked;
+        int          valid_before;
+        bit          accepted;
+        longint      accept_edge;
+
+        pool_count = 0;
+        /*verilator unroll_disable*/
+        for (int candidate = 0; candidate < case_count; candidate++) begin
+            if (case_is_complete(candidate)) begin
+                pool[pool_count] = candidate;
+                pool_count++;
+            end
+        end
+        missing = find_case("missing_cov");
+        if (pool_count == 0 || missing < 0) begin
+            report_error("cases for the sequence run are missing");
+            return;
+        end
+
+        // Back-to-back reports from one core reset, through the wrap
+        pulse_core_reset(4);
+        wait_until_out_of_reset();
+        clear_all_flags();
+        checked = reports_checked;
+        valid_before = reports_valid;
+        /*verilator unroll_disable*/
+        for (int step = 0; step < SEQUENCE_REPORTS; step++) begin
+            if (step % 5 == 0 && step > 0) begin
+                load_case(missing, 7);
+                config_value = case_config_on(missing, 7);
+            end else begin
+                index = pool[step % pool_count];
+                load_case(index, step % 7);
+                config_value = case_config_on(index, step % 7);
+            end
+            write_register(ADDR_CONFIG, config_value);
+            wait_busy_low();
+            start_report(accepted, accept_edge);
+            if (!accepted) report_error($sformatf("sequence report %0d: START ignored", step));
+
+            // An AXI reset alone, while a report runs
+            if (step == SEQUENCE_AXI_RESET) begin
+                wait_core_edges(400);
+                pulse_axi_reset(4);
+                wait_until_out_of_reset();
+            end
+        end
+        wait_reports_done();
+        if (reports_checked - checked != SEQUENCE_REPORTS || frames_sent != SEQUENCE_REPORTS) begin
+            report_error($sformatf("%0d reports checked and %0d frames counted, %0d sent", reports_checked - checked,
+                                   frames_sent, SEQUENCE_REPORTS));
+        end
+        if (reports_checked - checked - (reports_valid - valid_before) != SEQUENCE_REPORTS / 5) begin
+            report_error($sformatf("%0d invalid reports, expected %0d", reports_checked - checked - (reports_valid - valid_before),
+                                   SEQUENCE_REPORTS / 5));
+        end
+        clear_all_flags();
+
+        // Core reset in the middle of a frame, then two whole reports
+        index = pool[0];
+        load_case(index, 0);
+        write_register(ADDR_CONFIG, case_config_on(index, 0));
+        wait_busy_low();
+        start_expecting(1, "report cut by a core reset");
+        while (frame_word != 8) @(posedge core_clk);
+        pulse_core_reset(4);
+        wait_until_out_of_reset();
+        if (frames_sent != 0) report_error($sformatf("%0d frames counted after the core reset", frames_sent));
+        clear_all_flags();
+        normal_report(index, "first report after a core reset in a frame");
+        normal_report(index, "second report after a core reset in a frame");
+        if (frames_sent != 2) report_error($sformatf("%0d frames counted after two reports", frames_sent));
+    endtask
+
     // ========================================================================
     // Test: four-state check run
     // ========================================================================
@@ -2621,6 +2729,7 @@ module csi_engine_tb;
             "reset_min":   test_reset_min();
             "power_up":    test_power_up();
             "reset_sweep": test_reset_sweep();
+            "sequence":    test_sequence();
             "xcheck":      test_xcheck();
             default:       report_error($sformatf("unknown test %s", test_name));
         endcase
diff --git a/tb/csi_reference.sv b/tb/csi_reference.sv
index d77518e..a18e558 100644
--- a/tb/csi_reference.sv
+++ b/tb/csi_reference.sv
@@ -167,6 +167,17 @@ package csi_reference;
         return frame;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Sequence number
+    // ------------------------------------------------------------------------
+
+    // report_frame leaves SEQ at 0. The count of frames sent since the core
+    // reset is known only on the east stream, so the monitor adds it there.
+    function automatic logic [1023:0] sequence_frame(input logic [1023:0] frame, input int unsigned count);
+        frame[63:60] = 4'(count % 16);
+        return frame;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Complete report frame
     // ------------------------------------------------------------------------
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 5c52e26..640f439 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -40,6 +40,12 @@ same file holds for LANES = 8, and the field is kept for the testbench to
 check against. A beat carries entry n in bits [32n+31:32n] with the imaginary
 part in the upper 16 bits, exactly as it is driven on ``est_data``.
 
+The expected report is written with SEQ (bits 63:60 of word 0) at 0, as the
+first frame after a core reset. SEQ depends on the frames sent before it,
+which a case file cannot know, so the testbench keeps its own count of the
+frames sent whole since the last core reset and puts it, modulo 16, into
+those bits before it compares word 0.
+
 2. Running a case
 =================
 
@@ -49,7 +55,7 @@ before each case, or at least before ``missing_cov``, ``missing_eig`` and
 ``wrong_carrier``. It then sends the covariance set (kind 0) and the
 eigenvector set (kind 1) on the header's carrier where their bits are set,
 writes CONFIG, writes START, and compares the sixteen words on the east
-stream with lines 339 to 346.
+stream with lines 339 to 346, with its own count in SEQ.
 
 3. Cases
 ========
diff --git a/tests/model/test_cases.py b/tests/model/test_cases.py
index a97f134..0da7ea5 100644
--- a/tests/model/test_cases.py
+++ b/tests/model/test_cases.py
@@ -82,6 +82,7 @@ class CaseFileTest(unittest.TestCase):
                 for line in words[339:347]:
                     expected += [line & ((1 << 64) - 1), line >> 64]
                 self.assertEqual(expected, report.words)
+                self.assertEqual(expected[0] >> 60, 0)
 
                 loaded = model.load_case(CASE_DIR / f"{name}.hex")
                 self.assertEqual(loaded.words, expected)
diff --git a/tests/model/test_report.py b/tests/model/test_report.py
index 1dc2359..fb9b925 100644
--- a/tests/model/test_report.py
+++ b/tests/model/test_report.py
@@ -118,6 +118,24 @@ class FrameTest(unittest.TestCase):
             self.assertEqual(field(report.frame, 0, 3), flags)
             self.assertEqual(field(report.frame, 4, 11), 3 | (4 << 4) | (0b111 << 8))
 
+    def test_sequence_number(self):
+        cov, eig = random_sets(9)
+        config = model.Config(2, 1, 1, 0, 1)
+        base = model.compute_report(cov, eig, config).frame
+        self.assertEqual(field(base, 60, 4), 0)
+        for count in (1, 7, 15, 16, 17, 31, 35):
+            frame = model.compute_report(cov, eig, config, 16, True, True, count).frame
+            self.assertEqual(field(frame, 60, 4), count % 16)
+            self.assertEqual(frame & ~(0xF << 60), base)
+        for cov_found, eig_found in ((False, True), (True, False)):
+            frame = model.compute_report(cov, eig, config, 16, cov_found, eig_found, 14).frame
+            self.assertEqual(field(frame, 0, 1), 0)
+            self.assertEqual(field(frame, 60, 4), 14)
+            self.assertEqual(frame >> 64, 0)
+            self.assertEqual((frame & ((1 << 64) - 1)) >> 15, 14 << 45)
+        with self.assertRaises(ValueError):
+            model.compute_report(cov, eig, config, 16, True, True, -1)
+
     def test_lanes_do_not_change_report(self):
         cov, eig = random_sets(8)
         config = model.Config(1, 0, 1, 0, 1)
@@ -155,8 +173,8 @@ class FrameTest(unittest.TestCase):
 class RegisterTest(unittest.TestCase):
     def test_reset_values(self):
         values = register_model.reset_values(16)
-        self.assertEqual(values["ID"], 0x1001)
-        self.assertEqual(register_model.reset_values(8)["ID"], 0x0801)
+        self.assertEqual(values["ID"], 0x1002)
+        self.assertEqual(register_model.reset_values(8)["ID"], 0x0802)
         for name in ("CTRL", "CONFIG", "STATUS", "IRQ_ENABLE", "COV_BUFFERS", "EIG_BUFFERS"):
             self.assertEqual(values[name], 0)
 
diff --git a/tests/unit/control/control_tb.sv b/tests/unit/control/control_tb.sv
index cd99b4b..121f8d1 100644
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -486,7 +486,7 @@ module control_tb;
     task automatic test_reset_values();
         logic [31:0] data;
 
-        expect_register(ID, 32'h0000_1001, "ID");
+        expect_register(ID, 32'h0000_1002, "ID");
         expect_register(CTRL, 32'h0, "CTRL");
         expect_register(CONFIG, 32'h0, "CONFIG");
         expect_status(32'h0, "STATUS");
@@ -528,7 +528,7 @@ module control_tb;
 
         // Read-only registers take a write with OKAY and keep their value
         axi_write(ID, 32'hffff_ffff);
-        expect_register(ID, 32'h0000_1001, "ID after a write");
+        expect_register(ID, 32'h0000_1002, "ID after a write");
         axi_write(COV_BUFFERS, 32'hffff_ffff);
         expect_register(COV_BUFFERS, 32'h0, "COV_BUFFERS after a write");
 
diff --git a/tests/unit/quant/quant_tb.sv b/tests/unit/quant/quant_tb.sv
index d24670c..40e3f3b 100644
--- a/tests/unit/quant/quant_tb.sv
+++ b/tests/unit/quant/quant_tb.sv
@@ -153,6 +153,7 @@ module quant_tb;
     logic [1023:0] vectors [CASE_LINES*MAX_CASES + 1];
     int            failures;
     int            checks;
+    int            frames_sent;
 
     task automatic expect_equal(input string what, input logic [1023:0] seen, input logic [1023:0] wanted);
         checks++;
@@ -197,6 +198,7 @@ module quant_tb;
         base = 1 + CASE_LINES * index;
         wanted_wide = vectors[base + 40];
         wanted_frame = vectors[base + 79];
+        wanted_frame[63:60] = 4'(frames_sent % 16);
         name = $sformatf("case %0d", index);
 
         @(negedge clk);
@@ -214,6 +216,7 @@ module quant_tb;
             word = (cycle - FIELD_CYCLE) / 2;
             if (cycle == reset_cycle) begin
                 reset = 1'b1;
+                frames_sent = 0;
                 repeat (5) @(negedge clk);
                 reset = 1'b0;
                 gate_enable = 1'b0;
@@ -244,6 +247,7 @@ module quant_tb;
         for (int w = 0; w < 16; w++) begin
             if (w == reset_word) begin
                 reset = 1'b1;
+                frames_sent = 0;
                 @(negedge clk);
                 expect_equal({name, " rpt after reset"}, 1024'({rpt_valid, rpt_last, rpt_data}), '0);
                 repeat (4) @(negedge clk);
@@ -254,6 +258,7 @@ module quant_tb;
             @(negedge clk);
         end
         expect_equal({name, " rpt after frame"}, 1024'({rpt_valid, rpt_last, rpt_data}), '0);
+        frames_sent++;
     endtask
 
     // ========================================================================
@@ -282,6 +287,7 @@ module quant_tb;
         wb_power = '0;
         failures = 0;
         checks = 0;
+        frames_sent = 0;
 
         if (!$value$plusargs("vectors=%s", path)) begin
             $fatal(1, "no +vectors=FILE given");
@@ -308,6 +314,7 @@ module quant_tb;
             @(negedge clk);
             frame_start = 1'b0;
             repeat (100) @(negedge clk);
+            frames_sent++;
         end
 
         for (int index = 0; index < cases; index++) begin
