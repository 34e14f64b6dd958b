// Timestamp FIFO

module quad_ts_fifo (
  input  logic        clk_tdc,
  input  logic        clk_core,
  input  logic        rst_tdc_n,
  input  logic        rst_core_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [13:0] ts_time,
  input  logic [9:0]  ts_pixel,
  input  logic        ts_valid,
  output logic [5:0]  wr_gray,
  output logic        overflow,
  output logic        tdc_busy,

  input  logic        advance,
  output logic [5:0]  rd_ptr,
  output logic [5:0]  wr_ptr,
  output logic [23:0] head,
  output logic        flush
);

  localparam int DEPTH = 32;

  logic        write_rst_in_n;
  logic        write_rst_n;
  logic        core_flushed;
  logic        core_flushed_tdc;
  logic        write_ready;

  logic        in_valid;
  logic [23:0] in_entry;
  logic [23:0] hold0;
  logic [23:0] hold1;
  logic [1:0]  hold_count;
  logic [1:0]  hold_left;
  logic [5:0]  wr_bin;
  logic [5:0]  wr_bin_next;
  logic [5:0]  rd_gray;
  logic [5:0]  rd_gray_tdc;
  logic        full;
  logic        write;
  logic        accept;
  logic [23:0] mem [DEPTH];
  logic        hold0_load;
  logic        hold0_clk;
  logic        hold1_load;
  logic        hold1_clk;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  logic [5:0]  wr_gray_core;
  logic [5:0]  wr_gray_bin;
  logic        write_running;
  logic [5:0]  rd_ptr_next;

  // hold the write side in reset until the read side has flushed
  assign write_rst_in_n = rst_tdc_n & rst_core_n;

  dpe_sync u_flushed_sync (
    .clk   (clk_tdc),
    .rst_n (write_rst_in_n),
    .d     (core_flushed),
    .q     (core_flushed_tdc)
  );

  // The flush state ends as soon as the write side runs, so keep the
  // permission until the next reset.
  always_ff @(posedge clk_tdc or negedge write_rst_in_n) begin
    if (!write_rst_in_n) begin
      write_ready <= 1'b0;
    end else if (core_flushed_tdc) begin
      write_ready <= 1'b1;
    end
  end

  dpe_reset_sync u_write_reset (
    .clk       (clk_tdc),
    .rst_in_n  (write_rst_in_n),
    .ready     (core_flushed_tdc | write_ready),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  // input register
  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ts_valid;
    end
  end

  always_ff @(posedge clk_tdc) begin
    if (ts_valid) begin
      in_entry <= {ts_time, ts_pixel};
    end
  end

  // full check against the synchronized read pointer
  dpe_sync #(.WIDTH(6)) u_rd_sync (
    .clk   (clk_tdc),
    .rst_n (write_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_tdc)
  );

  assign full = (wr_gray == {~rd_gray_tdc[5:4], rd_gray_tdc[3:0]});
  assign write = (hold_count != 2'd0) && !full;
  assign accept = in_valid && ((hold_count != 2'd2) || write);
  assign hold_left = hold_count - {1'b0, write};
  assign wr_bin_next = wr_bin + 6'd1;

  // holding stage
  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_left + {1'b0, accept};
    end
  end

  // Each holding register loads through a clock gate on its own load
  // condition: hold0 takes the input when the stage is left empty and
  // otherwise moves up from hold1 on a write.
  assign hold0_load = write || (accept && hold_left == 2'd0);
  assign hold1_load = accept && hold_left != 2'd0;

  dpe_clk_gate u_gate_hold0 (
    .clk       (clk_tdc),
    .enable    (hold0_load),
    .scan_en   (scan_en),
    .gated_clk (hold0_clk)
  );

  dpe_clk_gate u_gate_hold1 (
    .clk       (clk_tdc),
    .enable    (hold1_load),
    .scan_en   (scan_en),
    .gated_clk (hold1_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= (accept && hold_left == 2'd0) ? in_entry : hold1;
  end

  always_ff @(posedge hold1_clk) begin
    hold1 <= in_entry;
  end

  // FIFO write
  // Each entry is a register of its own behind a clock gate, opened by the
  // write that the write pointer selects, and the gate is its only load
  // enable. The write pointer stays on the ungated clock: its reset is
  // asynchronous, and a gate shut through reset would leave it at its
  // power-up value.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [23:0] data;

    assign entry_write[i] = write && (wr_bin[4:0] == 5'(i));

    dpe_clk_gate u_gate (
      .clk       (clk_tdc),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= hold0;
    end

    assign mem[i] = data;
  end

  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) begin
      wr_bin <= 6'd0;
      wr_gray <= 6'd0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // overflow and busy flags
  // Busy is held high while the write side is in reset, so that the top's
  // clk_tdc gate stays open until the flush handshake has released it. A gate
  // shut earlier leaves the write side in reset until the next timestamp,
  // which its input register would then miss.
  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) begin
      overflow <= 1'b0;
      tdc_busy <= 1'b1;
    end else begin
      overflow <= in_valid && !accept;
      tdc_busy <= ts_valid || (hold_left + {1'b0, accept} != 2'd0);
    end
  end

  // read side view of the write pointer
  dpe_sync #(.WIDTH(6)) u_wr_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      wr_gray_bin[i] = ^(wr_gray_core >> i);
    end
  end

  // The pointer takes one more register than the flush request, so that a
  // pointer cut short by an asynchronous write side reset is never used.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ptr <= 6'd0;
    end else begin
      wr_ptr <= wr_gray_bin;
    end
  end

  // flush request from the write side reset
  dpe_sync u_running_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_rst_n),
    .q     (write_running)
  );

  assign flush = !write_running;

  // read pointer
  always_comb begin
    rd_ptr_next = rd_ptr;
    if (flush) begin
      rd_ptr_next = 6'd0;
    end else if (advance) begin
      rd_ptr_next = rd_ptr + 6'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_ptr <= 6'd0;
      rd_gray <= 6'd0;
      core_flushed <= 1'b1;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      core_flushed <= flush;
    end
  end

  assign head = mem[rd_ptr[4:0]];

  // spare cells for metal-only changes on the write side
  dpe_spare_cluster u_spare_write0 (.clk(clk_tdc), .rst_n(write_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare_write1 (.clk(clk_tdc), .rst_n(write_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare_write2 (.clk(clk_tdc), .rst_n(write_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare_write3 (.clk(clk_tdc), .rst_n(write_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare_write4 (.clk(clk_tdc), .rst_n(write_rst_n), .scan_en(scan_en));
  dpe_spare_cluster u_spare_write5 (.clk(clk_tdc), .rst_n(write_rst_n), .scan_en(scan_en));

endmodule
