// Overflow counters

module dpe_ovf (
  input  logic             tdc_clk,
  input  logic             tdc_rst_n,
  input  logic [3:0]       stat_ovf,

  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             clearing,
  input  logic             scan_en,
  input  logic             snap,
  output logic [3:0][15:0] total,
  output logic [3:0][15:0] delta
);

  logic [3:0][15:0] count;
  logic [3:0][15:0] count_gray;
  logic [3:0][15:0] gray_sync;
  logic [3:0][15:0] total_next;
  logic [3:0][15:0] last;
  logic             snapshot_clk;

  // count on the gated clk_tdc
  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (stat_ovf[q]) count[q] <= count[q] + 16'd1;
        count_gray[q] <= count[q] ^ (count[q] >> 1);
      end
    end
  end

  // cross into clk_core
  dpe_sync #(.WIDTH(64)) u_sync_count (.clk(core_clk), .rst_n(core_rst_n), .d(count_gray), .q(gray_sync));

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      total_next[q][15] = gray_sync[q][15];
      for (int b = 14; b >= 0; b--) total_next[q][b] = total_next[q][b+1] ^ gray_sync[q][b];
    end
  end

  // binary count
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) total <= '0;
    else total <= total_next;
  end

  // snapshot at frame end
  // The gate also opens while the partitions clear after a reset, so that
  // a simulation that starts in reset still clocks the reset values in.
  dpe_clk_gate u_gate_snapshot (
    .clk       (core_clk),
    .enable    (snap || clearing),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last  <= '0;
      delta <= '0;
    end else if (snap) begin
      for (int q = 0; q < 4; q++) begin
        delta[q] <= total[q] - last[q];
        last[q]  <= total[q];
      end
    end
  end

endmodule
