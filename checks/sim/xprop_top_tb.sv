// Unknown control outputs of dpe_top
`timescale 1ns/1ps

module tb;

  // clk_core period in ns, from +period_ns, which the make rule takes from
  // the first clock of the design description
  real CORE_PERIOD = 0.0;

  initial begin : read_period
    if (!$value$plusargs("period_ns=%f", CORE_PERIOD) || CORE_PERIOD <= 0.0) begin
      $display("ERROR no clk_core period: give +period_ns");
      $display("FAIL check-xprop (no clk_core period)");
      $finish;
    end
    $display("clk_core period %.4f ns", CORE_PERIOD);
  end
  localparam real TDC_PERIOD  = 10.0;
  localparam real RO_PERIOD   = 16.0;
  localparam real APB_PERIOD  = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int  MAX_REPORTS = 20;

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

  // free-running clocks at unrelated phases
  initial begin #2.37; forever #(CORE_PERIOD / 2.0) clk_core = !clk_core; end
  initial begin #1.13; forever #(TDC_PERIOD / 2.0) clk_tdc = !clk_tdc; end
  initial begin #3.71; forever #(RO_PERIOD / 2.0) clk_ro = !clk_ro; end
  initial begin #6.29; forever #(APB_PERIOD / 2.0) pclk = !pclk; end
  initial begin #11.0; forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk; end

  // watch the control outputs once the first reset has been applied
  bit armed = 1'b0;
  int unknowns = 0;
  int errors = 0;

  function automatic void report_unknown(string name, logic value);
    unknowns++;
    if (unknowns <= MAX_REPORTS) $display("[%0.1f ns] XPROP %s is %b", $realtime, name, value);
  endfunction

  always #0.5 begin
    if (armed) begin
      if ($isunknown(depth_valid))     report_unknown("depth_valid", depth_valid);
      if ($isunknown(depth_hdr_valid)) report_unknown("depth_hdr_valid", depth_hdr_valid);
      if ($isunknown(depth_last))      report_unknown("depth_last", depth_last);
      if ($isunknown(depth_hdr_last))  report_unknown("depth_hdr_last", depth_hdr_last);
      if ($isunknown(apb_pready))      report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))     report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // count what the host takes
  int beats = 0;
  int header_words = 0;

  always @(posedge clk_ro) begin
    if (depth_valid === 1'b1 && depth_ready === 1'b1) beats++;
    if (depth_hdr_valid === 1'b1 && depth_hdr_ready === 1'b1) header_words++;
  end

  // APB master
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
    end while (apb_pready !== 1'b1 && waits < 200);
    if (apb_pready !== 1'b1) begin
      $display("[%0.1f ns] ERROR no pready for 0x%03h", $realtime, addr);
      errors++;
    end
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

  // timestamps on a few pixels whose offsets are written
  task automatic send_timestamps(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_tdc) #1;
      for (int q = 0; q < 4; q++) begin
        ts_valid[q] = 1'b1;
        ts_pixel[q] = 10'((i * 7 + q) % 16);
        ts_time[q] = 14'(400 + 37 * i + q);
      end
    end
    @(posedge clk_tdc) #1;
    ts_valid = '0;
  endtask

  task automatic pulse(ref logic line);
    @(posedge clk_core) #1;
    line = 1'b1;
    repeat (3) @(posedge clk_core);
    #1 line = 1'b0;
  endtask

  // assert every reset with all clocks running, then release in a mixed order
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_tdc_n = 1'b0;
    rst_ro_n = 1'b0;
    presetn = 1'b0;
    #200;
    armed = 1'b1;
    @(posedge pclk) #1 presetn = 1'b1;
    @(posedge clk_tdc) #1 rst_tdc_n = 1'b1;
    @(posedge clk_ro) #1 rst_ro_n = 1'b1;
    @(posedge clk_core) #1 rst_core_n = 1'b1;
  endtask

  task automatic reset_one(string name);
    $display("[%0.1f ns] pulse %s", $realtime, name);
    case (name)
      "rst_core_n": rst_core_n = 1'b0;
      "rst_tdc_n":  rst_tdc_n = 1'b0;
      "rst_ro_n":   rst_ro_n = 1'b0;
      default:      presetn = 1'b0;
    endcase
    #100;
    rst_core_n = 1'b1;
    rst_tdc_n = 1'b1;
    rst_ro_n = 1'b1;
    presetn = 1'b1;
    #300;
  endtask

  initial begin : run
    logic [31:0] value;
    for (int q = 0; q < 4; q++) begin
      ts_time[q] = '0;
      ts_pixel[q] = '0;
    end

    $display("xprop: power-up reset");
    reset_all();
    #300;

    $display("xprop: registers");
    apb_read(12'h000, value);
    apb_write(12'h010, 32'h0001_0308);
    apb_write(12'h020, 32'h0000_1000);
    for (int p = 0; p < 16; p++) apb_write(12'h024, 32'(p * 3));

    $display("xprop: clearing sweep");
    do begin
      #500;
      apb_read(12'h008, value);
    end while (value[3] !== 1'b0 && $time < 40_000);
    $display("xprop: STATUS 0x%08h at %0.1f ns", value, $realtime);
    if (value[3] !== 1'b0) begin
      $display("[%0.1f ns] ERROR clearing did not end", $realtime);
      errors++;
    end

    $display("xprop: frame with timestamps");
    depth_hdr_ready = 1'b1;
    depth_ready = 1'b1;
    pulse(frame_start);
    #200;
    send_timestamps(24);
    #600;
    pulse(frame_end);
    #12_000;

    $display("xprop: host took %0d header words and %0d beats", header_words, beats);
    if (header_words != 3 || beats == 0) begin
      $display("[%0.1f ns] ERROR the frame was not read out", $realtime);
      errors++;
    end
    $display("xprop: readout cut by rst_ro_n");
    reset_one("rst_ro_n");
    $display("xprop: stop bits");
    apb_write(12'h004, 32'h0000_003F);
    #400;
    apb_write(12'h004, 32'h0000_0000);
    #400;

    $display("xprop: each reset alone");
    reset_one("presetn");
    apb_read(12'h00C, value);
    reset_one("rst_tdc_n");
    reset_one("rst_core_n");
    apb_read(12'h008, value);
    $display("xprop: all resets together");
    reset_all();
    #2_000;
    apb_read(12'h000, value);

    if (value !== 32'h4450_4503) begin
      $display("[%0.1f ns] ERROR ID reads 0x%08h", $realtime, value);
      errors++;
    end
    $display("xprop: %0d unknown samples, %0d other errors", unknowns, errors);
    if (unknowns == 0 && errors == 0) $display("PASS xprop dpe_top");
    else begin
      $display("FAIL xprop dpe_top");
      $error("xprop failed");
    end
    $finish;
  end

endmodule
