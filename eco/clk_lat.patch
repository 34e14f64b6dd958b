diff --git a/checks/sim/figures.py b/checks/sim/figures.py
index efc2564..fdec1db 100644
--- a/checks/sim/figures.py
+++ b/checks/sim/figures.py
@@ -18,9 +18,11 @@ LATENCY_COLUMNS = [
     ("lost_or_duplicated", "lost or dup."),
 ]
 CLK_LAT_COLUMNS = [
-    ("clk_lat_stop_diff", "stop"),
-    ("clk_lat_busy_diff", "busy stop"),
-    ("clk_lat_restart_diff", "restart"),
+    ("clk_lat_stop_reads", "new stop"),
+    ("clk_lat_restart_reads", "new restart"),
+    ("clk_lat_kept_reads", "kept"),
+    ("clk_lat_not_recorded", "not recorded"),
+    ("clk_lat_mismatches", "mismatches"),
 ]
 
 
@@ -29,7 +31,7 @@ def lower_is_worse(name):
 
 
 def summed(name):
-    return name.endswith("lost_or_duplicated")
+    return name.endswith("lost_or_duplicated") or name.split(".")[-1].startswith("clk_lat_")
 
 
 def read_figures(paths):
@@ -66,7 +68,7 @@ def cell(worst, gate, name):
     value = worst.get(f"{gate}.{name}")
     if value is None:
         return "-"
-    return f"{value:.1f}" if name.endswith("_pct") or name.startswith("clk_lat") else f"{value:g}"
+    return f"{value:.1f}" if name.endswith("_pct") else f"{value:g}"
 
 
 def table(worst, columns):
@@ -97,7 +99,7 @@ def main():
 
     print(f"worst over {len(args.logs)} runs (lost or duplicated: the sum)")
     print(table(worst, LATENCY_COLUMNS))
-    print("largest exact latency minus CLK_LAT field, in clk_core cycles")
+    print("CLK_LAT reads against the exact figures, summed over the runs")
     print(table(worst, CLK_LAT_COLUMNS))
     for name in ("stop_cycles", "restart_cycles", "gated_pulse_pct"):
         if name in worst:
diff --git a/checks/sim/stop_restart_tb.sv b/checks/sim/stop_restart_tb.sv
index 2bc8175..bdba7da 100644
--- a/checks/sim/stop_restart_tb.sv
+++ b/checks/sim/stop_restart_tb.sv
@@ -238,7 +238,6 @@ module tb;
   string gate_name [6] = '{"u_gate_core0", "u_gate_core1", "u_gate_core2", "u_gate_core3",
                            "u_gate_tdc", "u_gate_ro"};
   real   gate_period [6] = '{CORE_PERIOD, CORE_PERIOD, CORE_PERIOD, CORE_PERIOD, TDC_PERIOD, RO_PERIOD};
-  string kind_name [3] = '{"stop", "busy stop", "restart"};
 
   int  stop_runs [6];
   int  stop_worst [6];
@@ -254,11 +253,17 @@ module tb;
   int  lost [6];
   int  errors = 0;
 
-  // exact figures waiting for the next CLK_LAT read, and what the reads gave
-  int  lat_exact [6][3];
-  int  lat_events [6][3];
-  int  lat_pairs [6][3];
-  real lat_diff [6][3];
+  // CLK_LAT fields (0 stop, 1 restart): the value that each must read, the
+  // figures recorded since the last read, and what the reads gave
+  int  lat_expect [6][2];
+  int  lat_exact [6][2];
+  int  lat_events [6][2];
+  int  lat_pairs [6][2];
+  int  lat_kept [6][2];
+  int  lat_unrecorded [6];
+  int  lat_unrecorded_read [6];
+  int  lat_mismatches [6];
+  bit  lat_unrecorded_due [6];
 
   function automatic void fail(string what);
     errors++;
@@ -274,8 +279,18 @@ module tb;
   endfunction
 
   function automatic void keep_for_clk_lat(int g, int kind, int cycles);
