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

  // pixels of one frame that allow either of two outcomes
  localparam int EITHER_SIZE = 512;

  // events of a stream that must come before an EM_CFG write takes effect
  localparam int SETTING_LEAD = 12;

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

  // Every rising edge of the functional clocks is counted and its time kept,
  // so that a moment on any clock can be placed on the clk_core edges.
  localparam int  EDGE_RING = 16384;
  localparam real TIE_NS    = 0.002;

  longint core_edges = 0;
  longint tdc_edges = 0;
  longint ro_edges = 0;
  longint apb_edges = 0;
  real    core_edge_time [EDGE_RING];
  real    tdc_edge_time [EDGE_RING];
  real    ro_edge_time [EDGE_RING];
  real    apb_edge_time [EDGE_RING];

  // Each clock raises up to three events: edge just after its rising edge
  // (resets and modes), drive a little later (inputs), and sample just before
  // the next rising edge (outputs).
  event core_edge, core_drive;
  event tdc_edge, tdc_drive, tdc_sample;
  event ro_edge, ro_drive, ro_sample;
  event apb_edge, apb_drive, apb_sample;

  // core_hold skips whole cycles, to reset domains with no clk_core edge
  bit core_hold = 1'b0;

  // ro_hold stops clk_ro at its port, as a host does while it is idle
  bit ro_hold = 1'b0;

  initial begin : gen_clk_core
    real next_edge;
    void'($value$plusargs("period_ns=%f", core_period));
    next_edge = 2.37;
    forever begin
      #(next_edge - $realtime);
      if (!core_hold) begin
        clk_core = 1'b1;
        core_edge_time[core_edges % EDGE_RING] = $realtime;
        core_edges++;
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
      tdc_edge_time[tdc_edges % EDGE_RING] = $realtime;
      tdc_edges++;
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
      if (ro_hold) begin
        next_edge += RO_PERIOD;
        continue;
      end
      clk_ro = 1'b1;
      ro_edge_time[ro_edges % EDGE_RING] = $realtime;
      ro_edges++;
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
      apb_edge_time[apb_edges % EDGE_RING] = $realtime;
      apb_edges++;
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
  longint   last_ts_edge [4] = '{-1, -1, -1, -1};
  longint   last_burst_edge = -1;
  real      ts_fall_time = 0.0;
  bit       ts_driving = 1'b0;
  bit       tdc_sampled [EDGE_RING];
  int       fresh_used [4];
  longint   sent_exact [4];
  longint   sent_maybe [4];
  longint   driven_total = 0;
  int       tdc_written [4];

  // pixels of the open frame
  check_t      pixel_check [4][1024];
  logic [15:0] pixel_alternative [4][1024];
  logic [15:0] pixel_mixed [4][1024];
  int          either_list [4][$];
  int          either_group_list [4][$];
  int          either_group = -1;

  // settings on either side of an EM_CFG write, for FATE_SETTING
  logic [7:0]  setting_level [2];
  logic [2:0]  setting_shift [2];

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
  logic [31:0] expected_mixed [MAX_FRAMES][2048];
  bit          either_mixed [MAX_FRAMES][4][EITHER_SIZE];
  logic [3:0]  expected_mode [MAX_FRAMES][2048];
  logic [31:0] expected_header [MAX_FRAMES][3];
  logic [31:0] header_alternative [MAX_FRAMES][3];
  bit          frame_cut [MAX_FRAMES];
  int          either_pixel [MAX_FRAMES][4][EITHER_SIZE];
  bit          either_taken [MAX_FRAMES][4][EITHER_SIZE];
  int          either_round [MAX_FRAMES][4][EITHER_SIZE];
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

  // Moments on clk_core edges

  typedef enum int {CLOCK_CORE, CLOCK_TDC, CLOCK_RO, CLOCK_APB} clock_t;

  function automatic longint edge_count(clock_t clock);
    case (clock)
      CLOCK_CORE: return core_edges;
      CLOCK_TDC:  return tdc_edges;
      CLOCK_RO:   return ro_edges;
      default:    return apb_edges;
    endcase
  endfunction

  function automatic real recorded_time(clock_t clock, longint index);
    case (clock)
      CLOCK_CORE: return core_edge_time[index % EDGE_RING];
      CLOCK_TDC:  return tdc_edge_time[index % EDGE_RING];
      CLOCK_RO:   return ro_edge_time[index % EDGE_RING];
      default:    return apb_edge_time[index % EDGE_RING];
    endcase
  endfunction

  // time of an edge, projected at the nominal period for one still to come
  function automatic real edge_time(clock_t clock, longint index);
    longint count;
    real period;
    count = edge_count(clock);
    if (index < count) return recorded_time(clock, index);
    case (clock)
      CLOCK_CORE: period = core_period;
      CLOCK_TDC:  period = TDC_PERIOD;
      CLOCK_RO:   period = RO_PERIOD;
      default:    period = APB_PERIOD;
    endcase
    return recorded_time(clock, count - 1) + real'(index - count + 1) * period;
  endfunction

  // index of the first edge of a clock later than a moment
  function automatic longint first_after(clock_t clock, real moment);
    longint index;
    longint oldest;
    index = edge_count(clock);
    oldest = index > EDGE_RING ? index - EDGE_RING + 1 : 0;
    if (edge_time(clock, index - 1) <= moment) begin
      while (edge_time(clock, index) <= moment) index++;
      return index;
    end
    while (index > oldest && edge_time(clock, index - 1) > moment) index--;
    return index;
  endfunction

  // An event on clk_tdc or clk_ro is taken at the first clk_core edge at or
  // after it, and a timestamp write at the last one at or before it. When
  // the two clocks meet within TIE_NS, the simulator may order them either
  // way, so both edges are allowed.
  function automatic void core_at_or_after(real moment, output longint low, output longint high);
    low = first_after(CLOCK_CORE, moment - TIE_NS);
    high = first_after(CLOCK_CORE, moment + TIE_NS);
  endfunction

  function automatic void core_at_or_before(real moment, output longint low, output longint high);
    low = first_after(CLOCK_CORE, moment - TIE_NS) - 1;
    high = first_after(CLOCK_CORE, moment + TIE_NS) - 1;
  endfunction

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
    if ((fate.to_model || fate.check == CHECK_EITHER) && pixel_check[q][item.pixel] == CHECK_EITHER)
      fail("bench reused a pixel that allows either outcome");
    if (fate.to_model) model.photon(q, item.pixel, item.t);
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
        if (fate.fresh) begin
          pixel_alternative[q][item.pixel] = depth_word(em_step(64'd0, item.t, offset_table[q][item.pixel], bg_level,
                                                      shape_shift, shape_table[q]), threshold);
        end else begin
          logic [63:0] previous;

          // The model takes the old setting and the new one is the alternative.
          previous = model.peek_state(q, int'(item.pixel));
          model.poke_state(q, int'(item.pixel), em_step(previous, item.t, offset_table[q][item.pixel],
                                                        setting_level[0], setting_shift[0], shape_table[q]));
          pixel_alternative[q][item.pixel] = depth_word(em_step(previous, item.t, offset_table[q][item.pixel],
                                                                setting_level[1], setting_shift[1], shape_table[q]),
                                                        threshold);
          pixel_mixed[q][item.pixel] = depth_word(em_step(previous, item.t, offset_table[q][item.pixel],
                                                          setting_level[1], setting_shift[0], shape_table[q]), threshold);
        end
        either_list[q].push_back(int'(item.pixel));
        either_group_list[q].push_back(fate.fresh ? -1 : either_group);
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
        last_ts_edge[q] = tdc_edges;
        last_burst_edge = tdc_edges;
        any_valid = 1'b1;
        account(q, item, fate);
      end

      // note when the last valid of a burst falls, and which edge samples
      if (ts_driving && !any_valid) ts_fall_time = $realtime;
      ts_driving = any_valid;
      tdc_sampled[tdc_edges % EDGE_RING] = any_valid;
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
  longint      apb_setup_edge = 0;
  longint      apb_ready_edge = 0;
  longint      access_low = 0;
  longint      access_high = 0;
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
      apb_setup_edge = apb_edges - 1;
      @(apb_drive);
      apb_penable = 1'b1;
      apb_phase = 2;
      forever begin
        @(apb_sample);
        if (apb_pready === 1'b1) begin
          apb_ready_edge = apb_edges - 1;
          break;
        end
        apb_response_waits++;
        if (apb_response_waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to 0x%03h got no pready", apb_request_address));
          break;
        end
      end
      apb_response_data = apb_prdata;
      apb_response_error = apb_pslverr;
      apb_done_time = $realtime;

      // The request rises at the second pclk edge after the setup phase and
      // passes two clk_core stages, and the core makes the access at the
      // edge after them.
      core_at_or_after(edge_time(CLOCK_APB, apb_setup_edge + 2), access_low, access_high);
      access_low += 2;
      access_high += 2;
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

  // Gate latencies

  localparam int     LAT_FULL   = 4095;
  localparam int     STOP_LIMIT    = 8;
  localparam int     RESTART_LIMIT = 10;
  localparam real    BUSY_GRACE_NS = 2_000.0;
  localparam longint NEVER      = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam real    FOLLOW_NS  = 20_000.0;
  localparam int     WAKE_AHEAD = 9;
  localparam int     WAKE_EARLIEST = 4;
  localparam int     POP_SEEN   = 3;

  typedef enum int {WATCH_NONE, WATCH_STOP, WATCH_START} watch_t;

  // Each field must lie in the window of clk_core cycles that the bench
  // measured at the ports for the gate's last recorded stop and restart. A
  // moment that a port shows gives a window of width 0.
  int stop_low [6];
  int stop_high [6];
  int restart_low [6];
  int restart_high [6];
  int clk_lat_stop [6];
  int clk_lat_restart [6];
  bit lat_stop_checked = 1'b0;
  bit lat_restart_checked = 1'b0;

  // stop or restart being followed, its request and the clk_core edges
  // between which its event lies
  watch_t watch [6];
  longint request_low [6];
  longint request_high [6];
  longint event_low [6];
  longint event_high [6];
  bit     request_open [6];

  // Set by a test while every partition is idle, so that a partition stop
  // written then ends one cycle after its CTRL edge.
  bit     quads_idle = 1'b0;
  bit     stop_idle [6];
  logic [31:0] ctrl_now = '0;
  longint stop_request_edge = 0;

  // a timestamp that shows the restart of clk_tdc
  longint tdc_probe_edge = -1;
  int     probe_quadrant = 0;

  // clk_ro edges as the host sees them: the last one after which a valid
  // was high, the last one at which a valid fell with its transfer
  // unfinished, and the first one that took a beat after ro_take_from
  longint ro_high_edge = -1;
  longint ro_drop_edge = -1;
  longint ro_take_edge = -1;
  real    ro_take_from = 1.0e30;

  function automatic string gate_name(int g);
    if (g == 4) return "clk_tdc";
    if (g == 5) return "clk_ro";
    return $sformatf("partition %0d", g);
  endfunction

  function automatic clock_t gate_clock(int g);
    if (g == 4) return CLOCK_TDC;
    if (g == 5) return CLOCK_RO;
    return CLOCK_CORE;
  endfunction

  // clk_core edge of an edge of the gate's own clock, earliest or latest
  function automatic longint core_of(int g, longint index, bit latest);
    longint low;
    longint high;
    if (g < 4) return index;
    core_at_or_after(edge_time(gate_clock(g), index), low, high);
    return latest ? high : low;
  endfunction

  function automatic int saturate(longint cycles);
    if (cycles < 0) return 0;
    if (cycles > LAT_FULL) return LAT_FULL;
    return int'(cycles);
  endfunction

  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint smaller(longint a, longint b);
    return a < b ? a : b;
  endfunction

  // fields after a core reset
  function automatic void forget_latencies();
    for (int g = 0; g < 6; g++) clear_gate(g);
    ctrl_now = '0;
  endfunction

  // fields after a reset of the gate's own domain
  function automatic void clear_gate(int g);
    stop_low[g] = 0;
    stop_high[g] = 0;
    restart_low[g] = 0;
    restart_high[g] = 0;
    watch[g] = WATCH_NONE;
  endfunction

  // a stop and a restart that the bench did not follow
  function automatic void unmeasured_gate(int g);
    stop_low[g] = 1;
    stop_high[g] = LAT_FULL;
    restart_low[g] = 1;
    restart_high[g] = LAT_FULL;
    watch[g] = WATCH_NONE;
  endfunction

  // follow a gate from a request at a clk_core edge
  function automatic void watch_gate(int g, watch_t kind, longint low, longint high);
    watch[g] = kind;
    request_low[g] = low;
    request_high[g] = high;
    request_open[g] = 1'b0;
    stop_idle[g] = kind == WATCH_STOP && g < 4 && quads_idle;
    event_low[g] = low + 1;
    event_high[g] = NEVER;
  endfunction

  // A partition's running bit in STATUS is its gate enable at the access
  // edge. The clk_tdc and clk_ro bits are registered from the enable on
  // their own clock and pass a two-stage synchronizer, so they tell whether
  // the last own edge before clk_core edge access - 2 passed.
  function automatic void observe_status(logic [31:0] status);
    for (int g = 0; g < 6; g++) begin
      longint probe_low;
      longint probe_high;
      bit running;
      if (watch[g] == WATCH_NONE) continue;
      if (g < 4) begin
        running = status[STATUS_QUAD_RUN + g];
        probe_low = access_low;
        probe_high = access_high;
      end else begin
        running = status[g == 4 ? STATUS_TDC_RUN : STATUS_RO_RUN];
        probe_low = first_after(gate_clock(g), edge_time(CLOCK_CORE, access_low - 2) - TIE_NS) - 1;
        probe_high = first_after(gate_clock(g), edge_time(CLOCK_CORE, access_high - 2) + TIE_NS) - 1;
      end
      if (watch[g] == WATCH_STOP && running) event_low[g] = larger(event_low[g], core_of(g, probe_low, 1'b0));
      if (watch[g] == WATCH_STOP && !running) event_high[g] = smaller(event_high[g], core_of(g, probe_high - 1, 1'b1));
      if (watch[g] == WATCH_START && running) event_high[g] = smaller(event_high[g], core_of(g, probe_high, 1'b1));
      if (watch[g] == WATCH_START && !running) event_low[g] = larger(event_low[g], core_of(g, probe_low + 1, 1'b0));
    end
  endfunction

  // The acknowledge returns through two pclk stages, so pready comes at the
  // third pclk edge after the core access. Any other distance means that
  // the access edges are computed from the wrong crossing.
  function automatic void check_access_edge(string what);
    real earliest;
    real latest;
    earliest = edge_time(CLOCK_APB, apb_ready_edge - 3) - TIE_NS;
    latest = edge_time(CLOCK_APB, apb_ready_edge - 2) + TIE_NS;
    if (edge_time(CLOCK_CORE, access_high) < earliest || edge_time(CLOCK_CORE, access_low) > latest)
      fail($sformatf("bench: %s taken at clk_core edge %0d (%.3f ns), but answered at the pclk edge of %.3f ns",
                     what, access_low, edge_time(CLOCK_CORE, access_low), edge_time(CLOCK_APB, apb_ready_edge)));
  endfunction

  // hold the next access back until the core takes it at or after an edge
  task automatic wait_access_from(longint earliest);
    forever begin
      longint taken;
      @(apb_drive);
      taken = first_after(CLOCK_CORE, edge_time(CLOCK_APB, apb_edges - 1) + 3.0 * APB_PERIOD) + 2;
      if (taken >= earliest) break;
    end
  endtask

  function automatic void close_watch(int g, string what);
    longint low;
    longint high;
    string kind;
    if (watch[g] == WATCH_NONE) return;
    kind = "restart";
    if (watch[g] == WATCH_STOP) kind = "stop";
    if (event_high[g] == NEVER) begin
      fail($sformatf("%s: bench saw no end of the %s of %s", what, kind, gate_name(g)));
      low = 0;
      high = LAT_FULL;
    end else begin
      if (event_low[g] > event_high[g])
        fail($sformatf("%s: %s seen passing clk_core edge %0d after its last edge %0d", what, gate_name(g),
                       event_low[g], event_high[g]));
      low = request_open[g] ? 1 : event_low[g] - request_high[g];
      high = event_high[g] - request_low[g];

      // A woken partition's stop request is the fall of its run request,
      // when it is idle, so it stops one cycle later.
      if (request_open[g] && g < 4 && watch[g] == WATCH_STOP) begin
        if (high < 1)
          fail($sformatf("%s: %s stopped at clk_core edge %0d, before its request", what, gate_name(g), event_high[g]));
        high = 1;
      end
    end
    if (watch[g] == WATCH_STOP) begin
      stop_low[g] = saturate(low);
      stop_high[g] = saturate(high);
    end else begin
      restart_low[g] = saturate(low);
      restart_high[g] = saturate(high);
    end
    note($sformatf("%s: %s %s measured as %0d to %0d core cycles", what, gate_name(g), kind, low, high));
    watch[g] = WATCH_NONE;
  endfunction

  // first edge of the gate's own clock that can see a CTRL edge
  function automatic longint first_own_edge(int g);
    return first_after(gate_clock(g), edge_time(CLOCK_CORE, request_low[g]) - TIE_NS);
  endfunction

  // the same for the latest request edge
  function automatic longint last_own_edge(int g);
    return first_after(gate_clock(g), edge_time(CLOCK_CORE, request_high[g]) + TIE_NS);
  endfunction

  // Last edge that the clk_tdc gate passes when its synchronized bit is set
  // at own edge first. A timestamp keeps the gate open for the edge that
  // samples it and for the two after it, up to its FIFO write.
  function automatic longint tdc_last_passed(longint first);
    longint last;
    last = first;
    while (last + 1 < tdc_edges && (tdc_sampled[(last + 1) % EDGE_RING] || tdc_sampled[last % EDGE_RING] ||
                                    tdc_sampled[(last - 1) % EDGE_RING]))
      last++;
    return last;
  endfunction

  // narrow a followed event to the clk_core edges that the specification
  // allows, which the ports must not contradict
  function automatic void spec_window(int g, longint low, longint high, string what);
    if (event_low[g] > high || (event_high[g] != NEVER && event_high[g] < low))
      fail($sformatf("%s: %s seen between clk_core edges %0d and %0d, outside edges %0d to %0d", what, gate_name(g),
                     event_low[g], event_high[g], low, high));
    event_low[g] = larger(event_low[g], low);
    event_high[g] = smaller(event_high[g], high);
  endfunction

  // Close a stop with what the other ports show. The clk_tdc and clk_ro bits
  // pass two stages on the gate's own clock, so the gate passes at least the
  // first two edges after the CTRL edge, and clk_ro also the third, at which
  // the readout drops its valids. clk_ro drops them at its last passed edge,
  // so a valid that falls there gives the edge itself. The clk_tdc gate
  // passes every edge up to the FIFO write of the last timestamp, two edges
  // after the edge that samples it.
  function automatic void close_stop(int g, string what);
    real requested;
    requested = edge_time(CLOCK_CORE, request_high[g]);
    if (g == 4) event_low[g] = larger(event_low[g], core_of(4, first_own_edge(4) + 1, 1'b0));
    if (g == 5) event_low[g] = larger(event_low[g], core_of(5, first_own_edge(5) + 2, 1'b0));
    if (g == 5 && ro_drop_edge >= 0 && edge_time(CLOCK_RO, ro_drop_edge) > requested) begin
      event_low[g] = larger(event_low[g], core_of(5, ro_drop_edge, 1'b0));
      event_high[g] = smaller(event_high[g], core_of(5, ro_drop_edge, 1'b1));
    end else if (g == 5 && ro_high_edge >= 0 && edge_time(CLOCK_RO, ro_high_edge) > requested) begin
      event_low[g] = larger(event_low[g], core_of(5, ro_high_edge, 1'b0));
    end
    if (g == 4 && last_burst_edge >= 0 && edge_time(CLOCK_TDC, last_burst_edge + 2) > requested)
      event_low[g] = larger(event_low[g], core_of(4, last_burst_edge + 2, 1'b0));

    // The bit leaves the synchronizer at the second own edge, or one edge
    // later if it resolves late. clk_tdc then closes after the last edge
    // that a timestamp holds open, and clk_ro after the next edge, at which
    // the readout parks its beat.
    if (g == 4)
      spec_window(4, core_of(4, tdc_last_passed(first_own_edge(4) + 1), 1'b0),
                  core_of(4, tdc_last_passed(last_own_edge(4) + 2), 1'b1), what);
    if (g == 5) spec_window(5, core_of(5, first_own_edge(5) + 2, 1'b0), core_of(5, last_own_edge(5) + 3, 1'b1), what);
    if (g < 4 && stop_idle[g]) spec_window(g, request_low[g] + 1, request_high[g] + 1, what);
    close_watch(g, what);
  endfunction

  // The restarted clk_tdc gate opens at the third edge after the CTRL edge
  // at the earliest, and a probe timestamp sampled there shows that it has.
  function automatic void close_tdc_restart(string what);
    event_low[4] = larger(event_low[4], core_of(4, first_own_edge(4) + 2, 1'b0));
    if (tdc_probe_edge >= 0) event_high[4] = smaller(event_high[4], core_of(4, tdc_probe_edge, 1'b1));
    spec_window(4, core_of(4, first_own_edge(4) + 2, 1'b0), core_of(4, last_own_edge(4) + 3, 1'b1), what);
    close_watch(4, what);
  endfunction

  // The first beat taken after a clk_ro restart is its event.
  function automatic void close_ro_restart(string what);
    if (watch[5] != WATCH_START) return;
    if (ro_take_edge < 0) begin
      fail($sformatf("%s: no beat taken since the clk_ro restart", what));
    end else begin
      event_low[5] = core_of(5, ro_take_edge, 1'b0);
      event_high[5] = core_of(5, ro_take_edge, 1'b1);
    end
    close_watch(5, what);
  endfunction

  // read STATUS back to back until every followed gate is seen stopped or
  // running; a stop with a bound must not be seen passing an edge after it
  task automatic do_follow_gates(longint from_edge, int bound_cycles, bit after_burst, string what);
    real deadline;
    real started;
    bit late;
    late = 1'b0;
    started = $realtime;
    deadline = bound_cycles >= 0 ? 1.0e30 : started + FOLLOW_NS;
    forever begin
      logic [31:0] status;
      bit open;
      longint due;
      open = 1'b0;
      for (int g = 0; g < 6; g++) begin
        if (watch[g] == WATCH_STOP && event_high[g] == NEVER) open = 1'b1;
        if (watch[g] == WATCH_START && g == 4 && event_high[g] == NEVER) open = 1'b1;
      end
      if (!open) break;

      read_status(status);
      check_access_edge("STATUS read");
      observe_status(status);

      // the work ends at the request, or when the last timestamp valid falls
      due = NEVER;
      if (bound_cycles >= 0) begin
        if (!after_burst) begin
          due = from_edge + bound_cycles;
        end else if (queues_empty() && !ts_driving) begin
          longint fall_low;
          longint fall_high;
          core_at_or_after(ts_fall_time, fall_low, fall_high);
          due = fall_high + bound_cycles;
        end
      end
      for (int g = 0; g < 6; g++) begin
        if (!late && watch[g] == WATCH_STOP && event_low[g] > due) begin
          string since;
          since = "the stop request";
          if (after_burst) since = "the end of the burst";
          late = 1'b1;
          fail($sformatf("%s: %s still passed clk_core edge %0d, %0d cycles after %s, allowed %0d (STATUS 0x%08h)",
                         what, gate_name(g), event_low[g], event_low[g] - due + bound_cycles, since, bound_cycles,
                         status));
        end
      end
      if (due != NEVER) deadline = edge_time(CLOCK_CORE, due) + BUSY_GRACE_NS;
      if ($realtime > deadline) begin
        fail($sformatf("%s: the gates never settled (STATUS 0x%08h)", what, status));
        break;
      end
      if ($realtime > started + WATCHDOG_NS / 4.0) begin
        fail($sformatf("%s: the work before the stop never ended", what));
        break;
      end
    end

    for (int g = 0; g < 6; g++) begin
      if (watch[g] == WATCH_STOP) close_stop(g, what);
      if (watch[g] == WATCH_START && g == 4) close_tdc_restart(what);
    end
  endtask

  // Drive one timestamp so that it is sampled at the third clk_tdc edge
  // after the CTRL edge that restarts the gate. The edge that samples a
  // timestamp always passes, so the restart's first passed edge is no later.
  // The CTRL edge is known from the setup phase on.
  task automatic probe_tdc_restart();
    longint taken;
    longint first;
    real moment;
    wait (apb_phase == 1);
    taken = first_after(CLOCK_CORE, edge_time(CLOCK_APB, apb_setup_edge + 2)) + 2;
    moment = edge_time(CLOCK_CORE, taken);
    first = first_after(CLOCK_TDC, moment - TIE_NS);
    if (first != first_after(CLOCK_TDC, moment + TIE_NS)) return;
    while (tdc_edges < first + 2) @(tdc_edge);
    probe_quadrant = (probe_quadrant + 1) % 4;
    ts_queue[probe_quadrant].push_front('{1'b1, 10'd0, 14'd0, 1'b0, 1'b1, FATE_UNKNOWN});
    @(tdc_sample);
    if (last_ts_edge[probe_quadrant] == first + 2) tdc_probe_edge = first + 2;
    else fail("bench: the clk_tdc probe was not sampled at its edge");
  endtask

  // Write CTRL and follow each gate whose bit changes. A partition or clk_ro
  // restart with nothing waiting is not recorded, and the tests make them
  // only with the FIFOs drained, so partitions are not followed; clk_ro is
  // followed when a frame is still due to the host.
  task automatic do_write_ctrl(logic [31:0] value);
    logic [31:0] previous;
    previous = ctrl_now;
    ro_drop_edge = -1;
    if (previous[5] && !value[5]) begin
      ro_take_edge = -1;
      ro_take_from = $realtime;
    end
    // A probe could wake a stopped partition, so it is left out then.
    tdc_probe_edge = -1;
    if (previous[4] && !value[4] && previous[3:0] == 4'h0 && value[3:0] == 4'h0) begin
      fork
        apb_write(REG_CTRL, value);
        probe_tdc_restart();
      join
    end else begin
      apb_write(REG_CTRL, value);
    end
    check_access_edge("CTRL write");
    stop_request_edge = access_high;
    for (int g = 0; g < 6; g++) begin
      if (value[g] && !previous[g]) watch_gate(g, WATCH_STOP, access_low, access_high);
      if (!value[g] && previous[g] && watch[g] == WATCH_STOP) begin
        note($sformatf("stop of %s cancelled", gate_name(g)));
        watch[g] = WATCH_NONE;
      end else if (!value[g] && previous[g] && (g == 4 || (g == 5 && !readout_done()))) begin
        watch_gate(g, WATCH_START, access_low, access_high);
      end
    end
    ctrl_now = value;
  endtask

  task automatic do_set_ctrl(logic [31:0] value);
    do_write_ctrl(value);
    do_follow_gates(0, -1, 1'b0, $sformatf("CTRL 0x%02h", value[5:0]));
  endtask

  // Wake a stopped partition in an open frame with one timestamp. The
  // restart runs from the last clk_core edge at or before the FIFO write,
  // two clk_tdc edges after the sampling edge, to the first pop, which
  // PERF_POPS shows from the third edge after it. The top sees the write two
  // edges after the request and registers the enable, so the first passed
  // edge, and any pop, comes four edges after the request at the earliest.
  // The first read is taken 9 to 11 edges after the request, so that a pop
  // within the restart limit falls on one side of it or the other, and the
  // limit caps the window from above. The stop that follows runs from the
  // fall of the run request, which comes after the event has left the
  // pipeline, so only its end is seen.
  task automatic do_wake_partition(int q, int pixel);
    logic [31:0] pops_before;
    logic [31:0] pops;
    longint write_edge;
    longint pop_low;
    longint pop_high;
    string what;
    what = $sformatf("timestamp into stopped partition %0d", q);
    apb_read(reg_perf_pops(q), pops_before);
    queue_event(q, pixel);
    wait_queues_empty();
    // The write is still to come, and its edge is known from the drive, so
    // that the first read can be set up before it.
    write_edge = last_ts_edge[q] + 2;
    watch_gate(q, WATCH_START, 0, 0);
    core_at_or_before(edge_time(CLOCK_TDC, write_edge), request_low[q], request_high[q]);
    pop_low = request_low[q] + WAKE_EARLIEST;
    pop_high = NEVER;

    // find the pop
    wait_access_from(request_high[q] + WAKE_AHEAD);
    for (int round = 0; round < 20 && pop_high == NEVER; round++) begin
      apb_read(reg_perf_pops(q), pops);
      check_access_edge("PERF_POPS read");
      if (pops != pops_before) pop_high = access_high - POP_SEEN;
      else pop_low = larger(pop_low, access_low - POP_SEEN + 1);
    end
    // the restart limit caps the window
    if (pop_low > request_low[q] + RESTART_LIMIT)
      fail($sformatf("%s: no pop by clk_core edge %0d, %0d cycles after the write", what, pop_low,
                     pop_low - request_low[q]));
    event_low[q] = pop_low;
    event_high[q] = smaller(pop_high, request_low[q] + RESTART_LIMIT);
    close_watch(q, what);

    // follow the stop after it
    watch_gate(q, WATCH_STOP, pop_low + LATENCY, pop_low + LATENCY);
    request_open[q] = 1'b1;
    event_low[q] = pop_low + LATENCY + 1;
    do_follow_gates(0, -1, 1'b0, what);
  endtask

  // Follow the stops of partitions that a frame command or a table write
  // woke. Their requests, the falls of the run requests, are not seen, but
  // come no earlier than the given edge.
  task automatic do_follow_wake_stops(logic [3:0] quads, longint earliest, string what);
    for (int q = 0; q < 4; q++) begin
      if (!quads[q]) continue;
      watch_gate(q, WATCH_STOP, earliest, earliest);
      request_open[q] = 1'b1;
    end
    do_follow_gates(0, -1, 1'b0, what);
  endtask

  // the fields must lie in their windows
  task automatic do_read_clk_lat(int g);
    logic [31:0] value;
    if (g == 5 && watch[5] == WATCH_START) begin
      real deadline;
      deadline = $realtime + FOLLOW_NS;
      while (ro_take_edge < 0 && $realtime < deadline) @(ro_sample);
      close_ro_restart("CLK_LAT read");
    end
    apb_read(reg_clk_lat(g), value);
    clk_lat_stop[g] = int'(value[11:0]);
    clk_lat_restart[g] = int'(value[27:16]);
    note($sformatf("CLK_LAT %0d = 0x%08h, stop %0d (window %0d to %0d), restart %0d (window %0d to %0d)", g, value,
                   clk_lat_stop[g], stop_low[g], stop_high[g], clk_lat_restart[g], restart_low[g], restart_high[g]));
    if (value & ~CLK_LAT_MASK) fail($sformatf("CLK_LAT %0d = 0x%08h has bits outside its fields", g, value));
    if (clk_lat_stop[g] < stop_low[g] || clk_lat_stop[g] > stop_high[g])
      fail($sformatf("CLK_LAT %0d gives a stop of %0d cycles, measured %0d to %0d", g, clk_lat_stop[g], stop_low[g],
                     stop_high[g]));
    if (clk_lat_restart[g] < restart_low[g] || clk_lat_restart[g] > restart_high[g])
      fail($sformatf("CLK_LAT %0d gives a restart of %0d cycles, measured %0d to %0d", g, clk_lat_restart[g],
                     restart_low[g], restart_high[g]));

    // the specification's figures from idle, where an idle partition stops
    // one cycle after the request
    if (lat_stop_checked && clk_lat_stop[g] > STOP_LIMIT)
      fail($sformatf("%s stopped from idle in %0d cycles, allowed %0d", gate_name(g), clk_lat_stop[g], STOP_LIMIT));
    if (lat_stop_checked && g < 4 && clk_lat_stop[g] != 1)
      fail($sformatf("%s stopped from idle in %0d cycles, expected 1", gate_name(g), clk_lat_stop[g]));
    if (lat_restart_checked && clk_lat_restart[g] > RESTART_LIMIT)
      fail($sformatf("%s restarted in %0d cycles, allowed %0d", gate_name(g), clk_lat_restart[g], RESTART_LIMIT));
    if (lat_stop_checked && clk_lat_stop[g] > stop_max) stop_max = clk_lat_stop[g];
    if (lat_restart_checked && clk_lat_restart[g] > restart_max) restart_max = clk_lat_restart[g];
  endtask

  // Frames

  longint frame_edge = 0;

  task automatic pulse_frame(bit end_edge, int parity = -1);
    @(core_drive);
    if (parity >= 0 && core_edges % 2 != parity) @(core_drive);
    frame_edge = core_edges;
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
      either_group_list[q].delete();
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

  task automatic do_finish_end(int parity = -1);
    logic [15:0] ovf [4];
    logic [15:0] ovf_alternative [4];
    wait_ts_margin();
    pulse_frame(1'b1, parity);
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
      for (int h = 0; h < 2; h++) expected_mixed[slot][b][16*h +: 16] = pixel_mixed[q][2 * word + h];
      expected_mode[slot][b] = mode;
    end
    for (int q = 0; q < 4; q++) begin
      if (either_list[q].size() > EITHER_SIZE) fail("bench ran out of either-outcome records");
      either_count[slot][q] = either_list[q].size() > EITHER_SIZE ? EITHER_SIZE : either_list[q].size();
      for (int i = 0; i < either_count[slot][q]; i++) begin
        either_pixel[slot][q][i] = either_list[q][i];
        either_taken[slot][q][i] = 1'b0;
        either_mixed[slot][q][i] = 1'b0;
        either_round[slot][q][i] = either_group_list[q][i];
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
      int first;
      first = 0;
      while (first < either_count[slot][q]) begin
        int group;
        int last;
        int accepted;
        int first_taken;
        bit taken;
        group = either_round[slot][q][first];
        last = first;
        while (last + 1 < either_count[slot][q] && either_round[slot][q][last + 1] == group) last++;

        // once one outcome is the second, every later one is
        taken = 1'b0;
        accepted = 0;
        first_taken = -1;
        for (int i = first; i <= last; i++) begin
          if (taken && !either_taken[slot][q][i]) begin
            if (group < 0) fail($sformatf("quadrant %0d dropped a timestamp after it had accepted an earlier one", q));
            else fail($sformatf("quadrant %0d write %0d: event %0d (pixel %0d) saw the old setting after event %0d saw the new one",
                                q, group, i - first, either_pixel[slot][q][i], first_taken));
          end
          if (either_taken[slot][q][i] && !taken) first_taken = i - first;
          if (either_taken[slot][q][i] && !taken && i > first && either_mixed[slot][q][i - 1])
            note($sformatf("quadrant %0d write %0d: event %0d, the last before the new setting, took the new bg_level with the old shape_shift",
                           q, group, i - first - 1));
          taken = taken | either_taken[slot][q][i];
          if (either_taken[slot][q][i]) accepted++;
        end

        // only the last event before the new setting may mix the two
        for (int i = first; i <= last; i++)
          if (either_mixed[slot][q][i] && (first_taken < 0 || i - first != first_taken - 1))
            fail($sformatf("quadrant %0d write %0d: event %0d took the new bg_level with the old shape_shift, but it is not the last event before the new setting",
                           q, group, i - first));
        if (group < 0) begin
          note($sformatf("quadrant %0d took %0d of %0d timestamps sent just after its reset", q, accepted,
                         last - first + 1));
        end else begin
          note($sformatf("quadrant %0d write %0d: new setting from event %0d of %0d", q, group, first_taken,
                         last - first + 1));
          if (first_taken < 0)
            fail($sformatf("quadrant %0d write %0d: no event of %0d saw the new setting", q, group, last - first + 1));
          else if (first_taken < SETTING_LEAD)
            fail($sformatf("quadrant %0d write %0d: new setting from event %0d, expected from event %0d on",
                           q, group, first_taken, SETTING_LEAD));
        end
        first = last + 1;
      end
    end
  endfunction

  function automatic void check_beat(logic [31:0] data, logic last);
    int slot;
    if (payload_record >= frame_records) begin
      fail($sformatf("payload beat 0x%08h with no frame due", data));
      return;
    end
    slot = payload_record;
    if (beat_index == 0 && header_record <= slot)
      fail($sformatf("frame record %0d sent payload beat 0 before its header", slot));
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
        if (got !== expected && got !== alt && got === expected_mixed[slot][beat_index][16*h +: 16]) begin
          int q;
          q = beat_quadrant(beat_index);
          for (int i = 0; i < either_count[slot][q]; i++)
            if (either_pixel[slot][q][i] == 2 * beat_word(beat_index) + h) either_mixed[slot][q][i] = 1'b1;
        end else if (got !== expected && got !== alt)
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
    bit valid_before;
    bit finished_before;
    valid_before = 1'b0;
    finished_before = 1'b0;
    forever begin
      bit header_taken;
      bit beat_taken;
      @(ro_sample);

      // track the valids and the takes
      header_taken = depth_hdr_valid === 1'b1 && depth_hdr_ready;
      beat_taken = depth_valid === 1'b1 && depth_ready;
      if (depth_hdr_valid === 1'b1 || depth_valid === 1'b1) ro_high_edge = ro_edges - 1;
      else if (valid_before && !finished_before) ro_drop_edge = ro_edges - 1;
      if ((header_taken || beat_taken) && ro_take_edge < 0 && $realtime > ro_take_from) ro_take_edge = ro_edges;
      valid_before = depth_hdr_valid === 1'b1 || depth_valid === 1'b1;
      finished_before = (header_taken && depth_hdr_last === 1'b1) || (beat_taken && depth_last === 1'b1);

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
    forget_latencies();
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
    CALL_WAIT_BUSY_STOP,
    CALL_SET_CTRL,
    CALL_REQUEST_STOP,
    CALL_WAKE_PARTITION,
    CALL_FOLLOW_WAKE_STOPS
  } call_t;

  call_t   call_code;
  bit    call_pending = 1'b0;
  int    call_int [4];
  real   call_real;
  longint call_long;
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
        CALL_FINISH_END: do_finish_end(call_int[0]);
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
        CALL_WAIT_BUSY_STOP: do_wait_busy_stop(32'(call_int[0]), call_int[1], call_int[2] != 0, call_text);
        CALL_SET_CTRL: do_set_ctrl(32'(call_int[0]));
        CALL_REQUEST_STOP: do_write_ctrl(32'(call_int[0]));
        CALL_WAKE_PARTITION: do_wake_partition(call_int[0], call_int[1]);
        CALL_FOLLOW_WAKE_STOPS: do_follow_wake_stops(4'(call_int[0]), call_long, call_text);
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

  task automatic finish_end(int parity = -1);
    wait (!call_pending);
    call_int[0] = parity;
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

  task automatic wait_busy_stop(logic [31:0] mask, int bound_cycles, bit after_burst, string what);
    wait (!call_pending);
    call_int[0] = int'(mask);
    call_int[1] = bound_cycles;
    call_int[2] = int'(after_burst);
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
    wait (!call_pending);
    call_int[0] = int'(value);
    call_code = CALL_SET_CTRL;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic request_stop(logic [31:0] value);
    wait (!call_pending);
    call_int[0] = int'(value);
    call_code = CALL_REQUEST_STOP;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic follow_wake_stops(logic [3:0] quads, longint earliest, string what);
    wait (!call_pending);
    call_int[0] = int'(quads);
    call_long = earliest;
    call_text = what;
    call_code = CALL_FOLLOW_WAKE_STOPS;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic wake_partition(int q, int pixel);
    wait (!call_pending);
    call_int[0] = q;
    call_int[1] = pixel;
    call_code = CALL_WAKE_PARTITION;
    call_pending = 1'b1;
    wait (!call_pending);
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
    setting_stream();
    expect_frame_counts("after the workload");
  endtask

  // EM_CFG writes in a stream of events

  localparam int    SETTING_WRITES = 8;
  localparam int    SETTING_EVENTS = 40;
  localparam int    SETTING_FIRST  = 128;
  localparam real   SETTING_DELAY  = 100.0;
  localparam real   SETTING_STEP   = 3.7;
  localparam int    SETTING_LIMIT  = 96;

  // depth word of a pixel after one more event under a given setting
  function automatic logic [15:0] word_after(int q, int pixel, logic [13:0] t, logic [7:0] level, logic [2:0] shift);
    return depth_word(em_step(model.peek_state(q, pixel), t, offset_table[q][pixel], level, shift, shape_table[q]),
                      10'(SETTING_LIMIT));
  endfunction

  // Pick a time that tells the two settings apart, and tells both from the
  // new bg_level with the old shape_shift and from the old setting with a
  // bg_level one lower.
  function automatic int setting_probe_time(int q, int pixel);
    int seed;
    int sign;
    seed = int'(model.peek_state(q, pixel) >> 5 & 64'h3FFF) + int'(offset_table[q][pixel]);
    sign = pixel % 2 == 0 ? 1 : -1;
    for (int k = 0; k < 500; k++) begin
      int t;
      logic [15:0] old_word;
      logic [15:0] new_word;
      logic [15:0] mixes [2];
      bit apart;
      t = seed + (k % 2 == 0 ? sign : -sign) * (1 + (k / 2 + pixel) % 250);
      if (t < int'(offset_table[q][pixel]) || t > 16383) continue;
      old_word = word_after(q, pixel, 14'(t), setting_level[0], setting_shift[0]);
      new_word = word_after(q, pixel, 14'(t), setting_level[1], setting_shift[1]);
      mixes[0] = word_after(q, pixel, 14'(t), setting_level[1], setting_shift[0]);
      mixes[1] = word_after(q, pixel, 14'(t), setting_level[0] - 8'd1, setting_shift[0]);
      apart = old_word != new_word;
      foreach (mixes[m]) if (mixes[m] == old_word || mixes[m] == new_word) apart = 1'b0;
      if (apart) return t;
    end
    fail($sformatf("no time tells the settings apart for quadrant %0d pixel %0d", q, pixel));
    return seed;
  endfunction

  task automatic setting_stream();
    logic [7:0] levels [SETTING_WRITES] = '{8'd5, 8'd11, 8'd7, 8'd13, 8'd3, 8'd9, 8'd5, 8'd9};
    logic [2:0] shifts [SETTING_WRITES] = '{3'd6, 3'd4, 3'd5, 3'd7, 3'd6, 3'd4, 3'd7, 3'd5};
    int last;
    last = SETTING_FIRST + SETTING_WRITES * SETTING_EVENTS - 1;

    // seed one photon on every pixel of the stream
    note("EM_CFG writes in a stream of events");
    set_em_cfg(8'd9, 3'd5, 10'(SETTING_LIMIT));
    load_offsets(-1, pool_base + pool_size, last + 1 - pool_base - pool_size, 0);
    start_frame();
    for (int q = 0; q < 4; q++) begin
      for (int pixel = SETTING_FIRST; pixel <= last; pixel++) begin
        queue_photon(q, pixel, 1000 + int'(mix(32'(q * 1024 + pixel), 32'h5E77_1A6E) % 14000));
        queue_gap(q, 1);
      end
    end
    settle("seeded stream pixels");

    // write EM_CFG in the middle of a burst at full rate
    for (int w = 0; w < SETTING_WRITES; w++) begin
      setting_level[0] = bg_level;
      setting_shift[0] = shape_shift;
      setting_level[1] = levels[w];
      setting_shift[1] = shifts[w];
      either_group = w;
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < SETTING_EVENTS; i++) begin
          int pixel;
          pixel = SETTING_FIRST + w * SETTING_EVENTS + i;
          ts_queue[q].push_back('{1'b1, 10'(pixel), 14'(setting_probe_time(q, pixel)), 1'b1, 1'b1, FATE_SETTING});
        end
      end
      #(SETTING_DELAY + SETTING_STEP * w);
      set_em_cfg(levels[w], shifts[w], 10'(SETTING_LIMIT));
      wait_drain();
      check_accounting($sformatf("EM_CFG write %0d in a stream", w), 1'b1);
      for (int q = 0; q < 4; q++) begin
        if (perf_pops[q][23:0] != SETTING_EVENTS || perf_span[q][23:0] != 2 * (SETTING_EVENTS - 1))
          fail($sformatf("quadrant %0d write %0d: %0d pops over %0d cycles, expected %0d over %0d", q, w,
                         perf_pops[q][23:0], perf_span[q][23:0], SETTING_EVENTS, 2 * (SETTING_EVENTS - 1)));
      end
      check_no_overflow($sformatf("EM_CFG write %0d in a stream", w));
      rebase();
    end

    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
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

  localparam int CONFIG_IN_SWEEP = 30;
  localparam int ACK_SEARCH_LOW  = 1030;
  localparam int ACK_SEARCH_HIGH = 1094;
  localparam int ENDING_WINDOW   = 1;
  localparam int THRESHOLD_IN_SWEEP = 100;
  localparam int STREAM_ROUNDS = 24;
  localparam real STREAM_END_NS = 12_000.0;
  localparam real STREAM_WINDOW_NS = 0.45;

  task automatic test_frames();
    logic [31:0] status;
    bit frame_open;
    int ending_cycles [2];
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

    // Every pixel of frame 5 passes the threshold, and the EM_CFG write
    // during its sweep writes the same threshold again, so every pixel
    // must still report.
    note("frame 5: EM_CFG written during the frame-end sweep");
    set_em_cfg(8'd8, 3'd3, 10'd48);
    start_frame();
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < pool_size; i++) begin
        queue_event(q, pool_pixel(i));
        queue_gap(q, 1);
      end
    end
    settle("frame 5");
    wait_buffer_free();
    prepare_end(1'b1);
    finish_end();
    repeat (CONFIG_IN_SWEEP) @(core_drive);
    set_em_cfg(8'd11, 3'd3, 10'd48);
    read_status(status);
    if (!status[STATUS_SWEEP]) fail("bench: the sweep of frame 5 ended before its EM_CFG write");
    wait_ending(1'b0);

    // The partition clocks have run since reset, so the A and B cycles keep
    // their parity on the clk_core edges. Frames end at even and at odd
    // edges with the buffer held full, and a start kept during each sweep
    // is followed by a second end at a chosen distance, which is taken only
    // once ENDING is over.
    note("frame-end acknowledge against the parity of the frame end");
    payload_stall = 1'b1;
    frame_open = 1'b0;
    for (int parity = 0; parity < 2; parity++) begin
      int low;
      int high;
      int distance;
      low = ACK_SEARCH_LOW;
      high = ACK_SEARCH_HIGH;
      distance = high;
      forever begin
        longint end_edge;
        bit taken;

        // end the frame at an edge of this parity
        if (!frame_open) start_frame();
        @(core_drive);
        if (core_edges % 2 != parity) @(core_drive);
        end_edge = core_edges;
        frame_end = 1'b1;
        repeat (2) @(core_drive);
        frame_end = 1'b0;
        model.frame_end(1'b0);
        frames_ended++;
        frames_dropped++;

        // keep a start, then end the frame again
        repeat (200) @(core_drive);
        pulse_frame(1'b0);
        while (core_edges < end_edge + distance) @(core_drive);
        frame_end = 1'b1;
        repeat (2) @(core_drive);
        frame_end = 1'b0;

        // see whether the second end was taken
        #(2_000.0);
        read_status(status);
        while (status[STATUS_SWEEP]) begin
          #(500.0);
          read_status(status);
        end
        taken = int'(status[31:16]) == ignored_edges;
        if (!taken) ignored_edges++;
        if (int'(status[31:16]) != ignored_edges || status[STATUS_OPEN] == taken)
          fail($sformatf("end %0d cycles after a frame end: STATUS 0x%08h, expected %0d ignored edges and the frame %s",
                         distance, status, ignored_edges, taken ? "closed" : "open"));
        if (taken) begin
          model.frame_end(1'b0);
          frames_ended++;
          frames_dropped++;
        end
        frame_open = !taken;

        // narrow the distance at which ENDING is over
        if (distance == ACK_SEARCH_HIGH && !taken) begin
          fail($sformatf("bench: ENDING still ran %0d cycles after a frame end", distance));
          break;
        end
        if (taken) high = distance;
        else low = distance;
        if (high - low <= 1) break;
        distance = (low + high) / 2;
      end
      ending_cycles[parity] = high;
      note($sformatf("ENDING over %0d cycles after a frame end at an edge of parity %0d", high, parity));
    end
    if ((ending_cycles[0] - ending_cycles[1]) % 2 == 0)
      fail($sformatf("ENDING lasted %0d cycles after a frame end at an even edge and %0d after one at an odd edge, %s",
                     ending_cycles[0], ending_cycles[1], "so the acknowledge does not keep to the A and B cycles"));

    note("frame 6: counts the dropped frames");
    payload_stall = 1'b0;
    if (!frame_open) start_frame();
    for (int q = 0; q < 4; q++) queue_distinct(q, 30, 40);
    traffic(100, 30);
    settle("frame 6");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_frame_counts("after frame 6");
    expect_ignored_edges("after frame 6");

    // A written frame must set the buffer-full flag by the first cycle in
    // which the sequencer can take another end, so a second end at or after
    // the distance found above is dropped and leaves the frame in the buffer
    // whole. An APB read crosses into the core by handshake and cannot be
    // placed on that cycle, so the flag is read after the second end and the
    // drop is seen in FRAME, the next header and the depth words.
    note("frame end just after the sweep of a written frame");
    header_ready_percent = 100;
    payload_ready_percent = 100;
    frame_open = 1'b0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int distance = ending_cycles[parity] - ENDING_WINDOW; distance <= ending_cycles[parity] + ENDING_WINDOW;
           distance++) begin
        longint end_edge;
        bit taken;
        string where;

        // write a frame with seeded pixels
        if (!frame_open) start_frame();
        for (int q = 0; q < 4; q++) queue_distinct(q, 4, 64);
        settle("written frame before a second end");
        wait_buffer_free();
        prepare_end(1'b1);
        finish_end(parity);
        end_edge = frame_edge;

        // keep a start and send photons for the next frame
        repeat (200) @(core_drive);
        pulse_frame(1'b0);
        #(FRAME_MARGIN);
        for (int q = 0; q < 4; q++) queue_distinct(q, 4, 80);
        wait_queues_empty();

        // end the kept frame near the end of ENDING
        where = $sformatf("end %0d cycles after a written frame end at an edge of parity %0d", distance, parity);
        note(where);
        while (core_edges < end_edge + distance) @(core_drive);
        frame_end = 1'b1;
        repeat (2) @(core_drive);
        frame_end = 1'b0;
        taken = distance >= ending_cycles[parity];
        if (taken) begin
          model.frame_end(1'b0);
          frames_ended++;
          frames_dropped++;
        end else begin
          ignored_edges++;
        end
        frame_open = !taken;

        // check the flag, the edge count and the drop
        wait_ending(frame_open);
        read_status(status);
        if (!status[STATUS_FULL] || int'(status[31:16]) != ignored_edges)
          fail($sformatf("%s: STATUS 0x%08h, expected the buffer full and %0d ignored edges", where, status,
                         ignored_edges));
        expect_frame_counts(where);
      end
    end
    // Every pixel holds one seeded photon (weight 64), below the threshold
    // before and after the write, so every word of the frame must be 0. The
    // model leaves these photons out, since they change no word. The payload
    // is held so that the buffer stays full for the streaming ends below.
    note("threshold written during the sweep of a frame with every pixel seeded");
    wait_buffer_free();
    set_em_cfg(8'd8, 3'd3, 10'h0F0);
    if (!frame_open) start_frame();
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 1024; p++) begin
        queue_event_as(q, p, FATE_OUTSIDE);
        queue_gap(q, 1);
      end
    end
    settle("every pixel seeded");
    prepare_end(1'b1);
    payload_stall = 1'b1;
    finish_end();
    repeat (THRESHOLD_IN_SWEEP) @(core_drive);
    set_em_cfg(8'd8, 3'd3, 10'h310);
    read_status(status);
    if (!status[STATUS_SWEEP]) fail("bench: the sweep of the seeded frame ended before its EM_CFG write");
    wait_ending(1'b0);
    set_em_cfg(8'd8, 3'd3, 10'd128);

    // The last timestamp before each end is sampled 20 to 25 ns ahead of
    // it, so its FIFO write falls within the top's synchronizer delay of the
    // frame edge. The partition pops it at once and can pass the latched
    // mark before the command arrives, and the end must then complete. A
    // start kept in the next cycle can have the same mark, and the 20
    // timestamps that follow belong to its frame. The rounds step the end
    // through the window at both parities of the clk_core edge.
    note("frame ends while timestamps stream in");
    if (!frame_open) start_frame();
    settle("before the streaming ends");
    for (int round = 0; round < STREAM_ROUNDS; round++) begin
      int q;
      int sent;
      int wait_cycles;
      bit found;
      bit over;
      real low;
      real sample;
      longint end_core;
      logic [31:0] discards;
      logic [31:0] lat;
      string where;
      q = round % 4;
      low = 20.0 + (5.0 - STREAM_WINDOW_NS) * real'(round / 2) / real'(STREAM_ROUNDS / 2 - 1);
      apb_read(reg_perf_lat(q), discards);

      // Stream one timestamp every second cycle, or now and then every
      // third, until a clk_core drive of the wanted parity falls in the
      // window after the sample. The phases of the clocks repeat every
      // 200 ns, so the windows overlap to hold one of them each.
      sent = 0;
      wait_cycles = 0;
      forever begin
        @(tdc_edge);
        wait_cycles++;
        if (wait_cycles < 2) continue;
        sample = edge_time(CLOCK_TDC, tdc_edges);
        end_core = first_after(CLOCK_CORE, sample + low - DRIVE_DELAY);
        found = edge_time(CLOCK_CORE, end_core) + DRIVE_DELAY < sample + low + STREAM_WINDOW_NS &&
                end_core % 2 == round % 2;

        // take any drive in the window if the wanted one does not come
        if (!found && sent >= 40) begin
          end_core = first_after(CLOCK_CORE, sample + 20.0 - DRIVE_DELAY);
          found = edge_time(CLOCK_CORE, end_core) + DRIVE_DELAY < sample + 25.0;
        end
        if (sent >= 6 && found) break;
        if (wait_cycles == 3 || sent < 6 || random_below(2) == 0) begin
          queue_event_as(q, pool_pixel(sent), FATE_LOSSY);
          sent++;
          wait_cycles = 0;
        end
      end
      queue_event_as(q, pool_pixel(sent), FATE_LOSSY);
      queue_gap(q, 5);
      for (int i = 0; i < 20; i++) begin
        queue_event_as(q, pool_pixel(70 + i), FATE_LOSSY);
        queue_gap(q, 1);
      end

      // end the frame, and keep a start from the next cycle
      while (core_edges <= end_core) @(core_drive);
      frame_end = 1'b1;
      where = $sformatf("frame end %.1f ns after the sample of the last timestamp on quadrant %0d, edge parity %0d",
                        $realtime - sample, q, end_core % 2);
      model.frame_end(1'b0);
      frames_ended++;
      frames_dropped++;
      clear_frame_checks();
      @(core_drive);
      frame_start = 1'b1;
      @(core_drive);
      frame_end = 1'b0;
      @(core_drive);
      frame_start = 1'b0;
      note(where);

      // the end completes within its drain and sweep
      wait_sweep_over(STREAM_END_NS, over);
      if (!over) begin
        read_status(status);
        fail($sformatf("%s: not complete after %.0f ns (STATUS 0x%08h)", where, STREAM_END_NS, status));
        for (int i = 0; i < 64; i++) begin
          queue_event_as(q, pool_pixel(i), FATE_LOSSY);
          queue_gap(q, 1);
        end
        wait_sweep_over(STREAM_END_NS, over);
        if (!over) begin
          fail($sformatf("%s: not complete after 64 more timestamps", where));
          break;
        end
      end
      read_status(status);
      if (!status[STATUS_OPEN]) begin
        fail($sformatf("%s: the kept start did not open its frame (STATUS 0x%08h)", where, status));
        start_frame();
      end

      // the kept start discards at most the entry written at the end
      wait_drain();
      apb_read(reg_perf_lat(q), lat);
      if (lat[31:16] - discards[31:16] > 1)
        fail($sformatf("%s: the kept start discarded %0d timestamps", where, lat[31:16] - discards[31:16]));
    end
    settle("after the streaming ends");
    payload_stall = 1'b0;
    expect_frame_counts("after the streaming ends");
    expect_ignored_edges("after the streaming ends");
  endtask

  // poll STATUS until no sweep runs
  task automatic wait_sweep_over(real timeout_ns, output bit over);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    over = 1'b0;
    #(1_000.0);
    while ($realtime < deadline) begin
      #(500.0);
      read_status(status);
      if (!status[STATUS_SWEEP]) begin
        over = 1'b1;
        return;
      end
    end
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

  localparam int  SWEEP_CYCLES   = 1030;
  localparam int  ENTRY_CYCLES   = 12;
  localparam int  HOT_BACKLOG    = 30;
  localparam int  TDC_BURST      = 40;
  localparam int  LONG_BURST     = 3700;
  localparam int  LONGER_BURST   = 7100;
  localparam int  RO_HOLD_CYCLES = 9000;

  int busy_stop_max = -1;

  // work that a partition may finish after a stop request, in clk_core cycles
  function automatic int quad_work(bit sweep, int entries);
    return (sweep ? SWEEP_CYCLES : 0) + ENTRY_CYCLES * entries + LATENCY;
  endfunction

  // Follow the stopping gates of the STATUS mask and read their fields. The
  // work ends at the CTRL edge, or at the fall of the last timestamp valid
  // after a burst, and no gate may be seen passing an edge more than
  // bound_cycles after that.
  task automatic do_wait_busy_stop(logic [31:0] mask, int bound_cycles, bit after_burst, string what);
    do_follow_gates(stop_request_edge, bound_cycles, after_burst, what);
    for (int g = 0; g < 6; g++) begin
      if (!mask[g < 4 ? STATUS_QUAD_RUN + g : (g == 4 ? STATUS_TDC_RUN : STATUS_RO_RUN)]) continue;
      do_read_clk_lat(g);
      if (clk_lat_stop[g] < LAT_FULL && clk_lat_stop[g] > busy_stop_max) busy_stop_max = clk_lat_stop[g];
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
    int restart_kept [4];
    pool_base = 640;
    pool_size = 96;

    // The stop waits for the clearing sweep, and the table writes after it
    // wake each partition for one byte at a time.
    power_up();
    note("partitions stopped during the clearing after reset");
    request_stop(32'hF);
    wait_busy_stop(32'hF << STATUS_QUAD_RUN, quad_work(1'b1, 0) + STOP_LIMIT, 1'b0, "stop during the clearing");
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
      quads_idle = 1'b1;
      set_ctrl(32'(1 << q));
      quads_idle = 1'b0;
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
      wake_partition(q, pixel);
      settle("photon after the table write");
      lat_stop_checked = 1'b1;
      lat_restart_checked = 1'b1;
      read_clk_lat(q);
      lat_stop_checked = 1'b0;
      lat_restart_checked = 1'b0;

      // nothing waits at this restart, so the field keeps the photon's
      restart_kept[q] = clk_lat_restart[q];
      set_ctrl(32'h0);
      expect_quad_clocks(4'hF, "restart");
      read_clk_lat(q);
      if (clk_lat_restart[q] != restart_kept[q])
        fail($sformatf("partition %0d restarted with nothing waiting, but CLK_LAT's restart changed from %0d to %0d",
                       q, restart_kept[q], clk_lat_restart[q]));
    end

    // Each entry of one pixel waits for the one before it, so the backlog
    // is still there when the stop bit is set.
    note("stop requested with a hot-pixel backlog");
    for (int q = 0; q < 4; q++) repeat (HOT_BACKLOG) queue_event(q, pool_pixel(20 + q));
    wait_queues_empty();
    request_stop(32'hF);
    wait_busy_stop(32'hF << STATUS_QUAD_RUN, quad_work(1'b0, HOT_BACKLOG) + STOP_LIMIT, 1'b0,
                   "stop with a hot-pixel backlog");
    settle("hot-pixel backlog across the stop");

    // The frame end wakes every partition for its sweep, which is no
    // restart, so the restart fields keep the photons'.
    note("frame end with every partition stopped");
    expect_quad_clocks(4'h0, "all partitions stopped");
    traffic(100, 30);
    settle("traffic into stopped partitions");
    for (int q = 0; q < 4; q++) wake_partition(q, pool_pixel(40 + q));
    settle("photons before the frame end");
    end_frame(1'b1);
    follow_wake_stops(4'hF, frame_edge + SWEEP_CYCLES, "stop after the frame-end sweep");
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
    for (int q = 0; q < 4; q++) read_clk_lat(q);

    note("shape write to every stopped partition");
    apb_write(REG_TBL_ADDR, tbl_addr(1'b1, 1'b1, 0, 5));
    apb_write(REG_TBL_DATA, 32'd77);
    for (int q = 0; q < 4; q++) begin
      shape_table[q][5] = 8'd77;
      model.write_shape(q, 5, 8'd77);
    end
    expect_quad_clocks(4'h0, "stopped after a shape write");

    // The start discards the timestamps that waited, which is no restart.
    note("frame start with every partition stopped");
    start_frame();
    follow_wake_stops(4'hF, frame_edge + 1, "stop after the frame start");
    lat_stop_checked = 1'b1;
    for (int q = 0; q < 4; q++) read_clk_lat(q);
    lat_stop_checked = 1'b0;
    settle("discard while stopped");
    traffic(150, 30);
    settle("second frame while stopped");
    for (int q = 0; q < 4; q++) wake_partition(q, pool_pixel(50 + q));
    settle("photons before the restart");
    set_ctrl(32'h0);
    expect_quad_clocks(4'hF, "restart of all partitions");
    lat_restart_checked = 1'b1;
    for (int q = 0; q < 4; q++) read_clk_lat(q);
    lat_restart_checked = 1'b0;
    traffic(100, 30);
    settle("second frame after restart");

    // One timestamp every four clk_tdc cycles keeps each pipeline busy, so
    // the stops complete only after the burst, beyond the field's range.
    note("stop requested during a burst longer than the field's range");
    queue_turns(LONG_BURST);
    #(300.0);
    request_stop(32'hF);
    wait_busy_stop(32'hF << STATUS_QUAD_RUN, quad_work(1'b0, 2) + STOP_LIMIT, 1'b1, "stop during a long burst");
    for (int q = 0; q < 4; q++)
      if (stop_low[q] != LAT_FULL) fail("bench: the long burst ended before the partition stop fields saturate");
    settle("long burst across the stop");
    set_ctrl(32'h0);
    wait_buffer_free();
    end_frame(1'b1);

    // A stop cleared during the sweep is cancelled and leaves the fields.
    note("stop cancelled during the frame-end sweep");
    request_stop(32'hF);
    #(2_000.0);
    set_ctrl(32'h0);
    wait_ending(1'b0);
    for (int q = 0; q < 4; q++) read_clk_lat(q);
    start_frame();
    traffic(100, 30);
    settle("frame after the cancelled stop");
    wait_buffer_free();
    end_frame(1'b1);

    note("stop requested during the frame-end sweep");
    request_stop(32'hF);
    wait_busy_stop(32'hF << STATUS_QUAD_RUN, quad_work(1'b1, 0) + STOP_LIMIT, 1'b0,
                   "stop during the frame-end sweep");
    wait_ending(1'b0);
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

  localparam int TDC_RESET_ROUNDS = 40;

  task automatic test_stop_tdc();
    logic [31:0] pops [4];
    pool_base = 96;
    pool_size = 96;
    bring_up(8'd8, 3'd3, 10'd128, 2);

    note("clk_tdc stopped");
    set_ctrl(32'h10);
    expect_tdc_clock(1'b0, "stop while idle");
    lat_stop_checked = 1'b1;
    read_clk_lat(4);
    lat_stop_checked = 1'b0;

    // Edges passed for timestamps while the bit is set leave the fields.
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
    // of the burst and the gate stays open until its end.
    note("clk_tdc stopped during a burst");
    start_frame();
    queue_turns(4 * TDC_BURST);
    #(300.0);
    request_stop(32'h10);
    if (queues_empty()) fail("bench: the burst ended before the clk_tdc stop request");
    wait_busy_stop(32'h1 << STATUS_TDC_RUN, STOP_LIMIT, 1'b1, "clk_tdc stop during a burst");
    settle("burst across the clk_tdc stop");

    // A stop cleared while the burst holds the gate open is cancelled, and
    // neither it nor the clear is recorded.
    note("clk_tdc stop cancelled during a burst");
    set_ctrl(32'h0);
    queue_turns(4 * TDC_BURST);
    #(300.0);
    request_stop(32'h10);
    set_ctrl(32'h0);
    if (queues_empty()) fail("bench: the burst ended before the clk_tdc stop was cancelled");
    settle("burst across the cancelled clk_tdc stop");
    read_clk_lat(4);
    set_ctrl(32'h10);

    // A burst that outlasts the field's range after the request leaves the
    // stop field at its top value, and this one also outlasts twice the
    // range, where a wrapping count would read low again.
    note("clk_tdc stopped during a burst longer than twice the field's range");
    set_ctrl(32'h0);
    queue_turns(LONGER_BURST);
    #(300.0);
    request_stop(32'h10);
    wait_busy_stop(32'h1 << STATUS_TDC_RUN, STOP_LIMIT, 1'b1, "clk_tdc stop during a long burst");
    if (stop_low[4] != LAT_FULL) fail("bench: the long burst ended before the clk_tdc stop field saturates");
    settle("long burst across the clk_tdc stop");

    // Bursts of 7 to 10 cycles start one pclk cycle before the CTRL write is
    // set up, so they end around the edges that the synchronized bit reaches.
    note("clk_tdc stops with bursts that end as the bit arrives");
    for (int trial = 0; trial < 8; trial++) begin
      int length;
      set_ctrl(32'h0);
      queue_turns(40);
      #(100.0);
      set_ctrl(32'h10);
      wait_queues_empty();
      #(200.0);
      read_clk_lat(4);
      set_ctrl(32'h0);
      read_clk_lat(4);
      length = 7 + trial % 4;
      @(apb_drive);
      queue_turns(length);
      set_ctrl(32'h10);
      wait_queues_empty();
      #(200.0);
      read_clk_lat(4);
    end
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
    read_clk_lat(4);
    traffic(100, 30);
    settle("traffic after the last restart");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);

    // With the stop bit set, the clk_tdc gate passes every edge after
    // rst_tdc_n until the write sides have left reset, and then closes.
    // The first timestamp after that must open it again. The rounds vary
    // the length of the reset and the phase of both of its edges.
    note("clk_tdc resets with the stop bit set");
    start_frame();
    quads_idle = 1'b1;
    set_ctrl(32'h10);
    quads_idle = 1'b0;
    for (int q = 0; q < 4; q++) apb_read(reg_perf_pops(q), pops[q]);
    for (int round = 0; round < TDC_RESET_ROUNDS; round++) begin
      int length;
      real fall;
      real rise;
      string where;
      if (round == TDC_RESET_ROUNDS / 4) begin
        quads_idle = 1'b1;
        set_ctrl(32'h1F);
        quads_idle = 1'b0;
      end
      length = round % 4 == 3 ? 3 + round % 8 : 2;
      fall = 0.3 + real'((round * 37) % 94) / 10.0;
      rise = 0.3 + real'((round * 53 + 11) % 94) / 10.0;

      // reset the write sides with clk_tdc running
      @(tdc_edge);
      #(fall);
      rst_tdc_n = 1'b0;
      repeat (length) @(tdc_edge);
      #(rise);
      rst_tdc_n = 1'b1;
      for (int q = 0; q < 4; q++) begin
        ovf_base[q] = '0;
        ovf_last_end[q] = '0;
        ovf_at_start[q] = '0;
        tdc_written[q] = 0;
      end
      clear_gate(4);

      // one timestamp per quadrant a microsecond later
      #(1_000.0);
      for (int q = 0; q < 4; q++) begin
        queue_gap(q, q);
        queue_event(q, pool_pixel(random_below(pool_size)));
      end
      wait_queues_empty();
      #(300.0);
      where = $sformatf("rst_tdc_n of %0d cycles, %.1f ns and %.1f ns after clk_tdc edges, CTRL 0x%02h", length,
                        fall, rise, ctrl_now[5:0]);
      for (int q = 0; q < 4; q++) begin
        logic [31:0] now;
        apb_read(reg_perf_pops(q), now);
        if (now[23:0] - pops[q][23:0] != 24'd1)
          fail($sformatf("%s: quadrant %0d popped %0d timestamps of the 1 sent", where, q, now[23:0] - pops[q][23:0]));
        pops[q] = now;
      end
    end
    set_ctrl(32'h0);
    settle("timestamps after the clk_tdc resets");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
  endtask

  // clk_ro gated during the header and the payload

  task automatic do_stop_readout(string where);
    int ready_percent;
    note($sformatf("clk_ro stopped %s", where));
    do_set_ctrl(32'h20);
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
    do_set_ctrl(32'h0);
    do_wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart");
    lat_restart_checked = 1'b1;
    do_read_clk_lat(5);
    lat_stop_checked = 1'b0;
    lat_restart_checked = 1'b0;
    payload_ready_percent = ready_percent;
  endtask

  // stop clk_ro with the host stalled, and restart it
  task automatic pause_readout();
    set_ctrl(32'h20);
    ro_stopped = 1'b1;
    #(300.0);
    ro_stopped = 1'b0;
    set_ctrl(32'h0);
    wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart");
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

    // The restart runs until the host takes a beat.
    wait_beat(1600);
    note("clk_ro restarted while the host stalls");
    payload_stall = 1'b1;
    pause_readout();
    #(17.0 * RO_PERIOD);
    payload_stall = 1'b0;
    #(200.0);
    read_clk_lat(5);

    // A restart whose gate stops again before its first beat is not
    // recorded.
    note("clk_ro stopped again before the first beat after its restart");
    restart_kept = clk_lat_restart[5];
    payload_stall = 1'b1;
    pause_readout();
    #(10.0 * RO_PERIOD);
    set_ctrl(32'h20);
    read_clk_lat(5);
    if (clk_lat_restart[5] != restart_kept)
      fail($sformatf("clk_ro stopped again before its first beat, but CLK_LAT's restart changed from %0d to %0d",
                     restart_kept, clk_lat_restart[5]));
    payload_stall = 1'b0;
    ro_stopped = 1'b1;
    #(300.0);
    ro_stopped = 1'b0;
    set_ctrl(32'h0);
    wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart");
    #(200.0);
    read_clk_lat(5);

    // A host that stalls longer than twice the field's range leaves the
    // restart field at its top value.
    note("clk_ro restarted while the host stalls longer than twice the field's range");
    payload_stall = 1'b1;
    pause_readout();
    #((2 * LAT_FULL + 120) * core_period);
    payload_stall = 1'b0;
    #(200.0);
    read_clk_lat(5);
    if (restart_low[5] != LAT_FULL) fail("bench: the host stall ended before the clk_ro restart field saturates");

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
    ro_stopped = 1'b1;
    lat_stop_checked = 1'b1;
    read_clk_lat(5);
    lat_stop_checked = 1'b0;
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
    restart_kept = clk_lat_restart[5];

    // A restart with nothing waiting is not recorded, so the next frame's
    // header must leave the field as it was.
    wait_readout_done();
    note("clk_ro stopped and restarted with nothing waiting");
    set_ctrl(32'h20);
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

    // A restart that the host holds back gives the field a value of its
    // own, which the next restart must keep.
    note("clk_ro restarted with a header waiting while the host stalls");
    start_frame();
    traffic(100, 30);
    settle("frame 5");
    wait_buffer_free();
    header_stall = 1'b1;
    end_frame(1'b1);
    wait_ending(1'b0);
    while (depth_hdr_valid !== 1'b1) @(ro_sample);
    set_ctrl(32'h20);
    ro_stopped = 1'b1;
    #(300.0);
    ro_stopped = 1'b0;
    set_ctrl(32'h0);
    wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart");
    #(17.0 * RO_PERIOD);
    take_header_words(2);
    read_clk_lat(5);
    restart_kept = clk_lat_restart[5];

    // The last header word is taken at the edge at which the readout parks,
    // so it holds neither a header word nor a beat at the restart.
    note("clk_ro stopped at the edge that takes the last header word");
    stop_at_header_end();
    follow_wake_stops(4'h0, 0, "clk_ro stop at the last header word");
    lat_stop_checked = 1'b1;
    read_clk_lat(5);
    lat_stop_checked = 1'b0;
    #(300.0);
    ro_stopped = 1'b0;
    set_ctrl(32'h0);
    watch[5] = WATCH_NONE;
    wait_readout_done();
    read_clk_lat(5);
    if (clk_lat_restart[5] != restart_kept)
      fail($sformatf("clk_ro restarted with nothing held after the header, but CLK_LAT's restart changed from %0d to %0d",
                     restart_kept, clk_lat_restart[5]));

    // The stop bit crosses only when clk_ro runs again, so the stop lasts as
    // long as the hold and its field must read the top value.
    note("clk_ro held at its port across a stop");
    ro_hold = 1'b1;
    #(100.0);
    request_stop(32'h20);
    #(real'(RO_HOLD_CYCLES) * core_period);
    ro_hold = 1'b0;
    follow_wake_stops(4'h0, 0, "clk_ro stop across the held clock");
    read_clk_lat(5);
    if (stop_low[5] != LAT_FULL) fail("bench: clk_ro was held too briefly for the stop field to saturate");
    set_ctrl(32'h0);
  endtask

  // let the host take the next header words, then stall again
  task automatic take_header_words(int count);
    while (depth_hdr_valid !== 1'b1) @(ro_sample);
    @(ro_edge);
    header_stall = 1'b0;
    repeat (count) @(ro_edge);
    header_stall = 1'b1;
  endtask

  // Set the clk_ro stop bit so that the readout parks at the edge that takes
  // header word 2, which is the third clk_ro edge after the CTRL edge. The
  // write is set up at a pclk edge whose CTRL edge has no clk_ro edge or
  // pclk edge within the simulator's tie.
  task automatic stop_at_header_end();
    longint access;
    longint first;
    longint park;
    bit taken;
    forever begin
      real moment;
      real at;
      @(apb_drive);
      if (apb_pending) continue;
      moment = edge_time(CLOCK_APB, apb_edges - 1) + 3.0 * APB_PERIOD;
      if (first_after(CLOCK_CORE, moment - TIE_NS) != first_after(CLOCK_CORE, moment + TIE_NS)) continue;
      access = first_after(CLOCK_CORE, moment) + 2;
      at = edge_time(CLOCK_CORE, access);
      first = first_after(CLOCK_RO, at - TIE_NS);
      if (first == first_after(CLOCK_RO, at + TIE_NS)) break;
    end
    park = first + 2;
    taken = 1'b0;
    fork
      request_stop(32'h20);
      begin
        while (ro_edges < park) @(ro_edge);
        header_stall = 1'b0;
        @(ro_sample);
        taken = depth_hdr_valid === 1'b1 && depth_hdr_ready === 1'b1 && depth_hdr_last === 1'b1;
        @(ro_edge);
        ro_stopped = 1'b1;
      end
    join
    if (access_low != access || access_high != access)
      fail($sformatf("bench: the CTRL write was taken at clk_core edges %0d to %0d, planned for %0d", access_low,
                     access_high, access));
    if (!taken) fail("bench: header word 2 was not taken at the edge at which the readout parks");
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
    forget_latencies();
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

  // A core reset cuts an access that is under way. The access ends with
  // pslverr once pclk sees the reset, or without an error within one pclk
  // cycle of the fall if its acknowledge had already reached pclk. The
  // completing pclk edge comes SAMPLE_AHEAD after the sample that sees pready.
  localparam real CUT_ERROR_NS = 3.0 * APB_PERIOD;

  function automatic void check_cut_access(string what, real asserted, real released, bit slverr);
    real done;
    done = apb_done_time + SAMPLE_AHEAD;
    if (done < asserted) begin
      if (slverr) fail($sformatf("%s: completed before the core reset with pslverr", what));
      return;
    end
    if (!slverr && done > asserted + APB_PERIOD + TIE_NS)
      fail($sformatf("%s: completed without pslverr %.1f ns after rst_core_n fell, expected pslverr or at most %.1f ns",
                     what, done - asserted, APB_PERIOD));
    if (slverr && (done > asserted + CUT_ERROR_NS || done > released))
      fail($sformatf("%s: ended with pslverr %.1f ns after rst_core_n fell, %s", what, done - asserted,
                     done > released ? "after the release" : "too late for the reset"));
  endfunction

  // an access raised before a core reset ends with pslverr and is not
  // performed after the reset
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
        repeat (20) @(core_edge);
        rst_core_n = 1'b1;
        released = $realtime;
      end
    join
    note($sformatf("the write completed %.1f ns after the reset fell, pslverr %0b", apb_done_time + SAMPLE_AHEAD - asserted,
                   slverr));
    if (!slverr) fail("a write raised before the core reset ended without pslverr");
    check_cut_access("TBL_ADDR write raised before the core reset", asserted, released, slverr);
    #(100.0);
    apb_expect(REG_TBL_ADDR, 32'h0, "TBL_ADDR after a write cut by the core reset");
    apb_expect(REG_CTRL, 32'h0, "CTRL after a write cut by the core reset");
    apb_expect(REG_EM_CFG, EM_CFG_RESET, "EM_CFG after a write cut by the core reset");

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

  // Offsets 10 to 13 are held by quadrant 0 pixels 0 to 3, which the reset
  // value of TBL_ADDR selects. A TBL_DATA write to another entry, cut while
  // its request waits for the core, must not land there after the reset.
  task automatic reset_across_table_write();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    real asserted;
    real released;
    note("core resets with a TBL_DATA write waiting for the core");
    apb_write(REG_TBL_ADDR, tbl_addr(1'b0, 1'b0, 0, 0));
    for (int i = 0; i < 4; i++) apb_write(REG_TBL_DATA, 32'(10 + i));
    for (int round = 0; round < 4; round++) begin
      string where;
      apb_write(REG_TBL_ADDR, tbl_addr(1'b0, 1'b0, 1, 101));
      fork
        apb_access(1'b1, REG_TBL_DATA, 32'h5A, rdata, slverr, waits);
        begin
          wait (apb_phase == 2);
          if (round % 2 == 1) @(apb_edge);
          rst_core_n = 1'b0;
          asserted = $realtime;
          repeat (round < 2 ? 10 : 100) @(core_edge);
          rst_core_n = 1'b1;
          released = $realtime;
        end
      join
      where = $sformatf("TBL_DATA write cut %0d pclk cycle into its access phase", round % 2);
      note($sformatf("%s completed %.1f ns after the reset fell, pslverr %0b", where,
                     apb_done_time + SAMPLE_AHEAD - asserted, slverr));
      check_cut_access(where, asserted, released, slverr);
      #(100.0);
      apb_expect(REG_TBL_ADDR, 32'h0, $sformatf("TBL_ADDR after a %s", where));
    end
    forget_core();

    // the offset table is kept across the core reset
    for (int i = 0; i < 4; i++) begin
      offset_table[0][i] = 8'(10 + i);
      offset_known[0][i] = 1'b1;
      model.write_offset(0, i, 8'(10 + i));
    end
  endtask

  // A core reset that falls after the core has performed a write and before
  // pclk has completed it. EM_CFG is performed later than TBL_ADDR, because
  // its four bytes go out to the partitions first.
  task automatic reset_after_performed();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    real asserted;
    real released;
    note("core resets between the core's acknowledge and the end of the transfer");
    for (int round = 0; round < 11; round++) begin
      bit em_write;
      real delay;
      logic [11:0] addr;
      string where;
      em_write = round >= 6;
      delay = em_write ? 220.0 + 20.0 * real'(round - 6) : 47.0 + 10.0 * real'(round);
      addr = em_write ? REG_EM_CFG : REG_TBL_ADDR;
      if (em_write) wait_clearing();
      fork
        apb_access(1'b1, addr, em_write ? 32'h0150_0412 : 32'(16'h1230 + round), rdata, slverr, waits);
        begin
          wait (apb_phase == 1);
          #(apb_setup_time + delay - $realtime);
          rst_core_n = 1'b0;
          asserted = $realtime;
          repeat (30) @(core_edge);
          rst_core_n = 1'b1;
          released = $realtime;
        end
      join
      where = $sformatf("write of 0x%03h with rst_core_n falling %.0f ns after its setup phase", addr, delay);
      note($sformatf("%s completed %.1f ns after the fall, pslverr %0b", where, apb_done_time + SAMPLE_AHEAD - asserted,
                     slverr));
      check_cut_access(where, asserted, released, slverr);
      #(100.0);
      apb_expect(addr, em_write ? EM_CFG_RESET : 32'h0, $sformatf("after a %s", where));
    end
    forget_core();
  endtask

  localparam int HELD_BEAT = 2040;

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
    reset_after_performed();
    reset_across_table_write();
    wait_clearing();
    configure(8'd8, 3'd3, 10'd128, 0);
    read_ovf_base();
    rebase();

    // The offset of quadrant 0 pixel 0 must still be the one written before
    // the cut table writes.
    note("frame after the cut table writes");
    set_em_cfg(8'd8, 3'd3, 10'd48);
    start_frame();
    queue_photon(0, 0, 1000);
    settle("photon after the cut table writes");
    end_frame(1'b1);
    wait_ending(1'b0);
    wait_buffer_free();
    set_em_cfg(8'd8, 3'd3, 10'd128);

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
    set_ctrl(32'h0);
    wait_status(STATUS_RO_RUN, 1'b1, 2_000.0, "clk_ro restart before the core reset");
    end_frame(1'b1);
    wait_ending(1'b0);

    // Partition 3 is woken by the traffic, at moments that the bench does
    // not follow, so its fields need only hold counts.
    note("core reset in mid-traffic during the readout");
    start_frame();
    set_ctrl(32'h8);
    traffic(3000, 30);
    #(2_000.0);
    unmeasured_gate(3);
    for (int g = 3; g < 6; g++) read_clk_lat(g);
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

    // Three more core resets, each checked against the whole outcome: a
    // pulse between two clk_core edges in mid-traffic, a pulse across one
    // edge during a frame-end sweep, and a reset held with accesses and
    // edges sent during it. A frame is then written while the partitions
    // still clear.
    for (int variant = 0; variant < 3; variant++) begin
      string where;
      real asserted;
      real released;
      where = variant == 0 ? "core reset pulse between two edges" :
              variant == 1 ? "core reset pulse across an edge in a sweep" : "core reset held in mid-traffic";

      // run traffic with a readout in flight, held near its last beat
      note(where);
      if (variant == 0) begin
        wait_readout_done();
        start_frame();
        traffic(200, 30);
        settle($sformatf("frame read during the %s", where));
        end_frame(1'b1);
        wait_ending(1'b0);
      end else begin
        load_offsets(-1, pool_base, pool_size, 0);
      end
      start_frame();
      traffic(200, 30);
      if (variant == 1) settle($sformatf("frame swept during the %s", where));
      wait_beat(HELD_BEAT);
      payload_stall = 1'b1;
      if (variant == 1) begin
        prepare_end(1'b0);
        finish_end();
        #(4_000.0);
      end else begin
        for (int q = 0; q < 4; q++) begin
          ts_queue[q].delete();
          queue_distinct(q, 40, 0);
        end
        traffic(300, 30);
        #(300.0);
      end
      if (readout_done()) fail($sformatf("bench: no readout in flight at the %s", where));

      // assert the reset
      @(core_edge);
      if (variant == 0) #(2.0 - EDGE_DELAY);
      if (variant == 1) #(core_period - EDGE_DELAY - 2.0);
      rst_core_n = 1'b0;
      asserted = $realtime;
      cut_readout();
      host_quiet = 1'b1;
      payload_stall = 1'b0;
      forget_core();
      for (int q = 0; q < 4; q++) ts_queue[q].delete();
      if (variant == 2) begin
        ts_fate = FATE_IGNORED;
        queue_turns(16);
        fork
          begin
            #(60.0);
            apb_access(1'b0, REG_STATUS, '0, rdata, slverr, waits);
            if (!slverr || waits > 1)
              fail($sformatf("%s: STATUS read during the reset got pslverr %0b after %0d waits", where, slverr, waits));
            apb_access(1'b1, REG_CTRL, 32'h3F, rdata, slverr, waits);
            if (!slverr || waits > 1)
              fail($sformatf("%s: CTRL write during the reset got pslverr %0b after %0d waits", where, slverr, waits));
          end
          begin
            #(100.0);
            pulse_frame(1'b0);
          end
          wait_queues_empty();
        join
        #(asserted + 400.0 - $realtime);
      end else begin
        #(4.0);
      end

      // use every port in its first cycle after the release
      for (int q = 0; q < 4; q++) begin
        repeat (8) queue_event(q, FRESH_BASE);
        repeat (4) queue_event_as(q, FRESH_BASE, FATE_LOSSY);
      end
      ts_fate = FATE_UNKNOWN;
      rst_core_n = 1'b1;
      released = $realtime;
      fork
        begin
          apb_access(1'b0, REG_EM_CFG, '0, rdata, slverr, waits);
          if (!slverr && rdata !== EM_CFG_RESET)
            fail($sformatf("%s: EM_CFG read in the first pclk cycle after the release gives 0x%08h", where, rdata));
        end
        begin
          if (variant != 2) begin
            while ($realtime < released + 2.0 * core_period) @(core_drive);
            frame_start = 1'b1;
            repeat (2) @(core_drive);
            frame_start = 1'b0;
          end
        end
        wait_queues_empty();
      join
      ts_fate = FATE_FRAME;

      // check what the reset did
      read_status(status);
      if (variant != 2 && !status[STATUS_OPEN])
        fail($sformatf("%s: a frame start two clk_core cycles after the release was not taken (STATUS 0x%08h)", where,
                       status));
      if (variant == 2 && status[STATUS_OPEN])
        fail($sformatf("%s: a frame start during the reset was taken (STATUS 0x%08h)", where, status));
      expect_ignored_edges($sformatf("after the %s", where));
      apb_expect(REG_CTRL, 32'h0, $sformatf("CTRL after the %s", where));
      apb_expect(REG_FRAME, 32'h0, $sformatf("FRAME after the %s", where));
      apb_expect(REG_TBL_ADDR, 32'h0, $sformatf("TBL_ADDR after the %s", where));
      apb_expect(REG_EM_CFG, EM_CFG_RESET, $sformatf("EM_CFG after the %s", where));
      if (variant == 2) start_frame();

      // A frame ended while the partitions clear must hold only its own
      // photons: a seeded pixel weighs 64 and the shape table is cleared.
      set_em_cfg(8'd8, 3'd3, 10'd48);
      load_offsets(-1, pool_base, 8, 11 + variant);
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 8; i++) begin
          queue_photon(q, pool_base + i, 1500 + 1700 * i + 61 * q + 7 * variant);
          queue_gap(q, 1);
        end
      end
      prepare_end(1'b1);
      finish_end();
      read_status(status);
      if (!status[STATUS_CLEARING])
        fail($sformatf("bench: the clearing ended before the frame end after the %s", where));
      expect_cleared($sformatf("after the %s", where));
      wait_ending(1'b0);
      wait_drain();
      check_accounting($sformatf("timestamps around the %s", where));
      expect_frame_counts($sformatf("after the frame that follows the %s", where));
    end
  endtask

  task automatic test_reset_tdc();
    logic [31:0] status;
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
    note("clk_tdc and clk_ro stopped and restarted before the resets");
    set_ctrl(32'h30);
    set_ctrl(32'h0);
    for (int g = 4; g < 6; g++) read_clk_lat(g);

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
    queue_first(FATE_EITHER);
    fork
      expect_apb_answered("rst_tdc_n");
      repeat (8) @(tdc_edge);
    join
    ts_fate = FATE_FRAME;
    clear_gate(4);
    for (int g = 4; g < 6; g++) read_clk_lat(g);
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
    quads_idle = 1'b1;
    set_ctrl(32'h1F);
    quads_idle = 1'b0;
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

    // rst_tdc_n clears the sequencer's marks, those of a kept start included,
    // so the start takes every timestamp that comes after the reset. Pops
    // pause in the sweep, so half of the 40 timestamps come after it. With
    // marks above the timestamps sent after the reset, the next end must
    // still complete.
    for (int variant = 0; variant < 2; variant++) begin
      string where;
      where = variant == 0 ? "start kept across a clk_tdc reset" : "start kept across a clk_tdc reset, five timestamps";
      note(where);
      wait_buffer_free();
      wait_ts_margin();
      pulse_tdc_reset(4);
      repeat (10) @(tdc_edge);
      start_frame();
      for (int q = 0; q < 4; q++) queue_distinct(q, variant == 0 ? 10 + 7 * q : 30, 0);
      settle($sformatf("frame before the %s", where));
      prepare_end(1'b1);
      finish_end();
      repeat (100) @(core_drive);
      pulse_frame(1'b0);
      repeat (50) @(core_drive);
      pulse_tdc_reset(4);
      repeat (40) @(core_drive);
      for (int q = 0; q < 4; q++) queue_distinct(q, variant == 0 ? 20 : 5, 40);
      wait_ending(1'b1);
      if (variant == 0) for (int q = 0; q < 4; q++) queue_distinct(q, 20, 60);
      wait_drain();
      expect_no_discards(where);
      settle(where);
      wait_buffer_free();
      end_frame(1'b1);
      wait_ending(1'b0);
    end

    // The same with a start that waits in its handshake while the partitions
    // clear after a core reset. The timestamps sent before the clk_tdc reset
    // are flushed by it.
    note("clk_tdc reset during the clearing with a start waiting");
    wait_readout_done();
    @(core_edge);
    rst_core_n = 1'b0;
    host_quiet = 1'b1;
    forget_core();
    repeat (4) @(core_edge);
    rst_core_n = 1'b1;
    repeat (10) @(tdc_edge);
    for (int q = 0; q < 4; q++) repeat (12) queue_event_as(q, pool_pixel(q), FATE_FLUSHED);
    wait_ts_margin();
    pulse_frame(1'b0);
    repeat (20) @(core_drive);
    pulse_tdc_reset(4);
    read_status(status);
    if (!status[STATUS_CLEARING]) fail("bench: the clearing ended before the clk_tdc reset");
    wait_clearing();
    for (int q = 0; q < 4; q++) repeat (40) queue_event_as(q, pool_pixel(q), FATE_LOSSY);
    wait_drain();
    expect_no_discards("start waiting across a clk_tdc reset in the clearing");
    check_accounting("timestamps after a clk_tdc reset in the clearing");
  endtask

  task automatic pulse_tdc_reset(int cycles);
    @(tdc_edge);
    rst_tdc_n = 1'b0;
    repeat (cycles) @(tdc_edge);
    rst_tdc_n = 1'b1;
    for (int q = 0; q < 4; q++) begin
      ovf_base[q] = '0;
      ovf_last_end[q] = '0;
      ovf_at_start[q] = '0;
      tdc_written[q] = 0;
    end
    clear_gate(4);
  endtask

  // every timestamp of the open frame was taken, none discarded
  task automatic expect_no_discards(string where);
    for (int q = 0; q < 4; q++) begin
      logic [31:0] lat;
      apb_read(reg_perf_lat(q), lat);
      if (lat[31:16] != 0) fail($sformatf("%s: quadrant %0d discarded %0d timestamps", where, q, lat[31:16]));
    end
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
    wait_beat(400);
    set_ctrl(32'h20);
    set_ctrl(32'h0);
    read_clk_lat(5);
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
    clear_gate(5);
    for (int g = 4; g < 6; g++) read_clk_lat(g);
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

    // A reset after header word 0 cuts the header without depth_hdr_last,
    // and the next written frame starts with its own header.
    note("clk_ro reset in mid-traffic during a header");
    wait_buffer_free();
    start_frame();
    traffic(150, 30);
    settle("frame 5");
    header_stall = 1'b1;
    end_frame(1'b1);
    wait_ending(1'b0);
    start_frame();
    traffic(1500, 30);
    take_header_words(1);
    #(200.0);
    @(ro_edge);
    rst_ro_n = 1'b0;
    cut_readout();
    host_quiet = 1'b1;
    repeat (8) @(ro_edge);
    rst_ro_n = 1'b1;
    header_stall = 1'b0;
    queue_first(FATE_FRAME);
    wait_status(STATUS_FULL, 1'b0, 5_000.0, "buffer freed during a header");
    settle("frame 6 across the clk_ro reset");
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_frame_counts("after three frames freed by clk_ro resets");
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
    logic [31:0] rdata;
    bit slverr;
    int waits;
    longint released;
    pool_base = 576;
    pool_size = 96;
    bring_up(8'd16, 3'd3, 10'd150, 2);

    // frame 1 is read out while presetn is pulsed
    start_frame();
    traffic(200, 30);
    settle("frame 1");
    end_frame(1'b1);
    wait_ending(1'b0);

    quads_idle = 1'b1;
    set_ctrl(32'h4);
    quads_idle = 1'b0;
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

    note("presetn with a read set up two pclk cycles after its release");
    if (queues_empty()) fail("bench: the traffic ended before the third presetn");
    @(apb_edge);
    presetn = 1'b0;
    repeat (2) @(apb_edge);
    apb_access(1'b0, REG_EM_CFG, '0, rdata, slverr, waits);
    if (!slverr || waits > 1) fail($sformatf("EM_CFG read during presetn: pslverr %0b after %0d waits", slverr, waits));
    @(apb_edge);
    presetn = 1'b1;
    released = apb_edges - 1;
    repeat (2) @(apb_edge);
    apb_access(1'b0, REG_EM_CFG, '0, rdata, slverr, waits);
    if (apb_setup_edge != released + 2)
      fail($sformatf("bench: the read after presetn was set up %0d pclk edges after the release", apb_setup_edge - released));
    if (slverr || rdata !== {6'd0, threshold, 5'd0, shape_shift, bg_level})
      fail($sformatf("EM_CFG read set up two pclk cycles after presetn rose: pslverr %0b, 0x%08h", slverr, rdata));

    settle("traffic across presetn");
    set_ctrl(32'h0);
    expect_ignored_edges("after frame starts in the first cycle after presetn");
    wait_buffer_free();
    end_frame(1'b1);
    wait_ending(1'b0);
    expect_frame_counts("after the frame");

    // The core goes on sending the cut write's four bytes after presetn, so
    // the access set up two pclk cycles after the release must wait for it
    // and then be performed with its own address and data.
    note("presetn while the core sends the bytes of an EM_CFG write");
    value = {6'd0, threshold, 5'd0, shape_shift, bg_level};
    previous = 32'h0000_0123;
    for (int round = 0; round < 48; round++) begin
      bit write;
      string where;
      int delay;
      logic [31:0] next;
      write = round % 2 == 0;
      delay = 4 + round / 2;
      next = 32'h0000_02AA ^ 32'(round << 4);
      fork
        apb_access(1'b1, REG_EM_CFG, value, rdata, slverr, waits);
        begin
          wait (apb_phase == 2);
          repeat (delay) @(core_edge);
          @(apb_edge);
          presetn = 1'b0;
          @(apb_edge);
          presetn = 1'b1;
          released = apb_edges - 1;
        end
      join
      repeat (2) @(apb_edge);
      where = $sformatf("two pclk cycles after presetn cut an EM_CFG write %0d cycles into its access phase", delay);
      if (write) where = {"TBL_ADDR write set up ", where};
      else where = {"TBL_ADDR read set up ", where};
      if (write) apb_access(1'b1, REG_TBL_ADDR, next, rdata, slverr, waits);
      else apb_access(1'b0, REG_TBL_ADDR, '0, rdata, slverr, waits);
      if (apb_setup_edge != released + 2)
        fail($sformatf("bench: the access after presetn was set up %0d pclk edges after the release",
                       apb_setup_edge - released));
      if (slverr) fail($sformatf("%s: answered with pslverr", where));
      if (!write && rdata !== previous) fail($sformatf("%s: reads 0x%08h, expected 0x%08h", where, rdata, previous));
      if (write) begin
        apb_read(REG_TBL_ADDR, after);
        if (after !== next) fail($sformatf("%s: TBL_ADDR reads 0x%08h after it, expected 0x%08h", where, after, next));
        previous = next;
      end
    end
    apb_expect(REG_EM_CFG, value, "EM_CFG after the cut writes of its own value");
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
    for (int g = 0; g < 6; g++) read_clk_lat(g);

    note("read and write fields");
    quads_idle = 1'b1;
    set_ctrl(32'hFFFF_FFFF);
    quads_idle = 1'b0;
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
    quads_idle = 1'b1;
    set_ctrl(32'h2A);
    quads_idle = 1'b0;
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
