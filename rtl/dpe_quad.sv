// Quadrant partition

module dpe_quad #(
  parameter int NUM_MODES = 1
) (
  input  logic        clk_core,
  input  logic        clk_tdc,
  input  logic        rst_core_n,
  input  logic        rst_tdc_n,

  input  logic [13:0] ts_time,
  input  logic [9:0]  ts_pixel,
  input  logic        ts_valid,

  input  logic        frm_req,
  input  logic        frm_cmd,
  input  logic [5:0]  frm_mark,
  output logic        frm_ack,

  input  logic        cfg_req,
  input  logic [1:0]  cfg_sel,
  input  logic [9:0]  cfg_addr,
  input  logic [7:0]  cfg_data,
  output logic        cfg_ack,

  output logic        res_valid,
  output logic [15:0] res_data,

  output logic [5:0]  stat_rd_ptr,
  output logic        stat_idle,
  output logic        stat_pop,
  output logic        stat_wr,
  output logic        stat_disc,
  output logic [5:0]  stat_wr_gray,
  output logic        stat_ovf,
  output logic        stat_tdc_busy,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        core_rst_n;
  logic        phase_b;

  logic        pop;
  logic        discard;
  logic [5:0]  wr_ptr;
  logic [23:0] head;
  logic        flush;
  logic        check;
  logic        head_clear;

  logic        s1_valid;
  logic [9:0]  s1_pixel;
  logic        s2_valid;
  logic        s3_valid;
  logic [9:0]  s3_pixel;
  logic [13:0] s3_time;
  logic        s3_forward;
  logic        s3_bank1;
  logic [1:0]  s3_lane;
  logic [7:0]  s3_offset;
  logic [63:0] s3_state;
  logic        pipe_empty;

  logic        write_valid;
  logic [9:0]  write_pixel;
  logic [63:0] write_state;

  logic        sweep_start;
  logic        sweep_report;
  logic        sweep_busy;
  logic        sweep_done;
  logic        sweep_read;
  logic        sweep_write;
  logic [8:0]  sweep_addr;

  logic [7:0]  bg_level;
  logic [2:0]  shape_shift;
  logic [9:0]  threshold;
  logic        shape_we;
  logic [5:0]  shape_addr;
  logic [7:0]  shape_data;
  logic        offset_we;
  logic [9:0]  offset_pixel;
  logic [7:0]  offset_data;

  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [8:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [2];
  logic [63:0] bank_capture [2];

  // core reset
  dpe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // timestamp FIFO
  quad_ts_fifo u_fifo (
    .clk_tdc    (clk_tdc),
    .clk_core   (clk_core),
    .rst_tdc_n  (rst_tdc_n),
    .rst_core_n (rst_core_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ts_time    (ts_time),
    .ts_pixel   (ts_pixel),
    .ts_valid   (ts_valid),
    .wr_gray    (stat_wr_gray),
    .overflow   (stat_ovf),
    .tdc_busy   (stat_tdc_busy),
    .advance    (pop | discard),
    .rd_ptr     (stat_rd_ptr),
    .wr_ptr     (wr_ptr),
    .head       (head),
    .flush      (flush)
  );

  // hazard check and S1 to S3
  quad_hazard u_hazard (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .check       (check),
    .pop         (pop),
    .head        (head),
    .head_clear  (head_clear),
    .write_valid (write_valid),
    .write_pixel (write_pixel),
    .clear_write (sweep_write),
    .s1_valid    (s1_valid),
    .s1_pixel    (s1_pixel),
    .s2_valid    (s2_valid),
    .s3_valid    (s3_valid),
    .s3_pixel    (s3_pixel),
    .s3_time     (s3_time),
    .s3_forward  (s3_forward),
    .s3_bank1    (s3_bank1),
    .s3_lane     (s3_lane),
    .empty       (pipe_empty)
  );

  // offset table
  quad_offset u_offset (
    .clk         (clk_core),
    .read        (s1_valid),
    .read_pixel  (s1_pixel),
    .read_done   (s2_valid),
    .select      (s3_lane),
    .offset      (s3_offset),
    .write       (offset_we),
    .write_pixel (offset_pixel),
    .write_data  (offset_data)
  );

  // state banks, reads in A cycles and writes in B cycles
  assign bank_read[0] = sweep_read || (s1_valid && !s1_pixel[0]);
  assign bank_read[1] = sweep_read || (s1_valid && s1_pixel[0]);
  assign bank_write[0] = sweep_write || (write_valid && !write_pixel[0]);
  assign bank_write[1] = sweep_write || (write_valid && write_pixel[0]);
  assign bank_wdata = sweep_write ? 64'd0 : write_state;

  always_comb begin
    if (sweep_busy) begin
      bank_addr = sweep_addr;
    end else if (phase_b) begin
      bank_addr = write_pixel[9:1];
    end else begin
      bank_addr = s1_pixel[9:1];
    end
  end

  sram_sp_512x64 u_bank0 (
    .clk   (clk_core),
    .read  (bank_read[0]),
    .write (bank_write[0]),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .mask  ({64{1'b1}}),
    .rdata (bank_rdata[0])
  );

  sram_sp_512x64 u_bank1 (
    .clk   (clk_core),
    .read  (bank_read[1]),
    .write (bank_write[1]),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .mask  ({64{1'b1}}),
    .rdata (bank_rdata[1])
  );

  // Capture in the cycle after an event read (S2) or a sweep read. The macro
  // output holds between reads and a write leaves it alone, so the capture
  // flops still give the sweep the data of its read in the next A and B cycles.
  always_ff @(posedge clk_core) begin
    if (s2_valid || sweep_write) begin
      bank_capture[0] <= bank_rdata[0];
      bank_capture[1] <= bank_rdata[1];
    end
  end

  // S3 state, forwarded or from the bank
  always_comb begin
    if (s3_forward) begin
      s3_state = write_state;
    end else if (s3_bank1) begin
      s3_state = bank_capture[1];
    end else begin
      s3_state = bank_capture[0];
    end
  end

  // S3 to S14
  quad_em #(
    .NUM_MODES (NUM_MODES)
  ) u_em (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .in_valid        (s3_valid),
    .in_pixel        (s3_pixel),
    .in_time         (s3_time),
    .in_offset       (s3_offset),
    .in_state        (s3_state),
    .cfg_bg_level    (bg_level),
    .cfg_shape_shift (shape_shift),
    .shape_we        (shape_we),
    .shape_addr      (shape_addr),
    .shape_data      (shape_data),
    .out_valid       (write_valid),
    .out_pixel       (write_pixel),
    .out_state       (write_state)
  );

  // frame-end and clearing sweep
  quad_sweep #(
    .NUM_MODES (NUM_MODES)
  ) u_sweep (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .phase_b   (phase_b),
    .start     (sweep_start),
    .report    (sweep_report),
    .threshold (threshold),
    .busy      (sweep_busy),
    .done      (sweep_done),
    .read      (sweep_read),
    .write     (sweep_write),
    .addr      (sweep_addr),
    .state0    (bank_capture[0]),
    .state1    (bank_capture[1]),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  // frames, configuration and status
  quad_ctrl u_ctrl (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .frm_req      (frm_req),
    .frm_cmd      (frm_cmd),
    .frm_mark     (frm_mark),
    .frm_ack      (frm_ack),
    .cfg_req      (cfg_req),
    .cfg_sel      (cfg_sel),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .phase_b      (phase_b),
    .rd_ptr       (stat_rd_ptr),
    .wr_ptr       (wr_ptr),
    .flush        (flush),
    .check        (check),
    .head_clear   (head_clear),
    .pipe_empty   (pipe_empty),
    .pop          (pop),
    .discard      (discard),
    .sweep_start  (sweep_start),
    .sweep_report (sweep_report),
    .sweep_done   (sweep_done),
    .bg_level     (bg_level),
    .shape_shift  (shape_shift),
    .threshold    (threshold),
    .shape_we     (shape_we),
    .shape_addr   (shape_addr),
    .shape_data   (shape_data),
    .offset_we    (offset_we),
    .offset_pixel (offset_pixel),
    .offset_data  (offset_data),
    .write_valid  (write_valid),
    .stat_idle    (stat_idle),
    .stat_pop     (stat_pop),
    .stat_wr      (stat_wr),
    .stat_disc    (stat_disc)
  );

  // spare cells for metal-only changes, placed by the layout flow among the clk_core logic
  dpe_spare_cluster u_spare00 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare01 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare02 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare03 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare04 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare05 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare06 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare07 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare08 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare09 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare10 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare11 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare12 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare13 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare14 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare15 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare16 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare17 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare18 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare19 (.clk(clk_core), .rst_n(core_rst_n), .scan_en(scan_en));

  // scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
