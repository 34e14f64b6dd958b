// Clock stop and restart of dpe_top
`timescale 1ns/1ps

module tb;

  // clk_core period in ns, from +period_ns, which the make rule takes from
  // the first clock of the design description
  real CORE_PERIOD = 0.0;

  initial begin : read_period
    if (!$value$plusargs("period_ns=%f", CORE_PERIOD) || CORE_PERIOD <= 0.0) begin
      $display("ERROR no clk_core period: give +period_ns");
      $display("FAIL check-stop-restart (no clk_core period)");
      $finish;
    end
    $display("clk_core period %.4f ns", CORE_PERIOD);
    $display("FIGURE clk_core_period_ns %.4f", CORE_PERIOD);
  end
  localparam real TDC_PERIOD  = 10.0;
  localparam real RO_PERIOD   = 16.0;
  localparam real APB_PERIOD  = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CORE_FIRST  = 2.37;

  // limits
  localparam int  STOP_LIMIT    = 8;
  localparam int  RESTART_LIMIT = 10;
  localparam real PULSE_LIMIT   = 45.0;

  // work that a busy partition may finish before it stops
  localparam int SWEEP_CYCLES    = 1030;
  localparam int ENTRY_CYCLES    = 12;
  localparam int PIPELINE_CYCLES = 14;

  localparam real WATCHDOG_NS = 3_000_000.0;
  localparam int  MAX_ERRORS  = 40;

  localparam int PIXELS = 64;
  localparam int BEATS  = 2048;

  // registers
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] EM_CFG     = 12'h010;
  localparam logic [11:0] TBL_ADDR   = 12'h020;
  localparam logic [11:0] TBL_DATA   = 12'h024;
  localparam logic [11:0] PERF_CLEAR = 12'h030;
  localparam logic [31:0] EM_VALUE   = 32'h0001_0308;

  function automatic logic [11:0] perf_pops(int q);
    return 12'(12'h040 + 16 * q);
  endfunction

  function automatic logic [11:0] clk_lat(int g);
    return 12'(12'h080 + 4 * g);
  endfunction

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

  // Edges are placed from absolute times so that the period does not drift
  // by rounding.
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

  // time span in clk_core cycles, rounded up
  // The 2 ps allowance absorbs the rounding of edge times to the time precision.
  function automatic int core_cycles(realtime from, realtime to);
    real cycles;
    cycles = (to - from - 0.002) / CORE_PERIOD;
    if (cycles <= 0.0) return 0;
    return int'($ceil(cycles));
  endfunction

  // ---------------------------------------------------------------------------
  // Probes

  // The top's netlist keeps the gate and register instance names, and the
  // partitions are reached through their ports at both levels. A partition's
  // run request is read from its gate's enable pin one clk_core edge late,
  // because the netlist stores the enable register (reset to 1) inverted.
`ifdef GATES_TOP
  wire [5:0] gated = {dut.\u_clkrst.u_gate_ro.u_cell .GCLK, dut.\u_clkrst.u_gate_tdc.u_cell .GCLK,
                      dut.\u_clkrst.u_gate_core3.u_cell .GCLK, dut.\u_clkrst.u_gate_core2.u_cell .GCLK,
                      dut.\u_clkrst.u_gate_core1.u_cell .GCLK, dut.\u_clkrst.u_gate_core0.u_cell .GCLK};
  wire [5:0] ctrl  = {dut.\u_regs.ctrl[5] , dut.\u_regs.ctrl[4] , dut.\u_regs.ctrl[3] ,
                      dut.\u_regs.ctrl[2] , dut.\u_regs.ctrl[1] , dut.\u_regs.ctrl[0] };
  wire [3:0] gate_enable = {dut.\u_clkrst.u_gate_core3.u_cell .GATE, dut.\u_clkrst.u_gate_core2.u_cell .GATE,
                            dut.\u_clkrst.u_gate_core1.u_cell .GATE, dut.\u_clkrst.u_gate_core0.u_cell .GATE};

  function automatic logic [31:0] depth_word(int beat);
    logic [10:0] n;
    logic [8:0]  address;
    n = 11'(beat);
    address = {n[9:5], n[3:0]};
    case ({n[10], n[4]})
      2'd0:    return dut.\u_depth0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2'd1:    return dut.\u_depth1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2'd2:    return dut.\u_depth2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return dut.\u_depth3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction
