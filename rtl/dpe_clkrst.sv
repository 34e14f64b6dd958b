// Clock and reset controller

module dpe_clkrst (
  input  logic       clk_core,
  input  logic       clk_tdc,
  input  logic       clk_ro,
  input  logic       pclk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_core_n,
  input  logic       rst_tdc_n,
  input  logic       rst_ro_n,
  input  logic       presetn,

  input  logic [3:0] quad_run,
  input  logic       tdc_stop,
  input  logic       tdc_activity,
  input  logic       ro_stop,
  input  logic       ro_quiet,

  output logic       core_clk,
  output logic [3:0] quad_clk,
  output logic       tdc_root_clk,
  output logic       tdc_clk,
  output logic       ro_root_clk,
  output logic       ro_clk,
  output logic       apb_clk,

  output logic [3:0] quad_enable,
  output logic [3:0] quad_taken,
  output logic       tdc_stop_sync,
  output logic       tdc_enable,
  output logic       tdc_running,
  output logic       ro_stop_sync,
  output logic       ro_enable,
  output logic       ro_running,

  output logic       core_rst_n,
  output logic       tdc_rst_n,
  output logic       ro_rst_n,
  output logic       apb_rst_n,
  output logic       apb_core_rst_n,
  output logic       core_ro_rst_n,
  output logic       core_tdc_rst_n
);

  // root muxes
  dpe_clk_mux u_mux_core (.clk_func(clk_core), .clk_test(scan_clk), .test_mode(test_mode), .clk_out(core_clk));
  dpe_clk_mux u_mux_tdc  (.clk_func(clk_tdc),  .clk_test(scan_clk), .test_mode(test_mode), .clk_out(tdc_root_clk));
  dpe_clk_mux u_mux_ro   (.clk_func(clk_ro),   .clk_test(scan_clk), .test_mode(test_mode), .clk_out(ro_root_clk));
  dpe_clk_mux u_mux_pclk (.clk_func(pclk),     .clk_test(scan_clk), .test_mode(test_mode), .clk_out(apb_clk));

  // reset synchronizers, one per domain
  // Domains that hold a two-clock FIFO or counter take both resets, so that
  // either one flushes both sides.
  logic tdc_both_n;
  logic ro_both_n;

  assign tdc_both_n = rst_tdc_n & rst_core_n;
  assign ro_both_n  = rst_ro_n & rst_core_n;

  dpe_reset_sync u_rst_core (.clk(core_clk),     .rst_in_n(rst_core_n), .ready(1'b1), .test_mode(test_mode), .rst_out_n(core_rst_n));
  dpe_reset_sync u_rst_tdc  (.clk(tdc_root_clk), .rst_in_n(tdc_both_n), .ready(1'b1), .test_mode(test_mode), .rst_out_n(tdc_rst_n));
  dpe_reset_sync u_rst_ro   (.clk(ro_root_clk),  .rst_in_n(ro_both_n),  .ready(1'b1), .test_mode(test_mode), .rst_out_n(ro_rst_n));
  dpe_reset_sync u_rst_pclk (.clk(apb_clk),      .rst_in_n(presetn),    .ready(1'b1), .test_mode(test_mode), .rst_out_n(apb_rst_n));

  // cross-domain resets
  dpe_reset_sync u_rst_core_pclk (.clk(apb_clk),  .rst_in_n(rst_core_n), .ready(1'b1), .test_mode(test_mode), .rst_out_n(apb_core_rst_n));
  dpe_reset_sync u_rst_ro_core   (.clk(core_clk), .rst_in_n(ro_both_n),  .ready(1'b1), .test_mode(test_mode), .rst_out_n(core_ro_rst_n));
  dpe_reset_sync u_rst_tdc_core  (.clk(core_clk), .rst_in_n(tdc_both_n), .ready(1'b1), .test_mode(test_mode), .rst_out_n(core_tdc_rst_n));

  // partition enables
  // Reset to 1 so that every partition is clocked through its reset and
  // clearing sweep.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quad_enable <= 4'b1111;
      quad_taken  <= 4'b1111;
    end else begin
      quad_enable <= quad_run;
      quad_taken  <= quad_enable;
    end
  end

  // partition gates
  dpe_clk_gate u_gate_core0 (.clk(core_clk), .enable(quad_enable[0]), .scan_en(scan_en), .gated_clk(quad_clk[0]));
  dpe_clk_gate u_gate_core1 (.clk(core_clk), .enable(quad_enable[1]), .scan_en(scan_en), .gated_clk(quad_clk[1]));
  dpe_clk_gate u_gate_core2 (.clk(core_clk), .enable(quad_enable[2]), .scan_en(scan_en), .gated_clk(quad_clk[2]));
  dpe_clk_gate u_gate_core3 (.clk(core_clk), .enable(quad_enable[3]), .scan_en(scan_en), .gated_clk(quad_clk[3]));

  // clk_tdc gate
  // The timestamp valids enter the enable without a register, so the edge
  // that samples a timestamp always passes.
  dpe_sync u_sync_tdc_stop (.clk(tdc_root_clk), .rst_n(tdc_rst_n), .d(tdc_stop), .q(tdc_stop_sync));

  assign tdc_enable = !tdc_stop_sync || tdc_activity;

  dpe_clk_gate u_gate_tdc (.clk(tdc_root_clk), .enable(tdc_enable), .scan_en(scan_en), .gated_clk(tdc_clk));

  always_ff @(posedge tdc_root_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) tdc_running <= 1'b1;
    else tdc_running <= tdc_enable;
  end

  // clk_ro gate
  // The readout drops its valids at the first gated edge that sees the stop
  // and raises ro_quiet there, and only then does the gate close.
  dpe_sync u_sync_ro_stop (.clk(ro_root_clk), .rst_n(ro_rst_n), .d(ro_stop), .q(ro_stop_sync));

  assign ro_enable = !(ro_stop_sync && ro_quiet);

  dpe_clk_gate u_gate_ro (.clk(ro_root_clk), .enable(ro_enable), .scan_en(scan_en), .gated_clk(ro_clk));

  always_ff @(posedge ro_root_clk or negedge ro_rst_n) begin
    if (!ro_rst_n) ro_running <= 1'b1;
    else ro_running <= ro_enable;
  end

endmodule
