// Frame sequencer

module dpe_seq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ptr_rst_n,
  input  logic            buffer_rst_n,
  input  logic            scan_en,

  input  logic            frame_start,
  input  logic            frame_end,

  input  logic [3:0]      quad_stop,
  input  logic [3:0][5:0] wr_gray,
  input  logic [3:0][5:0] rd_ptr,
  input  logic [3:0]      quad_idle,
  input  logic [3:0]      cfg_req,
  input  logic [3:0]      cfg_ack,
  input  logic [3:0]      frm_ack,
  output logic [3:0]      frm_req,
  output logic [3:0]      frm_cmd,
  output logic [3:0][5:0] frm_mark,
  output logic [3:0]      quad_run,
  output logic [3:0]      quad_waiting,

  output logic            ovf_snap,
  input  logic [3:0][15:0] ovf_delta,
  output logic            sweep_start,
  output logic            write_enable,
  input  logic            done_toggle,
  output logic            hdr_push,
  output logic [95:0]     hdr_data,

  output logic            frame_open,
  output logic            sweep_busy,
  output logic            buffer_full,
  output logic            clearing,
  output logic [15:0]     ignored_edges,
  output logic [15:0]     frames_ended,
  output logic [15:0]     frames_dropped
);

  typedef enum logic [1:0] {IDLE, OPEN, ENDING} state_t;

  state_t          state;
  logic            start_in;
  logic            end_in;
  logic            start_prev;
  logic            end_prev;
  logic            start_edge;
  logic            end_edge;
  logic [3:0][5:0] wr_sync;
  logic [3:0][5:0] wr_ptr;
  logic [3:0]      start_pending;
  logic [3:0]      end_pending;
  logic [3:0]      end_done;
  logic [3:0][5:0] start_mark;
  logic [3:0][5:0] end_mark;
  logic            kept_start;
  logic [3:0][5:0] kept_mark;
  logic            write_frame;
  logic [15:0]     dropped_since_header;
  logic [3:0]      clear_busy;
  logic [2:0]      clear_wait;
  logic            done_sync;
  logic            done_prev;
  logic [4:0]      flush_wait;
  logic            records_clk;
  logic            command_clk;
  logic            hdr_push_next;

  // write pointers
  // Reset with either core or clk_tdc reset, because a clk_tdc reset moves
  // every Gray bit of the pointer at once.
  dpe_sync #(.WIDTH(24)) u_sync_wr (.clk(clk), .rst_n(ptr_rst_n), .d(wr_gray), .q(wr_sync));

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      wr_ptr[q][5] = wr_sync[q][5];
      for (int b = 4; b >= 0; b--) wr_ptr[q][b] = wr_ptr[q][b+1] ^ wr_sync[q][b];
    end
  end

  // flush window after a clk_tdc reset
  // A partition that is stopped when rst_tdc_n pulses must still see the
  // flush on its own clock, or its FIFO write side stays in reset and drops
  // timestamps without a count. Run every partition for 31 cycles after the
  // synchronized release.
  always_ff @(posedge clk or negedge ptr_rst_n) begin
    if (!ptr_rst_n) begin
      flush_wait <= 5'd31;
    end else if (flush_wait != 5'd0) begin
      flush_wait <= flush_wait - 5'd1;
    end
  end

  // partition run requests
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_waiting[q] = (state != IDLE) && (wr_ptr[q] != rd_ptr[q]);
      quad_run[q] = !quad_stop[q] || frm_req[q] || frm_ack[q] || cfg_req[q] || cfg_ack[q]
                    || quad_waiting[q] || !quad_idle[q] || (flush_wait != 5'd0);
    end
  end

  // frame edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_in   <= 1'b0;
      end_in     <= 1'b0;
      start_prev <= 1'b0;
      end_prev   <= 1'b0;
    end else begin
      start_in   <= frame_start;
      end_in     <= frame_end;
      start_prev <= start_in;
      end_prev   <= end_in;
    end
  end

  assign start_edge = start_in && !start_prev;
  assign end_edge   = end_in && !end_prev;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      start_pending <= '0;
      end_pending   <= '0;
      end_done      <= '0;
      kept_start    <= 1'b0;
      write_frame   <= 1'b0;
      ovf_snap      <= 1'b0;
      sweep_start   <= 1'b0;
      hdr_push      <= 1'b0;
      frm_req       <= '0;
    end else begin
      ovf_snap    <= 1'b0;
      sweep_start <= 1'b0;
      hdr_push    <= 1'b0;

      case (state)
        IDLE: begin
          if (start_edge) begin
            start_pending <= 4'b1111;
            state         <= OPEN;
          end
        end

        OPEN: begin
          if (end_edge) begin
            end_pending <= 4'b1111;
            write_frame <= !buffer_full;
            ovf_snap    <= 1'b1;
            sweep_start <= 1'b1;
            state       <= ENDING;
          end
        end

        default: begin
          if (start_edge && !kept_start) kept_start <= 1'b1;

          if (end_done == 4'b1111) begin
            end_done    <= '0;
            write_frame <= 1'b0;

            if (write_frame) hdr_push <= 1'b1;

            if (kept_start || start_edge) begin
              start_pending <= 4'b1111;
              kept_start    <= 1'b0;
              state         <= OPEN;
            end else begin
              state <= IDLE;
            end
          end
        end
      endcase

      // command channels
      // A start is acknowledged before the same partition is sent its end.
      for (int q = 0; q < 4; q++) begin
        if (!frm_req[q] && !frm_ack[q]) begin
          if (start_pending[q] || end_pending[q]) frm_req[q] <= 1'b1;
        end else if (frm_req[q] && frm_ack[q]) begin
          frm_req[q] <= 1'b0;
          if (frm_cmd[q]) begin
            end_pending[q] <= 1'b0;
            end_done[q]    <= 1'b1;
          end else begin
            start_pending[q] <= 1'b0;
          end
        end
      end
    end
  end

  // frame marks, counts and header
  // Each of these loads on a frame edge or while the partitions report
  // their ends. Both gates also open while the partitions clear after a
  // reset, so that a simulation that starts in reset still clocks the reset
  // values in.
  dpe_clk_gate u_gate_records (
    .clk       (clk),
    .enable    (start_edge || end_edge || (|end_done) || clearing),
    .scan_en   (scan_en),
    .gated_clk (records_clk)
  );

  always_ff @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_data             <= '0;
      ignored_edges        <= '0;
      frames_ended         <= '0;
      frames_dropped       <= '0;
      dropped_since_header <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (end_edge && ignored_edges != 16'hffff) ignored_edges <= ignored_edges + 16'd1;
        end

        OPEN: begin
          if (start_edge && ignored_edges != 16'hffff) ignored_edges <= ignored_edges + 16'd1;
        end

        default: begin
          if ((start_edge && kept_start) || end_edge) begin
            if (ignored_edges != 16'hffff) ignored_edges <= ignored_edges + 16'd1;
          end

          if (end_done == 4'b1111) begin
            frames_ended <= frames_ended + 16'd1;

            if (write_frame) begin
              hdr_data[15:0]       <= frames_ended;
              hdr_data[31:16]      <= dropped_since_header;
              hdr_data[47:32]      <= ovf_delta[0];
              hdr_data[63:48]      <= ovf_delta[1];
              hdr_data[79:64]      <= ovf_delta[2];
              hdr_data[95:80]      <= ovf_delta[3];
              dropped_since_header <= '0;
            end else begin
              frames_dropped       <= frames_dropped + 16'd1;
              dropped_since_header <= dropped_since_header + 16'd1;
            end
          end
        end
      endcase
    end
  end

  // frame marks
  // Cleared by the clk_tdc reset as well, as the partitions clear theirs in
  // the flush, so that no mark taken before a clk_tdc reset is sent after it.
  always_ff @(posedge records_clk or negedge ptr_rst_n) begin
    if (!ptr_rst_n) begin
      start_mark <= '0;
      end_mark   <= '0;
      kept_mark  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) start_mark <= wr_ptr;
        end

        OPEN: begin
          if (end_edge) end_mark <= wr_ptr;
        end

        default: begin
          if (start_edge && !kept_start) kept_mark <= wr_ptr;

          if ((end_done == 4'b1111) && (kept_start || start_edge)) begin
            start_mark <= kept_start ? kept_mark : wr_ptr;
          end
        end
      endcase
    end
  end

  // command fields
  dpe_clk_gate u_gate_commands (
    .clk       (clk),
    .enable    ((|start_pending) || (|end_pending) || clearing),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_cmd <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (!frm_req[q] && !frm_ack[q]) begin
          if (start_pending[q]) frm_cmd[q] <= 1'b0;
          else if (end_pending[q]) frm_cmd[q] <= 1'b1;
        end
      end
    end
  end

  // A command's mark is cleared with the others by a clk_tdc reset while
  // the command waits in its handshake. The partition's own flush, which
  // follows, clears any mark that it took in between.
  always_ff @(posedge command_clk or negedge ptr_rst_n) begin
    if (!ptr_rst_n) begin
      frm_mark <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (!frm_req[q] && !frm_ack[q]) begin
          if (start_pending[q]) frm_mark[q] <= start_mark[q];
          else if (end_pending[q]) frm_mark[q] <= end_mark[q];
        end
      end
    end
  end

  assign frame_open   = state == OPEN;
  assign sweep_busy   = state == ENDING;
  assign write_enable = sweep_busy && write_frame;

  // buffer-full flag
  // Set on the edge that pushes the header, from the push's next value, so
  // that a frame end in the cycle after a written frame's sweep already
  // finds the buffer full. Cleared by the readout's done toggle. A readout
  // reset frees it as well, through its own synchronizer.
  assign hdr_push_next = (state != IDLE) && (state != OPEN) && (end_done == 4'b1111) && write_frame;

  dpe_sync u_sync_done (.clk(clk), .rst_n(buffer_rst_n), .d(done_toggle), .q(done_sync));

  always_ff @(posedge clk or negedge buffer_rst_n) begin
    if (!buffer_rst_n) begin
      done_prev   <= 1'b0;
      buffer_full <= 1'b0;
    end else begin
      done_prev <= done_sync;
      if (hdr_push_next) buffer_full <= 1'b1;
      else if (done_sync != done_prev) buffer_full <= 1'b0;
    end
  end

  // clearing after reset
  // Wait a few cycles before trusting stat_idle, so that a partition whose
  // reset is released later than ours is not taken as done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_wait <= '0;
      clear_busy <= 4'b1111;
    end else if (clear_wait != 3'd7) begin
      clear_wait <= clear_wait + 3'd1;
    end else begin
      clear_busy <= clear_busy & ~quad_idle;
    end
  end

  assign clearing = |clear_busy;

endmodule