`else
  wire [5:0] gated = {dut.u_clkrst.u_gate_ro.u_cell.GCLK, dut.u_clkrst.u_gate_tdc.u_cell.GCLK,
                      dut.u_clkrst.u_gate_core3.u_cell.GCLK, dut.u_clkrst.u_gate_core2.u_cell.GCLK,
                      dut.u_clkrst.u_gate_core1.u_cell.GCLK, dut.u_clkrst.u_gate_core0.u_cell.GCLK};
  wire [5:0] ctrl  = dut.u_regs.ctrl;
  wire [3:0] gate_enable = {dut.u_clkrst.u_gate_core3.u_cell.GATE, dut.u_clkrst.u_gate_core2.u_cell.GATE,
                            dut.u_clkrst.u_gate_core1.u_cell.GATE, dut.u_clkrst.u_gate_core0.u_cell.GATE};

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
`endif

  wire [3:0] quad_clk      = {dut.u_quad3.clk_core, dut.u_quad2.clk_core, dut.u_quad1.clk_core, dut.u_quad0.clk_core};
  wire [3:0] quad_clk_tdc  = {dut.u_quad3.clk_tdc, dut.u_quad2.clk_tdc, dut.u_quad1.clk_tdc, dut.u_quad0.clk_tdc};
  wire [3:0] stat_pop      = {dut.u_quad3.stat_pop, dut.u_quad2.stat_pop, dut.u_quad1.stat_pop, dut.u_quad0.stat_pop};
  wire [3:0] stat_disc     = {dut.u_quad3.stat_disc, dut.u_quad2.stat_disc, dut.u_quad1.stat_disc, dut.u_quad0.stat_disc};
  wire [3:0] stat_wr       = {dut.u_quad3.stat_wr, dut.u_quad2.stat_wr, dut.u_quad1.stat_wr, dut.u_quad0.stat_wr};
  wire [3:0] stat_ovf      = {dut.u_quad3.stat_ovf, dut.u_quad2.stat_ovf, dut.u_quad1.stat_ovf, dut.u_quad0.stat_ovf};
  wire [3:0] stat_tdc_busy = {dut.u_quad3.stat_tdc_busy, dut.u_quad2.stat_tdc_busy,
                              dut.u_quad1.stat_tdc_busy, dut.u_quad0.stat_tdc_busy};
  wire [3:0] frm_req       = {dut.u_quad3.frm_req, dut.u_quad2.frm_req, dut.u_quad1.frm_req, dut.u_quad0.frm_req};
  wire [3:0] frm_cmd       = {dut.u_quad3.frm_cmd, dut.u_quad2.frm_cmd, dut.u_quad1.frm_cmd, dut.u_quad0.frm_cmd};
  wire [3:0] frm_ack       = {dut.u_quad3.frm_ack, dut.u_quad2.frm_ack, dut.u_quad1.frm_ack, dut.u_quad0.frm_ack};
  wire [3:0] cfg_ack       = {dut.u_quad3.cfg_ack, dut.u_quad2.cfg_ack, dut.u_quad1.cfg_ack, dut.u_quad0.cfg_ack};
  wire [3:0][5:0] wr_gray  = {dut.u_quad3.stat_wr_gray, dut.u_quad2.stat_wr_gray,
                              dut.u_quad1.stat_wr_gray, dut.u_quad0.stat_wr_gray};

  wire tdc_activity = (|ts_valid) || (|stat_tdc_busy);

  // ---------------------------------------------------------------------------
  // Results

  // gates 0 to 3 are the partitions, 4 clk_tdc, 5 clk_ro
  string gate_name [6] = '{"u_gate_core0", "u_gate_core1", "u_gate_core2", "u_gate_core3",
                           "u_gate_tdc", "u_gate_ro"};
  real   gate_period [6];

  // the period is known once read_period has run at time 0
  initial begin
    #0.05;
    gate_period = '{CORE_PERIOD, CORE_PERIOD, CORE_PERIOD, CORE_PERIOD, TDC_PERIOD, RO_PERIOD};
  end

  int  stop_runs [6];
  int  stop_worst [6];
  int  busy_runs [6];
  int  busy_bounded [6];
  int  busy_worst [6];
  int  busy_margin [6];
  int  restart_runs [6];
  int  restart_worst [6];
  real high_min [6];
  real low_min [6];
  int  gated_unknown [6];
  int  lost [6];
  int  errors = 0;

  // CLK_LAT fields (0 stop, 1 restart): the value that each must read, the
  // figures recorded since the last read, and what the reads gave
  int  lat_expect [6][2];
  int  lat_exact [6][2];
  int  lat_events [6][2];
  int  lat_pairs [6][2];
  int  lat_kept [6][2];
  int  lat_unrecorded [6];
  int  lat_unrecorded_read [6];
  int  lat_mismatches [6];
  bit  lat_unrecorded_due [6];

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

  function automatic void keep_for_clk_lat(int g, int kind, int cycles);
    int field;
    field = (kind == 2) ? 1 : 0;
    lat_exact[g][field] = cycles;
    lat_expect[g][field] = (cycles > 4095) ? 4095 : cycles;
    lat_events[g][field]++;
  endfunction

  // a stop or restart that the definitions do not record
  function automatic void not_recorded(int g, string why);
    note($sformatf("%s: %s, CLK_LAT must keep its fields", gate_name[g], why));
    lat_unrecorded[g]++;
    lat_unrecorded_due[g] = 1'b1;
  endfunction

  function automatic void record_stop(int g, int cycles, string how, bit pair = 1'b1);
    note($sformatf("%s stop %0d core cycles (%s)", gate_name[g], cycles, how));
    stop_runs[g]++;
    if (cycles > stop_worst[g]) stop_worst[g] = cycles;
    if (cycles > STOP_LIMIT) fail($sformatf("%s stop %0d core cycles, limit %0d", gate_name[g], cycles, STOP_LIMIT));
    if (pair) keep_for_clk_lat(g, 0, cycles);
  endfunction

  // A busy stop with no new work after its request has a bound, and margin is
  // what is left of it.
  function automatic void record_busy(int g, int cycles, bit bounded, int margin, string how);
    busy_runs[g]++;
    if (cycles > busy_worst[g]) busy_worst[g] = cycles;
    keep_for_clk_lat(g, 1, cycles);
    if (!bounded) begin
      note($sformatf("%s busy stop %0d core cycles from the request (%s, new work after the request)",
                     gate_name[g], cycles, how));
      return;
    end
    note($sformatf("%s busy stop %0d core cycles from the request, %0d under its bound (%s)",
                   gate_name[g], cycles, margin, how));
    busy_bounded[g]++;
    if (margin < busy_margin[g]) busy_margin[g] = margin;
    if (margin < 0) fail($sformatf("%s busy stop %0d core cycles, %0d over its bound (%s)", gate_name[g], cycles, -margin, how));
  endfunction

  // The limit holds for a host that takes every beat at once.
  function automatic void record_restart(int g, int cycles, string how, bit limited = 1'b1);
    note($sformatf("%s restart %0d core cycles (%s)", gate_name[g], cycles, how));
    if (limited) begin
      restart_runs[g]++;
      if (cycles > restart_worst[g]) restart_worst[g] = cycles;
    end
    if (limited && cycles > RESTART_LIMIT)
      fail($sformatf("%s restart %0d core cycles, limit %0d (%s)", gate_name[g], cycles, RESTART_LIMIT, how));
    keep_for_clk_lat(g, 2, cycles);
  endfunction

  initial begin
    for (int g = 0; g < 6; g++) begin
      stop_worst[g] = -1;
      busy_worst[g] = -1;
      busy_margin[g] = 1 << 30;
      restart_worst[g] = -1;
      high_min[g] = 1.0e9;
      low_min[g] = 1.0e9;
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("[%12.3f ns] ERROR watchdog expired", $realtime);
    $display("FAIL check-stop-restart");
    $fatal(1, "watchdog");
  end

  // ---------------------------------------------------------------------------
  // Stimulus bookkeeping

  bit      armed = 1'b0;
  int      ts_sent [4];
  int      ts_written [4];
  int      ts_overflow [4];
  int      popped [4];
  int      discarded [4];
  int      consumed [4];
  int      orphans [4];
  int      state_writes [4];
  int      cfg_acks [4];
  realtime cfg_ack_fall [4];
  bit      sweep_due [4];
  int      frame_pulses = 0;
  int      frames_written = 0;
  realtime frame_end_time = 0.0;
  int      config_writes = 0;
  realtime valid_fall = 0.0;

  always @(ts_valid) if (ts_valid == 4'd0) valid_fall = $realtime;

  // ---------------------------------------------------------------------------
  // Stop requests and releases

  realtime ctrl_rise [6];
  realtime ctrl_fall [6];
  logic [5:0] ctrl_seen = '0;
  bit      stop_open [6];
  bit      cancel_expected [6];
  bit      restart_pending [6];
  int      request_sent [6];
  int      request_frames [6];
  int      request_configs [6];
  int      request_work [6];
  bit      request_sweep [6];

  // partition sleep and wake state
  bit      asleep [4];
  bit      wake_pending [4];
  int      wake_serial [4];
  realtime wake_time [4];
  realtime entries [4][$];

  function automatic void stop_requested(int g);
    ctrl_rise[g] = $realtime;
    stop_open[g] = 1'b1;
    restart_pending[g] = 1'b0;
    request_frames[g] = frame_pulses;
    request_configs[g] = config_writes;
    if (g < 4) begin
      request_sent[g] = ts_sent[g];
      request_work[g] = ts_sent[g] - consumed[g];
      request_sweep[g] = sweep_due[g];
    end
  endfunction

  // A stop whose gate has held back no edge yet is cancelled by the clear.
  // The waits in the sequence leave at least one clk_tdc or clk_ro cycle
  // between a closed gate and its clear, so the synchronizer never decides.
  function automatic void stop_released(int g);
    ctrl_fall[g] = $realtime;
    if (stop_open[g]) begin
      stop_open[g] = 1'b0;
      if (!cancel_expected[g]) fail($sformatf("the stop of %s never completed before its bit was cleared", gate_name[g]));
      not_recorded(g, "stop cancelled by the clear before the gate closed, and no restart");
    end else if (g >= 4) begin
      restart_pending[g] = 1'b1;
    end else if (asleep[g] && !wake_pending[g]) begin
      not_recorded(g, "bit cleared with nothing waiting, no restart");
    end
    cancel_expected[g] = 1'b0;
  endfunction

  always @(ctrl) begin
    if (armed) begin
      for (int g = 0; g < 6; g++) begin
        if (ctrl[g] === 1'b1 && ctrl_seen[g] !== 1'b1) stop_requested(g);
        if (ctrl[g] === 1'b0 && ctrl_seen[g] === 1'b1) stop_released(g);
      end
    end
    ctrl_seen = ctrl;
  end

  // ---------------------------------------------------------------------------
  // Gate monitors

  wire [5:0] root = {clk_ro, clk_tdc, clk_core, clk_core, clk_core, clk_core};

  realtime root_rise [6];
  realtime root_before [6];
  realtime gate_rise [6];
  bit      gate_open [6] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
  realtime run_fall [4];
  realtime activity_fall = 0.0;

  always @(tdc_activity) if (tdc_activity === 1'b0) activity_fall = $realtime;

  // moment at which the domain ran out of work
  function automatic realtime idle_moment(int g);
    if (g < 4) return run_fall[g];
    if (g == 4) return activity_fall;
    return ctrl_rise[g];
  endfunction

  function automatic void gate_closed(int g);
    realtime request;
    realtime idle;
    realtime from;
    string   how;
    bit      busy;
    request = ctrl_rise[g];
    idle = idle_moment(g);
    from = (idle > request) ? idle : request;
    how = "idle again";
    busy = 1'b0;

    if (stop_open[g]) begin
      stop_open[g] = 1'b0;
      how = (g == 5) ? "from the request" : "requested while idle";
      if (idle > request + 0.001) begin
        int  cycles;
        bit  bounded;
        int  margin;
        cycles = core_cycles(request, gate_rise[g]);
        how = "requested with work in progress";
        if (g == 4) begin
          bounded = 1'b1;
          margin = STOP_LIMIT - core_cycles(valid_fall, gate_rise[g]);
        end else begin
          bounded = ts_sent[g] == request_sent[g] && frame_pulses == request_frames[g] && config_writes == request_configs[g];
          margin = STOP_LIMIT + PIPELINE_CYCLES + ENTRY_CYCLES * request_work[g]
                   + (request_sweep[g] ? SWEEP_CYCLES : 0) - cycles;
          how = $sformatf("%0d entries%s at the request", request_work[g], request_sweep[g] ? " and the sweep" : "");
        end
        record_busy(g, cycles, bounded, margin, how);
        how = "from the end of the work";
        busy = 1'b1;
      end
    end
    if (ctrl_seen[g] !== 1'b1) how = {how, ", bit already cleared"};
    if (g == 4 && how == "idle again") how = "after timestamps, bit still set, not a stop";
    record_stop(g, core_cycles(from, gate_rise[g]), how, !busy && how != "after timestamps, bit still set, not a stop");

    if (g < 4) begin
      if (wake_pending[g]) begin
        not_recorded(g, "stopped again before the pop of the waking timestamp, restart dropped");
        wake_pending[g] = 1'b0;
      end
      asleep[g] = 1'b1;
      if (!wake_pending[g] && entries[g].size() > 0) begin
        wake_pending[g] = 1'b1;
        wake_serial[g] = consumed[g];
        wake_time[g] = entries[g][0];
      end
    end
  endfunction

  function automatic void gate_opened(int g);
    if (g < 4) asleep[g] = 1'b0;
  endfunction

  for (genvar g = 0; g < 6; g++) begin : g_gate
    realtime fall_time;
    bit      seen_rise = 1'b0;
    bit      seen_fall = 1'b0;

    always @(posedge root[g]) begin
      root_before[g] = root_rise[g];
      root_rise[g] = $realtime;
    end

    // pulse widths
    always @(gated[g]) begin
      if ($isunknown(gated[g])) begin
        if (armed) gated_unknown[g]++;
        seen_rise = 1'b0;
        seen_fall = 1'b0;
      end else if (gated[g]) begin
        if (armed && seen_fall && $realtime - fall_time < low_min[g]) low_min[g] = $realtime - fall_time;
        gate_rise[g] = $realtime;
        seen_rise = 1'b1;
      end else begin
        if (armed && seen_rise && $realtime - gate_rise[g] < high_min[g]) high_min[g] = $realtime - gate_rise[g];
        fall_time = $realtime;
        seen_fall = 1'b1;
      end
    end

    // decide in mid-cycle whether the last root edge passed
    always @(negedge root[g]) begin
      if (armed) begin
        bit passed;
        passed = root_rise[g] - gate_rise[g] < 0.001;
        if (passed && !gate_open[g]) gate_opened(g);
        if (!passed && gate_open[g]) gate_closed(g);
        gate_open[g] = passed;
        if (g == 4 && passed && restart_pending[g] && root_rise[g] > ctrl_fall[g]) begin
          restart_pending[g] = 1'b0;
          record_restart(g, core_cycles(ctrl_fall[g], root_rise[g]), "bit cleared, to the first passed edge");
        end
      end
    end
  end

  // every clk_tdc edge that samples a timestamp must pass the gate
  int tdc_edges_sampled = 0;
  int tdc_edges_missed = 0;
  bit tdc_edge_samples = 1'b0;

  always @(posedge clk_tdc) tdc_edge_samples = (|ts_valid) && rst_tdc_n;

  always @(negedge clk_tdc) begin
    if (armed && tdc_edge_samples) begin
      tdc_edges_sampled++;
      if (root_rise[4] - gate_rise[4] >= 0.001) begin
        tdc_edges_missed++;
        fail("a clk_tdc edge that samples a timestamp was held by the gate");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partition events, sampled in mid-cycle on the partition's own clocks

  function automatic void fifo_written(int q, realtime at);
    entries[q].push_back(at);
    ts_written[q]++;
    if (asleep[q] && !wake_pending[q]) begin
      wake_pending[q] = 1'b1;
      wake_serial[q] = ts_written[q] - 1;
      wake_time[q] = at;
    end
  endfunction

  function automatic void entry_taken(int q, bit pop, realtime at);
    int serial;
    serial = consumed[q];
    consumed[q]++;
    if (pop) popped[q]++;
    else discarded[q]++;
    if (entries[q].size() == 0) begin
      orphans[q]++;
      fail($sformatf("%s: %s with no entry in the FIFO", gate_name[q], pop ? "pop" : "discard"));
      return;
    end
    void'(entries[q].pop_front());
    if (wake_pending[q] && serial == wake_serial[q]) begin
      wake_pending[q] = 1'b0;
      if (pop) record_restart(q, core_cycles(wake_time[q], at), "woken by a timestamp, to the pop");
      else not_recorded(q, "the waking timestamp was discarded, no restart");
    end
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_quad
    realtime    clk_rise;
    realtime    tdc_rise;
    logic [5:0] gray_seen = '0;
    logic       enable_seen = 1'b1;
    logic       ack_seen = 1'b0;

    always @(posedge quad_clk[q]) clk_rise = $realtime;
    always @(posedge quad_clk_tdc[q]) tdc_rise = $realtime;

    always @(negedge quad_clk[q]) begin
      if (armed) begin
        if (stat_pop[q] === 1'b1) entry_taken(q, 1'b1, clk_rise);
        if (stat_disc[q] === 1'b1) entry_taken(q, 1'b0, clk_rise);
        if (stat_wr[q] === 1'b1) state_writes[q]++;
      end
    end

    always @(negedge quad_clk_tdc[q]) begin
      if (armed) begin
        if (wr_gray[q] !== gray_seen) begin
          if ($isunknown(wr_gray[q]) || $countones(wr_gray[q] ^ gray_seen) != 1)
            fail($sformatf("%s: write pointer moved from %b to %b", gate_name[q], gray_seen, wr_gray[q]));
          fifo_written(q, tdc_rise);
          gray_seen = wr_gray[q];
        end
        if (stat_ovf[q] === 1'b1) ts_overflow[q]++;
      end
    end

    // run request, end of the sweep and configuration bytes on the ungated clock
    always @(negedge clk_core) begin
      if (armed) begin
        if (enable_seen === 1'b1 && gate_enable[q] === 1'b0) run_fall[q] = root_before[q];
        enable_seen = gate_enable[q];
        if (frm_req[q] === 1'b1 && frm_cmd[q] === 1'b1 && frm_ack[q] === 1'b1) sweep_due[q] = 1'b0;
        if (cfg_ack[q] === 1'b1 && !ack_seen) cfg_acks[q]++;
        if (cfg_ack[q] === 1'b0 && ack_seen) cfg_ack_fall[q] = root_rise[q];
        ack_seen = cfg_ack[q] === 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readout host on the ungated clk_ro

  int      ready_pct = 100;
  int      host_beats = 0;
  int      host_header = 0;
  int      host_frames = 0;
  int      host_errors = 0;
  realtime first_take = 0.0;
  bit      await_take = 1'b0;

  always @(posedge clk_ro) begin
    bit took;
    took = 1'b0;
    if (depth_hdr_valid === 1'b1 && depth_hdr_ready === 1'b1) begin
      if ((host_header % 3 == 2) !== (depth_hdr_last === 1'b1)) begin
        host_errors++;
        fail($sformatf("header word %0d with depth_hdr_last %b", host_header % 3, depth_hdr_last));
      end
      host_header++;
      took = 1'b1;
    end
    if (depth_valid === 1'b1 && depth_ready === 1'b1) begin
      int beat;
      beat = host_beats % BEATS;
      if ((beat == BEATS - 1) !== (depth_last === 1'b1)) begin
        host_errors++;
        fail($sformatf("beat %0d with depth_last %b", beat, depth_last));
      end
      if (depth_data !== depth_word(beat)) begin
        host_errors++;
        fail($sformatf("beat %0d is 0x%08h, the buffer holds 0x%08h", beat, depth_data, depth_word(beat)));
      end
      host_beats++;
      if (beat == BEATS - 1) host_frames++;
      took = 1'b1;
    end
    if (took && await_take) begin
      first_take = $realtime;
      await_take = 1'b0;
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
    if (write && (addr == EM_CFG || addr == TBL_DATA)) config_writes++;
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

  task automatic write_ctrl(logic [5:0] value);
    ctrl_value = value;
    apb_write(CTRL, {26'd0, ctrl_value});
    if (ctrl !== ctrl_value) fail($sformatf("CTRL reads %b inside, %b was written", ctrl, ctrl_value));
  endtask

  task automatic set_ctrl(int g, bit value);
    logic [5:0] next;
    next = ctrl_value;
    next[g] = value;
    write_ctrl(next);
  endtask

  // Each field must read exactly the figure of the last stop or restart that
  // was recorded, and keep its value through those that are not.
  task automatic read_clk_lat(int g);
    logic [31:0] value;
    int          field [2];
    apb_read(clk_lat(g), value);
    field[0] = int'(value[11:0]);
    field[1] = int'(value[27:16]);
    if (value[15:12] !== 4'd0 || value[31:28] !== 4'd0)
      fail($sformatf("CLK_LAT %s reads 0x%08h, bits 15:12 and 31:28 must be 0", gate_name[g], value));
    for (int f = 0; f < 2; f++) begin
      string what;
      if (lat_events[g][f] > 0) begin
        what = $sformatf("exact %0d%s%s", lat_exact[g][f],
                         lat_exact[g][f] > 4095 ? ", saturated to 4095" : "",
                         lat_events[g][f] > 1 ? $sformatf(", last of %0d", lat_events[g][f]) : "");
        lat_pairs[g][f]++;
      end else begin
        what = $sformatf("none recorded since the last read, kept %0d", lat_expect[g][f]);
        lat_kept[g][f]++;
      end
      note($sformatf("CLK_LAT %s %s: field %0d, %s", gate_name[g], f == 0 ? "stop" : "restart", field[f], what));
      if (field[f] !== lat_expect[g][f]) begin
        lat_mismatches[g]++;
        fail($sformatf("CLK_LAT %s %s field %0d, expected %0d", gate_name[g], f == 0 ? "stop" : "restart",
                       field[f], lat_expect[g][f]));
      end
      lat_events[g][f] = 0;
    end
    if (lat_unrecorded_due[g]) lat_unrecorded_read[g]++;
    lat_unrecorded_due[g] = 1'b0;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus

  int next_pixel [4];

  // send one timestamp, taking the pixels in turn so that the depth words differ
  task automatic send_timestamp(int q, int pixel = -1);
    if (pixel < 0) begin
      pixel = next_pixel[q] % PIXELS;
      next_pixel[q]++;
    end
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
    if (end_edge) begin
      frame_end = 1'b1;
      frame_end_time = $realtime;
      frames_written++;
      for (int q = 0; q < 4; q++) sweep_due[q] = 1'b1;
    end else begin
      frame_start = 1'b1;
    end
    frame_pulses++;
    wait_core(4);
    #1;
    frame_start = 1'b0;
    frame_end = 1'b0;
  endtask

  task automatic wait_stopped(int g, int cycles, string what);
    int waited;
    waited = 0;
    while (stop_open[g] && waited < cycles) begin
      wait_core(1);
      waited++;
    end
    if (stop_open[g]) fail($sformatf("%s: the stop of %s never completed", what, gate_name[g]));
  endtask

  task automatic wait_written(int q, string what);
    int waited;
    waited = 0;
    while (ts_written[q] < ts_sent[q] && waited < 200) begin
      wait_core(1);
      waited++;
    end
    if (ts_written[q] < ts_sent[q]) fail($sformatf("%s: %0d timestamps to quadrant %0d not written", what,
                                                   ts_sent[q] - ts_written[q], q));
  endtask

  // wait for a woken partition to take its entries and stop again
  task automatic wait_asleep(int q, string what);
    int waited;
    wait_written(q, what);
    waited = 0;
    while ((wake_pending[q] || entries[q].size() > 0 || gate_open[q]) && waited < 600) begin
      wait_core(1);
      waited++;
    end
    if (wake_pending[q]) fail($sformatf("%s: the restart of %s never completed", what, gate_name[q]));
    else if (gate_open[q]) fail($sformatf("%s: %s did not stop after its work", what, gate_name[q]));
  endtask

  task automatic wait_restart(int g, string what);
    realtime limit;
    limit = $realtime + 100.0 * gate_period[g];
    while (restart_pending[g] && $realtime < limit) wait_core(1);
    if (restart_pending[g]) begin
      fail($sformatf("%s: the restart of %s never completed", what, gate_name[g]));
      restart_pending[g] = 1'b0;
    end
  endtask

  task automatic wait_status_clear(int bit_index, real timeout, string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout;
    forever begin
      apb_read(STATUS, status);
      if (status[bit_index] === 1'b0) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS[%0d] stayed set", what, bit_index));
        break;
      end
      #500;
    end
  endtask

  // stop an idle partition, wake it with timestamps, let it stop, release it
  task automatic partition_round(int q, string what);
    int burst;
    note($sformatf("partition %0d, %s", q, what));
    set_ctrl(q, 1'b1);
    wait_stopped(q, 50, what);
    read_clk_lat(q);

    repeat ($urandom % 7) @(posedge clk_tdc);
    burst = 1 + $urandom % 3;
    repeat (burst) send_timestamp(q);
    wait_asleep(q, what);
    read_clk_lat(q);

    wait_core($urandom % 5);
    set_ctrl(q, 1'b0);
    wait_core(4);
  endtask

  // stop clk_tdc while idle, send timestamps through the shut gate, release
  task automatic tdc_round(int round);
    note($sformatf("clk_tdc, round %0d", round));
    set_ctrl(4, 1'b1);
    wait_stopped(4, 50, "clk_tdc stop");
    read_clk_lat(4);

    for (int burst = 0; burst < 3; burst++) begin
      int q;
      q = $urandom % 4;
      repeat ($urandom % 9) @(posedge clk_tdc);
      fork
        send_timestamp(q);
        if (round % 2 == 1) send_timestamp((q + 1) % 4);
      join
      wait_written(q, "clk_tdc shut");
      wait_written((q + 1) % 4, "clk_tdc shut");
      wait_core(20);
    end

    wait_core($urandom % 5);
    set_ctrl(4, 1'b0);
    wait_restart(4, "clk_tdc release");
    read_clk_lat(4);
  endtask

  // stop clk_tdc in the middle of a burst on all four quadrants
  task automatic tdc_busy_round(int round);
    note($sformatf("clk_tdc stopped during a burst, round %0d", round));
    fork
      for (int i = 0; i < 24; i++) send_timestamp(0);
      for (int i = 0; i < 24; i++) send_timestamp(1);
      for (int i = 0; i < 24; i++) send_timestamp(2);
      for (int i = 0; i < 24; i++) send_timestamp(3);
      begin
        #(60.0 + real'($urandom % 100));
        set_ctrl(4, 1'b1);
      end
    join
    wait_stopped(4, 50, "clk_tdc stop after a burst");
    for (int q = 0; q < 4; q++) wait_written(q, "clk_tdc stop after a burst");
    read_clk_lat(4);
    wait_core($urandom % 5);
    set_ctrl(4, 1'b0);
    wait_restart(4, "clk_tdc release");
    read_clk_lat(4);
  endtask

  // stop a partition whose FIFO holds entries for one pixel, taken one every
  // 12 cycles, with no new work after the request
  task automatic drain_round(int q);
    int pixel;
    pixel = 60 + q;
    note($sformatf("partition %0d stopped with entries for pixel %0d in its FIFO", q, pixel));
    repeat (20 + $urandom % 6) send_timestamp(q, pixel);
    set_ctrl(q, 1'b1);
    wait_stopped(q, 2000, "stop with entries");
    read_clk_lat(q);
    set_ctrl(q, 1'b0);
    wait_core(4);
  endtask

  // set a partition's bit while entries for one pixel wait, and clear it
  // again long before they are done
  task automatic cancel_round(int q);
    int pixel;
    pixel = 56 + q;
    note($sformatf("partition %0d: stop set and cleared with entries for pixel %0d waiting", q, pixel));
    repeat (24) send_timestamp(q, pixel);
    cancel_expected[q] = 1'b1;
    set_ctrl(q, 1'b1);
    wait_core(20);
    set_ctrl(q, 1'b0);
    read_clk_lat(q);
    wait_core(400);
  endtask

  // Set the clk_tdc and partition 1 bits early in a burst of about 4,900
  // clk_core cycles, so that both busy stops read 4095.
  task automatic saturation_round();
    fork
      for (int i = 0; i < 2100; i++) send_timestamp(0);
      for (int i = 0; i < 2100; i++) send_timestamp(1);
      begin
        #200;
        write_ctrl(ctrl_value | 6'h12);
      end
    join
    wait_stopped(4, 50, "clk_tdc stop after a long burst");
    wait_stopped(1, 2000, "partition 1 stop after a long burst");
    read_clk_lat(4);
    read_clk_lat(1);
    write_ctrl(ctrl_value & 6'h2d);
    wait_restart(4, "clk_tdc release after a long burst");
    read_clk_lat(4);
    read_clk_lat(1);
  endtask

  // set and clear the clk_tdc bit in the middle of a long burst
  task automatic tdc_cancel_round();
    fork
      for (int i = 0; i < 100; i++) send_timestamp(0);
      for (int i = 0; i < 100; i++) send_timestamp(1);
      begin
        #200;
        cancel_expected[4] = 1'b1;
        set_ctrl(4, 1'b1);
        wait_core(10);
        set_ctrl(4, 1'b0);
      end
    join
    wait_core(20);
    read_clk_lat(4);
    for (int q = 0; q < 2; q++) wait_written(q, "clk_tdc stop cancelled");
  endtask

  // Timestamps that reach a stopped partition between frames do not wake
  // it. The frame start wakes it and discards them, which records no
  // restart, and a timestamp written just after the start is popped by a
  // partition that is already running.
  task automatic discard_start(int q);
    note($sformatf("partition %0d stopped between frames, timestamps written, then a frame start", q));
    set_ctrl(q, 1'b1);
    wait_stopped(q, 50, "stop between frames");
    read_clk_lat(q);
    repeat (3) send_timestamp(q);
    wait_written(q, "timestamps between frames");
    wait_core(40);
    if (gate_open[q]) fail($sformatf("%s woke for timestamps between frames", gate_name[q]));
    fork
      pulse_frame(1'b0);
      begin
        wait_core(3);
        send_timestamp(q);
      end
    join
    wait_core(20);
    wait_asleep(q, "discards after the frame start");
    read_clk_lat(q);
    set_ctrl(q, 1'b0);
    wait_core(4);
  endtask

  // The register file finishes every configuration handshake before it takes
  // the next APB write, so the CTRL write is issued right behind it.
  task automatic config_then_stop(int q);
    note($sformatf("partition %0d: offset written, then its stop bit", q));
    apb_write(TBL_ADDR, {18'd0, 1'b0, 1'b0, 2'(q), 10'(q + 1)});
    apb_write(TBL_DATA, 32'd0);
    set_ctrl(q, 1'b1);
    note($sformatf("partition %0d: stop bit set %0d core cycles after its configuration acknowledge fell",
                   q, core_cycles(cfg_ack_fall[q], ctrl_rise[q])));
    wait_stopped(q, 50, "stop after a configuration write");
    read_clk_lat(q);
    set_ctrl(q, 1'b0);
    wait_core(4);
  endtask

  // configuration writes wake stopped partitions, which then stop again
  task automatic config_while_stopped();
    int acks [4];
    note("configuration written to stopped partitions");
    write_ctrl(ctrl_value | 6'h0f);
    for (int q = 0; q < 4; q++) wait_stopped(q, 50, "stop before a configuration write");
    for (int q = 0; q < 4; q++) read_clk_lat(q);

    for (int q = 0; q < 4; q++) acks[q] = cfg_acks[q];
    apb_write(EM_CFG, EM_VALUE);
    apb_write(TBL_ADDR, {18'd0, 1'b0, 1'b0, 2'd3, 10'd0});
    apb_write(TBL_DATA, 32'd0);
    wait_core(30);
    for (int q = 0; q < 4; q++) begin
      int expected;
      expected = (q == 3) ? 5 : 4;
      if (cfg_acks[q] - acks[q] != expected)
        fail($sformatf("partition %0d took %0d of %0d configuration bytes while stopped", q, cfg_acks[q] - acks[q], expected));
      if (gate_open[q]) fail($sformatf("%s did not stop after the configuration write", gate_name[q]));
    end
    for (int q = 0; q < 4; q++) read_clk_lat(q);
    write_ctrl(ctrl_value & 6'h30);
    wait_core(4);
  endtask

  // a partition stopped and woken while clk_tdc is stopped
  task automatic stop_beside_tdc(int q);
    note($sformatf("partition %0d while clk_tdc is stopped", q));
    set_ctrl(4, 1'b1);
    wait_stopped(4, 50, "clk_tdc stop");
    read_clk_lat(4);
    partition_round(q, "while clk_tdc is stopped");
    set_ctrl(4, 1'b0);
    wait_restart(4, "clk_tdc release");
    read_clk_lat(4);
  endtask

  // a partition stopped and woken while another one stays stopped
  task automatic stop_beside_partition(int held, int q);
    note($sformatf("partition %0d while partition %0d is stopped", q, held));
    set_ctrl(held, 1'b1);
    wait_stopped(held, 50, "held partition");
    read_clk_lat(held);
    partition_round(q, $sformatf("while partition %0d is stopped", held));
    send_timestamp(held);
    wait_asleep(held, "held partition woken");
    read_clk_lat(held);
    set_ctrl(held, 1'b0);
    wait_core(4);
  endtask

  // stop every partition in the middle of the frame-end sweep
  task automatic sweep_stop();
    int delay;
    delay = 30 + $urandom % 300;
    pulse_frame(1'b1);
    wait_core(delay);
    write_ctrl(ctrl_value | 6'h0f);
    note($sformatf("stop bits set %0d core cycles after the frame end", core_cycles(frame_end_time, ctrl_rise[0])));
    for (int q = 0; q < 4; q++) begin
      if (!request_sweep[q]) fail($sformatf("partition %0d had finished its sweep before the request", q));
      wait_stopped(q, 4000, "stop during the sweep");
      read_clk_lat(q);
    end
    write_ctrl(ctrl_value & 6'h30);
  endtask

  // Release clk_ro and record its restart at the first word that the host
  // takes. The header of every frame end is pushed long before a release
  // in this sequence, so the host's count tells whether anything waits.
  task automatic ro_release(bit fast, string what);
    bit waiting;
    waiting = host_header < 3 * frames_written || host_beats < BEATS * frames_written;
    if (fast) ready_pct = 100;
    await_take = 1'b1;
    set_ctrl(5, 1'b0);
    while (waiting && await_take && $realtime < ctrl_fall[5] + 20_000.0) @(posedge clk_ro);
    restart_pending[5] = 1'b0;
    if (!waiting) begin
      not_recorded(5, $sformatf("%s, nothing waiting at the restart", what));
    end else if (await_take) begin
      fail("the restart of u_gate_ro never completed");
    end else begin
      record_restart(5, core_cycles(ctrl_fall[5], first_take),
                     $sformatf("%s, to the first word taken%s", what, fast ? "" : " by a stalling host"), fast);
    end
    await_take = 1'b0;
    read_clk_lat(5);
    ready_pct = 75;
  endtask

  // stop clk_ro with beats in flight and release it, and optionally stop a
  // partition while clk_ro is shut
  task automatic ro_round(int round, int at_beat, bit fast, int partition = -1);
    int beats_at_stop;
    note($sformatf("clk_ro, round %0d at beat %0d", round, at_beat));
    while (host_beats % BEATS < at_beat) @(posedge clk_ro);
    set_ctrl(5, 1'b1);
    wait_stopped(5, 50, "clk_ro stop");
    read_clk_lat(5);
    beats_at_stop = host_beats;

    if (partition >= 0) begin
      note($sformatf("partition %0d while clk_ro is stopped", partition));
      set_ctrl(partition, 1'b1);
      wait_stopped(partition, 50, "partition stop beside clk_ro");
      read_clk_lat(partition);
      set_ctrl(partition, 1'b0);
    end
    repeat (20 + $urandom % 20) @(posedge clk_ro);
    if (host_beats != beats_at_stop) fail("the host took beats while clk_ro was shut");
    ro_release(fast, $sformatf("round %0d", round));
  endtask

  // end a frame while clk_ro is stopped, so that its header waits for the
  // restart
  task automatic ro_header_round();
    logic [31:0] status;
    note("clk_ro stopped, then a frame ends and its header waits");
    set_ctrl(5, 1'b1);
    wait_stopped(5, 50, "clk_ro stop before a frame end");
    read_clk_lat(5);
    pulse_frame(1'b1);
    wait_core(SWEEP_CYCLES);
    do begin
      apb_read(STATUS, status);
    end while (status[2] !== 1'b1 && $realtime < frame_end_time + 40_000.0);
    if (status[2] !== 1'b1) fail("the frame end wrote no header while clk_ro was stopped");
    if (host_header % 3 != 0) fail("the host took a header word while clk_ro was stopped");
    ro_release(1'b1, "header written during the stop");
  endtask

  // stop and release clk_ro with nothing to read, then read a whole frame
  // while the gate runs, which must not count as that restart's event
  task automatic ro_idle_round();
    note("clk_ro stopped and released with nothing to read");
    set_ctrl(5, 1'b1);
    wait_stopped(5, 50, "clk_ro stop, nothing to read");
    read_clk_lat(5);
    repeat (10) @(posedge clk_ro);
    ro_release(1'b1, "nothing to read");

    note("frame 2: no events, read out after that release");
    pulse_frame(1'b0);
    wait_core(20);
    pulse_frame(1'b1);
    wait_frame_read(3, 200_000.0);
    read_clk_lat(5);
  endtask

  task automatic wait_frame_read(int frames, real timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (host_frames < frames && $realtime < limit) #100;
    if (host_frames < frames) fail($sformatf("frame %0d was not read out (%0d beats)", frames - 1, host_beats));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence

  initial begin : stimulus
    logic [31:0] value;

    #0.2;
    note($sformatf("clock phases: clk_tdc %.3f ns, clk_ro %.3f ns, pclk %.3f ns", tdc_phase, ro_phase, apb_phase));
`ifdef GATES_TOP
    note("probes: the top's netlist");
`else
    note("probes: the top's RTL");
`endif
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
    apb_write(EM_CFG, EM_VALUE);
    apb_write(TBL_ADDR, 32'h0000_1000);
    for (int p = 0; p < PIXELS; p++) apb_write(TBL_DATA, 32'd0);
    wait_status_clear(3, 30_000.0, "clearing sweep");
    apb_write(PERF_CLEAR, 32'h1);
    @(negedge clk_core);
    armed = 1'b1;

    note("frame 0: each partition stopped and woken while the others run");
    pulse_frame(1'b0);
    wait_core(20);
    for (int round = 0; round < 3; round++)
      for (int q = 0; q < 4; q++) partition_round(q, $sformatf("round %0d", round));

    note("frame 0: clk_tdc stopped while idle");
    for (int round = 0; round < 4; round++) tdc_round(round);
    note("frame 0: clk_tdc stopped during a burst");
    for (int round = 0; round < 2; round++) tdc_busy_round(round);

    note("frame 0: clk_tdc stop cancelled during a burst");
    tdc_cancel_round();
    note("frame 0: busy stops longer than a field holds");
    saturation_round();

    note("frame 0: partitions stopped with entries in their FIFOs");
    for (int q = 0; q < 4; q++) drain_round(q);
    note("frame 0: partition stops cancelled while entries wait");
    for (int q = 0; q < 4; q++) cancel_round(q);

    note("frame 0: stop bits set during a burst");
    fork
      for (int i = 0; i < 20; i++) send_timestamp(0);
      for (int i = 0; i < 20; i++) send_timestamp(1);
      for (int i = 0; i < 20; i++) send_timestamp(2);
      for (int i = 0; i < 20; i++) send_timestamp(3);
      begin
        #150;
        write_ctrl(ctrl_value | 6'h0f);
      end
    join
    for (int q = 0; q < 4; q++) wait_stopped(q, 2000, "stop during a burst");
    for (int q = 0; q < 4; q++) read_clk_lat(q);
    write_ctrl(ctrl_value & 6'h30);

    note("frame 0: stop bits next to configuration writes");
    for (int q = 0; q < 4; q++) config_then_stop(q);
    config_while_stopped();

    note("frame 0: partition stops while another gate is stopped");
    stop_beside_tdc(1);
    stop_beside_partition(0, 2);
    stop_beside_partition(3, 1);

    note("frame 0: remaining pixels");
    fork
      while (next_pixel[0] < 2 * PIXELS) send_timestamp(0);
      while (next_pixel[1] < 2 * PIXELS) send_timestamp(1);
      while (next_pixel[2] < 2 * PIXELS) send_timestamp(2);
      while (next_pixel[3] < 2 * PIXELS) send_timestamp(3);
    join
    #300;

    note("frame 0: end, partitions stopped during the sweep");
    ready_pct = 75;
    sweep_stop();

    note("frame 0: readout with clk_ro stops");
    ro_round(0, 1, 1'b1);
    ro_round(1, 400 + $urandom % 100, 1'b1, 3);
    ro_round(2, 900 + $urandom % 100, 1'b1);
    ro_round(3, 1500 + $urandom % 100, 1'b1, 0);
    wait_frame_read(1, 100_000.0);

    note("frame 1: start with timestamps waiting in a stopped partition");
    discard_start(2);

    note("frame 1: clk_ro stops with a stalling host");
    fork
      for (int i = 0; i < 8; i++) send_timestamp(0);
      for (int i = 0; i < 8; i++) send_timestamp(3);
    join
    #300;
    ro_header_round();
    ready_pct = 40;
    ro_round(4, 10, 1'b0);
    ready_pct = 40;
    ro_round(5, 1000, 1'b0);
    ready_pct = 40;
    ro_round(6, 2030, 1'b0);
    wait_frame_read(2, 200_000.0);
    ro_idle_round();

    note("accounting");
    #2_000;
    for (int q = 0; q < 4; q++) begin
      int missing;
      apb_read(perf_pops(q), value);
      note($sformatf("quadrant %0d: %0d sent, %0d written to the FIFO, %0d overflow, %0d popped, %0d discarded, %0d state writes, PERF_POPS %0d",
                     q, ts_sent[q], ts_written[q], ts_overflow[q], popped[q], discarded[q], state_writes[q], value[23:0]));
      missing = ts_sent[q] - ts_written[q];
      lost[4] += (missing < 0 ? -missing : missing) + ts_overflow[q];
      if (ts_written[q] != ts_sent[q]) fail($sformatf("quadrant %0d: %0d timestamps sent, %0d written", q, ts_sent[q], ts_written[q]));
      if (ts_overflow[q] != 0) fail($sformatf("quadrant %0d: %0d overflows", q, ts_overflow[q]));

      missing = ts_written[q] - popped[q] - discarded[q];
      lost[q] += (missing < 0 ? -missing : missing) + orphans[q];
      if (missing != 0)
        fail($sformatf("quadrant %0d: %0d written, %0d popped and %0d discarded", q, ts_written[q], popped[q], discarded[q]));
      missing = popped[q] - state_writes[q];
      lost[q] += missing < 0 ? -missing : missing;
      if (missing != 0) fail($sformatf("quadrant %0d: %0d popped, %0d state writes", q, popped[q], state_writes[q]));
      missing = popped[q] - int'(value[23:0]);
      lost[q] += missing < 0 ? -missing : missing;
      if (missing != 0) fail($sformatf("quadrant %0d: PERF_POPS %0d, %0d pops seen", q, value[23:0], popped[q]));
      if (wake_pending[q]) fail($sformatf("the restart of %s never completed", gate_name[q]));
    end
    lost[4] += tdc_edges_missed;
    lost[5] = host_errors + (host_header > 3 * frames_written ? host_header - 3 * frames_written : 3 * frames_written - host_header)
              + (host_beats > BEATS * frames_written ? host_beats - BEATS * frames_written : BEATS * frames_written - host_beats);
    note($sformatf("clk_tdc: %0d edges sampled a timestamp, %0d of them held by the gate", tdc_edges_sampled, tdc_edges_missed));
    note($sformatf("host: %0d header words, %0d beats, %0d frames", host_header, host_beats, host_frames));
    if (frames_written != 3 || host_header != 3 * frames_written || host_beats != BEATS * frames_written)
      fail("the host did not take exactly three frames");
    for (int g = 0; g < 6; g++) if (stop_open[g]) fail($sformatf("the stop of %s never completed", gate_name[g]));

    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Tables and verdict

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
    $display("gate          stops worst  busy worst margin  restarts worst  high %%  low %%  lost");
    for (int g = 0; g < 6; g++) begin
      real high_pct;
      real low_pct;
      high_pct = 100.0 * high_min[g] / gate_period[g];
      low_pct = 100.0 * low_min[g] / gate_period[g];
      $display("%s %5d %5d %5d %5s %6s %9d %5d %7.1f %6.1f %5d", padded(gate_name[g], 12),
               stop_runs[g], stop_worst[g], busy_runs[g],
               busy_runs[g] > 0 ? $sformatf("%0d", busy_worst[g]) : "-",
               busy_bounded[g] > 0 ? $sformatf("%0d", busy_margin[g]) : "-",
               restart_runs[g], restart_worst[g], high_pct, low_pct, lost[g]);

      if (stop_runs[g] == 0 || restart_runs[g] == 0) fail($sformatf("%s was not stopped and restarted", gate_name[g]));
      if (g < 5 && busy_bounded[g] == 0) fail($sformatf("%s had no busy stop with a bound", gate_name[g]));
      if (high_min[g] > 1.0e8 || low_min[g] > 1.0e8) fail($sformatf("%s passed no whole pulse", gate_name[g]));
      if (high_pct < PULSE_LIMIT || low_pct < PULSE_LIMIT)
        fail($sformatf("%s gated pulse %.1f%% high, %.1f%% low, limit %.0f%%", gate_name[g], high_pct, low_pct, PULSE_LIMIT));
      if (gated_unknown[g] != 0) fail($sformatf("%s was unknown %0d times", gate_name[g], gated_unknown[g]));
      if (lat_pairs[g][0] == 0 || lat_pairs[g][1] == 0)
        fail($sformatf("%s: no stop or no restart was paired with CLK_LAT", gate_name[g]));
      if (lat_unrecorded_read[g] == 0)
        fail($sformatf("%s: no read followed a stop or restart that is not recorded", gate_name[g]));

      if (stop_worst[g] > stop_all) stop_all = stop_worst[g];
      if (restart_worst[g] > restart_all) restart_all = restart_worst[g];
      if (high_pct < pulse_all) pulse_all = high_pct;
      if (low_pct < pulse_all) pulse_all = low_pct;
    end

    $display("");
    $display("gate          CLK_LAT reads: stop new kept  restart new kept  not recorded  mismatches");
    for (int g = 0; g < 6; g++)
      $display("%s %17d %4d %12d %4d %13d %11d", padded(gate_name[g], 12), lat_pairs[g][0], lat_kept[g][0],
               lat_pairs[g][1], lat_kept[g][1], lat_unrecorded[g], lat_mismatches[g]);
    $display("");
    for (int g = 0; g < 6; g++) begin
      $display("FIGURE %s.stop_cycles %0d", gate_name[g], stop_worst[g]);
      if (busy_runs[g] > 0) $display("FIGURE %s.busy_stop_cycles %0d", gate_name[g], busy_worst[g]);
      if (busy_bounded[g] > 0) $display("FIGURE %s.busy_margin_cycles %0d", gate_name[g], busy_margin[g]);
      $display("FIGURE %s.restart_cycles %0d", gate_name[g], restart_worst[g]);
      $display("FIGURE %s.high_pct %.1f", gate_name[g], 100.0 * high_min[g] / gate_period[g]);
      $display("FIGURE %s.low_pct %.1f", gate_name[g], 100.0 * low_min[g] / gate_period[g]);
      $display("FIGURE %s.lost_or_duplicated %0d", gate_name[g], lost[g]);
      $display("FIGURE %s.clk_lat_stop_reads %0d", gate_name[g], lat_pairs[g][0]);
      $display("FIGURE %s.clk_lat_restart_reads %0d", gate_name[g], lat_pairs[g][1]);
      $display("FIGURE %s.clk_lat_kept_reads %0d", gate_name[g], lat_kept[g][0] + lat_kept[g][1]);
      $display("FIGURE %s.clk_lat_not_recorded %0d", gate_name[g], lat_unrecorded[g]);
      $display("FIGURE %s.clk_lat_mismatches %0d", gate_name[g], lat_mismatches[g]);
    end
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