-    lat_exact[g][kind] = cycles;
-    lat_events[g][kind]++;
+    int field;
+    field = (kind == 2) ? 1 : 0;
+    lat_exact[g][field] = cycles;
+    lat_expect[g][field] = (cycles > 4095) ? 4095 : cycles;
+    lat_events[g][field]++;
+  endfunction
+
+  // a stop or restart that the definitions do not record
+  function automatic void not_recorded(int g, string why);
+    note($sformatf("%s: %s, CLK_LAT must keep its fields", gate_name[g], why));
+    lat_unrecorded[g]++;
+    lat_unrecorded_due[g] = 1'b1;
   endfunction
 
   function automatic void record_stop(int g, int cycles, string how, bit pair = 1'b1);
@@ -304,11 +319,14 @@ module tb;
     if (margin < 0) fail($sformatf("%s busy stop %0d core cycles, %0d over its bound (%s)", gate_name[g], cycles, -margin, how));
   endfunction
 
-  function automatic void record_restart(int g, int cycles, string how);
+  // The limit holds for a host that takes every beat at once.
+  function automatic void record_restart(int g, int cycles, string how, bit limited = 1'b1);
     note($sformatf("%s restart %0d core cycles (%s)", gate_name[g], cycles, how));
-    restart_runs[g]++;
-    if (cycles > restart_worst[g]) restart_worst[g] = cycles;
-    if (cycles > RESTART_LIMIT)
+    if (limited) begin
+      restart_runs[g]++;
+      if (cycles > restart_worst[g]) restart_worst[g] = cycles;
+    end
+    if (limited && cycles > RESTART_LIMIT)
       fail($sformatf("%s restart %0d core cycles, limit %0d (%s)", gate_name[g], cycles, RESTART_LIMIT, how));
     keep_for_clk_lat(g, 2, cycles);
   endfunction
@@ -321,7 +339,6 @@ module tb;
       restart_worst[g] = -1;
       high_min[g] = 1.0e9;
       low_min[g] = 1.0e9;
-      for (int kind = 0; kind < 3; kind++) lat_diff[g][kind] = -1.0e9;
     end
   end
 
@@ -348,6 +365,7 @@ module tb;
   realtime cfg_ack_fall [4];
   bit      sweep_due [4];
   int      frame_pulses = 0;
+  int      frames_written = 0;
   realtime frame_end_time = 0.0;
   int      config_writes = 0;
   realtime valid_fall = 0.0;
@@ -361,6 +379,7 @@ module tb;
   realtime ctrl_fall [6];
   logic [5:0] ctrl_seen = '0;
   bit      stop_open [6];
+  bit      cancel_expected [6];
   bit      restart_pending [6];
   int      request_sent [6];
   int      request_frames [6];
@@ -388,15 +407,21 @@ module tb;
     end
   endfunction
 
+  // A stop whose gate has held back no edge yet is cancelled by the clear.
+  // The waits in the sequence leave at least one clk_tdc or clk_ro cycle
+  // between a closed gate and its clear, so the synchronizer never decides.
   function automatic void stop_released(int g);
     ctrl_fall[g] = $realtime;
     if (stop_open[g]) begin
-      fail($sformatf("the stop of %s never completed before its bit was cleared", gate_name[g]));
       stop_open[g] = 1'b0;
+      if (!cancel_expected[g]) fail($sformatf("the stop of %s never completed before its bit was cleared", gate_name[g]));
+      not_recorded(g, "stop cancelled by the clear before the gate closed, and no restart");
+    end else if (g >= 4) begin
+      restart_pending[g] = 1'b1;
+    end else if (asleep[g] && !wake_pending[g]) begin
+      not_recorded(g, "bit cleared with nothing waiting, no restart");
     end
-    if (g >= 4) restart_pending[g] = 1'b1;
-    else if (asleep[g] && !wake_pending[g])
-      note($sformatf("%s: bit cleared with nothing waiting, no restart to count", gate_name[g]));
+    cancel_expected[g] = 1'b0;
   endfunction
 
   always @(ctrl) begin
@@ -466,9 +491,14 @@ module tb;
       end
     end
     if (ctrl_seen[g] !== 1'b1) how = {how, ", bit already cleared"};
-    record_stop(g, core_cycles(from, gate_rise[g]), how, !busy);
+    if (g == 4 && how == "idle again") how = "after timestamps, bit still set, not a stop";
+    record_stop(g, core_cycles(from, gate_rise[g]), how, !busy && how != "after timestamps, bit still set, not a stop");
 
     if (g < 4) begin
+      if (wake_pending[g]) begin
+        not_recorded(g, "stopped again before the pop of the waking timestamp, restart dropped");
+        wake_pending[g] = 1'b0;
+      end
       asleep[g] = 1'b1;
       if (!wake_pending[g] && entries[g].size() > 0) begin
         wake_pending[g] = 1'b1;
@@ -570,7 +600,7 @@ module tb;
     if (wake_pending[q] && serial == wake_serial[q]) begin
       wake_pending[q] = 1'b0;
       if (pop) record_restart(q, core_cycles(wake_time[q], at), "woken by a timestamp, to the pop");
-      else note($sformatf("%s: the waking entry was discarded, no restart to count", gate_name[q]));
+      else not_recorded(q, "the waking timestamp was discarded, no restart");
     end
   endfunction
 
@@ -714,35 +744,39 @@ module tb;
     write_ctrl(next);
   endtask
 
-  // Pair each exact figure since the last read with its CLK_LAT field. The
-  // field is scaled to clk_core cycles by the periods alone, so the difference
-  // shows what a conversion has to add.
+  // Each field must read exactly the figure of the last stop or restart that
+  // was recorded, and keep its value through those that are not.
   task automatic read_clk_lat(int g);
     logic [31:0] value;
+    int          field [2];
     apb_read(clk_lat(g), value);
-    for (int kind = 0; kind < 3; kind++) begin
-      if (lat_events[g][kind] > 0) begin
-        int  field;
-        real field_core;
-        real diff;
-        field = (kind == 2) ? int'(value[11:8]) : int'(value[3:0]);
-        field_core = real'(field) * gate_period[g] / CORE_PERIOD;
-        diff = real'(lat_exact[g][kind]) - field_core;
-        note($sformatf("CLK_LAT %s %s: field %0d (%.2f core cycles), exact %0d, exact minus field %.2f%s",
-                       gate_name[g], kind_name[kind], field, field_core, lat_exact[g][kind], diff,
-                       lat_events[g][kind] > 1 ? $sformatf(", last of %0d", lat_events[g][kind]) : ""));
-        lat_pairs[g][kind]++;
-        if (diff > lat_diff[g][kind]) lat_diff[g][kind] = diff;
-        lat_events[g][kind] = 0;
+    field[0] = int'(value[11:0]);
+    field[1] = int'(value[27:16]);
+    if (value[15:12] !== 4'd0 || value[31:28] !== 4'd0)
+      fail($sformatf("CLK_LAT %s reads 0x%08h, bits 15:12 and 31:28 must be 0", gate_name[g], value));
+    for (int f = 0; f < 2; f++) begin
+      string what;
+      if (lat_events[g][f] > 0) begin
+        what = $sformatf("exact %0d%s%s", lat_exact[g][f],
+                         lat_exact[g][f] > 4095 ? ", saturated to 4095" : "",
+                         lat_events[g][f] > 1 ? $sformatf(", last of %0d", lat_events[g][f]) : "");
+        lat_pairs[g][f]++;
+      end else begin
+        what = $sformatf("none recorded since the last read, kept %0d", lat_expect[g][f]);
+        lat_kept[g][f]++;
+      end
+      note($sformatf("CLK_LAT %s %s: field %0d, %s", gate_name[g], f == 0 ? "stop" : "restart", field[f], what));
+      if (field[f] !== lat_expect[g][f]) begin
+        lat_mismatches[g]++;
+        fail($sformatf("CLK_LAT %s %s field %0d, expected %0d", gate_name[g], f == 0 ? "stop" : "restart",
+                       field[f], lat_expect[g][f]));
       end
+      lat_events[g][f] = 0;
     end
+    if (lat_unrecorded_due[g]) lat_unrecorded_read[g]++;
+    lat_unrecorded_due[g] = 1'b0;
   endtask
 
-  // drop exact figures that the hardware meter does not measure
-  function automatic void forget_clk_lat(int g);
-    for (int kind = 0; kind < 3; kind++) lat_events[g][kind] = 0;
-  endfunction
-
   task automatic wait_core(int cycles);
     repeat (cycles) @(posedge clk_core);
   endtask
@@ -772,6 +806,7 @@ module tb;
     if (end_edge) begin
       frame_end = 1'b1;
       frame_end_time = $realtime;
+      frames_written++;
       for (int q = 0; q < 4; q++) sweep_due[q] = 1'b1;
     end else begin
       frame_start = 1'b1;
@@ -880,7 +915,6 @@ module tb;
       wait_written((q + 1) % 4, "clk_tdc shut");
       wait_core(20);
     end
-    forget_clk_lat(4);
 
     wait_core($urandom % 5);
     set_ctrl(4, 1'b0);
@@ -924,6 +958,87 @@ module tb;
     wait_core(4);
   endtask
 
+  // set a partition's bit while entries for one pixel wait, and clear it
+  // again long before they are done
+  task automatic cancel_round(int q);
+    int pixel;
+    pixel = 56 + q;
+    note($sformatf("partition %0d: stop set and cleared with entries for pixel %0d waiting", q, pixel));
+    repeat (24) send_timestamp(q, pixel);
+    cancel_expected[q] = 1'b1;
+    set_ctrl(q, 1'b1);
+    wait_core(20);
+    set_ctrl(q, 1'b0);
+    read_clk_lat(q);
+    wait_core(400);
+  endtask
+
+  // Set the clk_tdc and partition 1 bits early in a burst of about 4,900
+  // clk_core cycles, so that both busy stops read 4095.
+  task automatic saturation_round();
+    fork
+      for (int i = 0; i < 2100; i++) send_timestamp(0);
+      for (int i = 0; i < 2100; i++) send_timestamp(1);
+      begin
+        #200;
+        write_ctrl(ctrl_value | 6'h12);
+      end
+    join
+    wait_stopped(4, 50, "clk_tdc stop after a long burst");
+    wait_stopped(1, 2000, "partition 1 stop after a long burst");
+    read_clk_lat(4);
+    read_clk_lat(1);
+    write_ctrl(ctrl_value & 6'h2d);
+    wait_restart(4, "clk_tdc release after a long burst");
+    read_clk_lat(4);
+    read_clk_lat(1);
+  endtask
+
+  // set and clear the clk_tdc bit in the middle of a long burst
+  task automatic tdc_cancel_round();
+    fork
+      for (int i = 0; i < 100; i++) send_timestamp(0);
+      for (int i = 0; i < 100; i++) send_timestamp(1);
+      begin
+        #200;
+        cancel_expected[4] = 1'b1;
+        set_ctrl(4, 1'b1);
+        wait_core(10);
+        set_ctrl(4, 1'b0);
+      end
+    join
+    wait_core(20);
+    read_clk_lat(4);
+    for (int q = 0; q < 2; q++) wait_written(q, "clk_tdc stop cancelled");
+  endtask
+
+  // Timestamps that reach a stopped partition between frames do not wake
+  // it. The frame start wakes it and discards them, which records no
+  // restart, and a timestamp written just after the start is popped by a
+  // partition that is already running.
+  task automatic discard_start(int q);
+    note($sformatf("partition %0d stopped between frames, timestamps written, then a frame start", q));
+    set_ctrl(q, 1'b1);
+    wait_stopped(q, 50, "stop between frames");
+    read_clk_lat(q);
+    repeat (3) send_timestamp(q);
+    wait_written(q, "timestamps between frames");
+    wait_core(40);
+    if (gate_open[q]) fail($sformatf("%s woke for timestamps between frames", gate_name[q]));
+    fork
+      pulse_frame(1'b0);
+      begin
+        wait_core(3);
+        send_timestamp(q);
+      end
+    join
+    wait_core(20);
+    wait_asleep(q, "discards after the frame start");
+    read_clk_lat(q);
+    set_ctrl(q, 1'b0);
+    wait_core(4);
+  endtask
+
   // The register file finishes every configuration handshake before it takes
   // the next APB write, so the CTRL write is issued right behind it.
   task automatic config_then_stop(int q);
@@ -971,7 +1086,6 @@ module tb;
     wait_stopped(4, 50, "clk_tdc stop");
     read_clk_lat(4);
     partition_round(q, "while clk_tdc is stopped");
-    forget_clk_lat(4);
     set_ctrl(4, 1'b0);
     wait_restart(4, "clk_tdc release");
     read_clk_lat(4);
@@ -1007,9 +1121,33 @@ module tb;
     write_ctrl(ctrl_value & 6'h30);
   endtask
 
+  // Release clk_ro and record its restart at the first word that the host
+  // takes. The header of every frame end is pushed long before a release
+  // in this sequence, so the host's count tells whether anything waits.
+  task automatic ro_release(bit fast, string what);
+    bit waiting;
+    waiting = host_header < 3 * frames_written || host_beats < BEATS * frames_written;
+    if (fast) ready_pct = 100;
+    await_take = 1'b1;
+    set_ctrl(5, 1'b0);
+    while (waiting && await_take && $realtime < ctrl_fall[5] + 20_000.0) @(posedge clk_ro);
+    restart_pending[5] = 1'b0;
+    if (!waiting) begin
+      not_recorded(5, $sformatf("%s, nothing waiting at the restart", what));
+    end else if (await_take) begin
+      fail("the restart of u_gate_ro never completed");
+    end else begin
+      record_restart(5, core_cycles(ctrl_fall[5], first_take),
+                     $sformatf("%s, to the first word taken%s", what, fast ? "" : " by a stalling host"), fast);
+    end
+    await_take = 1'b0;
+    read_clk_lat(5);
+    ready_pct = 75;
+  endtask
+
   // stop clk_ro with beats in flight and release it, and optionally stop a
   // partition while clk_ro is shut
-  task automatic ro_round(int round, int at_beat, bit measure, int partition = -1);
+  task automatic ro_round(int round, int at_beat, bit fast, int partition = -1);
     int beats_at_stop;
     note($sformatf("clk_ro, round %0d at beat %0d", round, at_beat));
     while (host_beats % BEATS < at_beat) @(posedge clk_ro);
@@ -1027,27 +1165,43 @@ module tb;
     end
     repeat (20 + $urandom % 20) @(posedge clk_ro);
     if (host_beats != beats_at_stop) fail("the host took beats while clk_ro was shut");
+    ro_release(fast, $sformatf("round %0d", round));
+  endtask
 
-    if (measure) ready_pct = 100;
-    await_take = 1'b1;
-    set_ctrl(5, 1'b0);
-    while (await_take && $realtime < ctrl_fall[5] + 2000.0) @(posedge clk_ro);
-    restart_pending[5] = 1'b0;
-    if (beats_at_stop % BEATS == 0 && host_header % 3 == 0) begin
-      note("the frame was read out before the stop, nothing to restart");
-      await_take = 1'b0;
-    end else if (await_take) begin
-      fail("the restart of u_gate_ro never completed");
-      await_take = 1'b0;
-    end else if (measure) begin
-      record_restart(5, core_cycles(ctrl_fall[5], first_take), "bit cleared, to the first beat taken");
-      read_clk_lat(5);
-    end else begin
-      note($sformatf("clk_ro restart %0d core cycles to the first beat with a stalling host",
-                     core_cycles(ctrl_fall[5], first_take)));
-      forget_clk_lat(5);
-    end
-    ready_pct = 75;
+  // end a frame while clk_ro is stopped, so that its header waits for the
+  // restart
+  task automatic ro_header_round();
+    logic [31:0] status;
+    note("clk_ro stopped, then a frame ends and its header waits");
+    set_ctrl(5, 1'b1);
+    wait_stopped(5, 50, "clk_ro stop before a frame end");
+    read_clk_lat(5);
+    pulse_frame(1'b1);
+    wait_core(SWEEP_CYCLES);
+    do begin
+      apb_read(STATUS, status);
+    end while (status[2] !== 1'b1 && $realtime < frame_end_time + 40_000.0);
+    if (status[2] !== 1'b1) fail("the frame end wrote no header while clk_ro was stopped");
+    if (host_header % 3 != 0) fail("the host took a header word while clk_ro was stopped");
+    ro_release(1'b1, "header written during the stop");
+  endtask
+
+  // stop and release clk_ro with nothing to read, then read a whole frame
+  // while the gate runs, which must not count as that restart's event
+  task automatic ro_idle_round();
+    note("clk_ro stopped and released with nothing to read");
+    set_ctrl(5, 1'b1);
+    wait_stopped(5, 50, "clk_ro stop, nothing to read");
+    read_clk_lat(5);
+    repeat (10) @(posedge clk_ro);
+    ro_release(1'b1, "nothing to read");
+
+    note("frame 2: no events, read out after that release");
+    pulse_frame(1'b0);
+    wait_core(20);
+    pulse_frame(1'b1);
+    wait_frame_read(3, 200_000.0);
+    read_clk_lat(5);
   endtask
 
   task automatic wait_frame_read(int frames, real timeout);
@@ -1103,8 +1257,15 @@ module tb;
     note("frame 0: clk_tdc stopped during a burst");
     for (int round = 0; round < 2; round++) tdc_busy_round(round);
 
+    note("frame 0: clk_tdc stop cancelled during a burst");
+    tdc_cancel_round();
+    note("frame 0: busy stops longer than a field holds");
+    saturation_round();
+
     note("frame 0: partitions stopped with entries in their FIFOs");
     for (int q = 0; q < 4; q++) drain_round(q);
+    note("frame 0: partition stops cancelled while entries wait");
+    for (int q = 0; q < 4; q++) cancel_round(q);
 
     note("frame 0: stop bits set during a burst");
     fork
@@ -1150,20 +1311,24 @@ module tb;
     ro_round(3, 1500 + $urandom % 100, 1'b1, 0);
     wait_frame_read(1, 100_000.0);
 
+    note("frame 1: start with timestamps waiting in a stopped partition");
+    discard_start(2);
+
     note("frame 1: clk_ro stops with a stalling host");
-    pulse_frame(1'b0);
-    wait_core(20);
     fork
       for (int i = 0; i < 8; i++) send_timestamp(0);
       for (int i = 0; i < 8; i++) send_timestamp(3);
     join
     #300;
+    ro_header_round();
     ready_pct = 40;
-    pulse_frame(1'b1);
     ro_round(4, 10, 1'b0);
+    ready_pct = 40;
     ro_round(5, 1000, 1'b0);
+    ready_pct = 40;
     ro_round(6, 2030, 1'b0);
     wait_frame_read(2, 200_000.0);
+    ro_idle_round();
 
     note("accounting");
     #2_000;
@@ -1190,11 +1355,12 @@ module tb;
       if (wake_pending[q]) fail($sformatf("the restart of %s never completed", gate_name[q]));
     end
     lost[4] += tdc_edges_missed;
-    lost[5] = host_errors + (host_header > 6 ? host_header - 6 : 6 - host_header)
-              + (host_beats > 2 * BEATS ? host_beats - 2 * BEATS : 2 * BEATS - host_beats);
+    lost[5] = host_errors + (host_header > 3 * frames_written ? host_header - 3 * frames_written : 3 * frames_written - host_header)
+              + (host_beats > BEATS * frames_written ? host_beats - BEATS * frames_written : BEATS * frames_written - host_beats);
     note($sformatf("clk_tdc: %0d edges sampled a timestamp, %0d of them held by the gate", tdc_edges_sampled, tdc_edges_missed));
     note($sformatf("host: %0d header words, %0d beats, %0d frames", host_header, host_beats, host_frames));
-    if (host_header != 6 || host_beats != 2 * BEATS) fail("the host did not take exactly two frames");
+    if (frames_written != 3 || host_header != 3 * frames_written || host_beats != BEATS * frames_written)
+      fail("the host did not take exactly three frames");
     for (int g = 0; g < 6; g++) if (stop_open[g]) fail($sformatf("the stop of %s never completed", gate_name[g]));
 
     report();
@@ -1236,8 +1402,10 @@ module tb;
       if (high_pct < PULSE_LIMIT || low_pct < PULSE_LIMIT)
         fail($sformatf("%s gated pulse %.1f%% high, %.1f%% low, limit %.0f%%", gate_name[g], high_pct, low_pct, PULSE_LIMIT));
       if (gated_unknown[g] != 0) fail($sformatf("%s was unknown %0d times", gate_name[g], gated_unknown[g]));
-      if (lat_pairs[g][0] == 0 || lat_pairs[g][2] == 0)
+      if (lat_pairs[g][0] == 0 || lat_pairs[g][1] == 0)
         fail($sformatf("%s: no stop or no restart was paired with CLK_LAT", gate_name[g]));
+      if (lat_unrecorded_read[g] == 0)
+        fail($sformatf("%s: no read followed a stop or restart that is not recorded", gate_name[g]));
 
       if (stop_worst[g] > stop_all) stop_all = stop_worst[g];
       if (restart_worst[g] > restart_all) restart_all = restart_worst[g];
@@ -1246,16 +1414,10 @@ module tb;
     end
 
     $display("");
-    $display("gate          CLK_LAT pairs and largest exact minus field, in core cycles");
-    for (int g = 0; g < 6; g++) begin
-      string line;
-      line = padded(gate_name[g], 12);
-      for (int kind = 0; kind < 3; kind++)
-        line = {line, $sformatf("  %s %0d, %s", kind_name[kind], lat_pairs[g][kind],
-                                lat_pairs[g][kind] > 0 ? $sformatf("%.2f", lat_diff[g][kind]) : "-")};
-      $display("%s", line);
-    end
-
+    $display("gate          CLK_LAT reads: stop new kept  restart new kept  not recorded  mismatches");
+    for (int g = 0; g < 6; g++)
+      $display("%s %17d %4d %12d %4d %13d %11d", padded(gate_name[g], 12), lat_pairs[g][0], lat_kept[g][0],
+               lat_pairs[g][1], lat_kept[g][1], lat_unrecorded[g], lat_mismatches[g]);
     $display("");
     for (int g = 0; g < 6; g++) begin
       $display("FIGURE %s.stop_cycles %0d", gate_name[g], stop_worst[g]);
@@ -1265,10 +1427,11 @@ module tb;
       $display("FIGURE %s.high_pct %.1f", gate_name[g], 100.0 * high_min[g] / gate_period[g]);
       $display("FIGURE %s.low_pct %.1f", gate_name[g], 100.0 * low_min[g] / gate_period[g]);
       $display("FIGURE %s.lost_or_duplicated %0d", gate_name[g], lost[g]);
-      for (int kind = 0; kind < 3; kind++)
-        if (lat_pairs[g][kind] > 0)
-          $display("FIGURE %s.clk_lat_%s_diff %.2f", gate_name[g], kind == 0 ? "stop" : kind == 1 ? "busy" : "restart",
-                   lat_diff[g][kind]);
+      $display("FIGURE %s.clk_lat_stop_reads %0d", gate_name[g], lat_pairs[g][0]);
+      $display("FIGURE %s.clk_lat_restart_reads %0d", gate_name[g], lat_pairs[g][1]);
+      $display("FIGURE %s.clk_lat_kept_reads %0d", gate_name[g], lat_kept[g][0] + lat_kept[g][1]);
+      $display("FIGURE %s.clk_lat_not_recorded %0d", gate_name[g], lat_unrecorded[g]);
+      $display("FIGURE %s.clk_lat_mismatches %0d", gate_name[g], lat_mismatches[g]);
     end
     $display("FIGURE stop_cycles %0d", stop_all);
     $display("FIGURE restart_cycles %0d", restart_all);
diff --git a/rtl/dpe_gate_meter.sv b/rtl/dpe_gate_meter.sv
index 32b03d2..d9cfcbb 100644
--- a/rtl/dpe_gate_meter.sv
+++ b/rtl/dpe_gate_meter.sv
@@ -1,106 +1,158 @@
-// Gate latency meter
+// Gate latency meter for clk_tdc and clk_ro
 
 module dpe_gate_meter (
-  input  logic       clk,
-  input  logic       rst_n,
-  input  logic       stop_sync,
-  input  logic       enable,
-  input  logic       waiting,
-  input  logic       event_seen,
-
-  input  logic       core_clk,
-  input  logic       core_rst_n,
-  output logic [7:0] latency
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        stop_sync,
+  input  logic        enable,
+  input  logic        waiting,
+  input  logic        event_seen,
+
+  input  logic        core_clk,
+  input  logic        core_rst_n,
+  input  logic        stop,
+  input  logic [3:0]  cycle_gray,
+  input  logic [3:0]  cycle_count,
+  output logic [23:0] latency
 );
 
-  logic       stop_prev;
-  logic       stopping;
-  logic       restarting;
-  logic       closed;
-  logic [3:0] stop_count;
-  logic [3:0] restart_count;
-  logic [3:0] stop_latency;
-  logic [3:0] restart_latency;
-  logic       update;
-  logic       update_sync;
-  logic       update_prev;
-
-  // measure on the ungated clock
-  // Stop counts the passed edges after the synchronized bit rises, restart
-  // counts edges from its fall to the first event.
+  logic [3:0]  cycle_sync;
+  logic        stop_prev;
+  logic [1:0]  passed;
+  logic [1:0]  seen;
+  logic        armed;
+  logic        closed;
+  logic        restarting;
+  logic        stop_event;
+  logic        restart_event;
+  logic        bit_cleared;
+  logic [3:0]  stop_stamp;
+  logic [3:0]  restart_stamp;
+  logic        stop_toggle;
+  logic        restart_toggle;
+
+  logic [1:0]  toggle_sync;
+  logic        stop_taken;
+  logic        restart_taken;
+  logic        stop_due;
+  logic        restart_due;
+  logic [3:0]  stop_held;
+  logic [3:0]  restart_held;
+  logic        ctrl_prev;
+  logic [12:0] stop_count;
+  logic [12:0] restart_count;
+  logic [11:0] stop_latency;
+  logic [11:0] restart_latency;
+
+  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
+    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
+  endfunction
+
+  function automatic logic [12:0] count_up(logic [12:0] count);
+    return (count == 13'h1fff) ? count : count + 13'd1;
+  endfunction
+
+  // The stamp is the count of the last clk_core edge before the event, which
+  // is taken at the next edge. The counter has run up to the edge before this
+  // one, so the latency is the counter less (count now - stamp - 1).
+  function automatic logic [11:0] corrected(logic [12:0] count, logic [3:0] stamp, logic [3:0] now);
+    logic [3:0]  ahead;
+    logic [12:0] cycles;
+    ahead = now + ~stamp;
+    cycles = count - {9'd0, ahead};
+    return cycles[12] ? 12'd4095 : cycles[11:0];
+  endfunction
+
+  // clk_core count on the ungated clock
+  dpe_sync #(.WIDTH(4)) u_sync_cycle (.clk(clk), .rst_n(rst_n), .d(cycle_gray), .q(cycle_sync));
+
+  // events of the edge two back
+  // The count sampled at that edge is leaving the synchronizer now, and the
+  // edge after it tells whether it was the last one passed.
+  assign bit_cleared   = !stop_sync && stop_prev;
+  assign stop_event    = armed && passed[1] && !passed[0];
+  assign restart_event = seen[1] && (restarting || (closed && bit_cleared && waiting));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stop_prev       <= 1'b0;
-      stopping        <= 1'b0;
-      restarting      <= 1'b0;
-      closed          <= 1'b0;
-      stop_count      <= '0;
-      restart_count   <= '0;
-      stop_latency    <= '0;
-      restart_latency <= '0;
-      update          <= 1'b0;
+      stop_prev      <= 1'b0;
+      passed         <= 2'b11;
+      seen           <= 2'b00;
+      armed          <= 1'b0;
+      closed         <= 1'b0;
+      restarting     <= 1'b0;
+      stop_stamp     <= '0;
+      restart_stamp  <= '0;
+      stop_toggle    <= 1'b0;
+      restart_toggle <= 1'b0;
     end else begin
       stop_prev <= stop_sync;
+      passed    <= {passed[0], enable};
+      seen      <= {seen[0], event_seen};
 
-      if (stop_sync && !stop_prev) begin
-        restarting <= 1'b0;
-        if (enable) begin
-          stopping   <= 1'b1;
-          stop_count <= 4'd1;
-        end else begin
-          stop_latency <= '0;
-          closed       <= 1'b1;
-          update       <= !update;
-        end
-      end else if (stopping) begin
-        if (!stop_sync) begin
-          stopping <= 1'b0;
-        end else if (enable) begin
-          if (stop_count != 4'd15) stop_count <= stop_count + 4'd1;
-        end else begin
-          stopping     <= 1'b0;
-          stop_latency <= stop_count;
-          closed       <= 1'b1;
-          update       <= !update;
-        end
-      end
+      // Only the first close after the bit rises is a stop. Later ones end
+      // edges passed for timestamps.
+      if (stop_event) armed <= 1'b0;
+      else if (stop_sync && !stop_prev) armed <= 1'b1;
+      else if (!stop_sync) armed <= 1'b0;
+
+      if (bit_cleared) closed <= 1'b0;
+      else if (stop_event) closed <= 1'b1;
 
-      if (!stop_sync && stop_prev && closed) begin
-        closed <= 1'b0;
-        if (enable && event_seen) begin
-          restart_latency <= 4'd1;
-          update          <= !update;
-        end else if (waiting) begin
-          restarting    <= 1'b1;
-          restart_count <= 4'd2;
-        end
-      end else if (restarting) begin
-        if (stop_sync) begin
-          restarting <= 1'b0;
-        end else if (enable && event_seen) begin
-          restarting      <= 1'b0;
-          restart_latency <= restart_count;
-          update          <= !update;
-        end else if (restart_count != 4'd15) begin
-          restart_count <= restart_count + 4'd1;
-        end
+      // A clear that arrives as the gate closes still restarts it.
+      if (restart_event) restarting <= 1'b0;
+      else if (bit_cleared) restarting <= (closed || stop_event) && waiting;
+      else if (stop_event) restarting <= 1'b0;
+
+      if (stop_event) begin
+        stop_stamp  <= gray_to_binary(cycle_sync);
+        stop_toggle <= !stop_toggle;
+      end
+      if (restart_event) begin
+        restart_stamp  <= gray_to_binary(cycle_sync);
+        restart_toggle <= !restart_toggle;
       end
     end
   end
 
-  // cross into clk_core
-  // The fields are held from one toggle to the next, which needs a register
-  // write over APB, so they are stable long before the core captures them.
-  dpe_sync u_sync_update (.clk(core_clk), .rst_n(core_rst_n), .d(update), .q(update_sync));
+  // count from the request on clk_core
+  // The stamps are held from one event to the next, which takes a register
+  // write over APB, so they are stable long before the toggle arrives. They
+  // are taken into clk_core registers first and corrected a cycle later, when
+  // the counter and the cycle count have both moved on by one, which leaves
+  // the difference as it was.
+  dpe_sync #(.WIDTH(2)) u_sync_toggle (.clk(core_clk), .rst_n(core_rst_n), .d({restart_toggle, stop_toggle}),
+                                       .q(toggle_sync));
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      update_prev <= 1'b0;
-      latency     <= '0;
+      ctrl_prev       <= 1'b0;
+      stop_count      <= '0;
+      restart_count   <= '0;
+      stop_taken      <= 1'b0;
+      restart_taken   <= 1'b0;
+      stop_due        <= 1'b0;
+      restart_due     <= 1'b0;
+      stop_held       <= '0;
+      restart_held    <= '0;
+      stop_latency    <= '0;
+      restart_latency <= '0;
     end else begin
-      update_prev <= update_sync;
-      if (update_sync != update_prev) latency <= {restart_latency, stop_latency};
+      ctrl_prev     <= stop;
+      stop_count    <= (stop && !ctrl_prev) ? 13'd1 : count_up(stop_count);
+      restart_count <= (!stop && ctrl_prev) ? 13'd1 : count_up(restart_count);
+
+      stop_taken    <= toggle_sync[0];
+      restart_taken <= toggle_sync[1];
+      stop_due      <= toggle_sync[0] != stop_taken;
+      restart_due   <= toggle_sync[1] != restart_taken;
+      if (toggle_sync[0] != stop_taken) stop_held <= stop_stamp;
+      if (toggle_sync[1] != restart_taken) restart_held <= restart_stamp;
+      if (stop_due) stop_latency <= corrected(stop_count, stop_held, cycle_count);
+      if (restart_due) restart_latency <= corrected(restart_count, restart_held, cycle_count);
     end
   end
 
+  assign latency = {restart_latency, stop_latency};
+
 endmodule
diff --git a/rtl/dpe_perf.sv b/rtl/dpe_perf.sv
index 81a691a..fb20683 100644
--- a/rtl/dpe_perf.sv
+++ b/rtl/dpe_perf.sv
@@ -11,16 +11,19 @@ module dpe_perf (
   input  logic [3:0]       quad_run,
   input  logic [3:0]       quad_enable,
   input  logic [3:0]       quad_waiting,
+  input  logic [3:0]       quad_stop,
 
   input  logic             tdc_clk,
   input  logic             tdc_rst_n,
   input  logic             core_tdc_rst_n,
+  input  logic             tdc_stop,
   input  logic             tdc_stop_sync,
   input  logic             tdc_enable,
 
   input  logic             ro_clk,
   input  logic             ro_rst_n,
   input  logic             core_ro_rst_n,
+  input  logic             ro_stop,
   input  logic             ro_stop_sync,
   input  logic             ro_enable,
   input  logic             ro_holding,
@@ -30,7 +33,7 @@ module dpe_perf (
   output logic [3:0][23:0] span,
   output logic [3:0][4:0]  latency,
   output logic [3:0][15:0] discards,
-  output logic [5:0][7:0]  clock_latency
+  output logic [5:0][23:0] clock_latency
 );
 
   logic [3:0]      pop;
@@ -43,13 +46,20 @@ module dpe_perf (
   logic [3:0][3:0] in_flight;
   logic [3:0]      popped_once;
   logic [3:0][23:0] since_first;
-  logic [3:0]      stopping;
-  logic [3:0]      restarting;
-  logic [3:0][3:0] stop_count;
-  logic [3:0][3:0] restart_count;
-  logic [3:0][7:0] quad_latency;
-  logic [7:0]      tdc_latency;
-  logic [7:0]      ro_latency;
+  logic [3:0]       stop_seen;
+  logic [3:0]       stop_prev;
+  logic [3:0]       run_prev;
+  logic [3:0]       enable_prev;
+  logic [3:0]       waiting_prev;
+  logic [3:0]       stopped;
+  logic [3:0]       restarting;
+  logic [3:0][11:0] gate_count;
+  logic [3:0][23:0] quad_latency;
+  logic [3:0]       cycle_count;
+  logic [3:0]       cycle_gray;
+  logic [3:0]       cycle_next;
+  logic [23:0]      tdc_latency;
+  logic [23:0]      ro_latency;
 
   logic [3:0]      run;
   logic [3:0]      enable;
@@ -141,72 +151,103 @@ module dpe_perf (
   end
 
   // partition gate latency
-  // Stop counts from the cycle in which run falls to the last passed edge,
-  // restart from the cycle in which run rises to the first pop, and only when
-  // an entry was waiting.
+  // Each event reaches this block two edges after it happens, so a request
+  // loads the counter with the cycles that have passed since it. A wake is
+  // counted from the timestamp's write, two edges before the synchronized
+  // write pointer shows it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stopping      <= '0;
-      restarting    <= '0;
-      stop_count    <= '0;
-      restart_count <= '0;
-      quad_latency  <= '0;
+      stop_seen    <= '0;
+      stop_prev    <= '0;
+      run_prev     <= 4'b1111;
+      enable_prev  <= 4'b1111;
+      waiting_prev <= '0;
+      stopped      <= '0;
+      restarting   <= '0;
+      gate_count   <= '0;
+      quad_latency <= '0;
     end else begin
       for (int q = 0; q < 4; q++) begin
-        if (!stopping[q] && enable[q] && !run[q]) begin
-          stopping[q]   <= 1'b1;
-          stop_count[q] <= 4'd1;
-        end else if (stopping[q]) begin
-          if (run[q] && enable[q]) begin
-            stopping[q] <= 1'b0;
-          end else if (enable[q]) begin
-            if (stop_count[q] != 4'd15) stop_count[q] <= stop_count[q] + 4'd1;
-          end else begin
-            stopping[q]          <= 1'b0;
-            quad_latency[q][3:0] <= stop_count[q];
-          end
-        end
-
-        if (!restarting[q] && !enable[q] && run[q] && waiting[q]) begin
-          restarting[q]    <= 1'b1;
-          restart_count[q] <= 4'd1;
-        end else if (restarting[q]) begin
-          if (pop[q]) begin
-            restarting[q]         <= 1'b0;
-            quad_latency[q][7:4] <= restart_count[q];
-          end else if (!run[q] && !enable[q]) begin
-            restarting[q] <= 1'b0;
-          end else if (restart_count[q] != 4'd15) begin
-            restart_count[q] <= restart_count[q] + 4'd1;
-          end
-        end
+        logic request;
+        logic closed;
+        logic woken;
+        logic again;
+
+        request = stop_seen[q] && !stop_prev[q];
+        closed  = enable_prev[q] && !enable[q];
+        woken   = waiting[q] && !waiting_prev[q] && !enable[q];
+        again   = run_prev[q] && !run[q] && stopped[q];
+
+        stop_seen[q]    <= quad_stop[q];
+        stop_prev[q]    <= stop_seen[q];
+        run_prev[q]     <= run[q];
+        enable_prev[q]  <= enable[q];
+        waiting_prev[q] <= waiting[q];
+
+        if (request) gate_count[q] <= 12'd1;
+        else if (woken) gate_count[q] <= 12'd3;
+        else if (again) gate_count[q] <= 12'd1;
+        else if (gate_count[q] != 12'hfff) gate_count[q] <= gate_count[q] + 12'd1;
+
+        if (request) stopped[q] <= 1'b0;
+        else if (closed) stopped[q] <= 1'b1;
+
+        // A stop request drops a restart that still waits for its pop. Only a
+        // clear and a new set of the bit within the few cycles before that pop
+        // could lose one, and two CTRL writes are further apart than that.
+        if (request) restarting[q] <= 1'b0;
+        else if (woken) restarting[q] <= 1'b1;
+        else if (closed || pop[q] || disc[q]) restarting[q] <= 1'b0;
+
+        if (closed) quad_latency[q][11:0] <= gate_count[q];
+        if (pop[q] && restarting[q]) quad_latency[q][23:12] <= gate_count[q];
       end
     end
   end
 
-  // clk_tdc and clk_ro gates, in their own cycles
+  // clk_core count for the clk_tdc and clk_ro stamps
+  // The Gray copy crosses, and the binary one is the count now.
+  assign cycle_next = cycle_count + 4'd1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cycle_count <= '0;
+      cycle_gray  <= '0;
+    end else begin
+      cycle_count <= cycle_next;
+      cycle_gray  <= cycle_next ^ (cycle_next >> 1);
+    end
+  end
+
+  // clk_tdc and clk_ro gates
   dpe_gate_meter u_meter_tdc (
-    .clk        (tdc_clk),
-    .rst_n      (tdc_rst_n),
-    .stop_sync  (tdc_stop_sync),
-    .enable     (tdc_enable),
-    .waiting    (1'b1),
-    .event_seen (1'b1),
-    .core_clk   (clk),
-    .core_rst_n (core_tdc_rst_n),
-    .latency    (tdc_latency)
+    .clk         (tdc_clk),
+    .rst_n       (tdc_rst_n),
+    .stop_sync   (tdc_stop_sync),
+    .enable      (tdc_enable),
+    .waiting     (1'b1),
+    .event_seen  (tdc_enable),
+    .core_clk    (clk),
+    .core_rst_n  (core_tdc_rst_n),
+    .stop        (tdc_stop),
+    .cycle_gray  (cycle_gray),
+    .cycle_count (cycle_count),
+    .latency     (tdc_latency)
   );
 
   dpe_gate_meter u_meter_ro (
-    .clk        (ro_clk),
-    .rst_n      (ro_rst_n),
-    .stop_sync  (ro_stop_sync),
-    .enable     (ro_enable),
-    .waiting    (ro_holding),
-    .event_seen (ro_accepted),
-    .core_clk   (clk),
-    .core_rst_n (core_ro_rst_n),
-    .latency    (ro_latency)
+    .clk         (ro_clk),
+    .rst_n       (ro_rst_n),
+    .stop_sync   (ro_stop_sync),
+    .enable      (ro_enable),
+    .waiting     (ro_holding),
+    .event_seen  (ro_accepted),
+    .core_clk    (clk),
+    .core_rst_n  (core_ro_rst_n),
+    .stop        (ro_stop),
+    .cycle_gray  (cycle_gray),
+    .cycle_count (cycle_count),
+    .latency     (ro_latency)
   );
 
   assign clock_latency = {ro_latency, tdc_latency, quad_latency};
diff --git a/rtl/dpe_regs.sv b/rtl/dpe_regs.sv
index 5954bb7..2f36596 100644
--- a/rtl/dpe_regs.sv
+++ b/rtl/dpe_regs.sv
@@ -42,7 +42,7 @@ module dpe_regs (
   input  logic [3:0][4:0]  latency,
   input  logic [3:0][15:0] discards,
   input  logic [3:0][15:0] overflow,
-  input  logic [5:0][7:0]  clock_latency
+  input  logic [5:0][23:0] clock_latency
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4450_4501;
@@ -85,9 +85,9 @@ module dpe_regs (
   logic [1:0]  cfg_byte;
   logic        cfg_em;
   logic [1:0]  running_sync;
-  logic [7:0][7:0] latency_table;
+  logic [7:0][23:0] latency_table;
 
-  assign latency_table = {16'd0, clock_latency};
+  assign latency_table = {48'd0, clock_latency};
 
   // APB side
   // Only ID is answered here. Every other access crosses to the core
@@ -185,7 +185,7 @@ module dpe_regs (
             default: read_value = {16'd0, overflow[request_addr[3:2]]};
           endcase
         end else if (request_addr[9:3] == 7'h04) begin
-          read_value = {20'd0, latency_table[request_addr[2:0]][7:4], 4'd0, latency_table[request_addr[2:0]][3:0]};
+          read_value = {4'd0, latency_table[request_addr[2:0]][23:12], 4'd0, latency_table[request_addr[2:0]][11:0]};
         end
       end
     endcase
diff --git a/rtl/dpe_top.sv b/rtl/dpe_top.sv
index e7d2091..d0fb9c9 100644
--- a/rtl/dpe_top.sv
+++ b/rtl/dpe_top.sv
@@ -112,7 +112,7 @@ module dpe_top (
   logic [3:0][15:0] discards;
   logic [3:0][15:0] overflow;
   logic [3:0][15:0] overflow_delta;
-  logic [5:0][7:0]  clock_latency;
+  logic [5:0][23:0] clock_latency;
 
   logic             ovf_snap;
   logic             sweep_start;
@@ -282,14 +282,17 @@ module dpe_top (
     .quad_run       (quad_run),
     .quad_enable    (quad_enable),
     .quad_waiting   (quad_waiting),
+    .quad_stop      (quad_stop),
     .tdc_clk        (tdc_root_clk),
     .tdc_rst_n      (tdc_rst_n),
     .core_tdc_rst_n (core_tdc_rst_n),
+    .tdc_stop       (tdc_stop),
     .tdc_stop_sync  (tdc_stop_sync),
     .tdc_enable     (tdc_enable),
     .ro_clk         (ro_root_clk),
     .ro_rst_n       (ro_rst_n),
     .core_ro_rst_n  (core_ro_rst_n),
+    .ro_stop        (ro_stop),
     .ro_stop_sync   (ro_stop_sync),
     .ro_enable      (ro_enable),
     .ro_holding     (ro_waiting),
