// Depth estimator testbench
`timescale 1ns/1ps

module dpe_tb;

  import dpe_tb_pkg::*;
  import dpe_model_pkg::*;

  // clock timing
  localparam real TDC_PERIOD   = 10.0;
  localparam real RO_PERIOD    = 16.0;
  localparam real APB_PERIOD   = 20.0;
  localparam real SCAN_PERIOD  = 40.0;
  localparam real EDGE_DELAY    = 0.3;
  localparam real DRIVE_DELAY  = 0.6;
  localparam real SAMPLE_AHEAD = 0.4;

  // limits
  localparam real FRAME_MARGIN = 80.0;
  localparam real WATCHDOG_NS  = 1_500_000.0;
  localparam int  APB_TIMEOUT  = 400;
  localparam int  MAX_ERRORS   = 25;
  localparam int  MAX_FRAMES   = 12;
  localparam int  LATENCY      = 14;
  localparam int  FIFO_ROOM    = 34;

  // pixels with a known offset
  localparam int FRESH_BASE = 976;
  localparam int FRESH_SIZE = 48;

  // pixels of the shape table sweep
  localparam int SWEEP_BASE = 832;

  real core_period = 8.5106;

  // design ports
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
  logic        ts_valid [4];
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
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
    .ts0_pixel       (ts_pixel[0]),
    .ts0_valid       (ts_valid[0]),
    .ts1_time        (ts_time[1]),
    .ts1_pixel       (ts_pixel[1]),
    .ts1_valid       (ts_valid[1]),
    .ts2_time        (ts_time[2]),
    .ts2_pixel       (ts_pixel[2]),
    .ts2_valid       (ts_valid[2]),
    .ts3_time        (ts_time[3]),
    .ts3_pixel       (ts_pixel[3]),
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks

  // Each clock raises up to three events: edge just after its rising edge
  // (resets and modes), drive a little later (inputs), and sample just before
  // the next rising edge (outputs).
  event core_edge, core_drive;
  event tdc_edge, tdc_drive, tdc_sample;
  event ro_edge, ro_drive, ro_sample;
  event apb_edge, apb_drive, apb_sample;

  // core_hold skips whole cycles, to reset domains with no clk_core edge
  bit core_hold = 1'b0;

  initial begin : gen_clk_core
    real next_edge;
    void'($value$plusargs("period_ns=%f", core_period));
    next_edge = 2.37;
    forever begin
      #(next_edge - $realtime);
      if (!core_hold) begin
        clk_core = 1'b1;
        #(EDGE_DELAY) -> core_edge;
        #(DRIVE_DELAY - EDGE_DELAY) -> core_drive;
        #(core_period / 2.0 - DRIVE_DELAY) clk_core = 1'b0;
      end
      next_edge += core_period;
    end
  end

  initial begin : gen_clk_tdc
    real next_edge;
    next_edge = 1.13;
    forever begin
      #(next_edge - $realtime);
      clk_tdc = 1'b1;
      #(EDGE_DELAY) -> tdc_edge;
      #(DRIVE_DELAY - EDGE_DELAY) -> tdc_drive;
      #(TDC_PERIOD / 2.0 - DRIVE_DELAY) clk_tdc = 1'b0;
      next_edge += TDC_PERIOD;
      #(next_edge - SAMPLE_AHEAD - $realtime) -> tdc_sample;
    end
  end

  initial begin : gen_clk_ro
    real next_edge;
    next_edge = 3.71;
    forever begin
      #(next_edge - $realtime);
      clk_ro = 1'b1;
      #(EDGE_DELAY) -> ro_edge;
      #(DRIVE_DELAY - EDGE_DELAY) -> ro_drive;
      #(RO_PERIOD / 2.0 - DRIVE_DELAY) clk_ro = 1'b0;
      next_edge += RO_PERIOD;
      #(next_edge - SAMPLE_AHEAD - $realtime) -> ro_sample;
    end
  end

  initial begin : gen_pclk
    real next_edge;
    next_edge = 6.29;
    forever begin
      #(next_edge - $realtime);
      pclk = 1'b1;
      #(EDGE_DELAY) -> apb_edge;
      #(DRIVE_DELAY - EDGE_DELAY) -> apb_drive;
      #(APB_PERIOD / 2.0 - DRIVE_DELAY) pclk = 1'b0;
      next_edge += APB_PERIOD;
      #(next_edge - SAMPLE_AHEAD - $realtime) -> apb_sample;
    end
  end

  // toggled for its period only; scan_en and test_mode stay low
  initial begin : gen_scan_clk
    #(11.0);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // Bookkeeping

  string test_name = "workload";
  int    errors = 0;
  logic [31:0] random_state = 32'h1234_5678;

  dpe_model model;

  // configuration as written
  logic [7:0] bg_level = 8'd8;
  logic [2:0] shape_shift = 3'd3;
  logic [9:0] threshold = 10'd128;
  logic [7:0] shape_table [4][64];
  logic [7:0] offset_table [4][1024];
  bit         offset_known [4][1024];
  int         pool_base = 0;
  int         pool_size = 96;

  // timestamps waiting to be driven, and the fate of those driven now
  ts_item_t ts_queue [4][$];
  fate_t    ts_fate = FATE_FRAME;
  real      last_ts_time = 0.0;
  real      ts_fall_time = 0.0;
  bit       ts_driving = 1'b0;
  int       fresh_used [4];
  longint   sent_exact [4];
  longint   sent_maybe [4];
  longint   driven_total = 0;
  int       tdc_written [4];

  // pixels of the open frame
  check_t      pixel_check [4][1024];
  logic [15:0] pixel_alternative [4][1024];
  int          either_list [4][$];

  // counters read back
  logic [31:0] perf_pops [4];
  logic [31:0] perf_span [4];
  logic [31:0] perf_lat [4];
  logic [31:0] ovf_read [4];
  logic [15:0] ovf_base [4];
  logic [15:0] ovf_last_end [4];
  logic [15:0] ovf_at_start [4];
  logic [15:0] ovf_end_now [4];
  bit          end_written = 1'b0;
  int          latency_max = 0;
  int          stop_max = 0;
  int          restart_max = 0;
  real         interval_max = 0.0;

  // frames
  int frames_ended = 0;
  int frames_dropped = 0;
  int ignored_edges = 0;

  // expected frames, in readout order
  logic [31:0] expected_beat [MAX_FRAMES][2048];
  logic [31:0] expected_alternative [MAX_FRAMES][2048];
  logic [3:0]  expected_mode [MAX_FRAMES][2048];
  logic [31:0] expected_header [MAX_FRAMES][3];
  logic [31:0] header_alternative [MAX_FRAMES][3];
  bit          frame_cut [MAX_FRAMES];
  int          either_pixel [MAX_FRAMES][4][FRESH_SIZE];
  bit          either_taken [MAX_FRAMES][4][FRESH_SIZE];
  int          either_count [MAX_FRAMES][4];
  int          frame_records = 0;

  // readout host
  bit host_armed = 1'b0;
  bit host_quiet = 1'b0;
  bit ro_stopped = 1'b0;
  int header_ready_percent = 100;
  int payload_ready_percent = 100;
  bit header_stall = 1'b0;
  bit payload_stall = 1'b0;
  int header_record = 0;
  int header_index = 0;
  int payload_record = 0;
  int beat_index = 0;

  // APB state seen by other processes
  int  apb_phase = 0;
  real apb_setup_time = 0.0;
  real apb_done_time = 0.0;

  // Messages

  function automatic void note(string what);
    $display("[%10.1f ns] %s", $realtime, what);
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("[%10.1f ns] ERROR %s", $realtime, what);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("[%10.1f ns] ERROR watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Random numbers and photon times

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_below(int n);
    return int'(random_word() % 32'(n));
  endfunction

  // draw two returns per pixel and a flat background
  function automatic logic [13:0] photon_time(int q, int pixel);
    logic [31:0] h;
    int centre;
    int pick;
    int t;
    h = mix(32'(q * 1024 + pixel), 32'hA5A5_0F0F);
    pick = random_below(100);
    if (pick < 55) centre = 300 + int'(h % 15700);
    else if (pick < 80) centre = 300 + int'((h >> 12) % 15700);
    else return 14'(random_below(16384));
    case (random_below(3))
      0: t = centre + random_below(5) - 2;
      1: t = centre + random_below(19) - 9;
      default: t = centre + random_below(51) - 25;
    endcase
    if (t < 0) t = 0;
    if (t > 16383) t = 16383;
    return 14'(t);
  endfunction

  function automatic int pool_pixel(int index);
    return pool_base + (index % pool_size);
  endfunction

  // Timestamp driver

  function automatic int take_fresh(int q);
    int pixel;
    if (fresh_used[q] >= FRESH_SIZE) begin
      fail($sformatf("quadrant %0d ran out of fresh pixels", q));
      return FRESH_BASE;
    end
    pixel = FRESH_BASE + fresh_used[q];
    fresh_used[q]++;
    return pixel;
  endfunction

  task automatic account(int q, ts_item_t item, fate_t fate);
    if ((fate.to_model || fate.check == CHECK_EITHER) && !offset_known[q][item.pixel])
      fail($sformatf("bench sent pixel %0d of quadrant %0d before its offset", item.pixel, q));
    if (fate.to_model) begin
      if (pixel_check[q][item.pixel] == CHECK_EITHER)
        fail("bench reused a pixel that allows either outcome");
      model.photon(q, item.pixel, item.t);
    end
    case (fate.count)
      COUNT_EXACT: begin
        sent_exact[q]++;
        tdc_written[q]++;
      end
      COUNT_MAYBE: sent_maybe[q]++;
      default: ;
    endcase
    case (fate.check)
      CHECK_MASK: pixel_check[q][item.pixel] = CHECK_MASK;
      CHECK_EITHER: begin
        pixel_check[q][item.pixel] = CHECK_EITHER;
        pixel_alternative[q][item.pixel] = depth_word(em_step(64'd0, item.t, offset_table[q][item.pixel], bg_level,
                                                    shape_shift, shape_table[q]), threshold);
        either_list[q].push_back(int'(item.pixel));
      end
      default: ;
    endcase
    driven_total++;
  endtask

  initial begin : ts_driver
    for (int q = 0; q < 4; q++) begin
      ts_valid[q] = 1'b0;
      ts_time[q] = '0;
      ts_pixel[q] = '0;
    end
    forever begin
      bit any_valid;
      @(tdc_drive);
      any_valid = 1'b0;
      for (int q = 0; q < 4; q++) begin
        ts_item_t item;
        fate_t fate;
        ts_valid[q] = 1'b0;
        if (ts_queue[q].size() == 0) continue;
        item = ts_queue[q].pop_front();
        if (!item.valid) continue;
        fate = item.own_fate ? item.fate : ts_fate;
        if (fate.fresh) item.pixel = 10'(take_fresh(q));
        if (!item.own_time) item.t = photon_time(q, int'(item.pixel));
        ts_valid[q] = 1'b1;
        ts_pixel[q] = item.pixel;
        ts_time[q] = item.t;
        last_ts_time = $realtime;
        any_valid = 1'b1;
        account(q, item, fate);
      end

      // note when the last valid of a burst falls
      if (ts_driving && !any_valid) ts_fall_time = $realtime;
      ts_driving = any_valid;
    end
  end

  // queue a timestamp, its time drawn when it is driven
  function automatic void queue_event(int q, int pixel);
    ts_queue[q].push_back('{1'b1, 10'(pixel), 14'd0, 1'b0, 1'b0, FATE_FRAME});
  endfunction

  // queue a timestamp at a given time bin
  function automatic void queue_photon(int q, int pixel, int t);
    ts_queue[q].push_back('{1'b1, 10'(pixel), 14'(t), 1'b1, 1'b0, FATE_FRAME});
  endfunction

  // queue a timestamp with a fate of its own
  function automatic void queue_event_as(int q, int pixel, fate_t fate);
    ts_queue[q].push_back('{1'b1, 10'(pixel), 14'd0, 1'b0, 1'b1, fate});
  endfunction

  function automatic void queue_gap(int q, int cycles);
    repeat (cycles) ts_queue[q].push_back('{1'b0, 10'd0, 14'd0, 1'b0, 1'b0, FATE_FRAME});
  endfunction

  // queue back to back on distinct pool pixels
  function automatic void queue_distinct(int q, int count, int first);
    for (int i = 0; i < count; i++) queue_event(q, pool_pixel(first + i));
  endfunction

  // one timestamp in every clk_tdc cycle, the quadrants taking turns
  function automatic void queue_turns(int cycles);
    for (int c = 0; c < cycles; c++) begin
      for (int q = 0; q < 4; q++) begin
        if (c % 4 == q) queue_event(q, pool_pixel(random_below(pool_size)));
        else queue_gap(q, 1);
      end
    end
  endfunction

  // queue random pool pixels on a share of clk_tdc cycles
  function automatic void queue_random(int q, int cycles, int percent);
    for (int i = 0; i < cycles; i++) begin
      if (random_below(100) < percent) queue_event(q, pool_pixel(random_below(pool_size)));
      else queue_gap(q, 1);
    end
  endfunction

  function automatic bit queues_empty();
    for (int q = 0; q < 4; q++) if (ts_queue[q].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_queues_empty();
    while (!queues_empty()) @(tdc_sample);
  endtask

  // keep timestamps away from a frame edge
  task automatic wait_ts_margin();
    wait_queues_empty();
    @(tdc_sample);
    while ($realtime - last_ts_time < FRAME_MARGIN) @(tdc_sample);
  endtask

  // APB master

  bit          apb_pending = 1'b0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  bit          apb_response_error;
  int          apb_response_waits;

  // one transfer per request, with an idle cycle before its setup phase
  initial begin : apb_master
    forever begin
      wait (apb_pending);
      apb_response_waits = 0;
      @(apb_drive);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : random_word();
      apb_phase = 1;
      apb_setup_time = $realtime;
      @(apb_drive);
      apb_penable = 1'b1;
      apb_phase = 2;
      forever begin
        @(apb_sample);
        if (apb_pready === 1'b1) break;
        apb_response_waits++;
        if (apb_response_waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to 0x%03h got no pready", apb_request_address));
          break;
        end
      end
      apb_response_data = apb_prdata;
      apb_response_error = apb_pslverr;
      apb_done_time = $realtime;
      @(apb_drive);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_phase = 0;
      apb_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits);
    wait (!apb_pending);
    apb_request_write = write;
    apb_request_address = addr;
    apb_request_data = wdata;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_response_data;
    slverr = apb_response_error;
    waits = apb_response_waits;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_access(1'b1, addr, data, rdata, slverr, waits);
    if (slverr) fail($sformatf("write to 0x%03h answered with pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    int waits;
    apb_access(1'b0, addr, '0, data, slverr, waits);
    if (slverr) fail($sformatf("read of 0x%03h answered with pslverr", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  // poll a STATUS bit until it has the wanted value
  task automatic do_wait_status(int bit_index, bit value, real timeout_ns, string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      read_status(status);
      if (status[bit_index] == value) break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS[%0d] stayed %0b (STATUS 0x%08h)", what, bit_index, !value, status));
        break;
      end
      #(100.0);
    end
  endtask

  // Configuration

  task automatic do_set_em_cfg(logic [7:0] level, logic [2:0] shift, logic [9:0] limit);
    apb_write(REG_EM_CFG, {6'd0, limit, 5'd0, shift, level});
    bg_level = level;
    shape_shift = shift;
    threshold = limit;
    model.set_em_cfg(level, shift, limit);
  endtask

  function automatic logic [7:0] shape_value(int index, int variant);
    int falloff;
    falloff = 64 - index;
    case (variant)
      0: return 8'((255 * falloff * falloff + 2048) / 4096);
      1: return 8'((240 * falloff + 32) / 64);
      2: return index < 8 ? 8'd250 - 8'(index * 4) : 8'((200 * falloff * falloff * falloff) / 262144);
      3: return 8'(index < 40 ? 220 - index * 5 : 12);
      4: return 8'd1;
      default: return 8'd254;
    endcase
  endfunction

  // write one quadrant, or all four when q is negative
  task automatic do_load_shape(int q, int variant);
    apb_write(REG_TBL_ADDR, tbl_addr(1'b1, q < 0, q < 0 ? 0 : q, 0));
    for (int i = 0; i < 64; i++) begin
      logic [7:0] value;
      value = shape_value(i, variant);
      apb_write(REG_TBL_DATA, 32'(value));
      for (int k = 0; k < 4; k++) begin
        if (q < 0 || k == q) begin
          shape_table[k][i] = value;
          model.write_shape(k, i, value);
        end
      end
    end
  endtask

  function automatic logic [7:0] offset_value(int q, int pixel, int salt);
    logic [31:0] h;
    h = mix(32'(pixel + 4096 * salt), 32'(q));
    // a few large offsets take the clamp at zero
    return h[3:0] == 4'hF ? 8'hF0 | h[11:8] : h[15:8];
  endfunction

  task automatic do_load_offsets(int q, int first, int count, int salt);
    apb_write(REG_TBL_ADDR, tbl_addr(1'b0, q < 0, q < 0 ? 0 : q, first));
    for (int i = 0; i < count; i++) begin
      logic [7:0] value;
      int pixel;
      pixel = first + i;
      value = offset_value(q < 0 ? 0 : q, pixel, salt);
      apb_write(REG_TBL_DATA, 32'(value));
      for (int k = 0; k < 4; k++) begin
        if (q < 0 || k == q) begin
          offset_table[k][pixel] = value;
          offset_known[k][pixel] = 1'b1;
          model.write_offset(k, pixel, value);
        end
      end
    end
  endtask

  task automatic do_configure(logic [7:0] level, logic [2:0] shift, logic [9:0] limit, int shape_variant);
    note("configuration");
    do_set_em_cfg(level, shift, limit);
    do_load_shape(-1, shape_variant);
    do_load_offsets(-1, pool_base, pool_size, 0);
    do_load_offsets(-1, FRESH_BASE, FRESH_SIZE, 0);
  endtask

  // Counters

  task automatic do_read_counters(bit with_span);
    for (int q = 0; q < 4; q++) begin
      apb_read(reg_perf_pops(q), perf_pops[q]);
      if (with_span) apb_read(reg_perf_span(q), perf_span[q]);
      apb_read(reg_perf_lat(q), perf_lat[q]);
      apb_read(reg_ovf(q), ovf_read[q]);
      if (int'(perf_lat[q][4:0]) > latency_max) latency_max = int'(perf_lat[q][4:0]);
      if (perf_pops[q][23:0] != 0 && perf_lat[q][4:0] != 5'(LATENCY))
        fail($sformatf("quadrant %0d: PERF_LAT gives %0d cycles from pop to write, expected %0d",
                       q, perf_lat[q][4:0], LATENCY));
    end
  endtask

  // timestamps sent = popped + discarded + lost to overflow
  task automatic do_check_accounting(string where, bit with_span = 1'b0);
    do_read_counters(with_span);
    for (int q = 0; q < 4; q++) begin
      longint got;
      logic [15:0] ovf;
      ovf = ovf_read[q][15:0] - ovf_base[q];
      got = longint'(perf_pops[q][23:0]) + longint'(perf_lat[q][31:16]) + longint'(ovf);
      if (sent_maybe[q] != 0)
        note($sformatf("%s: quadrant %0d accounts for %0d timestamps, %0d of them sure", where, q, got, sent_exact[q]));
      if (got < sent_exact[q] || got > sent_exact[q] + sent_maybe[q])
        fail($sformatf("%s: quadrant %0d accounts for %0d timestamps (popped %0d, discarded %0d, overflow %0d), sent %0d%s",
                       where, q, got, perf_pops[q][23:0], perf_lat[q][31:16], ovf, sent_exact[q],
                       sent_maybe[q] != 0 ? $sformatf(" plus up to %0d", sent_maybe[q]) : ""));
    end
  endtask

  // start counting afresh at a quiet point
  task automatic do_rebase();
    apb_write(REG_PERF_CLEAR, 32'h1);
    for (int q = 0; q < 4; q++) begin
      logic [31:0] ovf;
      apb_read(reg_ovf(q), ovf);
      ovf_base[q] = ovf[15:0];
      sent_exact[q] = 0;
      sent_maybe[q] = 0;
    end
  endtask

  // wait until every partition stops popping
  task automatic do_wait_drain();
    logic [31:0] previous [4];
    logic [31:0] now;
    bit moving;
    wait_queues_empty();
    #(200.0);
    for (int q = 0; q < 4; q++) apb_read(reg_perf_pops(q), previous[q]);
    for (int round = 0; round < 60; round++) begin
      #(150.0);
      moving = 1'b0;
      for (int q = 0; q < 4; q++) begin
        apb_read(reg_perf_pops(q), now);
        if (now != previous[q]) moving = 1'b1;
        previous[q] = now;
      end
      if (!moving) return;
    end
    fail("the partitions kept popping");
  endtask

  // Bounds on CLK_LAT in each gate's own cycles. A partition's enable is a
  // register and its pop is seen through a register, so a restart to the
  // first pop takes at least 2 cycles, and about 5 is allowed up to 9. An idle
  // clk_tdc closes at its synchronized bit and opens at its clear. clk_ro
  // passes exactly one edge after its bit, and its first beat is taken at the
  // first or second gated edge while the host is ready.
  bit lat_stop_checked = 1'b0;
  bit lat_restart_checked = 1'b0;

  function automatic void check_clk_lat(int g, int stop_own, int restart_own);
    int stop_low;
    int stop_high;
    int restart_low;
    int restart_high;
    string gate;
    case (g)
      4: begin
        gate = "clk_tdc";
        stop_low = 0;
        stop_high = 1;
        restart_low = 1;
        restart_high = 2;
      end
      5: begin
        gate = "clk_ro";
        stop_low = 1;
        stop_high = 1;
        restart_low = 1;
        restart_high = 3;
      end
      default: begin
        gate = $sformatf("partition %0d", g);
        stop_low = 1;
        stop_high = 3;
        restart_low = 2;
        restart_high = 9;
      end
    endcase
    if (lat_stop_checked && (stop_own < stop_low || stop_own > stop_high))
      fail($sformatf("%s stopped from idle in %0d of its cycles, expected %0d to %0d", gate, stop_own, stop_low,
                     stop_high));
    if (lat_restart_checked && (restart_own < restart_low || restart_own > restart_high))
      fail($sformatf("%s restarted in %0d of its cycles, expected %0d to %0d", gate, restart_own, restart_low,
                     restart_high));
  endfunction

  // last fields read, in each gate's own cycles
  int clk_lat_stop [6];
  int clk_lat_restart [6];

  // Upper bounds in clk_core cycles. A partition's stop count starts when its
  // run request falls, which is the later of the CTRL edge and idle, and
  // dpe_perf delays run and enable alike, so the field is the latency. Its
  // restart count loads 1 at the fourth clk_core edge after the FIFO write
  // (u_sync_wr in dpe_seq, then the run register of dpe_perf) and latches two
  // edges after the pop (stat_pop, then the pop register), so the pop is edge
  // field + 2 after the write. clk_tdc and clk_ro: see to_core_cycles.
  task automatic do_read_clk_lat(int g);
    logic [31:0] value;
    int stop_cycles;
    int restart_cycles;
    apb_read(reg_clk_lat(g), value);
    clk_lat_stop[g] = int'(value[3:0]);
    clk_lat_restart[g] = int'(value[11:8]);
    if (value & ~32'h0000_0F0F) fail($sformatf("CLK_LAT %0d = 0x%08h has bits outside its fields", g, value));
    check_clk_lat(g, clk_lat_stop[g], clk_lat_restart[g]);
    case (g)
      4: begin
        stop_cycles = to_core_cycles(clk_lat_stop[g], TDC_PERIOD, core_period);
        restart_cycles = to_core_cycles(clk_lat_restart[g], TDC_PERIOD, core_period);
      end
      5: begin
        stop_cycles = to_core_cycles(clk_lat_stop[g], RO_PERIOD, core_period);
        restart_cycles = to_core_cycles(clk_lat_restart[g], RO_PERIOD, core_period);
      end
      default: begin
        stop_cycles = clk_lat_stop[g];
        restart_cycles = clk_lat_restart[g] + 2;
      end
    endcase
    note($sformatf("CLK_LAT %0d = 0x%08h, stop at most %0d and restart at most %0d core cycles", g, value,
                   stop_cycles, restart_cycles));
    // A clk_tdc field from a stop requested during a burst counts from the
    // request, not from the end of the burst, so such stops stay out of the
    // stop figure and have a check of their own.
    if (lat_stop_checked && stop_cycles > stop_max) stop_max = stop_cycles;
    if (lat_restart_checked && restart_cycles > restart_max) restart_max = restart_cycles;
  endtask

  // Frames

  task automatic pulse_frame(bit end_edge);
    @(core_drive);
    if (end_edge) frame_end = 1'b1;
    else frame_start = 1'b1;
    repeat (2) @(core_drive);
    frame_end = 1'b0;
    frame_start = 1'b0;
  endtask

  task automatic do_start_frame(bit read_ovf = 1'b0);
    if (read_ovf) begin
      for (int q = 0; q < 4; q++) begin
        logic [31:0] ovf;
        apb_read(reg_ovf(q), ovf);
        ovf_at_start[q] = ovf[15:0];
      end
    end else begin
      ovf_at_start = ovf_last_end;
    end
    wait_ts_margin();
    pulse_frame(1'b0);
    note("frame start");
    #(FRAME_MARGIN);
  endtask

  task automatic clear_frame_checks();
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 1024; p++) begin
        pixel_check[q][p] = CHECK_EXACT;
        pixel_alternative[q][p] = '0;
      end
      either_list[q].delete();
      fresh_used[q] = 0;
    end
  endtask

  // read what the frame end will latch
  task automatic do_prepare_end(bit expect_written);
    logic [31:0] status;
    read_status(status);
    if (!status[STATUS_OPEN]) fail($sformatf("no frame open before frame end (STATUS 0x%08h)", status));
    if (status[STATUS_SWEEP]) fail($sformatf("sweep in progress before frame end (STATUS 0x%08h)", status));
    end_written = !status[STATUS_FULL];
    if (end_written != expect_written)
      fail($sformatf("buffer full flag is %0b before a frame end that should be %s",
                     status[STATUS_FULL], expect_written ? "written" : "dropped"));
    for (int q = 0; q < 4; q++) begin
      logic [31:0] ovf;
      apb_read(reg_ovf(q), ovf);
      ovf_end_now[q] = ovf[15:0];
    end
  endtask

  task automatic do_finish_end();
    logic [15:0] ovf [4];
    logic [15:0] ovf_alternative [4];
    wait_ts_margin();
    pulse_frame(1'b1);
    model.frame_end(end_written);
    frames_ended++;
    if (!end_written) frames_dropped++;
    note($sformatf("frame end, %s", end_written ? "written" : "dropped"));
    if (end_written) begin
      for (int q = 0; q < 4; q++) begin
        ovf[q] = ovf_end_now[q] - ovf_last_end[q];
        ovf_alternative[q] = ovf_end_now[q] - ovf_at_start[q];
      end
      push_record(ovf, ovf_alternative);
    end
    ovf_last_end = ovf_end_now;
    clear_frame_checks();
  endtask

  task automatic do_end_frame(bit expect_written);
    do_prepare_end(expect_written);
    do_finish_end();
  endtask

  // wait for the frame end and its sweep to complete
  task automatic do_wait_ending(bit open_after);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + 30_000.0;
    #(2_000.0);
    forever begin
      read_status(status);
      if (!status[STATUS_SWEEP] && status[STATUS_OPEN] == open_after) break;
      if ($realtime > deadline) begin
        fail($sformatf("frame end did not complete (STATUS 0x%08h)", status));
        break;
      end
      #(500.0);
    end
  endtask

  // the host has taken every frame and the buffer is free again
  task automatic do_wait_buffer_free();
    real deadline;
    deadline = $realtime + 200_000.0;
    while ((header_record < frame_records || payload_record < frame_records) && $realtime < deadline) #(200.0);
    if ($realtime >= deadline) fail("readout did not finish");
    do_wait_status(STATUS_FULL, 1'b0, 5_000.0, "buffer free after readout");
  endtask

  // Expected frames and the readout host

  task automatic push_record(logic [15:0] ovf [4], logic [15:0] ovf_alternative [4]);
    int slot;
    bit alt_needed;
    if (frame_records >= MAX_FRAMES) begin
      fail("bench ran out of frame records");
      return;
    end
    slot = frame_records;
    alt_needed = 1'b0;
    for (int q = 0; q < 4; q++) if (ovf[q] != ovf_alternative[q]) alt_needed = 1'b1;
    for (int w = 0; w < 3; w++) begin
      expected_header[slot][w] = model.header_word(w, ovf);
      header_alternative[slot][w] = (alt_needed && w > 0) ? model.header_word(w, ovf_alternative) : expected_header[slot][w];
    end
    for (int b = 0; b < 2048; b++) begin
      int q;
      int word;
      logic [3:0] mode;
      logic [31:0] alt;
      q = beat_quadrant(b);
      word = beat_word(b);
      expected_beat[slot][b] = model.payload_beat(b);
      alt = expected_beat[slot][b];
      mode = '0;
      for (int h = 0; h < 2; h++) begin
        int pixel;
        pixel = 2 * word + h;
        mode[2*h +: 2] = 2'(pixel_check[q][pixel]);
        if (pixel_check[q][pixel] == CHECK_EITHER) alt[16*h +: 16] = pixel_alternative[q][pixel];
      end
      expected_alternative[slot][b] = alt;
      expected_mode[slot][b] = mode;
    end
    for (int q = 0; q < 4; q++) begin
      either_count[slot][q] = either_list[q].size();
      for (int i = 0; i < either_list[q].size(); i++) begin
        either_pixel[slot][q][i] = either_list[q][i];
        either_taken[slot][q][i] = 1'b0;
      end
    end
    frame_cut[slot] = 1'b0;
    frame_records++;
    host_quiet = 1'b0;
    // a frame cut by a reset is never finished
    while (header_record < frame_records - 1 && frame_cut[header_record]) begin
      header_record++;
      header_index = 0;
    end
    while (payload_record < frame_records - 1 && frame_cut[payload_record]) begin
      payload_record++;
      beat_index = 0;
    end
  endtask

  // a reset abandons the frame being read
  function automatic void cut_readout();
    if (payload_record < frame_records) begin
      frame_cut[payload_record] = 1'b1;
      note($sformatf("readout of frame record %0d cut at beat %0d", payload_record, beat_index));
    end
  endfunction

  function automatic void check_header(logic [31:0] data, logic last);
    if (header_record >= frame_records) begin
      fail($sformatf("header word 0x%08h with no frame due", data));
      return;
    end
    if (data !== expected_header[header_record][header_index] && data === header_alternative[header_record][header_index])
      note($sformatf("header word %0d counts the overflow from the frame start only", header_index));
    if (data !== expected_header[header_record][header_index] && data !== header_alternative[header_record][header_index])
      fail($sformatf("frame record %0d header word %0d is 0x%08h, expected 0x%08h%s", header_record, header_index, data,
                     expected_header[header_record][header_index],
                     header_alternative[header_record][header_index] != expected_header[header_record][header_index] ?
                       $sformatf(" or 0x%08h", header_alternative[header_record][header_index]) : ""));
    if (last !== (header_index == 2))
      fail($sformatf("frame record %0d header word %0d has depth_hdr_last %0b", header_record, header_index, last));
    header_index++;
    if (header_index == 3) begin
      note($sformatf("header of frame record %0d taken", header_record));
      header_index = 0;
      header_record++;
    end
  endfunction

  function automatic void check_either_order(int slot);
    for (int q = 0; q < 4; q++) begin
      bit taken;
      int accepted;
      taken = 1'b0;
      accepted = 0;
      for (int i = 0; i < either_count[slot][q]; i++) begin
        if (taken && !either_taken[slot][q][i])
          fail($sformatf("quadrant %0d dropped a timestamp after it had accepted an earlier one", q));
        taken = taken | either_taken[slot][q][i];
        if (either_taken[slot][q][i]) accepted++;
      end
      if (either_count[slot][q] != 0)
        note($sformatf("quadrant %0d took %0d of %0d timestamps sent just after its reset", q, accepted,
                       either_count[slot][q]));
    end
  endfunction

  function automatic void check_beat(logic [31:0] data, logic last);
    int slot;
    if (payload_record >= frame_records) begin
      fail($sformatf("payload beat 0x%08h with no frame due", data));
      return;
    end
    slot = payload_record;
    for (int h = 0; h < 2; h++) begin
      logic [15:0] got;
      logic [15:0] expected;
      logic [15:0] alt;
      logic [1:0] mode;
      got = data[16*h +: 16];
      expected = expected_beat[slot][beat_index][16*h +: 16];
      alt = expected_alternative[slot][beat_index][16*h +: 16];
      mode = expected_mode[slot][beat_index][2*h +: 2];
      if (mode == 2'(CHECK_EXACT) && got !== expected)
        fail($sformatf("frame record %0d beat %0d (quadrant %0d pixel %0d): depth 0x%04h, expected 0x%04h", slot,
                       beat_index, beat_quadrant(beat_index), 2 * beat_word(beat_index) + h, got, expected));
      if (mode == 2'(CHECK_EITHER)) begin
        if (got !== expected && got !== alt)
          fail($sformatf("frame record %0d beat %0d (quadrant %0d pixel %0d): depth 0x%04h, expected 0x%04h or 0x%04h",
                         slot, beat_index, beat_quadrant(beat_index), 2 * beat_word(beat_index) + h, got, expected, alt));
        else if (got === alt && alt !== expected) begin
          int q;
          q = beat_quadrant(beat_index);
          for (int i = 0; i < either_count[slot][q]; i++)
            if (either_pixel[slot][q][i] == 2 * beat_word(beat_index) + h) either_taken[slot][q][i] = 1'b1;
        end
      end
    end
    if (frame_cut[slot] && last === 1'b1)
      fail($sformatf("frame record %0d was cut by a reset but ended with its last beat", slot));
    if (last !== (beat_index == 2047))
      fail($sformatf("frame record %0d beat %0d has depth_last %0b", slot, beat_index, last));
    beat_index++;
    if (beat_index == 2048) begin
      note($sformatf("payload of frame record %0d taken", slot));
      check_either_order(slot);
      beat_index = 0;
      payload_record++;
    end
  endfunction

  // take beats on the ungated clk_ro
  initial begin : host
    forever begin
      @(ro_sample);
      if (host_armed) begin
        if ((host_quiet || ro_stopped) && (depth_valid === 1'b1 || depth_hdr_valid === 1'b1))
          fail($sformatf("readout valid while %s", host_quiet ? "the readout should be idle" : "clk_ro is stopped"));
        if (depth_hdr_valid === 1'b1 && depth_hdr_ready) check_header(depth_hdr_data, depth_hdr_last);
        if (depth_valid === 1'b1 && depth_ready) check_beat(depth_data, depth_last);
      end
      @(ro_drive);
      depth_hdr_ready = !header_stall && random_below(100) < header_ready_percent;
      depth_ready = !payload_stall && random_below(100) < payload_ready_percent;
    end
  end

  function automatic bit readout_done();
    return header_record == frame_records && payload_record == frame_records;
  endfunction

  task automatic wait_readout_done();
    real deadline;
    deadline = $realtime + 200_000.0;
    while (!readout_done() && $realtime < deadline) #(500.0);
    if (!readout_done())
      fail($sformatf("readout incomplete: header of record %0d word %0d, payload of record %0d beat %0d, %0d records",
                     header_record, header_index, payload_record, beat_index, frame_records));
  endtask

  task automatic wait_beat(int beat);
    real deadline;
    deadline = $realtime + 100_000.0;
    while (beat_index < beat && $realtime < deadline) @(ro_sample);
  endtask

  // Bring-up

  task automatic reset_bench_state();
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 1024; p++) begin
        offset_table[q][p] = '0;
        offset_known[q][p] = 1'b0;
      end
      for (int i = 0; i < 64; i++) shape_table[q][i] = '0;
      sent_exact[q] = 0;
      sent_maybe[q] = 0;
      ovf_base[q] = '0;
      ovf_last_end[q] = '0;
      ovf_at_start[q] = '0;
      ovf_end_now[q] = '0;
    end
    clear_frame_checks();
    bg_level = 8'd8;
    shape_shift = 3'd3;
    threshold = 10'd128;
  endtask

  task automatic power_up();
    reset_bench_state();
    model = new();
    model.reset_core();
    #(150.0);
    @(apb_edge) presetn = 1'b1;
    @(tdc_edge) rst_tdc_n = 1'b1;
    @(ro_edge) rst_ro_n = 1'b1;
    @(core_edge) rst_core_n = 1'b1;
    #(60.0);
    host_armed = 1'b1;
    note("resets released");
  endtask

  task automatic do_wait_clearing();
    do_wait_status(STATUS_CLEARING, 1'b0, 30_000.0, "clearing after reset");
  endtask

  // start a run
  task automatic bring_up(logic [7:0] level, logic [2:0] shift, logic [9:0] limit, int shape_variant);
    power_up();
    configure(level, shift, limit, shape_variant);
    wait_clearing();
    rebase();
  endtask

  // Tests


  // Step requests

  // Tasks are inlined at every call, so the long steps run once in this
  // server process and the tests reach them through a request.
  typedef enum int {
    CALL_WAIT_STATUS,
    CALL_SET_EM_CFG,
    CALL_LOAD_SHAPE,
    CALL_LOAD_OFFSETS,
    CALL_CONFIGURE,
    CALL_READ_COUNTERS,
    CALL_CHECK_ACCOUNTING,
    CALL_REBASE,
    CALL_WAIT_DRAIN,
    CALL_READ_CLK_LAT,
    CALL_START_FRAME,
    CALL_PREPARE_END,
    CALL_FINISH_END,
    CALL_END_FRAME,
    CALL_WAIT_ENDING,
    CALL_WAIT_BUFFER_FREE,
    CALL_CHECK_NO_OVERFLOW,
    CALL_SETTLE,
    CALL_EXPECT_IGNORED_EDGES,
    CALL_EXPECT_FRAME_COUNTS,
    CALL_MEASURE_BURST,
    CALL_EXPECT_QUAD_CLOCKS,
    CALL_EXPECT_TDC_CLOCK,
    CALL_STOP_READOUT,
    CALL_READ_OVF_BASE,
    CALL_WAIT_CLEARING,
    CALL_WAIT_BUSY_STOP
  } call_t;

  call_t   call_code;
  bit    call_pending = 1'b0;
  int    call_int [4];
  real   call_real;
  string call_text;

  initial begin : step_server
    forever begin
      wait (call_pending);
      case (call_code)
        CALL_WAIT_STATUS: do_wait_status(call_int[0], call_int[1] != 0, call_real, call_text);
        CALL_SET_EM_CFG: do_set_em_cfg(8'(call_int[0]), 3'(call_int[1]), 10'(call_int[2]));
        CALL_LOAD_SHAPE: do_load_shape(call_int[0], call_int[1]);
        CALL_LOAD_OFFSETS: do_load_offsets(call_int[0], call_int[1], call_int[2], call_int[3]);
        CALL_CONFIGURE: do_configure(8'(call_int[0]), 3'(call_int[1]), 10'(call_int[2]), call_int[3]);
        CALL_READ_COUNTERS: do_read_counters(call_int[0] != 0);
        CALL_CHECK_ACCOUNTING: do_check_accounting(call_text, call_int[0] != 0);
        CALL_REBASE: do_rebase();
        CALL_WAIT_DRAIN: do_wait_drain();
        CALL_READ_CLK_LAT: do_read_clk_lat(call_int[0]);
        CALL_START_FRAME: do_start_frame(call_int[0] != 0);
        CALL_PREPARE_END: do_prepare_end(call_int[0] != 0);
        CALL_FINISH_END: do_finish_end();
        CALL_END_FRAME: do_end_frame(call_int[0] != 0);
        CALL_WAIT_ENDING: do_wait_ending(call_int[0] != 0);
        CALL_WAIT_BUFFER_FREE: do_wait_buffer_free();
        CALL_CHECK_NO_OVERFLOW: do_check_no_overflow(call_text);
        CALL_SETTLE: do_settle(call_text);
        CALL_EXPECT_IGNORED_EDGES: do_expect_ignored_edges(call_text);
        CALL_EXPECT_FRAME_COUNTS: do_expect_frame_counts(call_text);
        CALL_MEASURE_BURST: do_measure_burst(call_int[0], call_int[1]);
        CALL_EXPECT_QUAD_CLOCKS: do_expect_quad_clocks(4'(call_int[0]), call_text);
        CALL_EXPECT_TDC_CLOCK: do_expect_tdc_clock(call_int[0] != 0, call_text);
        CALL_STOP_READOUT: do_stop_readout(call_text);
        CALL_READ_OVF_BASE: do_read_ovf_base();
        CALL_WAIT_CLEARING: do_wait_clearing();
        CALL_WAIT_BUSY_STOP: do_wait_busy_stop(32'(call_int[0]), call_int[1], call_int[2] != 0, call_real, call_text);
        default: fail("unknown step request");
      endcase
      call_pending = 1'b0;
    end
  end

  task automatic wait_status(int bit_index, bit value, real timeout_ns, string what);
    wait (!call_pending);
    call_int[0] = bit_index;
    call_int[1] = int'(value);
    call_real = timeout_ns;
    call_text = what;
    call_code = CALL_WAIT_STATUS;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic set_em_cfg(logic [7:0] level, logic [2:0] shift, logic [9:0] limit);
    wait (!call_pending);
    call_int[0] = int'(level);
    call_int[1] = int'(shift);
    call_int[2] = int'(limit);
    call_code = CALL_SET_EM_CFG;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic load_shape(int q, int variant);
    wait (!call_pending);
    call_int[0] = q;
    call_int[1] = variant;
    call_code = CALL_LOAD_SHAPE;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic load_offsets(int q, int first, int count, int salt);
    wait (!call_pending);
    call_int[0] = q;
    call_int[1] = first;
    call_int[2] = count;
    call_int[3] = salt;
    call_code = CALL_LOAD_OFFSETS;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic configure(logic [7:0] level, logic [2:0] shift, logic [9:0] limit, int shape_variant);
    wait (!call_pending);
    call_int[0] = int'(level);
    call_int[1] = int'(shift);
    call_int[2] = int'(limit);
    call_int[3] = shape_variant;
    call_code = CALL_CONFIGURE;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic read_counters(bit with_span);
    wait (!call_pending);
    call_int[0] = int'(with_span);
    call_code = CALL_READ_COUNTERS;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic check_accounting(string where, bit with_span = 1'b0);
    wait (!call_pending);
    call_text = where;
    call_int[0] = int'(with_span);
    call_code = CALL_CHECK_ACCOUNTING;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic rebase();
    wait (!call_pending);
    call_code = CALL_REBASE;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic wait_drain();
    wait (!call_pending);
    call_code = CALL_WAIT_DRAIN;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic read_clk_lat(int g);
    wait (!call_pending);
    call_int[0] = g;
    call_code = CALL_READ_CLK_LAT;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic start_frame(bit read_ovf = 1'b0);
    wait (!call_pending);
    call_int[0] = int'(read_ovf);
    call_code = CALL_START_FRAME;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic prepare_end(bit expect_written);
    wait (!call_pending);
    call_int[0] = int'(expect_written);
    call_code = CALL_PREPARE_END;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic finish_end();
    wait (!call_pending);
    call_code = CALL_FINISH_END;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic end_frame(bit expect_written);
    wait (!call_pending);
    call_int[0] = int'(expect_written);
    call_code = CALL_END_FRAME;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic wait_ending(bit open_after);
    wait (!call_pending);
    call_int[0] = int'(open_after);
    call_code = CALL_WAIT_ENDING;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic wait_buffer_free();
    wait (!call_pending);
    call_code = CALL_WAIT_BUFFER_FREE;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic check_no_overflow(string where);
    wait (!call_pending);
    call_text = where;
    call_code = CALL_CHECK_NO_OVERFLOW;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic settle(string where);
    wait (!call_pending);
    call_text = where;
    call_code = CALL_SETTLE;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic expect_ignored_edges(string where);
    wait (!call_pending);
    call_text = where;
    call_code = CALL_EXPECT_IGNORED_EDGES;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic expect_frame_counts(string where);
    wait (!call_pending);
    call_text = where;
    call_code = CALL_EXPECT_FRAME_COUNTS;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic measure_burst(int count, int first);
    wait (!call_pending);
    call_int[0] = count;
    call_int[1] = first;
    call_code = CALL_MEASURE_BURST;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic expect_quad_clocks(logic [3:0] running, string where);
    wait (!call_pending);
    call_int[0] = int'(running);
    call_text = where;
    call_code = CALL_EXPECT_QUAD_CLOCKS;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic expect_tdc_clock(bit running, string where);
    wait (!call_pending);
    call_int[0] = int'(running);
    call_text = where;
    call_code = CALL_EXPECT_TDC_CLOCK;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic stop_readout(string where);
    wait (!call_pending);
    call_text = where;
    call_code = CALL_STOP_READOUT;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic read_ovf_base();
    wait (!call_pending);
    call_code = CALL_READ_OVF_BASE;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic wait_clearing();
    wait (!call_pending);
    call_code = CALL_WAIT_CLEARING;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic wait_busy_stop(logic [31:0] mask, int bound_cycles, bit after_burst, real seen_after, string what);
    wait (!call_pending);
    call_int[0] = int'(mask);
    call_int[1] = bound_cycles;
    call_int[2] = int'(after_burst);
    call_real = seen_after;
    call_text = what;
    call_code = CALL_WAIT_BUSY_STOP;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  // Common test steps

  bit ovf_allowed = 1'b0;

  task automatic do_check_no_overflow(string where);
    for (int q = 0; q < 4; q++) begin
      logic [31:0] ovf;
      apb_read(reg_ovf(q), ovf);
      if (ovf[15:0] != ovf_base[q])
        fail($sformatf("%s: quadrant %0d lost %0d timestamps to overflow", where, q, 16'(ovf[15:0] - ovf_base[q])));
    end
  endtask

  // drain, account and start counting afresh
  task automatic do_settle(string where);
    do_wait_drain();
    do_check_accounting(where);
    if (!ovf_allowed) begin
      for (int q = 0; q < 4; q++)
        if (ovf_read[q][15:0] != ovf_base[q])
          fail($sformatf("%s: quadrant %0d lost %0d timestamps to overflow", where, q, 16'(ovf_read[q][15:0] - ovf_base[q])));
    end
    do_rebase();
  endtask

  task automatic traffic(int cycles, int percent);
    for (int q = 0; q < 4; q++) queue_random(q, cycles, percent);
  endtask

  task automatic do_expect_ignored_edges(string where);
    logic [31:0] status;
    read_status(status);
    if (int'(status[31:16]) != ignored_edges)
      fail($sformatf("%s: STATUS counts %0d ignored frame edges, expected %0d", where, status[31:16], ignored_edges));
  endtask

  task automatic do_expect_frame_counts(string where);
    apb_expect(REG_FRAME, {16'(frames_dropped), 16'(frames_ended)}, where);
  endtask

  task automatic set_ctrl(logic [31:0] value);
    apb_write(REG_CTRL, value);
  endtask

  // Sustained traffic and the event interval

  task automatic do_measure_burst(int count, int first);
    for (int q = 0; q < 4; q++) queue_distinct(q, count, first + 17 * q);
    do_wait_drain();
    do_check_accounting($sformatf("burst at pool index %0d", first), 1'b1);
    for (int q = 0; q < 4; q++) begin
      int pops;
      int span;
      real interval;
      pops = int'(perf_pops[q][23:0]);
      span = int'(perf_span[q][23:0]);
      if (pops != count) fail($sformatf("quadrant %0d popped %0d of a burst of %0d", q, pops, count));
      if (ovf_read[q][15:0] != ovf_base[q]) fail($sformatf("quadrant %0d overflowed in a burst of %0d", q, count));
      if (pops > 1) begin
        if (span != 2 * (pops - 1))
          fail($sformatf("quadrant %0d: %0d pops of distinct pixels took %0d cycles, expected %0d", q, pops, span,
                         2 * (pops - 1)));
        interval = real'(span) / real'(pops - 1);
        if (interval > interval_max) interval_max = interval;
        if (first == 0 || interval > 2.0)
          note($sformatf("quadrant %0d: %0d pops over %0d cycles, %.3f cycles each", q, pops, span, interval));
      end
    end
    do_rebase();
  endtask

  task automatic test_workload();
    pool_base = 128;
    pool_size = 128;
    bring_up(8'd8, 3'd3, 10'd128, 0);
    for (int f = 0; f < 4; f++) begin
      start_frame();
      for (int b = 0; b < 3; b++) begin
        measure_burst(60, (f * 3 + b) * 37);
        traffic(160, 35);
        settle($sformatf("frame %0d traffic %0d", f, b));
      end
      traffic(100, 30);
      settle($sformatf("frame %0d end", f));
      if (f > 0) wait_buffer_free();
      end_frame(1'b1);
      wait_ending(1'b0);
    end
    expect_frame_counts("after the workload");
  endtask

  // Hot pixels and same-pixel pairs

  task automatic test_hotpixel();
    pool_base = 256;
    pool_size = 96;
    bring_up(8'd12, 3'd2, 10'd100, 1);
    header_ready_percent = 90;
    payload_ready_percent = 85;
    for (int f = 0; f < 2; f++) begin
      start_frame();

      note("hot pixel at full rate");
      for (int q = 0; q < 4; q++) repeat (30) queue_event(q, pool_pixel(90 + q + f));
      settle("hot pixel");

      note("same-pixel pairs at distances 0 to 13");
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 14; k++) begin
          queue_event(q, pool_pixel(k));
          for (int i = 0; i < k; i++) queue_event(q, pool_pixel(16 + (k * 7 + i + q) % 60));
          queue_event(q, pool_pixel(k));
          queue_gap(q, 2 * (k + 2) + 12);
        end
      end
      settle("same-pixel pairs");

      note("pixels sharing an address and a bank");
      for (int q = 0; q < 4; q++) begin
        int even;
        even = pool_pixel(80 + 2 * q) & ~1;
        repeat (10) begin
          queue_event(q, even);
          queue_event(q, even + 1);
          queue_event(q, even + 2);
        end
      end
      settle("one address in both banks");

      note("one pixel at every spacing from 1 to 14 cycles");
      for (int q = 0; q < 4; q++) begin
        for (int s = 1; s <= 14; s++) begin
          repeat (5) begin
            queue_event(q, pool_pixel(70 + q));
            queue_gap(q, s - 1);
          end
          queue_gap(q, 40);
        end
      end
      settle("spacing sweep");

      note("mixed traffic with three hot pixels");
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 300; i++) begin
          int pick;
          pick = random_below(100);
          if (pick < 70) queue_gap(q, 1);
          else if (pick < 78) queue_event(q, pool_pixel(60 + random_below(3)));
          else queue_event(q, pool_pixel(random_below(pool_size)));
        end
      end
      settle("mixed traffic");

      if (f > 0) wait_buffer_free();
      end_frame(1'b1);
      wait_ending(1'b0);
    end
  endtask

  // Seeding, backlog, kept and ignored edges, dropped frame

  task automatic test_frames();
    pool_base = 0;
    pool_size = 96;
    // A seeded mode weighs 64, so this threshold shows the first photons.
    bring_up(8'd8, 3'd3, 10'd48, 0);
    header_ready_percent = 50;
    payload_ready_percent = 80;

    note("frame 1: seeding and a backlog at frame end");
    start_frame();
    for (int q = 0; q < 4; q++) queue_distinct(q, 40, 0);
    traffic(200, 25);
    settle("frame 1");
    // Quadrant 0 drains the longest backlog, so its sweep ends last and its
    // acknowledge alone ends the frame.
    prepare_end(1'b1);
    for (int q = 0; q < 4; q++) repeat (q == 0 ? 33 : 4) queue_event(q, pool_pixel(50 + q));
    finish_end();

    note("start kept and end ignored during the frame end");
    #(4_000.0);
    start_frame();
    pulse_frame(1'b1);
    ignored_edges++;
    #(FRAME_MARGIN);
    for (int q = 0; q < 4; q++) queue_distinct(q, 20, 60);
    wait_ending(1'b1);
    expect_ignored_edges("after an end during the sweep");

    note("frame 2: dropped while the buffer is full");
    set_em_cfg(8'd8, 3'd3, 10'd128);
    traffic(200, 30);
    settle("frame 2");
    payload_stall = 1'b1;
    end_frame(1'b0);
    wait_ending(1'b0);
    payload_stall = 1'b0;

    note("edges ignored while idle and while open");
    pulse_frame(1'b1);
    ignored_edges++;
    #(FRAME_MARGIN);
    start_frame();
    pulse_frame(1'b0);
    ignored_edges++;
    #(FRAME_MARGIN);
    expect_ignored_edges("after an end while idle and a start while open");

    note("frame 3: counts the dropped frame");
    for (int q = 0; q < 4; q++) queue_distinct(q, 30, 20);
    traffic(200, 30);
    settle("frame 3");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_frame_counts("after frame 3");

    note("frame 4: other threshold and background");
    set_em_cfg(8'd20, 3'd4, 10'd300);
    start_frame();
    for (int q = 0; q < 4; q++) queue_distinct(q, 60, 30);
    traffic(200, 30);
    settle("frame 4");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_frame_counts("after frame 4");
    expect_ignored_edges("at the end");
  endtask

  // Overflow between frames and in a frame

  // Fill every FIFO between frames, with 3 more per quadrant number. Entries
  // 33 and 34 wait in the holding stage and so reach the FIFO after the next
  // frame start, in that frame.
  task automatic fill_between_frames(int count, int first);
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < count + 3 * q; i++)
        queue_event_as(q, pool_pixel(first + i), (i == 32 || i == 33) ? FATE_FRAME : FATE_OUTSIDE);
    end
    wait_queues_empty();
    #(400.0);
  endtask

  task automatic test_overflow();
    pool_base = 384;
    pool_size = 128;
    bring_up(8'd8, 3'd3, 10'd128, 0);
    ovf_allowed = 1'b1;

    note("overflow between frames");
    fill_between_frames(FIFO_ROOM + 2, 0);
    for (int q = 0; q < 4; q++) apb_expect(reg_ovf(q), 32'(ovf_base[q]) + 32'(2 + 3 * q), "overflow of a full FIFO");

    start_frame(1'b1);
    wait_drain();
    check_accounting("discarded at frame start");
    for (int q = 0; q < 4; q++) begin
      if (perf_lat[q][31:16] != 16'(FIFO_ROOM - 2))
        fail($sformatf("quadrant %0d discarded %0d at frame start, expected %0d", q, perf_lat[q][31:16], FIFO_ROOM - 2));
      if (perf_pops[q][23:0] != 2)
        fail($sformatf("quadrant %0d popped %0d entries of the holding stage, expected 2", q, perf_pops[q][23:0]));
    end
    rebase();

    traffic(200, 30);
    settle("before the overflow");

    // Which of these timestamps were lost is not known, so their pixels are
    // left out of the depth comparison; the counts are still exact.
    note("overflow of a hot pixel in every quadrant");
    ts_fate = FATE_LOSSY;
    for (int q = 0; q < 4; q++) begin
      int hot;
      hot = take_fresh(q);
      repeat (80 + 4 * q) queue_event(q, hot);
    end
    wait_queues_empty();
    wait_drain();
    note("overflow of distinct pixels in quadrant 2");
    queue_distinct(2, 110, 0);
    wait_queues_empty();
    ts_fate = FATE_FRAME;
    wait_drain();
    check_accounting("after the overflow");
    for (int q = 0; q < 4; q++) begin
      logic [15:0] lost;
      lost = ovf_read[q][15:0] - ovf_base[q];
      note($sformatf("quadrant %0d lost %0d timestamps in the frame", q, lost));
      if (lost == 0) fail($sformatf("quadrant %0d did not overflow", q));
    end
    rebase();

    traffic(200, 25);
    settle("after the overflow");
    end_frame(1'b1);
    wait_ending(1'b0);

    note("frame without overflow");
    start_frame(1'b1);
    traffic(300, 30);
    ovf_allowed = 1'b0;
    settle("frame without overflow");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
  endtask

  // Busy stops

  localparam int  STOP_LIMIT     = 8;
  localparam int  SWEEP_CYCLES   = 1030;
  localparam int  ENTRY_CYCLES   = 12;
  localparam real BUSY_GRACE_NS  = 2_000.0;
  localparam int  HOT_BACKLOG    = 30;
  localparam int  TDC_BURST      = 40;

  int  busy_stop_max = -1;
  real stop_request_start = 0.0;
  real stop_request_done = 0.0;

  // write CTRL and keep the window that holds its clk_core edge
  task automatic request_stop(logic [31:0] value);
    set_ctrl(value);
    stop_request_start = apb_setup_time;
    stop_request_done = apb_done_time;
  endtask

  // work that a partition may finish after a stop request, in clk_core cycles
  function automatic int quad_work(bit sweep, int entries);
    return (sweep ? SWEEP_CYCLES : 0) + ENTRY_CYCLES * entries + LATENCY;
  endfunction

  // Poll STATUS until every running bit of the mask reads 0. The work ends at
  // the CTRL write, or at the fall of the last timestamp valid after a burst.
  // A read set up bound_cycles after that, plus seen_after for a running bit
  // that is registered on its own clock, must find the gate stopped: STATUS
  // is sampled at least two clk_core edges after the setup, which covers the
  // synchronizer of that bit. The figure runs from the setup phase of the
  // CTRL write, which comes before its clk_core edge, to the end of the first
  // read that finds every gate stopped.
  task automatic do_wait_busy_stop(logic [31:0] mask, int bound_cycles, bit after_burst, real seen_after, string what);
    logic [31:0] status;
    real quiet_from;
    real due;
    bit late;
    late = 1'b0;
    forever begin
      real setup;
      quiet_from = stop_request_done;
      if (after_burst) quiet_from = (queues_empty() && !ts_driving) ? ts_fall_time : 1.0e30;
      due = quiet_from + bound_cycles * core_period + seen_after;

      // set one read up as soon as the gate must be stopped
      if ($realtime < due && $realtime + 200.0 > due) #(due - $realtime);
      read_status(status);
      setup = apb_setup_time;

      if ((status & mask) == 0 && setup >= quiet_from) begin
        int cycles;
        cycles = core_cycles_of(apb_done_time - stop_request_start, core_period);
        note($sformatf("%s: stopped within %0d core cycles of the request (STATUS 0x%08h)", what, cycles, status));
        if (cycles > busy_stop_max) busy_stop_max = cycles;
        break;
      end

      if (!late && setup >= due) begin
        string since;
        since = after_burst ? "the end of the burst" : "the stop request";
        late = 1'b1;
        fail($sformatf("%s: still running %0d core cycles after %s, allowed %0d (STATUS 0x%08h)", what,
                       core_cycles_of(setup - quiet_from, core_period), since, bound_cycles, status));
      end
      if (quiet_from < 1.0e29 && $realtime > due + BUSY_GRACE_NS) begin
        fail($sformatf("%s: the stop never completed (STATUS 0x%08h)", what, status));
        break;
      end
      if ($realtime > stop_request_done + WATCHDOG_NS / 4.0) begin
        fail($sformatf("%s: the work before the stop never ended", what));
        break;
      end
    end
  endtask

  // Partitions stopped with work arriving

  task automatic do_expect_quad_clocks(logic [3:0] running, string where);
    logic [31:0] status;
    #(400.0);
    read_status(status);
    if (status[STATUS_QUAD_RUN +: 4] != running)
      fail($sformatf("%s: partition clocks running 0x%01h, expected 0x%01h (STATUS 0x%08h)",
                     where, status[STATUS_QUAD_RUN +: 4], running, status));
  endtask

  task automatic test_stop_quad();
    pool_base = 640;
    pool_size = 96;

    // The stop waits for the clearing sweep, and the table writes after it
    // wake each partition for one byte at a time.
    power_up();
    note("partitions stopped during the clearing after reset");
    request_stop(32'hF);
    wait_busy_stop(32'hF << STATUS_QUAD_RUN, quad_work(1'b1, 0) + STOP_LIMIT, 1'b0, 0.0, "stop during the clearing");
    configure(8'd8, 3'd3, 10'd128, 0);
    expect_quad_clocks(4'h0, "stopped after the table writes");
    wait_clearing();
    rebase();
    set_ctrl(32'h0);
    expect_quad_clocks(4'hF, "running after the clearing");
    start_frame();

    for (int q = 0; q < 4; q++) begin
      logic [7:0] value;
      int pixel;
      note($sformatf("partition %0d stopped", q));
      set_ctrl(32'(1 << q));
      expect_quad_clocks(4'hF & ~(4'h1 << q), "stop of an idle partition");
      lat_stop_checked = 1'b1;
      read_clk_lat(q);
      lat_stop_checked = 1'b0;

      traffic(60, 40);
      settle($sformatf("traffic into stopped partition %0d", q));
      expect_quad_clocks(4'hF & ~(4'h1 << q), "stopped again once idle");

      // offset write to a stopped partition, used by the next photon
      pixel = take_fresh(q);
      value = offset_value(q, pixel, 7);
      apb_write(REG_TBL_ADDR, tbl_addr(1'b0, 1'b0, q, pixel));
      apb_write(REG_TBL_DATA, 32'(value));
      offset_table[q][pixel] = value;
      model.write_offset(q, pixel, value);
      expect_quad_clocks(4'hF & ~(4'h1 << q), "stopped after a table write");
      queue_event(q, pixel);
      settle("photon after the table write");

      // the last restart is the one that the traffic caused
      set_ctrl(32'h0);
      expect_quad_clocks(4'hF, "restart");
      lat_stop_checked = 1'b1;
      lat_restart_checked = 1'b1;
      read_clk_lat(q);
      lat_stop_checked = 1'b0;
      lat_restart_checked = 1'b0;
    end

    // Each entry of one pixel waits for the one before it, so the backlog
    // is still there when the stop bit is set.
    note("stop requested with a hot-pixel backlog");
    for (int q = 0; q < 4; q++) repeat (HOT_BACKLOG) queue_event(q, pool_pixel(20 + q));
    wait_queues_empty();
    request_stop(32'hF);
    wait_busy_stop(32'hF << STATUS_QUAD_RUN, quad_work(1'b0, HOT_BACKLOG) + STOP_LIMIT, 1'b0, 0.0,
                   "stop with a hot-pixel backlog");
    lat_stop_checked = 1'b1;
    for (int q = 0; q < 4; q++) read_clk_lat(q);
    lat_stop_checked = 1'b0;
    settle("hot-pixel backlog across the stop");

    note("frame end with every partition stopped");
    expect_quad_clocks(4'h0, "all partitions stopped");
    traffic(100, 30);
    settle("traffic into stopped partitions");
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_quad_clocks(4'h0, "stopped after the frame end");
    lat_stop_checked = 1'b1;
    for (int q = 0; q < 4; q++) read_clk_lat(q);
    lat_stop_checked = 1'b0;

    note("timestamps between frames do not wake a partition");
    ts_fate = FATE_OUTSIDE;
    traffic(40, 40);
    wait_queues_empty();
    ts_fate = FATE_FRAME;
    expect_quad_clocks(4'h0, "timestamps between frames");

    note("shape write to every stopped partition");
    apb_write(REG_TBL_ADDR, tbl_addr(1'b1, 1'b1, 0, 5));
    apb_write(REG_TBL_DATA, 32'd77);
    for (int q = 0; q < 4; q++) begin
      shape_table[q][5] = 8'd77;
      model.write_shape(q, 5, 8'd77);
    end
    expect_quad_clocks(4'h0, "stopped after a shape write");

    note("frame start with every partition stopped");
    start_frame();
    settle("discard while stopped");
    traffic(150, 30);
    settle("second frame while stopped");
    set_ctrl(32'h0);
    expect_quad_clocks(4'hF, "restart of all partitions");
    lat_restart_checked = 1'b1;
    for (int q = 0; q < 4; q++) read_clk_lat(q);
    lat_restart_checked = 1'b0;
    traffic(100, 30);
    settle("second frame after restart");
    wait_buffer_free();
    end_frame(1'b1);

    note("stop requested during the frame-end sweep");
    request_stop(32'hF);
    wait_busy_stop(32'hF << STATUS_QUAD_RUN, quad_work(1'b1, 0) + STOP_LIMIT, 1'b0, 0.0,
                   "stop during the frame-end sweep");
    wait_ending(1'b0);
    lat_stop_checked = 1'b1;
    for (int q = 0; q < 4; q++) read_clk_lat(q);
    lat_stop_checked = 1'b0;
    set_ctrl(32'h0);
  endtask

  // clk_tdc gated after a full FIFO

  task automatic do_expect_tdc_clock(bit running, string where);
    logic [31:0] status;
    #(400.0);
    read_status(status);
    if (status[STATUS_TDC_RUN] != running)
      fail($sformatf("%s: clk_tdc running is %0b (STATUS 0x%08h)", where, status[STATUS_TDC_RUN], status));
  endtask

  task automatic test_stop_tdc();
    int closed_next;
    pool_base = 96;
    pool_size = 96;
    bring_up(8'd8, 3'd3, 10'd128, 2);

    note("clk_tdc stopped");
    set_ctrl(32'h10);
    expect_tdc_clock(1'b0, "stop while idle");
    lat_stop_checked = 1'b1;
    read_clk_lat(4);
    lat_stop_checked = 1'b0;

    for (int round = 0; round < 2; round++) begin
      note($sformatf("FIFO filled to %0d between frames", round == 0 ? 32 : FIFO_ROOM));
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < (round == 0 ? 32 : FIFO_ROOM); i++)
          queue_event_as(q, pool_pixel(40 * round + i), i < 32 ? FATE_OUTSIDE : FATE_FRAME);
      end
      wait_queues_empty();
      // a full holding stage keeps clk_tdc running
      expect_tdc_clock(round != 0, "after the writes");
      check_no_overflow("FIFO filled while clk_tdc stops");

      start_frame();
      settle("discard of the full FIFO");
      note("burst after the restart");
      for (int q = 0; q < 4; q++) queue_distinct(q, 40, 10 + 40 * round + q);
      settle("burst after a full FIFO");
      read_clk_lat(4);

      for (int q = 0; q < 4; q++) begin
        queue_random(q, 80, 40);
        queue_gap(q, 60);
        queue_random(q, 80, 40);
      end
      settle("bursts with pauses");
      read_clk_lat(4);

      if (round > 0) wait_buffer_free();
      end_frame(1'b1);
      wait_ending(1'b0);
    end

    set_ctrl(32'h0);
    expect_tdc_clock(1'b1, "restart");
    lat_restart_checked = 1'b1;
    read_clk_lat(4);
    lat_restart_checked = 1'b0;

    // The quadrants take turns, so some valid is high in every clk_tdc cycle
    // of the burst and the gate stays open until its end. The idle stop after
    // it must not show the count of the busy one.
    note("clk_tdc stopped during a burst, then from idle");
    start_frame();
    queue_turns(4 * TDC_BURST);
    #(300.0);
    request_stop(32'h10);
    if (queues_empty()) fail("bench: the burst ended before the clk_tdc stop request");
    wait_busy_stop(32'h1 << STATUS_TDC_RUN, STOP_LIMIT, 1'b1, TDC_PERIOD, "clk_tdc stop during a burst");
    settle("burst across the clk_tdc stop");
    read_clk_lat(4);

    // The count reaches 15 by clk_tdc edge 17 after the CTRL edge and holds.
    if (ts_fall_time > stop_request_done + 17.0 * TDC_PERIOD) begin
      if (clk_lat_stop[4] != 15)
        fail($sformatf("clk_tdc stopped during a burst that outlasted its count, but CLK_LAT gives %0d cycles, expected 15",
                       clk_lat_stop[4]));
    end else if (clk_lat_stop[4] == 0) begin
      fail("clk_tdc stopped during a burst, but CLK_LAT gives 0 cycles");
    end

    // A burst whose last timestamp is sampled at the first synchronizer edge
    // keeps the gate open for one edge after the bit, and the field must then
    // read 1. Each trial follows a stop that left 15 in the field. The CTRL
    // write is set up one pclk cycle after the burst starts, which puts its
    // clk_core edge 77 to 85 ns later, so bursts of 7 to 10 cycles end
    // around the edges that the bit can reach.
    note("clk_tdc stops with bursts that end as the bit arrives");
    closed_next = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int length;
      set_ctrl(32'h0);
      queue_turns(40);
      #(100.0);
      set_ctrl(32'h10);
      wait_queues_empty();
      #(200.0);
      set_ctrl(32'h0);
      #(100.0);
      length = 7 + trial % 4;
      @(apb_drive);
      queue_turns(length);
      set_ctrl(32'h10);
      wait_queues_empty();
      #(200.0);
      read_clk_lat(4);
      if (clk_lat_stop[4] == 15)
        fail($sformatf("clk_tdc stopped with a burst of %0d cycles, but CLK_LAT keeps 15 from the stop before", length));
      if (clk_lat_stop[4] == 1) closed_next++;
    end
    if (closed_next == 0) fail("bench: no clk_tdc stop in the trials passed exactly one edge after its bit");
    settle("bursts around the clk_tdc stop");
    set_ctrl(32'h0);
    expect_tdc_clock(1'b1, "restart after the burst");
    lat_restart_checked = 1'b1;
    read_clk_lat(4);
    lat_restart_checked = 1'b0;
    set_ctrl(32'h10);
    expect_tdc_clock(1'b0, "stop from idle after the burst");
    lat_stop_checked = 1'b1;
    read_clk_lat(4);
    lat_stop_checked = 1'b0;
    set_ctrl(32'h0);
    expect_tdc_clock(1'b1, "last restart");
    traffic(100, 30);
    settle("traffic after the last restart");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
  endtask

  // clk_ro gated during the header and the payload

  task automatic do_stop_readout(string where);
    int ready_percent;
    note($sformatf("clk_ro stopped %s", where));
    set_ctrl(32'h20);
    do_wait_status(STATUS_RO_RUN, 1'b0, 2_000.0, "clk_ro stop");
    lat_stop_checked = 1'b1;
    do_read_clk_lat(5);
    ro_stopped = 1'b1;
    #(700.0);

    // The restart is measured up to the first beat taken, so the host stays
    // ready across it and the figure shows the gate rather than the host.
    header_stall = 1'b0;
    ready_percent = payload_ready_percent;
    payload_ready_percent = 100;
    #(800.0);
    ro_stopped = 1'b0;
    set_ctrl(32'h0);
    do_wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart");
    lat_restart_checked = 1'b1;
    do_read_clk_lat(5);
    lat_stop_checked = 1'b0;
    lat_restart_checked = 1'b0;
    payload_ready_percent = ready_percent;
  endtask

  task automatic test_stop_ro();
    int restart_kept;
    pool_base = 192;
    pool_size = 96;
    bring_up(8'd8, 3'd3, 10'd128, 3);

    start_frame();
    for (int q = 0; q < 4; q++) queue_distinct(q, 60, 0);
    traffic(200, 30);
    settle("frame 1");
    header_stall = 1'b1;
    end_frame(1'b1);
    wait_ending(1'b0);

    start_frame();
    #(1_000.0);
    stop_readout("with a header waiting");
    wait_beat(300);
    stop_readout("during the payload");
    payload_ready_percent = 50;
    traffic(300, 30);
    wait_beat(1100);
    stop_readout("during the payload with backpressure");
    payload_ready_percent = 100;
    settle("frame 2");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
    wait_beat(1500);
    stop_readout("late in the payload");

    // The restart count holds at 15 while the host keeps the beat waiting.
    wait_beat(1700);
    note("clk_ro restarted while the host stalls");
    payload_stall = 1'b1;
    set_ctrl(32'h20);
    wait_status(STATUS_RO_RUN, 1'b0, 2_000.0, "clk_ro stop");
    ro_stopped = 1'b1;
    #(500.0);
    ro_stopped = 1'b0;
    set_ctrl(32'h0);
    wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart");
    #(17.0 * RO_PERIOD);
    payload_stall = 1'b0;
    #(200.0);
    read_clk_lat(5);
    if (clk_lat_restart[5] != 15)
      fail($sformatf("clk_ro restarted with the host stalled for 17 cycles, but CLK_LAT gives %0d cycles, expected 15",
                     clk_lat_restart[5]));

    // The readout is idle at the stop and its clock is shut when the header
    // is pushed. The header waits in its FIFO, so the restart runs to the
    // first header word taken and counts.
    wait_readout_done();
    start_frame();
    traffic(150, 30);
    settle("frame 3");
    wait_buffer_free();
    note("clk_ro stopped while idle, then a frame is written");
    set_ctrl(32'h20);
    wait_status(STATUS_RO_RUN, 1'b0, 2_000.0, "clk_ro stop");
    ro_stopped = 1'b1;
    end_frame(1'b1);
    wait_ending(1'b0);
    #(300.0);
    ro_stopped = 1'b0;
    set_ctrl(32'h0);
    wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart");
    #(300.0);
    lat_restart_checked = 1'b1;
    read_clk_lat(5);
    lat_restart_checked = 1'b0;
    if (clk_lat_restart[5] == 15)
      fail("clk_ro restarted with a header waiting, but CLK_LAT kept the count of the stalled restart before it");
    restart_kept = clk_lat_restart[5];

    // A restart with nothing waiting is not counted, so the next frame's
    // header must leave the field as it was.
    wait_readout_done();
    note("clk_ro stopped and restarted with nothing waiting");
    set_ctrl(32'h20);
    wait_status(STATUS_RO_RUN, 1'b0, 2_000.0, "clk_ro stop");
    ro_stopped = 1'b1;
    #(300.0);
    ro_stopped = 1'b0;
    set_ctrl(32'h0);
    wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart");
    start_frame();
    traffic(100, 30);
    settle("frame 4");
    end_frame(1'b1);
    wait_ending(1'b0);
    wait_readout_done();
    read_clk_lat(5);
    if (clk_lat_restart[5] != restart_kept)
      fail($sformatf("clk_ro restarted with nothing waiting, but CLK_LAT's restart changed from %0d to %0d cycles",
                     restart_kept, clk_lat_restart[5]));
  endtask

  // Resets

  // put one timestamp first in every quadrant's queue, so that it is driven
  // in the next clk_tdc cycle
  function automatic void queue_first(fate_t fate);
    for (int q = 0; q < 4; q++)
      ts_queue[q].push_front('{1'b1, 10'(pool_pixel(random_below(pool_size))), 14'd0, 1'b0, 1'b1, fate});
  endfunction

  // a read set up in the first pclk cycle after a reset of another domain
  task automatic expect_apb_answered(string where);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_access(1'b0, REG_EM_CFG, '0, rdata, slverr, waits);
    if (slverr || rdata !== {6'd0, threshold, 5'd0, shape_shift, bg_level})
      fail($sformatf("EM_CFG read in the first pclk cycle after %s: pslverr %0b, 0x%08h", where, slverr, rdata));
  endtask

  // a frame start while a frame is open is ignored and counted
  task automatic ignored_start();
    pulse_frame(1'b0);
    ignored_edges++;
  endtask

  // Right after a core reset the partitions clear their states and take no
  // entry, and every counter of both sides starts again from zero.
  task automatic expect_cleared(string where);
    logic [31:0] status;
    read_status(status);
    if (!status[STATUS_CLEARING]) fail($sformatf("%s: no partition clears its states (STATUS 0x%08h)", where, status));
    for (int q = 0; q < 4; q++) begin
      apb_expect(reg_perf_pops(q), 32'h0, $sformatf("%s, pops of quadrant %0d during the clearing", where, q));
      apb_expect(reg_perf_lat(q), 32'h0, $sformatf("%s, discards of quadrant %0d during the clearing", where, q));
    end
    read_status(status);
    if (!status[STATUS_CLEARING]) fail($sformatf("bench: the clearing ended before the counters were read %s", where));
    for (int q = 0; q < 4; q++) begin
      apb_expect(reg_perf_span(q), 32'h0, $sformatf("%s, PERF_SPAN %0d", where, q));
      apb_expect(reg_ovf(q), 32'h0, $sformatf("%s, OVF %0d", where, q));
    end
    for (int g = 0; g < 6; g++) apb_expect(reg_clk_lat(g), 32'h0, $sformatf("%s, CLK_LAT %0d", where, g));
  endtask

  // forget the core domain, and the overflow counts that its reset flushes
  task automatic forget_core();
    model.reset_core();
    clear_frame_checks();
    for (int q = 0; q < 4; q++) begin
      sent_exact[q] = 0;
      sent_maybe[q] = 0;
      ovf_base[q] = '0;
      ovf_last_end[q] = '0;
      ovf_at_start[q] = '0;
      for (int p = 0; p < 1024; p++) offset_known[q][p] = 1'b0;
    end
    frames_ended = 0;
    frames_dropped = 0;
    ignored_edges = 0;
    bg_level = 8'd8;
    shape_shift = 3'd3;
    threshold = 10'd128;
  endtask

  task automatic do_read_ovf_base();
    for (int q = 0; q < 4; q++) begin
      logic [31:0] ovf;
      apb_read(reg_ovf(q), ovf);
      ovf_base[q] = ovf[15:0];
      ovf_last_end[q] = ovf[15:0];
    end
  endtask

  // an access raised before a core reset completes after it, and takes effect
  task automatic reset_across_access();
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    int waits;
    real asserted;
    real released;
    value = 32'h0000_2ABC;
    note("core reset with an APB write in flight");
    fork
      apb_access(1'b1, REG_TBL_ADDR, value, rdata, slverr, waits);
      begin
        wait (apb_phase == 2);
        @(core_edge);
        rst_core_n = 1'b0;
        asserted = $realtime;
        repeat (6) @(core_edge);
        rst_core_n = 1'b1;
        released = $realtime;
      end
    join
    note($sformatf("the write completed %.1f ns after the reset was released", apb_done_time - released));
    if (slverr) fail("a write raised before the core reset ended with pslverr");
    if (apb_done_time < asserted) begin
      note("the write completed before the reset");
      apb_expect(REG_TBL_ADDR, 32'h0, "write completed before the reset");
    end else begin
      if (apb_done_time < released) fail("a write raised before the core reset completed during the reset");
      apb_expect(REG_TBL_ADDR, value & TBL_ADDR_MASK, "write raised before the core reset");
    end

    note("accesses during a core reset");
    @(core_edge);
    rst_core_n = 1'b0;
    #(100.0);
    apb_access(1'b0, REG_ID, '0, rdata, slverr, waits);
    if (!slverr || waits > 1) fail($sformatf("read during core reset: pslverr %0b after %0d waits", slverr, waits));
    apb_access(1'b1, REG_CTRL, 32'h3F, rdata, slverr, waits);
    if (!slverr || waits > 1) fail($sformatf("write during core reset: pslverr %0b after %0d waits", slverr, waits));
    @(core_edge);
    rst_core_n = 1'b1;
    #(100.0);
    apb_expect(REG_CTRL, 32'h0, "write during the core reset");
    forget_core();
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] em_value;
    bit slverr;
    int waits;
    int hot;
    pool_base = 512;
    pool_size = 48;
    power_up();
    wait_clearing();
    reset_across_access();
    wait_clearing();
    configure(8'd8, 3'd3, 10'd128, 0);
    read_ovf_base();
    rebase();

    // Leave something in every counter that the reset must clear: pops, an
    // overflow count and a latency in CLK_LAT 3, 4 and 5.
    start_frame();
    ovf_allowed = 1'b1;
    ts_fate = FATE_LOSSY;
    hot = take_fresh(0);
    repeat (50) queue_event(0, hot);
    wait_queues_empty();
    ts_fate = FATE_FRAME;
    wait_drain();
    traffic(200, 30);
    settle("frame 1");
    ovf_allowed = 1'b0;
    set_ctrl(32'h30);
    wait_status(STATUS_RO_RUN, 1'b0, 2_000.0, "clk_ro stop before the core reset");
    set_ctrl(32'h0);
    wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart before the core reset");
    end_frame(1'b1);
    wait_ending(1'b0);

    note("core reset in mid-traffic during the readout");
    start_frame();
    set_ctrl(32'h8);
    traffic(3000, 30);
    wait_beat(700);
    @(core_edge);
    rst_core_n = 1'b0;
    cut_readout();
    host_quiet = 1'b1;
    ts_fate = FATE_IGNORED;
    forget_core();
    repeat (6) @(core_edge);

    // The first 8 clk_tdc cycles may still fall in the write side's reset,
    // and the cycles after them must be taken.
    for (int q = 0; q < 4; q++) begin
      ts_queue[q].delete();
      repeat (8) queue_event(q, FRESH_BASE);
      repeat (4) queue_event_as(q, FRESH_BASE, FATE_LOSSY);
    end
    em_value = 32'h00C8_0521;
    ts_fate = FATE_UNKNOWN;
    rst_core_n = 1'b1;
    fork
      apb_access(1'b1, REG_EM_CFG, em_value, rdata, slverr, waits);
      begin
        @(core_drive);
        frame_start = 1'b1;
        repeat (3) @(core_drive);
        frame_start = 1'b0;
      end
      wait_queues_empty();
    join
    ts_fate = FATE_FRAME;

    note($sformatf("state after the core reset; the write in its first cycle was %s",
                   slverr ? "refused with pslverr" : "taken"));
    if (slverr) apb_expect(REG_EM_CFG, EM_CFG_RESET, "write refused in the first cycle after the core reset");
    else apb_expect(REG_EM_CFG, em_value, "write accepted in the first cycle after the core reset");
    apb_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
    apb_expect(REG_FRAME, 32'h0, "FRAME after the core reset");
    apb_expect(REG_TBL_ADDR, 32'h0, "TBL_ADDR after the core reset");
    expect_ignored_edges("after the core reset");
    expect_cleared("after the core reset");
    wait_clearing();
    read_status(status);
    if (!status[STATUS_OPEN]) begin
      note("the frame start in the first cycle was not taken");
      start_frame();
    end else begin
      note("the frame start in the first cycle was taken");
    end
    wait_drain();
    check_accounting("timestamps in the first cycles after the core reset");
    if (status[STATUS_FULL]) fail("the core reset did not free the depth buffer");

    configure(8'd8, 3'd3, 10'd128, 0);
    read_ovf_base();
    rebase();
    traffic(300, 30);
    settle("frame after the core reset");
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_frame_counts("after the frame that follows the core reset");
  endtask

  task automatic test_reset_tdc();
    pool_base = 320;
    pool_size = 96;
    // a single seeded photon must show in the depth word
    bring_up(8'd8, 3'd3, 10'd48, 0);

    note("frame 1 with some overflow");
    ovf_allowed = 1'b1;
    start_frame();
    ts_fate = FATE_LOSSY;
    for (int q = 0; q < 4; q++) begin
      int hot;
      hot = take_fresh(q);
      repeat (50) queue_event(q, hot);
    end
    wait_queues_empty();
    ts_fate = FATE_FRAME;
    wait_drain();
    traffic(100, 25);
    settle("frame 1");
    ovf_allowed = 1'b0;
    end_frame(1'b1);
    wait_ending(1'b0);

    // The readout of frame 1 runs across the reset, and the host checks
    // every beat of it.
    note("clk_tdc reset in mid-traffic");
    start_frame();
    traffic(1500, 30);
    #(3_000.0);
    if (readout_done()) fail("bench: no readout in flight at the clk_tdc reset");
    @(tdc_edge);
    ts_fate = FATE_FLUSH;
    repeat (12) @(tdc_edge);
    rst_tdc_n = 1'b0;
    ts_fate = FATE_IGNORED;
    repeat (5) @(tdc_edge);
    rst_tdc_n = 1'b1;
    ts_fate = FATE_EITHER;
    fork
      expect_apb_answered("rst_tdc_n");
      repeat (8) @(tdc_edge);
    join
    ts_fate = FATE_FRAME;
    for (int q = 0; q < 4; q++) begin
      ovf_base[q] = '0;
      ovf_last_end[q] = '0;
      ovf_at_start[q] = '0;
    end
    wait_drain();
    check_accounting("around the clk_tdc reset");
    for (int q = 0; q < 4; q++) apb_expect(reg_ovf(q), 32'h0, "overflow count after the clk_tdc reset");
    rebase();
    traffic(200, 30);
    settle("after the clk_tdc reset");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);

    note("clk_tdc reset during a frame end with a backlog");
    start_frame();
    traffic(200, 30);
    settle("frame 3");
    wait_buffer_free();
    prepare_end(1'b1);
    ts_fate = FATE_BACKLOG;
    for (int q = 0; q < 4; q++) repeat (20) queue_event(q, pool_pixel(40 + q));
    finish_end();
    ts_fate = FATE_FRAME;
    @(tdc_edge);
    rst_tdc_n = 1'b0;
    repeat (5) @(tdc_edge);
    rst_tdc_n = 1'b1;
    for (int q = 0; q < 4; q++) begin
      ovf_base[q] = '0;
      ovf_last_end[q] = '0;
    end
    wait_ending(1'b0);
    check_accounting("frame end across the clk_tdc reset");

    note("clk_tdc reset with entries waiting and every clock stopped");
    rebase();
    set_ctrl(32'h1F);
    ts_fate = FATE_FLUSHED;
    traffic(40, 40);
    wait_queues_empty();
    #(300.0);
    @(tdc_edge);
    rst_tdc_n = 1'b0;
    repeat (5) @(tdc_edge);
    rst_tdc_n = 1'b1;
    ts_fate = FATE_FRAME;
    for (int q = 0; q < 4; q++) begin
      ovf_base[q] = '0;
      ovf_last_end[q] = '0;
      ovf_at_start[q] = '0;
      tdc_written[q] = 0;
    end

    // The sequencer is not in this reset, so a start in the first clk_core
    // cycle after it opens the frame. Timestamps wait for the write side.
    pulse_frame(1'b0);
    note("frame start in the first clk_core cycle after the clk_tdc reset");
    wait_status(STATUS_OPEN, 1'b1, 1_000.0, "frame start in the first cycle after the clk_tdc reset");
    repeat (10) @(tdc_edge);
    traffic(200, 30);
    settle("frame after a clk_tdc reset with every clock stopped");
    set_ctrl(32'h0);
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);

    // With clk_core held the flush can't be done, so the write side must
    // stay in reset and ignore timestamps until clk_core runs again. The read
    // pointer is left away from zero, so that an entry which the flush did
    // not clear shows as an extra pop.
    note("clk_tdc reset while clk_core is stopped");
    start_frame();
    traffic(150, 30);
    wait_queues_empty();
    for (int q = 0; q < 4; q++) if (tdc_written[q] % 64 == 0) queue_event(q, pool_pixel(q));
    settle("frame open at the clk_tdc reset");
    wait_ts_margin();
    core_hold = 1'b1;
    @(tdc_edge);
    rst_tdc_n = 1'b0;
    repeat (3) @(tdc_edge);
    rst_tdc_n = 1'b1;
    repeat (10) @(tdc_edge);
    ts_fate = FATE_IGNORED;
    for (int q = 0; q < 4; q++) begin
      repeat (4) begin
        queue_event(q, FRESH_BASE);
        queue_gap(q, 2);
      end
    end
    wait_queues_empty();
    ts_fate = FATE_FRAME;
    repeat (4) @(tdc_edge);
    core_hold = 1'b0;
    for (int q = 0; q < 4; q++) begin
      ovf_base[q] = '0;
      ovf_last_end[q] = '0;
      ovf_at_start[q] = '0;
      tdc_written[q] = 0;
    end
    #(600.0);
    check_accounting("after the clk_tdc reset with clk_core stopped");
    for (int q = 0; q < 4; q++) apb_expect(reg_ovf(q), 32'h0, "overflow count after the clk_tdc reset");
    traffic(200, 30);
    settle("frame after the clk_tdc reset with clk_core stopped");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
  endtask

  task automatic test_reset_ro();
    pool_base = 448;
    pool_size = 96;
    bring_up(8'd8, 3'd3, 10'd128, 1);

    start_frame();
    traffic(300, 30);
    settle("frame 1");
    end_frame(1'b1);
    wait_ending(1'b0);

    note("clk_ro reset in mid-traffic during the readout");
    start_frame();
    traffic(2000, 30);
    wait_beat(700);
    @(ro_edge);
    rst_ro_n = 1'b0;
    cut_readout();
    host_quiet = 1'b1;
    repeat (8) @(ro_edge);
    rst_ro_n = 1'b1;

    // every other port in its first cycle after the release
    queue_first(FATE_FRAME);
    fork
      ignored_start();
      expect_apb_answered("rst_ro_n");
    join
    expect_ignored_edges("after a frame start in the first cycle after rst_ro_n");
    settle("frame 2 across the clk_ro reset");
    wait_status(STATUS_FULL, 1'b0, 5_000.0, "buffer freed by the clk_ro reset");
    end_frame(1'b1);
    wait_ending(1'b0);

    // The header of a written frame waits in the readout when the reset
    // comes. It is dropped with its frame, and the next frame starts with
    // its own header.
    note("clk_ro reset with a header waiting");
    start_frame();
    traffic(150, 30);
    settle("frame 3");
    wait_buffer_free();
    header_stall = 1'b1;
    end_frame(1'b1);
    wait_ending(1'b0);
    #(500.0);
    @(ro_edge);
    rst_ro_n = 1'b0;
    cut_readout();
    host_quiet = 1'b1;
    repeat (8) @(ro_edge);
    rst_ro_n = 1'b1;
    header_stall = 1'b0;
    wait_status(STATUS_FULL, 1'b0, 5_000.0, "buffer freed with a header waiting");
    start_frame();
    traffic(150, 30);
    settle("frame 4");
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_frame_counts("after two frames freed by clk_ro resets");
  endtask

  // presetn cuts a transfer in flight
  task automatic cut_transfer(bit write, logic [11:0] addr, logic [31:0] value, int phase);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    fork
      apb_access(write, addr, value, rdata, slverr, waits);
      begin
        wait (apb_phase == phase);
        @(apb_edge);
        presetn = 1'b0;
      end
    join
    repeat (2) @(apb_edge);
    apb_access(1'b0, REG_ID, '0, rdata, slverr, waits);
    if (!slverr || waits > 1) fail($sformatf("read during presetn: pslverr %0b after %0d waits", slverr, waits));
    if (readout_done()) fail("bench: no readout in flight at presetn");
    @(apb_edge);
    presetn = 1'b1;
    queue_first(FATE_FRAME);
    fork
      ignored_start();
      apb_access(1'b0, REG_EM_CFG, '0, rdata, slverr, waits);
    join
    note($sformatf("read in the first cycle after presetn %s", slverr ? "refused with pslverr" : "taken"));
    if (!slverr && rdata !== {6'd0, threshold, 5'd0, shape_shift, bg_level})
      fail($sformatf("EM_CFG read in the first cycle after presetn gives 0x%08h", rdata));
  endtask

  task automatic test_reset_apb();
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] value;
    pool_base = 576;
    pool_size = 96;
    bring_up(8'd16, 3'd3, 10'd150, 2);

    // frame 1 is read out while presetn is pulsed
    start_frame();
    traffic(200, 30);
    settle("frame 1");
    end_frame(1'b1);
    wait_ending(1'b0);

    set_ctrl(32'h4);
    start_frame();
    traffic(3000, 30);
    #(2_000.0);

    note("presetn cuts a write in its access phase");
    apb_read(REG_TBL_ADDR, previous);
    value = 32'h0000_1D2B;
    cut_transfer(1'b1, REG_TBL_ADDR, value, 2);
    apb_read(REG_TBL_ADDR, after);
    if (after !== previous && after !== value)
      fail($sformatf("TBL_ADDR is 0x%08h after a cut write, expected 0x%08h or 0x%08h", after, previous, value));
    apb_expect(REG_CTRL, 32'h4, "CTRL kept across presetn");
    apb_expect(REG_EM_CFG, {6'd0, threshold, 5'd0, shape_shift, bg_level}, "EM_CFG kept across presetn");

    note("presetn cuts a read in its setup phase");
    cut_transfer(1'b0, REG_STATUS, '0, 1);
    apb_expect(REG_CTRL, 32'h4, "CTRL kept across a second presetn");
    apb_read(REG_TBL_ADDR, previous);
    apb_write(REG_TBL_ADDR, 32'h0000_0123);
    apb_expect(REG_TBL_ADDR, 32'h0000_0123, "TBL_ADDR written after presetn");

    settle("traffic across presetn");
    set_ctrl(32'h0);
    expect_ignored_edges("after frame starts in the first cycle after presetn");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_frame_counts("after the frame");
  endtask

  // Shape table and depth decision

  // With shape_shift 1, a distance of 4096 to 4099 bins scales to 65,536 to
  // 65,551, which must still clamp to entry 63.
  task automatic long_distances();
    note("distances of 4096 bins at shape_shift 1, threshold 0");
    set_em_cfg(8'd8, 3'd1, 10'd0);
    start_frame();
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        queue_photon(q, SWEEP_BASE + k, 700 + 40 * k);
        queue_gap(q, 1);
      end
      for (int k = 0; k < 4; k++) begin
        queue_photon(q, SWEEP_BASE + k, 700 + 40 * k + 4096 + k);
        queue_gap(q, 1);
      end
    end
    settle("distances of 4096 bins");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
  endtask

  // Every pixel of the sweep reads one table entry: a first photon seeds the
  // mode, a second at 4i + 3 bins (entry i at shape_shift 7) sets its weight
  // and moves it, and a third 9000 bins later (entry 63) turns that weight
  // into a large step. Every table written as 1 and then as 254 covers each
  // bit both ways, and any bit stuck in any entry changes some depth word.
  // Threshold 0 makes every pixel with weight report, and bg_level 0 keeps
  // the first pass on SUM_FLOOR.
  task automatic shape_sweep();
    long_distances();
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("shape table sweep with every entry %0d", pass == 0 ? 1 : 254));
      set_em_cfg(pass == 0 ? 8'd0 : 8'd16, 3'd7, 10'd0);
      load_shape(-1, 4 + pass);
      start_frame();
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 64; i++) begin
          int t;
          t = 1000 + 8 * i;
          if (round > 0) t += 4 * i + 3;
          if (round > 1) t += 9000;
          for (int q = 0; q < 4; q++) begin
            queue_photon(q, SWEEP_BASE + i, t);
            queue_gap(q, 1);
          end
        end
      end
      settle("shape table sweep");
      wait_buffer_free();
      end_frame(1'b1);
      wait_ending(1'b0);
    end
    wait_readout_done();
  endtask

  // Registers, tables and error responses

  task automatic test_apb();
    logic [11:0] unlisted [16] = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h034, 12'h038, 12'h03C,
                                   12'h098, 12'h09C, 12'h0C0, 12'h100, 12'h404, 12'h810, 12'hC20, 12'hFFC};
    logic [11:0] read_only [8] = '{REG_ID, REG_STATUS, REG_FRAME, reg_perf_pops(1), reg_perf_span(2),
                                   reg_perf_lat(3), reg_ovf(0), reg_clk_lat(5)};
    logic [31:0] rdata;
    logic [31:0] status;
    bit slverr;
    int waits;
    pool_base = 704;
    pool_size = 48;
    power_up();

    note("reset values");
    apb_expect(REG_ID, ID_VALUE, "ID");
    wait_clearing();
    apb_expect(REG_CTRL, 32'h0, "CTRL reset");
    apb_expect(REG_STATUS, 32'h0000_03F0, "STATUS reset");
    apb_expect(REG_FRAME, 32'h0, "FRAME reset");
    apb_expect(REG_EM_CFG, EM_CFG_RESET, "EM_CFG reset");
    apb_expect(REG_TBL_ADDR, 32'h0, "TBL_ADDR reset");
    for (int q = 0; q < 4; q++) begin
      apb_expect(reg_perf_pops(q), 32'h0, "PERF_POPS reset");
      apb_expect(reg_perf_span(q), 32'h0, "PERF_SPAN reset");
      apb_expect(reg_perf_lat(q), 32'h0, "PERF_LAT reset");
      apb_expect(reg_ovf(q), 32'h0, "OVF reset");
    end
    for (int g = 0; g < 6; g++) apb_read(reg_clk_lat(g), rdata);

    note("read and write fields");
    set_ctrl(32'hFFFF_FFFF);
    apb_expect(REG_CTRL, CTRL_MASK, "CTRL all ones");
    #(600.0);
    read_status(status);
    if (status[9:4] != 6'h0) fail($sformatf("STATUS 0x%08h with every clock stopped", status));
    set_ctrl(32'h0);
    #(600.0);
    apb_expect(REG_STATUS, 32'h0000_03F0, "STATUS after the restart");
    apb_write(REG_EM_CFG, 32'hFFFF_FFFF);
    apb_expect(REG_EM_CFG, EM_CFG_MASK, "EM_CFG all ones");
    apb_write(REG_EM_CFG, 32'h0);
    apb_expect(REG_EM_CFG, 32'h0, "EM_CFG zero");
    apb_write(REG_TBL_ADDR, 32'hFFFF_FFFF);
    apb_expect(REG_TBL_ADDR, TBL_ADDR_MASK, "TBL_ADDR all ones");
    apb_write(REG_EM_CFG, EM_CFG_RESET);
    set_ctrl(32'h2A);
    apb_write(REG_TBL_ADDR, 32'h0000_1555);

    note("writes to read-only registers");
    foreach (read_only[i]) apb_access(1'b1, read_only[i], 32'hFFFF_FFFF, rdata, slverr, waits);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_FRAME, 32'h0, "FRAME after a write");
    apb_expect(reg_perf_pops(1), 32'h0, "PERF_POPS after a write");
    apb_expect(reg_ovf(0), 32'h0, "OVF after a write");

    note("unlisted addresses");
    foreach (unlisted[i]) apb_write(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i]) apb_expect(unlisted[i], 32'h0, "unlisted address");
    apb_expect(REG_CTRL, 32'h2A, "CTRL after unlisted writes");
    apb_expect(REG_EM_CFG, EM_CFG_RESET, "EM_CFG after unlisted writes");
    apb_expect(REG_TBL_ADDR, 32'h0000_1555, "TBL_ADDR after unlisted writes");
    set_ctrl(32'h0);

    note("tables of each partition");
    set_em_cfg(8'd30, 3'd2, 10'd200);
    for (int q = 0; q < 4; q++) load_shape(q, q);
    load_offsets(-1, pool_base, pool_size, 0);
    for (int q = 0; q < 4; q++) load_offsets(q, pool_base + 8 * q, 12, q + 1);
    apb_write(REG_TBL_ADDR, tbl_addr(1'b0, 1'b0, 2, FRESH_BASE));
    for (int i = 0; i < 5; i++) begin
      logic [7:0] value;
      value = 8'(17 * i + 3);
      apb_write(REG_TBL_DATA, 32'(value));
      offset_table[2][FRESH_BASE + i] = value;
      offset_known[2][FRESH_BASE + i] = 1'b1;
      model.write_offset(2, FRESH_BASE + i, value);
    end
    apb_expect(REG_TBL_ADDR, tbl_addr(1'b0, 1'b0, 2, FRESH_BASE + 5), "TBL_ADDR after five entries");
    load_offsets(-1, SWEEP_BASE, 64, 5);
    read_ovf_base();
    rebase();

    note("frame through the tables");
    start_frame();
    for (int q = 0; q < 4; q++) queue_distinct(q, pool_size, 0);
    for (int i = 0; i < 5; i++) queue_event(2, FRESH_BASE + i);
    traffic(300, 30);
    wait_drain();
    read_counters(1'b1);
    apb_write(REG_PERF_CLEAR, 32'h0);
    for (int q = 0; q < 4; q++) apb_expect(reg_perf_pops(q), perf_pops[q], "PERF_POPS after PERF_CLEAR of zero");
    check_accounting("frame through the tables");
    apb_write(REG_PERF_CLEAR, 32'h1);
    for (int q = 0; q < 4; q++) begin
      apb_expect(reg_perf_pops(q), 32'h0, "PERF_POPS cleared");
      apb_expect(reg_perf_span(q), 32'h0, "PERF_SPAN cleared");
      apb_expect(reg_perf_lat(q), 32'h0, "PERF_LAT cleared");
    end
    rebase();
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_frame_counts("after the frame");
    wait_readout_done();

    shape_sweep();

    note("pslverr while the core is in reset");
    @(apb_edge);
    rst_core_n = 1'b0;
    apb_access(1'b0, REG_CTRL, '0, rdata, slverr, waits);
    if (!slverr || waits > 1)
      fail($sformatf("read set up in the first cycle of a core reset: pslverr %0b after %0d waits", slverr, waits));
    apb_access(1'b0, REG_ID, '0, rdata, slverr, waits);
    if (!slverr || waits > 1) fail($sformatf("read of ID during core reset: pslverr %0b after %0d waits", slverr, waits));
    apb_access(1'b1, REG_EM_CFG, 32'h0000_0001, rdata, slverr, waits);
    if (!slverr || waits > 1) fail($sformatf("write during core reset: pslverr %0b after %0d waits", slverr, waits));
    apb_access(1'b0, 12'h014, '0, rdata, slverr, waits);
    if (!slverr || waits > 1) fail($sformatf("unlisted read during core reset: pslverr %0b after %0d waits", slverr, waits));
    @(core_edge);
    rst_core_n = 1'b1;
    forget_core();
    #(100.0);
    apb_expect(REG_EM_CFG, EM_CFG_RESET, "EM_CFG after the core reset");
    wait_clearing();

    note("pslverr while the APB interface is in reset");
    @(apb_edge);
    presetn = 1'b0;
    #(60.0);
    apb_access(1'b0, REG_CTRL, '0, rdata, slverr, waits);
    if (!slverr || waits > 1) fail($sformatf("read during presetn: pslverr %0b after %0d waits", slverr, waits));
    apb_access(1'b1, REG_CTRL, 32'h1, rdata, slverr, waits);
    if (!slverr || waits > 1) fail($sformatf("write during presetn: pslverr %0b after %0d waits", slverr, waits));
    @(apb_edge);
    presetn = 1'b1;
    repeat (2) @(apb_edge);
    apb_expect(REG_CTRL, 32'h0, "CTRL after a write during presetn");
    apb_expect(REG_ID, ID_VALUE, "ID after presetn");
  endtask

  // Run

  initial begin : main
    logic [31:0] seed;
    void'($value$plusargs("test=%s", test_name));
    seed = 32'h2545_F491;
    void'($value$plusargs("seed=%d", seed));
    random_state = mix(seed, 32'(test_name.len()) + 32'(test_name.getc(0)) * 251 + 32'(test_name.getc(test_name.len() - 1)));
    if (random_state == 0) random_state = 32'h1;
    note($sformatf("test %s, core period %.4f ns", test_name, core_period));

    case (test_name)
      "workload":   test_workload();
      "hotpixel":   test_hotpixel();
      "frames":     test_frames();
      "overflow":   test_overflow();
      "stop_quad":  test_stop_quad();
      "stop_tdc":   test_stop_tdc();
      "stop_ro":    test_stop_ro();
      "reset_core": test_reset_core();
      "reset_tdc":  test_reset_tdc();
      "reset_ro":   test_reset_ro();
      "reset_apb":  test_reset_apb();
      "apb":        test_apb();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_readout_done();
    #(200.0);
    $display("FIGURE update_latency_cycles %0d", latency_max);
    if (test_name.substr(0, 3) == "stop") begin
      $display("FIGURE stop_cycles %0d", stop_max);
      $display("FIGURE restart_cycles %0d", restart_max);
      if (busy_stop_max >= 0) $display("FIGURE busy_stop_cycles %0d", busy_stop_max);
    end
    if (test_name == "workload") $display("FIGURE event_interval_cycles %.3f", interval_max);
    note($sformatf("%0d timestamps driven, %0d frames ended, %0d dropped, %0d frame records, %0d errors",
                   driven_total, frames_ended, frames_dropped, frame_records, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
