// Unknown control outputs of dpe_quad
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
  localparam int  MAX_REPORTS = 20;

  logic        clk_core = 1'b0;
  logic        clk_tdc = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_tdc_n = 1'b0;
  logic [13:0] ts_time = '0;
  logic [9:0]  ts_pixel = '0;
  logic        ts_valid = 1'b0;
  logic        frm_req = 1'b0;
  logic        frm_cmd = 1'b0;
  logic [5:0]  frm_mark = '0;
  logic        frm_ack;
  logic        cfg_req = 1'b0;
  logic [1:0]  cfg_sel = '0;
  logic [9:0]  cfg_addr = '0;
  logic [7:0]  cfg_data = '0;
  logic        cfg_ack;
  logic        res_valid;
  logic [15:0] res_data;
  logic [5:0]  stat_rd_ptr;
  logic        stat_idle;
  logic        stat_pop;
  logic        stat_wr;
  logic        stat_disc;
  logic [5:0]  stat_wr_gray;
  logic        stat_ovf;
  logic        stat_tdc_busy;
  logic [3:0]  scan_out;

  dpe_quad dut (
    .clk_core      (clk_core),
    .clk_tdc       (clk_tdc),
    .rst_core_n    (rst_core_n),
    .rst_tdc_n     (rst_tdc_n),
    .ts_time       (ts_time),
    .ts_pixel      (ts_pixel),
    .ts_valid      (ts_valid),
    .frm_req       (frm_req),
    .frm_cmd       (frm_cmd),
    .frm_mark      (frm_mark),
    .frm_ack       (frm_ack),
    .cfg_req       (cfg_req),
    .cfg_sel       (cfg_sel),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .stat_rd_ptr   (stat_rd_ptr),
    .stat_idle     (stat_idle),
    .stat_pop      (stat_pop),
    .stat_wr       (stat_wr),
    .stat_disc     (stat_disc),
    .stat_wr_gray  (stat_wr_gray),
    .stat_ovf      (stat_ovf),
    .stat_tdc_busy (stat_tdc_busy),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  initial begin #2.37; forever #(CORE_PERIOD / 2.0) clk_core = !clk_core; end
  initial begin #1.13; forever #(TDC_PERIOD / 2.0) clk_tdc = !clk_tdc; end

  // watch the control outputs once the first reset has been applied
  bit armed = 1'b0;
  int unknowns = 0;
  int errors = 0;
  int results = 0;
  int pops = 0;
  int writes = 0;

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) $display("[%0.1f ns] XPROP %s is %b", $realtime, name, value);
    end
  endfunction

  always #0.5 begin
    if (armed) begin
      check("frm_ack", frm_ack);
      check("cfg_ack", cfg_ack);
      check("res_valid", res_valid);
      check("stat_idle", stat_idle);
      check("stat_pop", stat_pop);
      check("stat_wr", stat_wr);
      check("stat_disc", stat_disc);
      check("stat_ovf", stat_ovf);
      check("stat_tdc_busy", stat_tdc_busy);
    end
  end

  always @(posedge clk_core) begin
    if (res_valid === 1'b1) results++;
    if (stat_pop === 1'b1) pops++;
    if (stat_wr === 1'b1) writes++;
  end

  // four-phase handshakes
  task automatic configure(logic [1:0] sel, logic [9:0] addr, logic [7:0] data);
    @(posedge clk_core) #1;
    cfg_sel = sel;
    cfg_addr = addr;
    cfg_data = data;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    @(posedge clk_core) #1 cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
  endtask

  task automatic command(logic cmd, real timeout);
    real limit;
    limit = $realtime + timeout;
    @(posedge clk_core) #1;
    frm_cmd = cmd;
    frm_mark = 6'(stat_wr_gray ^ (stat_wr_gray >> 1) ^ (stat_wr_gray >> 2) ^ (stat_wr_gray >> 3)
                  ^ (stat_wr_gray >> 4) ^ (stat_wr_gray >> 5));
    frm_req = 1'b1;
    while (frm_ack !== 1'b1 && $realtime < limit) @(posedge clk_core);
    if (frm_ack !== 1'b1) begin
      $display("[%0.1f ns] ERROR no acknowledge for frame command %0d", $realtime, cmd);
      errors++;
    end
    @(posedge clk_core) #1 frm_req = 1'b0;
    while (frm_ack !== 1'b0 && $realtime < limit + 1000.0) @(posedge clk_core);
  endtask

  task automatic send_timestamps(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_tdc) #1;
      ts_valid = 1'b1;
      ts_pixel = 10'((i * 5) % 16);
      ts_time = 14'(500 + 41 * i);
    end
    @(posedge clk_tdc) #1 ts_valid = 1'b0;
  endtask

  task automatic wait_idle(real timeout);
    real limit;
    limit = $realtime + timeout;
    @(posedge clk_core);
    while (stat_idle !== 1'b1 && $realtime < limit) @(posedge clk_core);
    if (stat_idle !== 1'b1) begin
      $display("[%0.1f ns] ERROR stat_idle stayed low", $realtime);
      errors++;
    end
  endtask

  initial begin : run
    $display("xprop: power-up reset");
    #200;
    armed = 1'b1;
    @(posedge clk_tdc) #1 rst_tdc_n = 1'b1;
    @(posedge clk_core) #1 rst_core_n = 1'b1;

    $display("xprop: clearing sweep");
    #200;
    wait_idle(20_000.0);

    $display("xprop: configuration");
    configure(2'd2, 10'd2, 8'd1);
    configure(2'd2, 10'd3, 8'd0);
    for (int p = 0; p < 16; p++) configure(2'd0, 10'(p), 8'(p * 3));
    configure(2'd1, 10'd0, 8'd200);

    $display("xprop: frame");
    send_timestamps(4);
    #100;
    command(1'b0, 2_000.0);
    send_timestamps(24);
    #400;
    command(1'b1, 20_000.0);
    $display("xprop: %0d results, %0d pops, %0d writes", results, pops, writes);
    if (results != 1024 || pops != 24 || writes != 24) begin
      $display("[%0.1f ns] ERROR expected 1024 results, 24 pops and 24 writes", $realtime);
      errors++;
    end

    $display("xprop: rst_tdc_n alone");
    rst_tdc_n = 1'b0;
    #100 rst_tdc_n = 1'b1;
    #500;
    $display("xprop: rst_core_n alone, during timestamps");
    fork
      send_timestamps(10);
      begin #30 rst_core_n = 1'b0; #100 rst_core_n = 1'b1; end
    join
    wait_idle(20_000.0);
    $display("xprop: both resets");
    rst_core_n = 1'b0;
    rst_tdc_n = 1'b0;
    #150;
    rst_tdc_n = 1'b1;
    rst_core_n = 1'b1;
    #2_000;

    $display("xprop: %0d unknown samples, %0d other errors", unknowns, errors);
    if (unknowns == 0 && errors == 0) $display("PASS xprop dpe_quad");
    else begin
      $display("FAIL xprop dpe_quad");
      $error("xprop failed");
    end
    $finish;
  end

endmodule
