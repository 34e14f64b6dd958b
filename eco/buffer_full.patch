diff -ru a/checks/revision.mk b/checks/revision.mk
--- a/checks/revision.mk
+++ b/checks/revision.mk
@@ -1,7 +1,7 @@
 # Revision field checks, included by the project Makefile
 
 REVISION := $(PYTHON) checks/revision.py
-REVISION_ID := 0x01
+REVISION_ID := 0x02
 REVISION_OUT := build/revision-case
 REVISION_CASE := tests/cases/revision_bit_folded.py
 
diff -ru a/checks/sim/xprop_top_tb.sv b/checks/sim/xprop_top_tb.sv
--- a/checks/sim/xprop_top_tb.sv
+++ b/checks/sim/xprop_top_tb.sv
@@ -284,7 +284,7 @@
     #2_000;
     apb_read(12'h000, value);
 
-    if (value !== 32'h4450_4501) begin
+    if (value !== 32'h4450_4502) begin
       $display("[%0.1f ns] ERROR ID reads 0x%08h", $realtime, value);
       errors++;
     end
diff -ru a/rtl/dpe_regs.sv b/rtl/dpe_regs.sv
--- a/rtl/dpe_regs.sv
+++ b/rtl/dpe_regs.sv
@@ -96,15 +96,15 @@
 
   assign latency_table = {48'd0, clock_latency};
 
-  // Revision field, 0x01
+  // Revision field, 0x02
   // Each bit has a tie-high and a tie-low cell side by side, and only one of
   // them is wired, so that a metal change alone can set the bit. The bits go
   // through a kept instance, since synthesis would otherwise drop the unwired
   // ties and fold the wired ones into the read multiplexer.
-  sg13g2_tiehi rev_bit_0_hi (.L_HI(rev_bit_0));
-  sg13g2_tielo rev_bit_0_lo (.L_LO());
-  sg13g2_tiehi rev_bit_1_hi (.L_HI());
-  sg13g2_tielo rev_bit_1_lo (.L_LO(rev_bit_1));
+  sg13g2_tiehi rev_bit_0_hi (.L_HI());
+  sg13g2_tielo rev_bit_0_lo (.L_LO(rev_bit_0));
+  sg13g2_tiehi rev_bit_1_hi (.L_HI(rev_bit_1));
+  sg13g2_tielo rev_bit_1_lo (.L_LO());
   sg13g2_tiehi rev_bit_2_hi (.L_HI());
   sg13g2_tielo rev_bit_2_lo (.L_LO(rev_bit_2));
   sg13g2_tiehi rev_bit_3_hi (.L_HI());
diff -ru a/rtl/dpe_seq.sv b/rtl/dpe_seq.sv
--- a/rtl/dpe_seq.sv
+++ b/rtl/dpe_seq.sv
@@ -67,6 +67,7 @@
   logic [4:0]      flush_wait;
   logic            records_clk;
   logic            command_clk;
+  logic            hdr_push_next;
 
   // write pointers
   // Reset with either core or clk_tdc reset, because a clk_tdc reset moves
@@ -290,8 +291,12 @@
   assign write_enable = sweep_busy && write_frame;
 
   // buffer-full flag
-  // Set when a written frame completes, cleared by the readout's done toggle.
-  // A readout reset frees it as well, through its own synchronizer.
+  // Set on the edge that pushes the header, from the push's next value, so
+  // that a frame end in the cycle after a written frame's sweep already
+  // finds the buffer full. Cleared by the readout's done toggle. A readout
+  // reset frees it as well, through its own synchronizer.
+  assign hdr_push_next = (state != IDLE) && (state != OPEN) && (end_done == 4'b1111) && write_frame;
+
   dpe_sync u_sync_done (.clk(clk), .rst_n(buffer_rst_n), .d(done_toggle), .q(done_sync));
 
   always_ff @(posedge clk or negedge buffer_rst_n) begin
@@ -300,7 +305,7 @@
       buffer_full <= 1'b0;
     end else begin
       done_prev <= done_sync;
-      if (hdr_push) buffer_full <= 1'b1;
+      if (hdr_push_next) buffer_full <= 1'b1;
       else if (done_sync != done_prev) buffer_full <= 1'b0;
     end
   end
diff -ru a/tb/dpe_tb.sv b/tb/dpe_tb.sv
--- a/tb/dpe_tb.sv
+++ b/tb/dpe_tb.sv
@@ -1351,8 +1351,9 @@
 
   longint frame_edge = 0;
 
-  task automatic pulse_frame(bit end_edge);
+  task automatic pulse_frame(bit end_edge, int parity = -1);
     @(core_drive);
+    if (parity >= 0 && core_edges % 2 != parity) @(core_drive);
     frame_edge = core_edges;
     if (end_edge) frame_end = 1'b1;
     else frame_start = 1'b1;
@@ -1405,11 +1406,11 @@
     end
   endtask
 
-  task automatic do_finish_end();
+  task automatic do_finish_end(int parity = -1);
     logic [15:0] ovf [4];
     logic [15:0] ovf_alternative [4];
     wait_ts_margin();
-    pulse_frame(1'b1);
+    pulse_frame(1'b1, parity);
     model.frame_end(end_written);
     frames_ended++;
     if (!end_written) frames_dropped++;
@@ -1770,7 +1771,7 @@
         CALL_READ_CLK_LAT: do_read_clk_lat(call_int[0]);
         CALL_START_FRAME: do_start_frame(call_int[0] != 0);
         CALL_PREPARE_END: do_prepare_end(call_int[0] != 0);
-        CALL_FINISH_END: do_finish_end();
+        CALL_FINISH_END: do_finish_end(call_int[0]);
         CALL_END_FRAME: do_end_frame(call_int[0] != 0);
         CALL_WAIT_ENDING: do_wait_ending(call_int[0] != 0);
         CALL_WAIT_BUFFER_FREE: do_wait_buffer_free();
@@ -1902,8 +1903,9 @@
     wait (!call_pending);
   endtask
 
-  task automatic finish_end();
+  task automatic finish_end(int parity = -1);
     wait (!call_pending);
+    call_int[0] = parity;
     call_code = CALL_FINISH_END;
     call_pending = 1'b1;
     wait (!call_pending);
@@ -2219,6 +2221,7 @@
   localparam int CONFIG_IN_SWEEP = 30;
   localparam int ACK_SEARCH_LOW  = 1030;
   localparam int ACK_SEARCH_HIGH = 1094;
+  localparam int ENDING_WINDOW   = 1;
 
   task automatic test_frames();
     logic [31:0] status;
@@ -2400,6 +2403,66 @@
     wait_ending(1'b0);
     expect_frame_counts("after frame 6");
     expect_ignored_edges("after frame 6");
+
+    // A written frame must set the buffer-full flag by the first cycle in
+    // which the sequencer can take another end, so a second end at or after
+    // the distance found above is dropped and leaves the frame in the buffer
+    // whole. An APB read crosses into the core by handshake and cannot be
+    // placed on that cycle, so the flag is read after the second end and the
+    // drop is seen in FRAME, the next header and the depth words.
+    note("frame end just after the sweep of a written frame");
+    header_ready_percent = 100;
+    payload_ready_percent = 100;
+    frame_open = 1'b0;
+    for (int parity = 0; parity < 2; parity++) begin
+      for (int distance = ending_cycles[parity] - ENDING_WINDOW; distance <= ending_cycles[parity] + ENDING_WINDOW;
+           distance++) begin
+        longint end_edge;
+        bit taken;
+        string where;
+
+        // write a frame with seeded pixels
+        if (!frame_open) start_frame();
+        for (int q = 0; q < 4; q++) queue_distinct(q, 4, 64);
+        settle("written frame before a second end");
+        wait_buffer_free();
+        prepare_end(1'b1);
+        finish_end(parity);
+        end_edge = frame_edge;
+
+        // keep a start and send photons for the next frame
+        repeat (200) @(core_drive);
+        pulse_frame(1'b0);
+        #(FRAME_MARGIN);
+        for (int q = 0; q < 4; q++) queue_distinct(q, 4, 80);
+        wait_queues_empty();
+
+        // end the kept frame near the end of ENDING
+        where = $sformatf("end %0d cycles after a written frame end at an edge of parity %0d", distance, parity);
+        note(where);
+        while (core_edges < end_edge + distance) @(core_drive);
+        frame_end = 1'b1;
+        repeat (2) @(core_drive);
+        frame_end = 1'b0;
+        taken = distance >= ending_cycles[parity];
+        if (taken) begin
+          model.frame_end(1'b0);
+          frames_ended++;
+          frames_dropped++;
+        end else begin
+          ignored_edges++;
+        end
+        frame_open = !taken;
+
+        // check the flag, the edge count and the drop
+        wait_ending(frame_open);
+        read_status(status);
+        if (!status[STATUS_FULL] || int'(status[31:16]) != ignored_edges)
+          fail($sformatf("%s: STATUS 0x%08h, expected the buffer full and %0d ignored edges", where, status,
+                         ignored_edges));
+        expect_frame_counts(where);
+      end
+    end
   endtask
 
   // Overflow between frames and in a frame
diff -ru a/tb/dpe_tb_pkg.sv b/tb/dpe_tb_pkg.sv
--- a/tb/dpe_tb_pkg.sv
+++ b/tb/dpe_tb_pkg.sv
@@ -33,7 +33,7 @@
   endfunction
 
   // register values
-  localparam logic [31:0] ID_VALUE      = 32'h4450_4501;
+  localparam logic [31:0] ID_VALUE      = 32'h4450_4502;
   localparam logic [31:0] EM_CFG_RESET  = 32'h0080_0308;
   localparam logic [31:0] CTRL_MASK     = 32'h0000_003F;
   localparam logic [31:0] EM_CFG_MASK   = 32'h03FF_07FF;
