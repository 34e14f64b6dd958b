// Frame, configuration and status control

module quad_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frm_req,
  input  logic        frm_cmd,
  input  logic [5:0]  frm_mark,
  output logic        frm_ack,

  input  logic        cfg_req,
  input  logic [1:0]  cfg_sel,
  input  logic [9:0]  cfg_addr,
  input  logic [7:0]  cfg_data,
  output logic        cfg_ack,

  output logic        phase_b,
  input  logic [5:0]  rd_ptr,
  input  logic [5:0]  wr_ptr,
  input  logic        flush,
  output logic        check,
  input  logic        head_clear,
  input  logic        pipe_empty,
  output logic        pop,
  output logic        discard,

  output logic        sweep_start,
  output logic        sweep_report,
  input  logic        sweep_done,

  output logic [7:0]  bg_level,
  output logic [2:0]  shape_shift,
  output logic [9:0]  threshold,
  output logic        shape_we,
  output logic [5:0]  shape_addr,
  output logic [7:0]  shape_data,
  output logic        offset_we,
  output logic [9:0]  offset_pixel,
  output logic [7:0]  offset_data,

  input  logic        write_valid,
  output logic        stat_idle,
  output logic        stat_pop,
  output logic        stat_wr,
  output logic        stat_disc
);

  typedef enum logic [2:0] {
    CLEAR,
    CLEARING,
    IDLE,
    DISCARD,
    OPEN,
    ENDING,
    DRAIN,
    SWEEP
  } state_t;

  state_t      state;
  logic        frm_req_r;
  logic        frm_cmd_r;
  logic [5:0]  frm_mark_r;
  logic        cfg_req_r;
  logic [1:0]  cfg_sel_r;
  logic [9:0]  cfg_addr_r;
  logic [7:0]  cfg_data_r;
  logic [5:0]  start_mark;
  logic [5:0]  end_mark;
  logic        command;
  logic        config_write;
  logic        entries;
  logic        idle_now;
  logic [5:0]  start_distance;
  logic [5:0]  end_distance;
  logic        start_ahead;
  logic        end_ahead;
  logic [7:0]  bg_level_next;
  logic [2:0]  shape_shift_next;
  logic [7:0]  threshold_low_next;

  // request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_req_r <= 1'b0;
      cfg_req_r <= 1'b0;
    end else begin
      frm_req_r <= frm_req;
      cfg_req_r <= cfg_req;
    end
  end

  // Take the fields only while their request is high. The handshake holds
  // them until the acknowledge, so they are loaded whenever the captured
  // request is read, and they are x only before the first request.
  always_ff @(posedge clk) begin
    if (frm_req) begin
      frm_cmd_r <= frm_cmd;
      frm_mark_r <= frm_mark;
    end
    if (cfg_req) begin
      cfg_sel_r <= cfg_sel;
      cfg_addr_r <= cfg_addr;
      cfg_data_r <= cfg_data;
    end
  end

  // A and B cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_b <= 1'b0;
    end else begin
      phase_b <= !phase_b;
    end
  end

  // pop and discard at the FIFO head
  assign entries = (rd_ptr != wr_ptr);
  assign command = frm_req_r && !frm_ack;

  assign check = !phase_b && !flush && entries && !discard;

  // A mark lies 1 to 32 entries ahead of the read pointer, or has been
  // passed. The top takes its marks from its own view of the write pointer,
  // a few cycles before the command arrives, so an open frame can pop past
  // the end mark meanwhile. A passed mark counts as reached.
  assign start_distance = start_mark - rd_ptr;
  assign end_distance = end_mark - rd_ptr;
  assign start_ahead = (start_distance != 6'd0) && (start_distance <= 6'd32);
  assign end_ahead = (end_distance != 6'd0) && (end_distance <= 6'd32);

  assign pop = phase_b && !flush && head_clear &&
               ((state == OPEN) || ((state == ENDING) && end_ahead));

  assign discard = !flush && entries && (state == DISCARD) && start_ahead;

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      frm_ack <= 1'b0;
      start_mark <= 6'd0;
      end_mark <= 6'd0;
    end else begin
      if (!frm_req_r) begin
        frm_ack <= 1'b0;
      end

      case (state)
        CLEAR: begin
          state <= CLEARING;
        end
        CLEARING: begin
          if (sweep_done) begin
            state <= IDLE;
          end
        end
        IDLE, OPEN: begin
          if (command && !frm_cmd_r) begin
            frm_ack <= 1'b1;
            start_mark <= frm_mark_r;
            state <= DISCARD;
          end else if (command && frm_cmd_r) begin
            end_mark <= frm_mark_r;
            state <= (state == OPEN) ? ENDING : DRAIN;
          end
        end
        DISCARD: begin
          if (!start_ahead) begin
            state <= OPEN;
          end
        end
        ENDING: begin
          if (!end_ahead) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipe_empty) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            frm_ack <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // clear the marks while the write side is in reset
      if (flush) begin
        start_mark <= 6'd0;
        end_mark <= 6'd0;
      end
    end
  end

  assign sweep_start = (state == CLEAR) || ((state == DRAIN) && pipe_empty);
  assign sweep_report = (state == DRAIN);

  // configuration writes, offsets in B cycles only
  assign config_write = cfg_req_r && !cfg_ack;
  assign offset_we = config_write && (cfg_sel_r == 2'd0) && phase_b;
  assign offset_pixel = cfg_addr_r;
  assign offset_data = cfg_data_r;
  assign shape_we = config_write && (cfg_sel_r == 2'd1);
  assign shape_addr = cfg_addr_r[5:0];
  assign shape_data = cfg_data_r;

  // EM settings
  // Bytes 0 to 2 wait in holding registers and byte 3 applies all of them
  // on one edge, so that no event or pixel sees a half-written setting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      bg_level <= 8'd8;
      shape_shift <= 3'd3;
      threshold <= 10'd128;
      bg_level_next <= 8'd8;
      shape_shift_next <= 3'd3;
      threshold_low_next <= 8'd128;
    end else begin
      if (!cfg_req_r) begin
        cfg_ack <= 1'b0;
      end else if (config_write && ((cfg_sel_r != 2'd0) || phase_b)) begin
        cfg_ack <= 1'b1;
      end

      if (config_write && (cfg_sel_r == 2'd2)) begin
        case (cfg_addr_r)
          10'd0: bg_level_next <= cfg_data_r;
          10'd1: shape_shift_next <= cfg_data_r[2:0];
          10'd2: threshold_low_next <= cfg_data_r;
          10'd3: begin
            bg_level <= bg_level_next;
            shape_shift <= shape_shift_next;
            threshold <= {cfg_data_r[1:0], threshold_low_next};
          end
          default: ;
        endcase
      end
    end
  end

  // Idle is registered, so it is computed from what can still start: the
  // top itself keeps the clock on for new requests and open-frame entries.
  assign idle_now = ((state == IDLE) || ((state == OPEN) && !entries)) &&
                    pipe_empty && !flush &&
                    !command && !(frm_req && !frm_ack) &&
                    !config_write && !(cfg_req && !cfg_ack);

  // status outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_idle <= 1'b0;
      stat_pop <= 1'b0;
      stat_wr <= 1'b0;
      stat_disc <= 1'b0;
    end else begin
      stat_idle <= idle_now;
      stat_pop <= pop;
      stat_wr <= write_valid;
      stat_disc <= discard;
    end
  end

endmodule
