// Depth estimator top

module dpe_top (
  input  logic        clk_core,
  input  logic        clk_tdc,
  input  logic        clk_ro,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_tdc_n,
  input  logic        rst_ro_n,
  input  logic        presetn,
  input  logic [13:0] ts0_time,
  input  logic [13:0] ts1_time,
  input  logic [13:0] ts2_time,
  input  logic [13:0] ts3_time,
  input  logic [9:0]  ts0_pixel,
  input  logic [9:0]  ts1_pixel,
  input  logic [9:0]  ts2_pixel,
  input  logic [9:0]  ts3_pixel,
  input  logic        ts0_valid,
  input  logic        ts1_valid,
  input  logic        ts2_valid,
  input  logic        ts3_valid,
  input  logic        frame_start,
  input  logic        frame_end,
  output logic        depth_valid,
  input  logic        depth_ready,
  output logic [31:0] depth_data,
  output logic        depth_last,
  output logic        depth_hdr_valid,
  input  logic        depth_hdr_ready,
  output logic [31:0] depth_hdr_data,
  output logic        depth_hdr_last,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic             core_clk;
  logic [3:0]       quad_clk;
  logic             tdc_root_clk;
  logic             tdc_clk;
  logic             ro_root_clk;
  logic             ro_clk;
  logic             apb_clk;
  logic             core_rst_n;
  logic             tdc_rst_n;
  logic             ro_rst_n;
  logic             apb_rst_n;
  logic             apb_core_rst_n;
  logic             core_ro_rst_n;
  logic             core_tdc_rst_n;

  logic [3:0]       quad_run;
  logic [3:0]       quad_enable;
  logic [3:0]       quad_taken;
  logic [3:0]       quad_waiting;
  logic [3:0]       quad_stop;
  logic             tdc_stop;
  logic             tdc_stop_sync;
  logic             tdc_enable;
  logic             tdc_running;
  logic             tdc_activity;
  logic             ro_stop;
  logic             ro_stop_sync;
  logic             ro_enable;
  logic             ro_running;
  logic             ro_quiet;

  logic [3:0]       frm_req;
  logic [3:0]       frm_cmd;
  logic [3:0][5:0]  frm_mark;
  logic [3:0]       frm_ack;
  logic [3:0]       cfg_req;
  logic [1:0]       cfg_sel;
  logic [9:0]       cfg_addr;
  logic [7:0]       cfg_data;
  logic [3:0]       cfg_ack;
  logic [3:0]       res_valid;
  logic [3:0][15:0] res_data;
  logic [3:0][5:0]  stat_rd_ptr;
  logic [3:0]       stat_idle;
  logic [3:0]       stat_pop;
  logic [3:0]       stat_wr;
  logic [3:0]       stat_disc;
  logic [3:0][5:0]  stat_wr_gray;
  logic [3:0]       stat_ovf;
  logic [3:0]       stat_tdc_busy;
  logic [2:0][3:0]  scan_link;

  logic             perf_clear;
  logic             frame_open;
  logic             sweep_busy;
  logic             buffer_full;
  logic             clearing;
  logic [15:0]      ignored_edges;
  logic [15:0]      frames_ended;
  logic [15:0]      frames_dropped;
  logic [3:0][23:0] pops;
  logic [3:0][23:0] span;
  logic [3:0][4:0]  latency;
  logic [3:0][15:0] discards;
  logic [3:0][15:0] overflow;
  logic [3:0][15:0] overflow_delta;
  logic [5:0][23:0] clock_latency;

  logic             ovf_snap;
  logic             sweep_start;
  logic             write_enable;
  logic             done_toggle;
  logic             hdr_push;
  logic [95:0]      hdr_data;
  logic             hdr_valid;
  logic             hdr_pop;
  logic [95:0]      hdr_head;
  logic             ro_holding;
  logic             ro_waiting;
  logic             ro_accepted;

  logic [3:0]       wr_write;
  logic [3:0][8:0]  wr_addr;
  logic [3:0][31:0] wr_data;
  logic [3:0][31:0] wr_mask;
  logic [3:0]       rd_read;
  logic [8:0]       rd_addr;
  logic [3:0][31:0] rd_data;
  logic [3:0][31:0] unused_dout;

  assign tdc_activity = ts0_valid || ts1_valid || ts2_valid || ts3_valid || (|stat_tdc_busy);

  // clocks and resets
  dpe_clkrst u_clkrst (
    .clk_core       (clk_core),
    .clk_tdc        (clk_tdc),
    .clk_ro         (clk_ro),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .rst_tdc_n      (rst_tdc_n),
    .rst_ro_n       (rst_ro_n),
    .presetn        (presetn),
    .quad_run       (quad_run),
    .tdc_stop       (tdc_stop),
    .tdc_activity   (tdc_activity),
    .ro_stop        (ro_stop),
    .ro_quiet       (ro_quiet),
    .core_clk       (core_clk),
    .quad_clk       (quad_clk),
    .tdc_root_clk   (tdc_root_clk),
    .tdc_clk        (tdc_clk),
    .ro_root_clk    (ro_root_clk),
    .ro_clk         (ro_clk),
    .apb_clk        (apb_clk),
    .quad_enable    (quad_enable),
    .quad_taken     (quad_taken),
    .tdc_stop_sync  (tdc_stop_sync),
    .tdc_enable     (tdc_enable),
    .tdc_running    (tdc_running),
    .ro_stop_sync   (ro_stop_sync),
    .ro_enable      (ro_enable),
    .ro_running     (ro_running),
    .core_rst_n     (core_rst_n),
    .tdc_rst_n      (tdc_rst_n),
    .ro_rst_n       (ro_rst_n),
    .apb_rst_n      (apb_rst_n),
    .apb_core_rst_n (apb_core_rst_n),
    .core_ro_rst_n  (core_ro_rst_n),
    .core_tdc_rst_n (core_tdc_rst_n)
  );

  // registers
  dpe_regs u_regs (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_core_rst_n (apb_core_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .quad_stop      (quad_stop),
    .tdc_stop       (tdc_stop),
    .ro_stop        (ro_stop),
    .perf_clear     (perf_clear),
    .cfg_req        (cfg_req),
    .cfg_sel        (cfg_sel),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .frame_open     (frame_open),
    .sweep_busy     (sweep_busy),
    .buffer_full    (buffer_full),
    .clearing       (clearing),
    .quad_running   (quad_enable),
    .tdc_running    (tdc_running),
    .ro_running     (ro_running),
    .ignored_edges  (ignored_edges),
    .frames_ended   (frames_ended),
    .frames_dropped (frames_dropped),
    .pops           (pops),
    .span           (span),
    .latency        (latency),
    .discards       (discards),
    .overflow       (overflow),
    .clock_latency  (clock_latency)
  );

  // frame sequencer
  dpe_seq u_seq (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .ptr_rst_n      (core_tdc_rst_n),
    .buffer_rst_n   (core_ro_rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .quad_stop      (quad_stop),
    .wr_gray        (stat_wr_gray),
    .rd_ptr         (stat_rd_ptr),
    .quad_idle      (stat_idle),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .frm_ack        (frm_ack),
    .frm_req        (frm_req),
    .frm_cmd        (frm_cmd),
    .frm_mark       (frm_mark),
    .quad_run       (quad_run),
    .quad_waiting   (quad_waiting),
    .ovf_snap       (ovf_snap),
    .ovf_delta      (overflow_delta),
    .sweep_start    (sweep_start),
    .write_enable   (write_enable),
    .done_toggle    (done_toggle),
    .hdr_push       (hdr_push),
    .hdr_data       (hdr_data),
    .frame_open     (frame_open),
    .sweep_busy     (sweep_busy),
    .buffer_full    (buffer_full),
    .clearing       (clearing),
    .ignored_edges  (ignored_edges),
    .frames_ended   (frames_ended),
    .frames_dropped (frames_dropped)
  );

  // overflow counters
  dpe_ovf u_ovf (
    .tdc_clk    (tdc_clk),
    .tdc_rst_n  (tdc_rst_n),
    .stat_ovf   (stat_ovf),
    .core_clk   (core_clk),
    .core_rst_n (core_tdc_rst_n),
    .clearing   (clearing),
    .scan_en    (scan_en),
    .snap       (ovf_snap),
    .total      (overflow),
    .delta      (overflow_delta)
  );

  // performance counters
  dpe_perf u_perf (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (perf_clear),
    .taken          (quad_taken),
    .stat_pop       (stat_pop),
    .stat_wr        (stat_wr),
    .stat_disc      (stat_disc),
    .quad_run       (quad_run),
    .quad_enable    (quad_enable),
    .quad_waiting   (quad_waiting),
    .quad_stop      (quad_stop),
    .clearing       (clearing),
    .scan_en        (scan_en),
    .tdc_clk        (tdc_root_clk),
    .tdc_rst_n      (tdc_rst_n),
    .core_tdc_rst_n (core_tdc_rst_n),
    .tdc_stop       (tdc_stop),
    .tdc_stop_sync  (tdc_stop_sync),
    .tdc_enable     (tdc_enable),
    .ro_clk         (ro_root_clk),
    .ro_rst_n       (ro_rst_n),
    .core_ro_rst_n  (core_ro_rst_n),
    .ro_stop        (ro_stop),
    .ro_stop_sync   (ro_stop_sync),
    .ro_enable      (ro_enable),
    .ro_holding     (ro_waiting),
    .ro_accepted    (ro_accepted),
    .pops           (pops),
    .span           (span),
    .latency        (latency),
    .discards       (discards),
    .clock_latency  (clock_latency)
  );

  // depth writer
  dpe_depth_wr u_depth_wr (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clearing     (clearing),
    .scan_en      (scan_en),
    .sweep_start  (sweep_start),
    .write_enable (write_enable),
    .taken        (quad_taken),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .sram_write   (wr_write),
    .sram_addr    (wr_addr),
    .sram_data    (wr_data),
    .sram_mask    (wr_mask)
  );

  // header FIFO
  dpe_hdr_fifo #(.WIDTH(96)) u_hdr_fifo (
    .wr_clk      (core_clk),
    .wr_rst_n    (core_ro_rst_n),
    .scan_en     (scan_en),
    .push        (hdr_push),
    .wr_data     (hdr_data),
    .full        (),
    .rd_clk      (ro_clk),
    .rd_sync_clk (ro_root_clk),
    .rd_rst_n    (ro_rst_n),
    .pop         (hdr_pop),
    .valid       (hdr_valid),
    .rd_data     (hdr_head)
  );

  // readout
  dpe_readout u_readout (
    .clk             (ro_clk),
    .rst_n           (ro_rst_n),
    .stop_sync       (ro_stop_sync),
    .quiet           (ro_quiet),
    .hdr_valid       (hdr_valid),
    .hdr_data        (hdr_head),
    .hdr_pop         (hdr_pop),
    .sram_read       (rd_read),
    .sram_addr       (rd_addr),
    .sram_data       (rd_data),
    .depth_valid     (depth_valid),
    .depth_ready     (depth_ready),
    .depth_data      (depth_data),
    .depth_last      (depth_last),
    .depth_hdr_valid (depth_hdr_valid),
    .depth_hdr_ready (depth_hdr_ready),
    .depth_hdr_data  (depth_hdr_data),
    .depth_hdr_last  (depth_hdr_last),
    .done_toggle     (done_toggle),
    .holding         (ro_holding),
    .accepted        (ro_accepted)
  );

  // a held beat or a waiting header makes a clk_ro restart count
  assign ro_waiting = ro_holding || hdr_valid;

  // partition 0
  dpe_quad u_quad0 (
    .clk_core      (quad_clk[0]),
    .clk_tdc       (tdc_clk),
    .rst_core_n    (rst_core_n),
    .rst_tdc_n     (rst_tdc_n),
    .ts_time       (ts0_time),
    .ts_pixel      (ts0_pixel),
    .ts_valid      (ts0_valid),
    .frm_req       (frm_req[0]),
    .frm_cmd       (frm_cmd[0]),
    .frm_mark      (frm_mark[0]),
    .frm_ack       (frm_ack[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_sel       (cfg_sel),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .stat_rd_ptr   (stat_rd_ptr[0]),
    .stat_idle     (stat_idle[0]),
    .stat_pop      (stat_pop[0]),
    .stat_wr       (stat_wr[0]),
    .stat_disc     (stat_disc[0]),
    .stat_wr_gray  (stat_wr_gray[0]),
    .stat_ovf      (stat_ovf[0]),
    .stat_tdc_busy (stat_tdc_busy[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_link[0])
  );

  // partition 1
  dpe_quad u_quad1 (
    .clk_core      (quad_clk[1]),
    .clk_tdc       (tdc_clk),
    .rst_core_n    (rst_core_n),
    .rst_tdc_n     (rst_tdc_n),
    .ts_time       (ts1_time),
    .ts_pixel      (ts1_pixel),
    .ts_valid      (ts1_valid),
    .frm_req       (frm_req[1]),
    .frm_cmd       (frm_cmd[1]),
    .frm_mark      (frm_mark[1]),
    .frm_ack       (frm_ack[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_sel       (cfg_sel),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .stat_rd_ptr   (stat_rd_ptr[1]),
    .stat_idle     (stat_idle[1]),
    .stat_pop      (stat_pop[1]),
    .stat_wr       (stat_wr[1]),
    .stat_disc     (stat_disc[1]),
    .stat_wr_gray  (stat_wr_gray[1]),
    .stat_ovf      (stat_ovf[1]),
    .stat_tdc_busy (stat_tdc_busy[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[0]),
    .scan_out      (scan_link[1])
  );

  // partition 2
  dpe_quad u_quad2 (
    .clk_core      (quad_clk[2]),
    .clk_tdc       (tdc_clk),
    .rst_core_n    (rst_core_n),
    .rst_tdc_n     (rst_tdc_n),
    .ts_time       (ts2_time),
    .ts_pixel      (ts2_pixel),
    .ts_valid      (ts2_valid),
    .frm_req       (frm_req[2]),
    .frm_cmd       (frm_cmd[2]),
    .frm_mark      (frm_mark[2]),
    .frm_ack       (frm_ack[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_sel       (cfg_sel),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .stat_rd_ptr   (stat_rd_ptr[2]),
    .stat_idle     (stat_idle[2]),
    .stat_pop      (stat_pop[2]),
    .stat_wr       (stat_wr[2]),
    .stat_disc     (stat_disc[2]),
    .stat_wr_gray  (stat_wr_gray[2]),
    .stat_ovf      (stat_ovf[2]),
    .stat_tdc_busy (stat_tdc_busy[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[1]),
    .scan_out      (scan_link[2])
  );

  // partition 3
  dpe_quad u_quad3 (
    .clk_core      (quad_clk[3]),
    .clk_tdc       (tdc_clk),
    .rst_core_n    (rst_core_n),
    .rst_tdc_n     (rst_tdc_n),
    .ts_time       (ts3_time),
    .ts_pixel      (ts3_pixel),
    .ts_valid      (ts3_valid),
    .frm_req       (frm_req[3]),
    .frm_cmd       (frm_cmd[3]),
    .frm_mark      (frm_mark[3]),
    .frm_ack       (frm_ack[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_sel       (cfg_sel),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .stat_rd_ptr   (stat_rd_ptr[3]),
    .stat_idle     (stat_idle[3]),
    .stat_pop      (stat_pop[3]),
    .stat_wr       (stat_wr[3]),
    .stat_disc     (stat_disc[3]),
    .stat_wr_gray  (stat_wr_gray[3]),
    .stat_ovf      (stat_ovf[3]),
    .stat_tdc_busy (stat_tdc_busy[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[2]),
    .scan_out      (scan_out)
  );

  // depth buffer, port A written on clk_core, port B read on clk_ro
  sram_dp_512x32 u_depth0 (
    .a_clk  (core_clk),
    .a_men  (wr_write[0]),
    .a_wen  (wr_write[0]),
    .a_ren  (1'b0),
    .a_addr (wr_addr[0]),
    .a_din  (wr_data[0]),
    .a_bm   (wr_mask[0]),
    .a_dout (unused_dout[0]),
    .b_clk  (ro_clk),
    .b_men  (rd_read[0]),
    .b_wen  (1'b0),
    .b_ren  (rd_read[0]),
    .b_addr (rd_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (rd_data[0])
  );

  sram_dp_512x32 u_depth1 (
    .a_clk  (core_clk),
    .a_men  (wr_write[1]),
    .a_wen  (wr_write[1]),
    .a_ren  (1'b0),
    .a_addr (wr_addr[1]),
    .a_din  (wr_data[1]),
    .a_bm   (wr_mask[1]),
    .a_dout (unused_dout[1]),
    .b_clk  (ro_clk),
    .b_men  (rd_read[1]),
    .b_wen  (1'b0),
    .b_ren  (rd_read[1]),
    .b_addr (rd_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (rd_data[1])
  );

  sram_dp_512x32 u_depth2 (
    .a_clk  (core_clk),
    .a_men  (wr_write[2]),
    .a_wen  (wr_write[2]),
    .a_ren  (1'b0),
    .a_addr (wr_addr[2]),
    .a_din  (wr_data[2]),
    .a_bm   (wr_mask[2]),
    .a_dout (unused_dout[2]),
    .b_clk  (ro_clk),
    .b_men  (rd_read[2]),
    .b_wen  (1'b0),
    .b_ren  (rd_read[2]),
    .b_addr (rd_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (rd_data[2])
  );

  sram_dp_512x32 u_depth3 (
    .a_clk  (core_clk),
    .a_men  (wr_write[3]),
    .a_wen  (wr_write[3]),
    .a_ren  (1'b0),
    .a_addr (wr_addr[3]),
    .a_din  (wr_data[3]),
    .a_bm   (wr_mask[3]),
    .a_dout (unused_dout[3]),
    .b_clk  (ro_clk),
    .b_men  (rd_read[3]),
    .b_wen  (1'b0),
    .b_ren  (rd_read[3]),
    .b_addr (rd_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (rd_data[3])
  );

  // spare cells for metal-only changes, two flops a cluster in each clock domain
  dpe_spare_cluster u_spare00 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare01 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare02 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare03 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare04 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare05 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare06 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare07 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare08 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare09 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare10 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare11 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare12 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare13 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare14 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare15 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare16 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare17 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare18 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare19 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare20 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare21 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare22 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare23 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare24 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare25 (.clk(core_clk), .rst_n(core_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare26 (.clk(apb_clk), .rst_n(apb_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare27 (.clk(apb_clk), .rst_n(apb_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare28 (.clk(ro_clk), .rst_n(ro_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare29 (.clk(ro_clk), .rst_n(ro_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare30 (.clk(ro_clk), .rst_n(ro_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare31 (.clk(ro_clk), .rst_n(ro_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare32 (.clk(ro_clk), .rst_n(ro_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare33 (.clk(ro_clk), .rst_n(ro_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare34 (.clk(ro_clk), .rst_n(ro_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare35 (.clk(ro_clk), .rst_n(ro_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare36 (.clk(tdc_clk), .rst_n(tdc_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare37 (.clk(tdc_clk), .rst_n(tdc_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare38 (.clk(tdc_clk), .rst_n(tdc_rst_n), .scan_en(scan_en));

endmodule
