// Scan shift through every chain
`timescale 1ns/1ps

module tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int  CHAINS = 4;
  localparam int  WINDOW = 64;
  localparam int  EXTRA = 256;

  logic       scan_clk = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;
  logic       functional_clk = 1'b0;

  // functional clocks keep running, the test muxes must shut them out
  initial forever #4.2553 functional_clk = !functional_clk;

`ifdef SCAN_TOP
  dpe_top dut (
    .clk_core        (functional_clk),
    .clk_tdc         (functional_clk),
    .clk_ro          (functional_clk),
    .pclk            (functional_clk),
    .scan_clk        (scan_clk),
    .rst_core_n      (1'b1),
    .rst_tdc_n       (1'b1),
    .rst_ro_n        (1'b1),
    .presetn         (1'b1),
    .ts0_time        (14'd0),
    .ts1_time        (14'd0),
    .ts2_time        (14'd0),
    .ts3_time        (14'd0),
    .ts0_pixel       (10'd0),
    .ts1_pixel       (10'd0),
    .ts2_pixel       (10'd0),
    .ts3_pixel       (10'd0),
    .ts0_valid       (1'b0),
    .ts1_valid       (1'b0),
    .ts2_valid       (1'b0),
    .ts3_valid       (1'b0),
    .frame_start     (1'b0),
    .frame_end       (1'b0),
    .depth_valid     (),
    .depth_ready     (1'b0),
    .depth_data      (),
    .depth_last      (),
    .depth_hdr_valid (),
    .depth_hdr_ready (1'b0),
    .depth_hdr_data  (),
    .depth_hdr_last  (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
  localparam string DESIGN = "dpe_top";
`else
  // alone, the partition gets scan_clk on both clock pins, as the top's muxes give it
  dpe_quad dut (
    .clk_core      (scan_clk),
    .clk_tdc       (scan_clk),
    .rst_core_n    (1'b1),
    .rst_tdc_n     (1'b1),
    .ts_time       (14'd0),
    .ts_pixel      (10'd0),
    .ts_valid      (1'b0),
    .frm_req       (1'b0),
    .frm_cmd       (1'b0),
    .frm_mark      (6'd0),
    .frm_ack       (),
    .cfg_req       (1'b0),
    .cfg_sel       (2'd0),
    .cfg_addr      (10'd0),
    .cfg_data      (8'd0),
    .cfg_ack       (),
    .res_valid     (),
    .res_data      (),
    .stat_rd_ptr   (),
    .stat_idle     (),
    .stat_pop      (),
    .stat_wr       (),
    .stat_disc     (),
    .stat_wr_gray  (),
    .stat_ovf      (),
    .stat_tdc_busy (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
  localparam string DESIGN = "dpe_quad";
`endif

  int   length [CHAINS];
  bit   invert [CHAINS];
  int   shifts;
  logic pattern [CHAINS][$];
  logic observed [CHAINS][$];

  initial begin : run
    int chains;
    int errors;
    int seed;

    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("FAIL check-scan-shift %s: %0d chains traced, the ports have %0d", DESIGN, chains, CHAINS);
      $fatal(1, "chain lengths missing");
    end
    shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c])) length[c] = 0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value)) value = 0;
      invert[c] = value != 0;
      if (length[c] + EXTRA > shifts) shifts = length[c] + EXTRA;
    end

    // random pattern, one bit a chain a shift
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < shifts; k++) pattern[c].push_back(logic'($urandom % 2));

    // observed[c][k] is scan_out after k shifts
    $display("scan: %s, %0d shifts", DESIGN, shifts);
    for (int k = 0; k < shifts; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c].push_back(scan_out[c]);
        scan_in[c] = pattern[c][k];
      end
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      if (k % 1000 == 999) $display("scan: %0d shifts", k + 1);
    end
    for (int c = 0; c < CHAINS; c++) observed[c].push_back(scan_out[c]);

    // find where the pattern comes out, then compare all of it
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      int mismatches;
      found = -1;
      for (int d = 0; d + WINDOW <= shifts && found < 0; d++) begin
        bit match;
        match = 1'b1;
        for (int j = 0; j < WINDOW && match; j++)
          if (observed[c][d + j] !== (pattern[c][j] ^ invert[c])) match = 1'b0;
        if (match) found = d;
      end
      if (found < 0) begin
        $display("scan: chain %0d: the pattern never came out (traced length %0d)", c, length[c]);
        errors++;
        continue;
      end
      mismatches = 0;
      for (int k = found; k <= shifts; k++)
        if (observed[c][k] !== (pattern[c][k - found] ^ invert[c])) mismatches++;
      $display("scan: chain %0d: pattern out after %0d shifts, traced length %0d, %0d of %0d bits wrong",
               c, found, length[c], mismatches, shifts - found + 1);
      if (found != length[c] || mismatches != 0) errors++;
    end

    if (errors == 0) $display("PASS check-scan-shift %s", DESIGN);
    else begin
      $display("FAIL check-scan-shift %s", DESIGN);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
