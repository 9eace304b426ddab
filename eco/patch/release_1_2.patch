diff --git a/model/register_model.py b/model/register_model.py
index 81c0c78..f07e18f 100644
--- a/model/register_model.py
+++ b/model/register_model.py
@@ -5,7 +5,7 @@
 
 from dataclasses import dataclass
 
-VERSION = 0x02
+VERSION = 0x03
 
 SLVERR = 0b10
 OKAY = 0b00
@@ -67,6 +67,7 @@ REGISTERS = (
         Field("BUSY", 0, 1, "RO"),
         Field("CORE_RESET", 1, 1, "RO"),
         Field("PENDING", 2, 1, "RO"),
+        Field("NEXT_SEQ", 4, 4, "RO"),
         Field("DONE", 8, 1, "W1C"),
         Field("ABORTED", 9, 1, "W1C"),
         Field("START_IGNORED", 10, 1, "W1C"),
@@ -145,6 +146,17 @@ def write_rw(old, data, strobe, register_mask):
     return (old & ~select) | (data & select)
 
 
+def next_seq(frames, core_reset):
+    """STATUS.NEXT_SEQ after frames whole frames since the last core reset.
+
+    It reads 0 while CORE_RESET reads 1, including the edge before the
+    count clears.
+    """
+    if frames < 0:
+        raise ValueError(f"frame count {frames} is negative")
+    return 0 if core_reset else frames % 16
+
+
 def write_w1c(flags, data, strobe):
     """STATUS flags after a W1C write with no hardware set in the same cycle."""
     return flags & ~(data & byte_mask(strobe) & STATUS_FLAG_MASK)
diff --git a/rtl/clock_bridge.sv b/rtl/clock_bridge.sv
index 9b38af4..b55ae86 100644
--- a/rtl/clock_bridge.sv
+++ b/rtl/clock_bridge.sv
@@ -27,6 +27,7 @@ module clock_bridge (
     input  logic [2:0]  eig_tag0,
     input  logic [2:0]  eig_tag1,
     input  logic        eig_newer,
+    input  logic [3:0]  frame_count,
 
     // To the register bank (axi_clk)
     output logic        axi_core_busy,
@@ -40,7 +41,8 @@ module clock_bridge (
     output logic [1:0]  axi_eig_valid,
     output logic [2:0]  axi_eig_tag0,
     output logic [2:0]  axi_eig_tag1,
-    output logic        axi_eig_newer
+    output logic        axi_eig_newer,
+    output logic [3:0]  axi_next_seq
 );
 
     logic       start_seen;
@@ -87,8 +89,9 @@ module clock_bridge (
     assign axi_event_stream_error = events_stretched[3];
 
     // Live state
-    // The buffer table clears one edge after the reset rises, so it is masked
-    // here to read zero for as long as CORE_RESET reads 1.
+    // The buffer table and the frame count clear one edge after the reset
+    // rises, so they are masked here to read zero for as long as CORE_RESET
+    // reads 1.
     assign axi_core_busy = core_busy;
     assign axi_core_reset = reset;
     assign axi_cov_valid = reset ? '0 : cov_valid;
@@ -97,5 +100,6 @@ module clock_bridge (
     assign axi_eig_tag0 = reset ? '0 : eig_tag0;
     assign axi_eig_tag1 = reset ? '0 : eig_tag1;
     assign axi_eig_newer = reset ? 1'b0 : eig_newer;
+    assign axi_next_seq = reset ? '0 : frame_count;
 
 endmodule
diff --git a/rtl/csi_engine.sv b/rtl/csi_engine.sv
index f33875a..6b17097 100644
--- a/rtl/csi_engine.sv
+++ b/rtl/csi_engine.sv
@@ -108,6 +108,7 @@ module csi_engine #(
     logic [2:0]  axi_eig_tag0;
     logic [2:0]  axi_eig_tag1;
     logic        axi_eig_newer;
+    logic [3:0]  axi_next_seq;
 
     axi_slave u_axi (
         .clk           (axi_clk),
@@ -166,6 +167,7 @@ module csi_engine #(
         .eig_tag0           (axi_eig_tag0),
         .eig_tag1           (axi_eig_tag1),
         .eig_newer          (axi_eig_newer),
+        .next_seq           (axi_next_seq),
         .start_pulse        (start_pulse),
         .config_shadow      (config_shadow),
         .irq                (irq)
@@ -189,6 +191,7 @@ module csi_engine #(
     logic [2:0]  eig_tag0;
     logic [2:0]  eig_tag1;
     logic        eig_newer;
+    logic [3:0]  frame_count;
 
     clock_bridge u_bridge (
         .clk                    (core_clk),
@@ -219,7 +222,9 @@ module csi_engine #(
         .axi_eig_valid          (axi_eig_valid),
         .axi_eig_tag0           (axi_eig_tag0),
         .axi_eig_tag1           (axi_eig_tag1),
-        .axi_eig_newer          (axi_eig_newer)
+        .axi_eig_newer          (axi_eig_newer),
+        .frame_count            (frame_count),
+        .axi_next_seq           (axi_next_seq)
     );
 
     // =========================================================================
@@ -617,7 +622,8 @@ module csi_engine #(
         .frame_start   (frame_start),
         .rpt_valid     (rpt_valid),
         .rpt_last      (rpt_last),
-        .rpt_data      (rpt_data)
+        .rpt_data      (rpt_data),
+        .frame_count   (frame_count)
     );
 
     // =========================================================================
diff --git a/rtl/csr_bank.sv b/rtl/csr_bank.sv
index 3891b71..de33e3f 100644
--- a/rtl/csr_bank.sv
+++ b/rtl/csr_bank.sv
@@ -33,6 +33,7 @@ module csr_bank #(
     input  logic [2:0]  eig_tag0,
     input  logic [2:0]  eig_tag1,
     input  logic        eig_newer,
+    input  logic [3:0]  next_seq,
 
     // Start and configuration
     output logic        start_pulse,
@@ -40,7 +41,7 @@ module csr_bank #(
     output logic        irq
 );
 
-    localparam logic [7:0] VERSION = 8'h02;
+    localparam logic [7:0] VERSION = 8'h03;
 
     // Word offsets
     localparam logic [9:0] WORD_ID          = 10'd0;
@@ -167,7 +168,7 @@ module csr_bank #(
     // Read values
     assign id_value          = {16'd0, 8'(LANES), VERSION};
     assign config_value      = {15'd0, sbamp, 3'd0, psk, 3'd0, rank, 2'd0, beams, 1'b0, carrier};
-    assign status_value      = {18'd0, flags, 5'd0, pending, core_reset, core_busy};
+    assign status_value      = {18'd0, flags, next_seq, 1'b0, pending, core_reset, core_busy};
     assign irq_enable_value  = {18'd0, irq_enable, 8'd0};
     assign cov_buffers_value = {8'd0, cov_latest, cov_valid};
     assign eig_buffers_value = {19'd0, eig_newer, 1'b0, eig_tag1, 1'b0, eig_tag0, 2'd0, eig_valid};
diff --git a/rtl/report_packer.sv b/rtl/report_packer.sv
index 9d359c5..1d8bcee 100644
--- a/rtl/report_packer.sv
+++ b/rtl/report_packer.sv
@@ -36,7 +36,10 @@ module report_packer (
     input  logic         frame_start,
     output logic         rpt_valid,
     output logic         rpt_last,
-    output logic [63:0]  rpt_data
+    output logic [63:0]  rpt_data,
+
+    // Frame count, the SEQ of the next frame
+    output logic [3:0]   frame_count
 );
 
     localparam int WORDS  = 16;
@@ -126,7 +129,6 @@ module report_packer (
     // Frames whose last word was sent since the core reset, modulo 16. The
     // count advances at the edge that loads word 15.
     logic [WORDS-1:0] word_next;
-    logic [3:0]       frame_count;
 
     always_ff @(posedge clk) begin
         if (reset) begin
diff --git a/tb/csi_engine_tb.sv b/tb/csi_engine_tb.sv
index 22127a2..56d7fa7 100644
--- a/tb/csi_engine_tb.sv
+++ b/tb/csi_engine_tb.sv
@@ -30,8 +30,9 @@ module csi_engine_tb;
     localparam logic [11:0] ADDR_COV_BUFFERS = 12'h014;
     localparam logic [11:0] ADDR_EIG_BUFFERS = 12'h018;
 
-    localparam logic [7:0]  VERSION     = 8'h02;
     localparam logic [31:0] CONFIG_MASK = 32'h0001_1137;
+    localparam logic [31:0] STATUS_MASK = 32'h0000_3FF7;
+    localparam logic [31:0] NEXT_SEQ    = 32'h0000_00F0;
     localparam logic [1:0]  RESP_OKAY   = 2'b00;
     localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -874,6 +875,17 @@ module csi_engine_tb;
     int            frames_sent = 0;
     logic [63:0]   word_mask;
 
+    // NEXT_SEQ is kept for every edge and looked up when the read data
+    // returns. The monitor counts a frame at the edge after the one that
+    // loads word 15, which is the first edge whose read sees the new count.
+    localparam int SEQ_HISTORY = 256;
+    logic [3:0]    next_seq_history [SEQ_HISTORY];
+
+    // First edge of a core reset with a non-zero count, which only the
+    // mask hides from a read, and the reads taken there
+    longint        count_hidden_edge = -1;
+    int            count_hidden_reads = 0;
+
     function automatic void report_done();
         if (axi_reset_window()) begin
             flag_event_edge = core_edge;
@@ -954,12 +966,16 @@ module csi_engine_tb;
         // sent, and clears the count of frames sent
         if (core_reset) begin
             if (frame_word != 0) frame_abortable = 1;
+            if (frames_sent % 16 != 0) count_hidden_edge = core_edge;
             frames_sent = 0;
             reports_flushed += expect_frame_queue.size();
             expect_frame_queue.delete();
             expect_end_queue.delete();
             expect_accept_queue.delete();
         end
+
+        // NEXT_SEQ as a read accepted at this edge returns it
+        next_seq_history[core_edge % SEQ_HISTORY] = next_seq(frames_sent, core_reset);
     end
 
     // ========================================================================
@@ -1172,7 +1188,17 @@ module csi_engine_tb;
                 end
             end
             ADDR_STATUS: begin
-                if ((data & ~32'h0000_3F07) !== 32'd0) report_error($sformatf("STATUS reserved bits read %h", data));
+                if ((data & ~STATUS_MASK) !== 32'd0) report_error($sformatf("STATUS reserved bits read %h", data));
+                if (data[1] === 1'b1 && data[7:4] !== 4'd0) begin
+                    report_error($sformatf("STATUS.NEXT_SEQ reads %0d with CORE_RESET at 1", data[7:4]));
+                end
+                if (core_edge - accept_edge >= SEQ_HISTORY) begin
+                    report_error("STATUS read returned too late to check NEXT_SEQ");
+                end else if (data[7:4] !== next_seq_history[accept_edge % SEQ_HISTORY]) begin
+                    report_error($sformatf("STATUS.NEXT_SEQ reads %0d, expected %0d", data[7:4],
+                                           next_seq_history[accept_edge % SEQ_HISTORY]));
+                end
+                if (accept_edge == count_hidden_edge) count_hidden_reads++;
                 if (quiet_since(flag_event_edge, accept_edge)) begin
                     if ((data[13:8] & ~flag_unknown) !== (flag_model & ~flag_unknown)) begin
                         report_error($sformatf("STATUS flags read %b, expected %b", data[13:8], flag_model));
@@ -1371,12 +1397,22 @@ module csi_engine_tb;
     task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                    input string what);
         logic [31:0] data;
+        logic [31:0] compared;
+
+        // check_read compares NEXT_SEQ with its model
+        compared = (address == ADDR_STATUS) ? mask & ~NEXT_SEQ : mask;
         read_register(address, data);
-        if ((data & mask) !== (expected & mask)) begin
-            report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
+        if ((data & compared) !== (expected & compared)) begin
+            report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, compared));
         end
     endtask
 
+    task automatic expect_next_seq(input logic [3:0] expected, input string what);
+        logic [31:0] data;
+        read_register(ADDR_STATUS, data);
+        if (data[7:4] !== expected) report_error($sformatf("%s: NEXT_SEQ reads %0d, expected %0d", what, data[7:4], expected));
+    endtask
+
     task automatic settle();
         wait_core_edges(SETTLE_EDGES + 4);
     endtask
@@ -1666,6 +1702,21 @@ module csi_engine_tb;
         if (accept_edge != target) report_error($sformatf("read meant for edge %0d taken at %0d", target, accept_edge));
     endtask
 
+    // STATUS reads back to back, taken at every second axi_clk edge from
+    // first up to last
+    task automatic read_status_from(input longint first, input longint last);
+        logic [31:0] data;
+        logic [1:0]  response;
+        longint      accept_edge;
+        bit          lost;
+        wait_for_edge(first - 2);
+        /*verilator unroll_disable*/
+        for (longint target = first; target <= last; target += 4) begin
+            axi_read(ADDR_STATUS, data, response, accept_edge, lost);
+            if (accept_edge != target) report_error($sformatf("STATUS read meant for edge %0d taken at %0d", target, accept_edge));
+        end
+    endtask
+
     // One-beat short set whose beat is taken at the given edge
     task automatic short_beat_at(input int dataset, input longint target);
         bit aborted;
@@ -2553,7 +2604,13 @@ module csi_engine_tb;
     // of two windows, and a whole report after each. The windows are placed
     // for 16 lanes: one holds an update of the wideband power of layer 0,
     // coefficient 2, and the other the quantizer's wideband amplitude count.
-    // The pin falls three edges before the logic sees the reset.
+    // The pin falls three edges before the logic sees the reset. STATUS is
+    // read at every second axi_clk edge from the fall of the pin until the
+    // logic has left reset, and the reads start one axi_clk edge later in
+    // every other pair of offsets. Over four offsets every axi_clk edge is
+    // read with the pin falling in either phase of axi_clk. The read at the
+    // edge at which CORE_RESET first reads 1 sees the frame count before it
+    // clears, and only the mask makes NEXT_SEQ read 0 there.
     localparam int SWEEP_WINDOWS = 2;
     localparam int SWEEP_FIRST [SWEEP_WINDOWS] = '{2279, 2857};
     localparam int SWEEP_WIDTH [SWEEP_WINDOWS] = '{8, 11};
@@ -2562,6 +2619,7 @@ module csi_engine_tb;
         int     index;
         bit     accepted;
         longint accept_edge;
+        longint reset_edge;
 
         test_power_up();
         index = find_case("random_l4_r2_8psk_sb");
@@ -2576,14 +2634,23 @@ module csi_engine_tb;
                 wait_busy_low();
                 start_report(accepted, accept_edge);
                 if (!accepted) report_error("START before a core reset late in the report was ignored");
-                wait_for_edge(accept_edge + SWEEP_FIRST[window] + offset - 3);
-                pulse_core_reset(4);
+                reset_edge = accept_edge + SWEEP_FIRST[window] + offset - 3;
+                wait_for_edge(reset_edge - 4);
+                fork
+                    begin
+                        wait_for_edge(reset_edge);
+                        pulse_core_reset(4);
+                    end
+                    read_status_from(axi_edge_at_or_after(reset_edge + 1) + 2 * ((offset / 2) % 2), reset_edge + 12);
+                join
                 wait_until_out_of_reset();
                 clear_all_flags();
                 normal_report(index, $sformatf("report after a core reset %0d edges after START",
                                                SWEEP_FIRST[window] + offset));
             end
         end
+        $display("NEXT_SEQ read %0d times at the first edge of a core reset", count_hidden_reads);
+        if (count_hidden_reads < 4) report_error("too few reads at the first edge of a core reset");
     endtask
 
     // ========================================================================
@@ -2592,8 +2659,10 @@ module csi_engine_tb;
 
     // Reports on carriers 0 to 6 are valid. Every fifth report goes to
     // carrier 7, which never receives a covariance set, so it is invalid and
-    // its frame must still count. Report 15 is one of them.
-    localparam int SEQUENCE_REPORTS   = 18;
+    // its frame must still count. Report 15 is one of them. The last count
+    // is 15, so that the core reset in the frame that follows hides all
+    // four bits of NEXT_SEQ from the read at its first edge.
+    localparam int SEQUENCE_REPORTS   = 31;
     localparam int SEQUENCE_AXI_RESET = 8;
 
     task automatic test_sequence();
@@ -2606,6 +2675,7 @@ module csi_engine_tb;
         int          valid_before;
         bit          accepted;
         longint      accept_edge;
+        int          hidden_reads;
 
         pool_count = 0;
         /*verilator unroll_disable*/
@@ -2639,14 +2709,20 @@ module csi_engine_tb;
             end
             write_register(ADDR_CONFIG, config_value);
             wait_busy_low();
+
+            // Through the wrap
+            if (step == 15 || step == 16 || step == 17) expect_next_seq(4'(step), $sformatf("before report %0d", step));
+
             start_report(accepted, accept_edge);
             if (!accepted) report_error($sformatf("sequence report %0d: START ignored", step));
 
             // An AXI reset alone, while a report runs
             if (step == SEQUENCE_AXI_RESET) begin
                 wait_core_edges(400);
+                expect_next_seq(4'(step), "before the AXI reset");
                 pulse_axi_reset(4);
                 wait_until_out_of_reset();
+                expect_next_seq(4'(step), "after the AXI reset");
             end
         end
         wait_reports_done();
@@ -2666,9 +2742,18 @@ module csi_engine_tb;
         write_register(ADDR_CONFIG, case_config_on(index, 0));
         wait_busy_low();
         start_expecting(1, "report cut by a core reset");
-        while (frame_word != 8) @(posedge core_clk);
-        pulse_core_reset(4);
+        expect_next_seq(4'(SEQUENCE_REPORTS), "before the core reset in a frame");
+
+        // The pin falls after an odd edge, so that CORE_RESET first reads 1
+        // at an axi_clk edge, and that edge is read
+        while (frame_word < 8 || core_edge % 2 != 1) @(posedge core_clk);
+        hidden_reads = count_hidden_reads;
+        fork
+            pulse_core_reset(4);
+            read_status_from(core_edge + 3, core_edge + 12);
+        join
         wait_until_out_of_reset();
+        if (count_hidden_reads != hidden_reads + 1) report_error("no read at the first edge of the core reset in a frame");
         if (frames_sent != 0) report_error($sformatf("%0d frames counted after the core reset", frames_sent));
         clear_all_flags();
         normal_report(index, "first report after a core reset in a frame");
diff --git a/tb/csi_reference.sv b/tb/csi_reference.sv
index a18e558..a38824e 100644
--- a/tb/csi_reference.sv
+++ b/tb/csi_reference.sv
@@ -178,6 +178,18 @@ package csi_reference;
         return frame;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Registers
+    // ------------------------------------------------------------------------
+
+    localparam logic [7:0] VERSION = 8'h03;
+
+    // STATUS.NEXT_SEQ is the SEQ of the next frame. It reads 0 while
+    // CORE_RESET reads 1, including the edge before the count clears.
+    function automatic logic [3:0] next_seq(input int unsigned count, input bit core_reset);
+        return core_reset ? 4'd0 : 4'(count % 16);
+    endfunction
+
     // ------------------------------------------------------------------------
     // Complete report frame
     // ------------------------------------------------------------------------
diff --git a/tests/model/test_report.py b/tests/model/test_report.py
index fb9b925..65fcb29 100644
--- a/tests/model/test_report.py
+++ b/tests/model/test_report.py
@@ -173,20 +173,37 @@ class FrameTest(unittest.TestCase):
 class RegisterTest(unittest.TestCase):
     def test_reset_values(self):
         values = register_model.reset_values(16)
-        self.assertEqual(values["ID"], 0x1002)
-        self.assertEqual(register_model.reset_values(8)["ID"], 0x0802)
+        self.assertEqual(values["ID"], 0x1003)
+        self.assertEqual(register_model.reset_values(8)["ID"], 0x0803)
         for name in ("CTRL", "CONFIG", "STATUS", "IRQ_ENABLE", "COV_BUFFERS", "EIG_BUFFERS"):
             self.assertEqual(values[name], 0)
 
     def test_map(self):
         self.assertEqual(register_model.register("CONFIG").mask, 0x11137)
-        self.assertEqual(register_model.register("STATUS").mask, 0x3F07)
+        self.assertEqual(register_model.register("STATUS").mask, 0x3FF7)
+        self.assertEqual(register_model.register("STATUS").field("NEXT_SEQ").mask, 0xF0)
+        self.assertEqual(register_model.register("STATUS").field("NEXT_SEQ").access, "RO")
         self.assertEqual(register_model.register("STATUS").field("STREAM_ERROR").lsb, 13)
         self.assertEqual(register_model.register("EIG_BUFFERS").mask, 0x1773)
         self.assertEqual(register_model.response(0x018), register_model.OKAY)
         self.assertEqual(register_model.response(0x01C), register_model.SLVERR)
         self.assertEqual(register_model.response(0x009), register_model.SLVERR)
 
+    def test_next_seq(self):
+        for frames, expected in ((0, 0), (1, 1), (15, 15), (16, 0), (17, 1), (35, 3)):
+            self.assertEqual(register_model.next_seq(frames, False), expected)
+        for frames in (0, 1, 15, 17):
+            self.assertEqual(register_model.next_seq(frames, True), 0)
+        with self.assertRaises(ValueError):
+            register_model.next_seq(-1, False)
+
+        # The SEQ that the next frame carries
+        cov, eig = random_sets(10)
+        config = model.Config(4, 2, 0, 1, 0)
+        for frames in (15, 16):
+            frame = model.compute_report(cov, eig, config, 16, True, True, frames).frame
+            self.assertEqual(field(frame, 60, 4), register_model.next_seq(frames, False))
+
     def test_byte_strobes(self):
         mask = register_model.register("CONFIG").mask
         self.assertEqual(register_model.write_rw(0, 0xFFFFFFFF, 0b0001, mask), 0x37)
diff --git a/tests/unit/control/control_tb.sv b/tests/unit/control/control_tb.sv
index 121f8d1..0d46b46 100644
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -22,6 +22,7 @@ module control_tb;
     localparam logic [31:0] BUSY            = 32'h0000_0001;
     localparam logic [31:0] CORE_RESET      = 32'h0000_0002;
     localparam logic [31:0] PENDING         = 32'h0000_0004;
+    localparam logic [31:0] NEXT_SEQ        = 32'h0000_00f0;
     localparam logic [31:0] DONE            = 32'h0000_0100;
     localparam logic [31:0] ABORTED         = 32'h0000_0200;
     localparam logic [31:0] START_IGNORED   = 32'h0000_0400;
@@ -130,6 +131,7 @@ module control_tb;
     logic [2:0]  eig_tag0 = '0;
     logic [2:0]  eig_tag1 = '0;
     logic        eig_newer = 1'b0;
+    logic [3:0]  frame_count;
 
     logic        axi_core_busy;
     logic        axi_core_reset;
@@ -143,6 +145,7 @@ module control_tb;
     logic [2:0]  axi_eig_tag0;
     logic [2:0]  axi_eig_tag1;
     logic        axi_eig_newer;
+    logic [3:0]  axi_next_seq;
 
     axi_slave u_axi (
         .clk           (axi_clk),
@@ -201,6 +204,7 @@ module control_tb;
         .eig_tag0           (axi_eig_tag0),
         .eig_tag1           (axi_eig_tag1),
         .eig_newer          (axi_eig_newer),
+        .next_seq           (axi_next_seq),
         .start_pulse        (start_pulse),
         .config_shadow      (config_shadow),
         .irq                (irq)
@@ -224,6 +228,7 @@ module control_tb;
         .eig_tag0               (eig_tag0),
         .eig_tag1               (eig_tag1),
         .eig_newer              (eig_newer),
+        .frame_count            (frame_count),
         .axi_core_busy          (axi_core_busy),
         .axi_core_reset         (axi_core_reset),
         .axi_event_done         (axi_event_done),
@@ -235,13 +240,17 @@ module control_tb;
         .axi_eig_valid          (axi_eig_valid),
         .axi_eig_tag0           (axi_eig_tag0),
         .axi_eig_tag1           (axi_eig_tag1),
-        .axi_eig_newer          (axi_eig_newer)
+        .axi_eig_newer          (axi_eig_newer),
+        .axi_next_seq           (axi_next_seq)
     );
 
     // ------------------------------------------------------------------------
     // Core stand-in: a report of RUN cycles for each start_take
     // ------------------------------------------------------------------------
 
+    // frame_count counts the reports that ran to the end, and clears one edge
+    // after the registered core reset rises, as the packer's count does.
+
     int         run_count;
     logic [7:0] committed_config;
 
@@ -250,6 +259,7 @@ module control_tb;
             core_busy <= 1'b0;
             event_done <= 1'b0;
             run_count <= 0;
+            frame_count <= '0;
         end else begin
             event_done <= 1'b0;
             if (start_take) begin
@@ -263,6 +273,7 @@ module control_tb;
                 end
                 if (run_count == 1) begin
                     core_busy <= 1'b0;
+                    frame_count <= frame_count + 4'd1;
                 end
             end
         end
@@ -282,6 +293,11 @@ module control_tb;
     logic   write_seen = 1'b0;
     int     handshakes_in_reset = 0;
 
+    // Core state at the edge that accepts a STATUS read
+    logic       read_core_reset = 1'b0;
+    logic [3:0] read_frame_count = '0;
+    int         hidden_reads = 0;
+
     task automatic check(input logic condition, input string what);
         if (condition) begin
             passed++;
@@ -299,6 +315,10 @@ module control_tb;
             core_reset_at_write = axi_core_reset;
             core_reset_after_write = 1'b0;
         end
+        if (arvalid && arready && araddr == STATUS) begin
+            read_core_reset = core_reset;
+            read_frame_count = frame_count;
+        end
         if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)) begin
             if (axi_reset_early || axi_reset) begin
                 handshakes_in_reset++;
@@ -437,6 +457,15 @@ module control_tb;
         rready = 1'b1;
         axi_cycle();
         rready = 1'b0;
+
+        // NEXT_SEQ in every STATUS read, as the count stood at the accepting
+        // edge, and 0 while CORE_RESET reads 1
+        if (address == STATUS) begin
+            check(data[7:4] == (read_core_reset ? 4'd0 : read_frame_count),
+                  $sformatf("NEXT_SEQ reads %0d with count %0d and core reset %b", data[7:4], read_frame_count,
+                            read_core_reset));
+            if (read_core_reset && read_frame_count != 4'd0) hidden_reads++;
+        end
     endtask
 
     task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
@@ -453,8 +482,11 @@ module control_tb;
         check(data == expected, $sformatf("%s: read %08x, expected %08x", what, data, expected));
     endtask
 
+    // NEXT_SEQ is checked in axi_read_full
     task automatic expect_status(input logic [31:0] expected, input string what);
-        expect_register(STATUS, expected, what);
+        logic [31:0] data;
+        axi_read(STATUS, data);
+        check((data & ~NEXT_SEQ) == expected, $sformatf("%s: read %08x, expected %08x", what, data, expected));
     endtask
 
     task automatic clear_flags();
@@ -486,7 +518,7 @@ module control_tb;
     task automatic test_reset_values();
         logic [31:0] data;
 
-        expect_register(ID, 32'h0000_1002, "ID");
+        expect_register(ID, 32'h0000_1003, "ID");
         expect_register(CTRL, 32'h0, "CTRL");
         expect_register(CONFIG, 32'h0, "CONFIG");
         expect_status(32'h0, "STATUS");
@@ -528,7 +560,7 @@ module control_tb;
 
         // Read-only registers take a write with OKAY and keep their value
         axi_write(ID, 32'hffff_ffff);
-        expect_register(ID, 32'h0000_1002, "ID after a write");
+        expect_register(ID, 32'h0000_1003, "ID after a write");
         axi_write(COV_BUFFERS, 32'hffff_ffff);
         expect_register(COV_BUFFERS, 32'h0, "COV_BUFFERS after a write");
 
@@ -792,6 +824,7 @@ module control_tb;
         wait_idle();
         axi_read(STATUS, status);
 
+        status &= ~NEXT_SEQ;
         if (core_reset_at_write) begin
             check(status == START_IGNORED && takes == takes_before,
                   $sformatf("offset %0d: START during CORE_RESET ignored (%08x)", offset, status));
@@ -878,6 +911,7 @@ module control_tb;
 
         // An access in the first cycle after the reset ends
         axi_read(STATUS, status);
+        status &= ~NEXT_SEQ;
         if (write_seen && near(last_write_time, edge_time)) begin
             check(takes == takes_before + 1, $sformatf("offset %0d: accepted START runs once", offset));
             check(status == BUSY, $sformatf("offset %0d: status after AXI reset (%08x)", offset, status));
@@ -928,6 +962,88 @@ module control_tb;
         check(takes == takes_before + 1, "AXI reset after a START starts nothing");
     endtask
 
+    // ------------------------------------------------------------------------
+    // NEXT_SEQ
+    // ------------------------------------------------------------------------
+
+    task automatic expect_next_seq(input logic [3:0] expected, input string what);
+        logic [31:0] status;
+        axi_read(STATUS, status);
+        check(status[7:4] == expected, $sformatf("%s: NEXT_SEQ reads %0d, expected %0d", what, status[7:4], expected));
+    endtask
+
+    task automatic pulse_core_reset();
+        core_rst_n = 1'b0;
+        repeat (2) axi_cycle();
+        core_rst_n = 1'b1;
+        repeat (6) axi_cycle();
+    endtask
+
+    task automatic reports_from_core_reset(input int count);
+        pulse_core_reset();
+        repeat (count) begin
+            axi_write(CTRL, 32'h1);
+            wait_idle();
+        end
+    endtask
+
+    // core_rst_n falls phase core edges after an axi_clk edge. STATUS is read
+    // at every second axi_clk edge from the last one before the fall until
+    // the core has left reset, starting one axi_clk edge later for parity 1.
+    task automatic next_seq_through_core_reset(input int phase, input int parity);
+        logic [31:0] data;
+        logic [1:0]  response;
+
+        reports_from_core_reset(15);
+        @(posedge axi_clk);
+        fork
+            begin
+                repeat (4 + phase) @(posedge core_clk);
+                #(PERIOD / 8);
+                core_rst_n = 1'b0;
+                #(4 * PERIOD);
+                core_rst_n = 1'b1;
+            end
+            begin
+                repeat (1 + parity) axi_cycle();
+                repeat (5) axi_read_full(STATUS, 0, data, response);
+            end
+        join
+        repeat (4) axi_cycle();
+        expect_next_seq(4'd0, $sformatf("phase %0d, parity %0d: after the core reset", phase, parity));
+    endtask
+
+    task automatic test_next_seq();
+        // Through the wrap
+        reports_from_core_reset(0);
+        expect_next_seq(4'd0, "after a core reset");
+        for (int count = 1; count <= 17; count++) begin
+            axi_write(CTRL, 32'h1);
+            wait_idle();
+            expect_next_seq(4'(count), $sformatf("after %0d reports", count));
+        end
+        clear_flags();
+
+        // An AXI reset alone leaves the count
+        axi_rst_n = 1'b0;
+        repeat (4) axi_cycle();
+        axi_rst_n = 1'b1;
+        repeat (4) axi_cycle();
+        expect_next_seq(4'd1, "after an AXI reset alone");
+
+        // Core reset in both phases of axi_clk. Only with the fall one core
+        // edge after an axi_clk edge does an axi_clk edge see CORE_RESET at 1
+        // before the count clears.
+        hidden_reads = 0;
+        for (int phase = 0; phase < 2; phase++) begin
+            for (int parity = 0; parity < 2; parity++) begin
+                next_seq_through_core_reset(phase, parity);
+            end
+        end
+        check(hidden_reads == 1, $sformatf("%0d reads of a count that only the mask hides", hidden_reads));
+        clear_flags();
+    endtask
+
     // ------------------------------------------------------------------------
     // Sequence
     // ------------------------------------------------------------------------
@@ -948,6 +1064,7 @@ module control_tb;
             start_with_axi_reset(offset);
         end
         test_axi_reset_during_report();
+        test_next_seq();
         check(handshakes_in_reset == 0, "no handshake while the AXI domain is in reset");
 
         $display("control: %0d passed, %0d failed", passed, failed);
diff --git a/tests/unit/quant/quant_tb.sv b/tests/unit/quant/quant_tb.sv
index 40e3f3b..731dbc0 100644
--- a/tests/unit/quant/quant_tb.sv
+++ b/tests/unit/quant/quant_tb.sv
@@ -67,6 +67,7 @@ module quant_tb;
     logic         rpt_valid;
     logic         rpt_last;
     logic [63:0]  rpt_data;
+    logic [3:0]   frame_count;
 
     coef_quantizer u_quant (
         .clk          (quant_clk),
@@ -114,7 +115,8 @@ module quant_tb;
         .frame_start   (frame_start),
         .rpt_valid     (rpt_valid),
         .rpt_last      (rpt_last),
-        .rpt_data      (rpt_data)
+        .rpt_data      (rpt_data),
+        .frame_count   (frame_count)
     );
 
     // ========================================================================
@@ -259,6 +261,7 @@ module quant_tb;
         end
         expect_equal({name, " rpt after frame"}, 1024'({rpt_valid, rpt_last, rpt_data}), '0);
         frames_sent++;
+        expect_equal({name, " frame count"}, 1024'(frame_count), 1024'(frames_sent % 16));
     endtask
 
     // ========================================================================
