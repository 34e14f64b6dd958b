// Clock stop and restart of dpe_top
`timescale 1ns/1ps

module tb;

  localparam real CORE_PERIOD = 8.5106;
  localparam real TDC_PERIOD  = 10.0;
  localparam real RO_PERIOD   = 16.0;
  localparam real APB_PERIOD  = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CORE_FIRST  = 2.37;

  // limits
  localparam int  STOP_LIMIT    = 8;
  localparam int  RESTART_LIMIT = 10;
  localparam real PULSE_LIMIT   = 45.0;
  localparam real WATCHDOG_NS   = 2_000_000.0;
  localparam int  MAX_ERRORS    = 40;

  localparam int PIXELS = 64;
  localparam int BEATS = 2048;

  logic        clk_core = 1'b0;
  logic        clk_tdc = 1'b0;
  logic        clk_ro = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_tdc_n = 1'b0;
  logic        rst_ro_n = 1'b0;
  logic        presetn = 1'b0;
  logic [13:0] ts_time [4];
  logic [9:0]  ts_pixel [4];
  logic [3:0]  ts_valid = '0;
  logic        frame_start = 1'b0;
  logic        frame_end = 1'b0;
  logic        depth_valid;
  logic        depth_ready = 1'b0;
  logic [31:0] depth_data;
  logic        depth_last;
  logic        depth_hdr_valid;
  logic        depth_hdr_ready = 1'b0;
  logic [31:0] depth_hdr_data;
  logic        depth_hdr_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [3:0]  scan_out;

  dpe_top dut (
    .clk_core        (clk_core),
    .clk_tdc         (clk_tdc),
    .clk_ro          (clk_ro),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_tdc_n       (rst_tdc_n),
    .rst_ro_n        (rst_ro_n),
    .presetn         (presetn),
    .ts0_time        (ts_time[0]),
    .ts1_time        (ts_time[1]),
    .ts2_time        (ts_time[2]),
    .ts3_time        (ts_time[3]),
    .ts0_pixel       (ts_pixel[0]),
    .ts1_pixel       (ts_pixel[1]),
    .ts2_pixel       (ts_pixel[2]),
    .ts3_pixel       (ts_pixel[3]),
    .ts0_valid       (ts_valid[0]),
    .ts1_valid       (ts_valid[1]),
    .ts2_valid       (ts_valid[2]),
    .ts3_valid       (ts_valid[3]),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .depth_valid     (depth_valid),
    .depth_ready     (depth_ready),
    .depth_data      (depth_data),
    .depth_last      (depth_last),
    .depth_hdr_valid (depth_hdr_valid),
    .depth_hdr_ready (depth_hdr_ready),
    .depth_hdr_data  (depth_hdr_data),
    .depth_hdr_last  (depth_hdr_last),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks

  // Edges are placed from absolute times so that the 8.5106 ns period does
  // not drift by rounding, and core_index() can count edges from a time.
  initial begin : gen_clk_core
    real next_edge;
    next_edge = CORE_FIRST;
    forever begin
      #(next_edge - $realtime) clk_core = 1'b1;
      #(CORE_PERIOD / 2.0) clk_core = 1'b0;
      next_edge += CORE_PERIOD;
    end
  end

  // The other clocks start at a phase drawn from the seed.
  real tdc_phase;
  real ro_phase;
  real apb_phase;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    tdc_phase = 0.5 + real'($urandom % 9000) / 1000.0;
    ro_phase = 0.5 + real'($urandom % 15000) / 1000.0;
    apb_phase = 0.5 + real'($urandom % 19000) / 1000.0;
  end

  initial begin #0.1; #(tdc_phase); forever #(TDC_PERIOD / 2.0) clk_tdc = !clk_tdc; end
  initial begin #0.1; #(ro_phase); forever #(RO_PERIOD / 2.0) clk_ro = !clk_ro; end
  initial begin #0.1; #(apb_phase); forever #(APB_PERIOD / 2.0) pclk = !pclk; end
  initial begin #11.0; forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk; end

  // count clk_core edges up to time t
  function automatic int core_index(realtime t);
    if (t < CORE_FIRST - 0.002) return 0;
    return int'($floor((t - CORE_FIRST + 0.002) / CORE_PERIOD)) + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Results

  // gates 0 to 3 are the partitions, 4 clk_tdc, 5 clk_ro
  string gate_name [6] = '{"u_gate_core0", "u_gate_core1", "u_gate_core2", "u_gate_core3",
                           "u_gate_tdc", "u_gate_ro"};
  real   gate_period [6] = '{CORE_PERIOD, CORE_PERIOD, CORE_PERIOD, CORE_PERIOD, TDC_PERIOD, RO_PERIOD};
  int    stop_worst [6];
  int    stop_runs [6];
  int    restart_worst [6];
  int    restart_runs [6];
  int    wake_e2e_worst [4];
  real   high_min [6];
  real   low_min [6];
  int    gated_unknown [6];
  int    errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("[%12.3f ns] ERROR %s", $realtime, what);
    if (errors >= MAX_ERRORS) begin
      $display("FAIL check-stop-restart (stopped after %0d errors)", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void note(string what);
    $display("[%12.3f ns] %s", $realtime, what);
  endfunction

  function automatic void record_stop(int g, int cycles, string how);
    note($sformatf("%s stop %0d core cycles (%s)", gate_name[g], cycles, how));
    stop_runs[g]++;
    if (cycles > stop_worst[g]) stop_worst[g] = cycles;
  endfunction

  function automatic void record_restart(int g, int cycles, string how);
    note($sformatf("%s restart %0d core cycles (%s)", gate_name[g], cycles, how));
    restart_runs[g]++;
    if (cycles > restart_worst[g]) restart_worst[g] = cycles;
  endfunction

  initial begin
    for (int g = 0; g < 6; g++) begin
      stop_worst[g] = -1;
      restart_worst[g] = -1;
      high_min[g] = 1.0e9;
      low_min[g] = 1.0e9;
    end
    for (int q = 0; q < 4; q++) wake_e2e_worst[q] = -1;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("[%12.3f ns] ERROR watchdog expired", $realtime);
    $display("FAIL check-stop-restart");
    $fatal(1, "watchdog");
  end

  // ---------------------------------------------------------------------------
  // Gated clock probes

  wire [5:0] gated = {dut.u_clkrst.ro_clk, dut.u_clkrst.tdc_clk, dut.u_clkrst.quad_clk};
  wire       core_root = dut.u_clkrst.core_clk;
  wire       tdc_gated = dut.u_clkrst.tdc_clk;

  realtime   last_rise [6];
  realtime   first_rise [6];
  bit        await_rise [6];

  for (genvar g = 0; g < 6; g++) begin : g_probe
    realtime rise_time;
    realtime fall_time;
    bit      seen_rise = 1'b0;
    bit      seen_fall = 1'b0;

    always @(gated[g]) begin
      if ($isunknown(gated[g])) begin
        if (rst_core_n === 1'b1) gated_unknown[g]++;
      end else if (gated[g]) begin
        if (seen_fall && $realtime - fall_time < low_min[g]) low_min[g] = $realtime - fall_time;
        rise_time = $realtime;
        seen_rise = 1'b1;
        last_rise[g] = $realtime;
        if (await_rise[g]) begin
          first_rise[g] = $realtime;
          await_rise[g] = 1'b0;
        end
      end else begin
        if (seen_rise && $realtime - rise_time < high_min[g]) high_min[g] = $realtime - rise_time;
        fall_time = $realtime;
        seen_fall = 1'b1;
      end
    end
  end

  // every clk_tdc edge that samples a timestamp must pass the gate
  int tdc_edges_sampled = 0;
  int tdc_edges_missed = 0;

  always @(posedge clk_tdc) begin
    if (|ts_valid && rst_tdc_n) begin
      realtime edge_time;
      edge_time = $realtime;
      tdc_edges_sampled++;
      #0.5;
      if (last_rise[4] < edge_time - 0.01) begin
        tdc_edges_missed++;
        fail("a clk_tdc edge that samples a timestamp was held by the gate");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partition probes

  wire [3:0] quad_run     = dut.u_seq.quad_run;
  wire [3:0] quad_waiting = dut.u_seq.quad_waiting;
  wire [3:0] quad_enable  = dut.u_clkrst.quad_enable;
  wire [3:0] quad_stop    = dut.u_regs.quad_stop;
  wire [3:0] quad_pop     = {dut.u_quad3.pop, dut.u_quad2.pop, dut.u_quad1.pop, dut.u_quad0.pop};
  wire [3:0] quad_disc    = {dut.u_quad3.discard, dut.u_quad2.discard, dut.u_quad1.discard, dut.u_quad0.discard};
  wire [3:0] quad_wr      = {dut.u_quad3.stat_wr, dut.u_quad2.stat_wr, dut.u_quad1.stat_wr, dut.u_quad0.stat_wr};
  wire [3:0] quad_ovf     = {dut.u_quad3.stat_ovf, dut.u_quad2.stat_ovf, dut.u_quad1.stat_ovf, dut.u_quad0.stat_ovf};
  wire [3:0] fifo_write   = {dut.u_quad3.u_fifo.write, dut.u_quad2.u_fifo.write,
                             dut.u_quad1.u_fifo.write, dut.u_quad0.u_fifo.write};

  int ts_sent [4];
  int ts_written [4];
  int ts_overflow [4];
  int popped [4];
  int discarded [4];
  int written [4];

  for (genvar q = 0; q < 4; q++) begin : g_quad
    bit stopping = 1'b0;
    int request_index;
    bit stop_seen = 1'b0;
    int bit_index;
    bit waking = 1'b0;
    int wake_index;
    bit have_source = 1'b0;
    realtime source_time;

    // count events on the gated clocks
    always @(posedge gated[q]) begin
      if (quad_pop[q]) popped[q]++;
      if (quad_disc[q]) discarded[q]++;
      if (quad_wr[q]) written[q]++;
    end

    always @(posedge tdc_gated) begin
      if (fifo_write[q]) begin
        ts_written[q]++;
        if (!quad_enable[q] && !have_source) begin
          have_source = 1'b1;
          source_time = $realtime;
        end
      end
      if (quad_ovf[q]) ts_overflow[q]++;
    end

    // Stop counts from the later of the request bit and the cycle in which
    // the partition ran out of work, so that a drain is not counted.
    always @(posedge core_root) begin
      int k;
      k = core_index($realtime);
      if (quad_stop[q] && !stop_seen) bit_index = k - 1;
      stop_seen = quad_stop[q];
      if (!stopping && quad_enable[q] && !quad_run[q]) begin
        stopping = 1'b1;
        request_index = k - 1;
      end else if (stopping) begin
        if (quad_run[q]) begin
          stopping = 1'b0;
        end else if (!quad_enable[q]) begin
          stopping = 1'b0;
          record_stop(q, core_index(last_rise[q]) - request_index,
                      request_index == bit_index ? "from the bit, idle" : "from the end of the work");
        end
      end

      // wake by timestamps in an open frame
      if (!waking && !quad_enable[q] && quad_stop[q] && quad_waiting[q]) begin
        waking = 1'b1;
        wake_index = k - 1;
      end else if (waking && !quad_run[q]) begin
        waking = 1'b0;
      end
    end

    always @(posedge gated[q]) begin
      if (quad_pop[q] && waking) begin
        int k;
        k = core_index($realtime);
        waking = 1'b0;
        record_restart(q, k - wake_index, "wake by timestamps, to the pop");
        if (have_source) begin
          note($sformatf("%s: %0d core cycles from the FIFO write to the pop", gate_name[q],
                         k - core_index(source_time)));
          if (k - core_index(source_time) > wake_e2e_worst[q]) wake_e2e_worst[q] = k - core_index(source_time);
        end
      end
      if (quad_pop[q]) have_source = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Readout host on the ungated clk_ro

  int  ready_pct = 100;
  int  host_beats = 0;
  int  host_header = 0;
  int  host_frames = 0;
  realtime last_take = 0.0;
  realtime first_take = 0.0;
  bit      await_take = 1'b0;

  function automatic logic [31:0] depth_word(int beat);
    logic [10:0] n;
    logic [8:0]  address;
    n = 11'(beat);
    address = {n[9:5], n[3:0]};
    case ({n[10], n[4]})
      2'd0:    return dut.u_depth0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2'd1:    return dut.u_depth1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2'd2:    return dut.u_depth2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return dut.u_depth3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  always @(posedge clk_ro) begin
    if (depth_hdr_valid === 1'b1 && depth_hdr_ready === 1'b1) begin
      if ((host_header % 3 == 2) !== (depth_hdr_last === 1'b1))
        fail($sformatf("header word %0d with depth_hdr_last %b", host_header % 3, depth_hdr_last));
      host_header++;
    end
    if (depth_valid === 1'b1 && depth_ready === 1'b1) begin
      int beat;
      beat = host_beats % BEATS;
      last_take = $realtime;
      if (await_take) begin
        first_take = $realtime;
        await_take = 1'b0;
      end
      if ((beat == BEATS - 1) !== (depth_last === 1'b1))
        fail($sformatf("beat %0d with depth_last %b", beat, depth_last));
      if (depth_data !== depth_word(beat))
        fail($sformatf("beat %0d is 0x%08h, the buffer holds 0x%08h", beat, depth_data, depth_word(beat)));
      host_beats++;
      if (beat == BEATS - 1) host_frames++;
    end
    #1;
    depth_ready = ($urandom % 100) < ready_pct;
    depth_hdr_ready = ($urandom % 100) < ready_pct;
  end

  // ---------------------------------------------------------------------------
  // APB master and register access

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waits;
    @(posedge pclk) #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk) #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 400);
    if (apb_pready !== 1'b1) fail($sformatf("no pready for 0x%03h", addr));
    if (apb_pslverr === 1'b1) fail($sformatf("pslverr for 0x%03h", addr));
    rdata = apb_prdata;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'd0, data);
  endtask

  logic [5:0] ctrl_value = '0;
  logic [5:0] ctrl_seen = '0;
  realtime    last_ctrl_change [6];

  always @(dut.u_regs.ctrl) begin
    for (int b = 0; b < 6; b++) begin
      if (dut.u_regs.ctrl[b] !== ctrl_seen[b]) begin
        last_ctrl_change[b] = $realtime;
        if (!dut.u_regs.ctrl[b]) await_rise[b] = 1'b1;
        if (b == 5 && !dut.u_regs.ctrl[b]) await_take = 1'b1;
      end
    end
    ctrl_seen = dut.u_regs.ctrl;
  end

  // write CTRL, return when the core register took it
  task automatic set_ctrl(int bit_index, bit value, output realtime taken);
    ctrl_value[bit_index] = value;
    apb_write(12'h004, {26'd0, ctrl_value});
    if (dut.u_regs.ctrl[bit_index] !== value) fail($sformatf("CTRL[%0d] did not take %0b", bit_index, value));
    taken = last_ctrl_change[bit_index];
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus

  int next_pixel [4];

  // send one timestamp, taking the pixels in turn so that the depth words differ
  task automatic send_timestamp(int q);
    int pixel;
    pixel = next_pixel[q] % PIXELS;
    next_pixel[q]++;
    @(posedge clk_tdc) #1;
    ts_valid[q] = 1'b1;
    ts_pixel[q] = 10'(pixel);
    ts_time[q] = 14'(200 + 61 * pixel + 1000 * q + 7 * (next_pixel[q] / PIXELS));
    ts_sent[q]++;
    @(posedge clk_tdc) #1;
    ts_valid[q] = 1'b0;
  endtask

  task automatic pulse_frame(bit end_edge);
    @(posedge clk_core) #1;
    if (end_edge) frame_end = 1'b1;
    else frame_start = 1'b1;
    wait_core(4);
    #1;
    frame_start = 1'b0;
    frame_end = 1'b0;
  endtask

  task automatic wait_gate_shut(int g, int cycles, string what);
    realtime limit;
    limit = $realtime + 400.0 * gate_period[g];
    forever begin
      #(gate_period[g] * real'(cycles));
      if ($realtime - last_rise[g] > gate_period[g] * real'(cycles) - 0.01) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: %s never shut", what, gate_name[g]));
        break;
      end
    end
  endtask

  task automatic wait_status_clear(int bit_index, real timeout, string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout;
    forever begin
      apb_read(12'h008, status);
      if (status[bit_index] === 1'b0) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS[%0d] stayed set", what, bit_index));
        break;
      end
      #500;
    end
  endtask

  // stop a partition that is idle, wake it with timestamps, release it
  task automatic partition_round(int q, int round);
    realtime taken;
    int burst;
    note($sformatf("partition %0d, round %0d", q, round));
    set_ctrl(q, 1'b1, taken);
    wait_gate_shut(q, 20, "idle stop");

    // wake by timestamps at a random phase
    repeat ($urandom % 7) @(posedge clk_tdc);
    burst = 1 + $urandom % 3;
    repeat (burst) send_timestamp(q);
    wait_gate_shut(q, 30, "stop after the wake");

    // release by clearing the bit
    wait_core($urandom % 5);
    set_ctrl(q, 1'b0, taken);
    clock_back(q, taken, "bit cleared, clock back");
  endtask

  // first gated edge after a release, in core cycles
  task automatic clock_back(int g, realtime taken, string how);
    realtime limit;
    limit = taken + 100.0 * gate_period[g];
    while (await_rise[g] && $realtime < limit) #0.5;
    if (await_rise[g]) fail($sformatf("%s did not restart", gate_name[g]));
    else record_restart(g, core_index(first_rise[g]) - core_index(taken), how);
  endtask

  // stop clk_tdc, send timestamps through the shut gate, release
  task automatic tdc_round(int round);
    realtime taken;
    note($sformatf("clk_tdc, round %0d", round));
    set_ctrl(4, 1'b1, taken);
    wait_gate_shut(4, 20, "clk_tdc stop");
    record_stop(4, core_index(last_rise[4]) - core_index(taken), "from the bit");

    // timestamps while the gate is shut
    for (int burst = 0; burst < 3; burst++) begin
      int q;
      int written_before;
      q = $urandom % 4;
      written_before = ts_written[q];
      repeat ($urandom % 9) @(posedge clk_tdc);
      fork
        send_timestamp(q);
        if (round % 2 == 1) send_timestamp((q + 1) % 4);
      join
      wait_gate_shut(4, 20, "clk_tdc after a timestamp");
      if (ts_written[q] == written_before) fail($sformatf("timestamp to quadrant %0d not written while clk_tdc was shut", q));
    end

    wait_core($urandom % 5);
    set_ctrl(4, 1'b0, taken);
    clock_back(4, taken, "bit cleared, clock back");
  endtask

  // stop clk_ro with beats in flight and release it
  task automatic ro_round(int round, int at_beat, bit measure);
    realtime taken;
    int beats_at_stop;
    note($sformatf("clk_ro, round %0d at beat %0d", round, at_beat));
    while (host_beats % BEATS < at_beat) @(posedge clk_ro);
    set_ctrl(5, 1'b1, taken);
    wait_gate_shut(5, 12, "clk_ro stop");
    record_stop(5, core_index(last_rise[5]) - core_index(taken), "from the bit");
    beats_at_stop = host_beats;
    repeat (20 + $urandom % 20) @(posedge clk_ro);
    if (host_beats != beats_at_stop) fail("the host took beats while clk_ro was shut");

    if (measure) ready_pct = 100;
    set_ctrl(5, 1'b0, taken);
    while (await_take && $realtime < taken + 2000.0) @(posedge clk_ro);
    if (beats_at_stop % BEATS == 0) note("the frame was read out before the stop, nothing to restart");
    else if (await_take) fail("no beat after the clk_ro restart");
    else if (measure) record_restart(5, core_index(first_take) - core_index(taken), "bit cleared, to the first beat");
    else note($sformatf("clk_ro restart %0d core cycles to the first beat with a stalling host",
                        core_index(first_take) - core_index(taken)));
    ready_pct = 75;
  endtask

  task automatic wait_frame_read(int frames, real timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (host_frames < frames && $realtime < limit) #100;
    if (host_frames < frames) fail($sformatf("frame %0d was not read out (%0d beats)", frames - 1, host_beats));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence

  initial begin : run
    logic [31:0] value;
    realtime taken;

    #0.2;
    note($sformatf("clock phases: clk_tdc %.3f ns, clk_ro %.3f ns, pclk %.3f ns", tdc_phase, ro_phase, apb_phase));
    for (int q = 0; q < 4; q++) begin
      ts_time[q] = '0;
      ts_pixel[q] = '0;
    end

    note("resets");
    #200;
    @(posedge pclk) #1 presetn = 1'b1;
    @(posedge clk_tdc) #1 rst_tdc_n = 1'b1;
    @(posedge clk_ro) #1 rst_ro_n = 1'b1;
    @(posedge clk_core) #1 rst_core_n = 1'b1;
    #300;

    note("configuration: threshold 1, offsets 0 for pixels 0 to 63");
    apb_write(12'h010, 32'h0001_0308);
    apb_write(12'h020, 32'h0000_1000);
    for (int p = 0; p < PIXELS; p++) apb_write(12'h024, 32'd0);
    wait_status_clear(3, 30_000.0, "clearing sweep");
    apb_write(12'h030, 32'h1);

    note("frame 0: partition stops and wakes");
    pulse_frame(1'b0);
    wait_core(20);
    for (int round = 0; round < 3; round++)
      for (int q = 0; q < 4; q++) partition_round(q, round);

    note("frame 0: clk_tdc stops");
    for (int round = 0; round < 4; round++) tdc_round(round);

    note("frame 0: stop bits set during a burst");
    fork
      for (int i = 0; i < 20; i++) send_timestamp(0);
      for (int i = 0; i < 20; i++) send_timestamp(1);
      for (int i = 0; i < 20; i++) send_timestamp(2);
      for (int i = 0; i < 20; i++) send_timestamp(3);
      begin
        #150;
        ctrl_value[3:0] = 4'hF;
        apb_write(12'h004, {26'd0, ctrl_value});
      end
    join
    for (int q = 0; q < 4; q++) wait_gate_shut(q, 30, "stop after a drain");
    ctrl_value[3:0] = 4'h0;
    apb_write(12'h004, {26'd0, ctrl_value});

    note("frame 0: remaining pixels");
    fork
      while (next_pixel[0] < 2 * PIXELS) send_timestamp(0);
      while (next_pixel[1] < 2 * PIXELS) send_timestamp(1);
      while (next_pixel[2] < 2 * PIXELS) send_timestamp(2);
      while (next_pixel[3] < 2 * PIXELS) send_timestamp(3);
    join
    #300;

    note("frame 0: end and readout with clk_ro stops");
    ready_pct = 75;
    pulse_frame(1'b1);
    ro_round(0, 1, 1'b1);
    ro_round(1, 400 + $urandom % 100, 1'b1);
    ro_round(2, 900 + $urandom % 100, 1'b1);
    ro_round(3, 1500 + $urandom % 100, 1'b1);
    wait_frame_read(1, 100_000.0);

    note("frame 1: clk_ro stops with a stalling host");
    pulse_frame(1'b0);
    wait_core(20);
    fork
      for (int i = 0; i < 8; i++) send_timestamp(0);
      for (int i = 0; i < 8; i++) send_timestamp(3);
    join
    #300;
    ready_pct = 40;
    pulse_frame(1'b1);
    ro_round(4, 10, 1'b0);
    ro_round(5, 1000, 1'b0);
    ro_round(6, 2030, 1'b0);
    wait_frame_read(2, 200_000.0);

    note("accounting");
    #2_000;
    for (int q = 0; q < 4; q++) begin
      apb_read(12'h040 + 12'(16 * q), value);
      note($sformatf("quadrant %0d: %0d sent, %0d written to the FIFO, %0d overflow, %0d popped, %0d discarded, %0d state writes, PERF_POPS %0d",
                     q, ts_sent[q], ts_written[q], ts_overflow[q], popped[q], discarded[q], written[q], value[23:0]));
      if (ts_written[q] != ts_sent[q]) fail($sformatf("quadrant %0d: %0d timestamps sent, %0d written", q, ts_sent[q], ts_written[q]));
      if (ts_overflow[q] != 0) fail($sformatf("quadrant %0d: %0d overflows", q, ts_overflow[q]));
      if (popped[q] + discarded[q] != ts_written[q])
        fail($sformatf("quadrant %0d: %0d written, %0d popped and %0d discarded", q, ts_written[q], popped[q], discarded[q]));
      if (written[q] != popped[q]) fail($sformatf("quadrant %0d: %0d popped, %0d state writes", q, popped[q], written[q]));
      if (value[23:0] != 24'(popped[q])) fail($sformatf("quadrant %0d: PERF_POPS %0d, %0d pops seen", q, value[23:0], popped[q]));
    end
    note($sformatf("clk_tdc: %0d edges sampled a timestamp, %0d of them held by the gate", tdc_edges_sampled, tdc_edges_missed));
    note($sformatf("host: %0d header words, %0d beats, %0d frames", host_header, host_beats, host_frames));
    if (host_header != 6 || host_beats != 2 * BEATS) fail("the host did not take exactly two frames");

    for (int g = 0; g < 6; g++) begin
      apb_read(12'h080 + 12'(4 * g), value);
      note($sformatf("CLK_LAT %0d (%s): stop %0d, restart %0d in its own cycles", g, gate_name[g], value[3:0], value[11:8]));
    end

    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Table and verdict

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  task automatic report();
    int  stop_all;
    int  restart_all;
    real pulse_all;
    stop_all = 0;
    restart_all = 0;
    pulse_all = 100.0;
    $display("");
    $display("gate           stops  worst stop  restarts  worst restart  high %%  low %%");
    for (int g = 0; g < 6; g++) begin
      real high_pct;
      real low_pct;
      high_pct = 100.0 * high_min[g] / gate_period[g];
      low_pct = 100.0 * low_min[g] / gate_period[g];
      $display("%s  %5d  %10d  %8d  %13d  %6.1f  %5.1f", padded(gate_name[g], 13), stop_runs[g], stop_worst[g],
               restart_runs[g], restart_worst[g], high_pct, low_pct);
      if (stop_runs[g] == 0 || restart_runs[g] == 0) fail($sformatf("%s was not measured", gate_name[g]));
      if (stop_worst[g] > STOP_LIMIT) fail($sformatf("%s stop %0d cycles, limit %0d", gate_name[g], stop_worst[g], STOP_LIMIT));
      if (restart_worst[g] > RESTART_LIMIT)
        fail($sformatf("%s restart %0d cycles, limit %0d", gate_name[g], restart_worst[g], RESTART_LIMIT));
      if (high_pct < PULSE_LIMIT || low_pct < PULSE_LIMIT)
        fail($sformatf("%s gated pulse %.1f%% high, %.1f%% low, limit %.0f%%", gate_name[g], high_pct, low_pct, PULSE_LIMIT));
      if (gated_unknown[g] != 0) fail($sformatf("%s was unknown %0d times", gate_name[g], gated_unknown[g]));
      if (stop_worst[g] > stop_all) stop_all = stop_worst[g];
      if (restart_worst[g] > restart_all) restart_all = restart_worst[g];
      if (high_pct < pulse_all) pulse_all = high_pct;
      if (low_pct < pulse_all) pulse_all = low_pct;
    end
    for (int q = 0; q < 4; q++)
      $display("%s: worst wake from the FIFO write to the pop %0d core cycles", gate_name[q], wake_e2e_worst[q]);
    $display("");
    $display("FIGURE stop_cycles %0d", stop_all);
    $display("FIGURE restart_cycles %0d", restart_all);
    $display("FIGURE gated_pulse_pct %.1f", pulse_all);
    if (errors == 0) begin
      $display("PASS check-stop-restart");
    end else begin
      $display("FAIL check-stop-restart (%0d errors)", errors);
      $error("stop and restart failed");
    end
  endtask

endmodule
