// Register file

module dpe_regs (
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             apb_core_rst_n,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  output logic [3:0]       quad_stop,
  output logic             tdc_stop,
  output logic             ro_stop,
  output logic             perf_clear,

  output logic [3:0]       cfg_req,
  output logic [1:0]       cfg_sel,
  output logic [9:0]       cfg_addr,
  output logic [7:0]       cfg_data,
  input  logic [3:0]       cfg_ack,

  input  logic             frame_open,
  input  logic             sweep_busy,
  input  logic             buffer_full,
  input  logic             clearing,
  input  logic [3:0]       quad_running,
  input  logic             tdc_running,
  input  logic             ro_running,
  input  logic [15:0]      ignored_edges,
  input  logic [15:0]      frames_ended,
  input  logic [15:0]      frames_dropped,
  input  logic [3:0][23:0] pops,
  input  logic [3:0][23:0] span,
  input  logic [3:0][4:0]  latency,
  input  logic [3:0][15:0] discards,
  input  logic [3:0][15:0] overflow,
  input  logic [5:0][23:0] clock_latency
);

  // ID above the revision field, "DPE" in ASCII
  localparam logic [23:0] ID_NAME = 24'h44_5045;

  // register word addresses (byte address / 4)
  localparam logic [9:0] A_CTRL       = 10'h001;
  localparam logic [9:0] A_STATUS     = 10'h002;
  localparam logic [9:0] A_FRAME      = 10'h003;
  localparam logic [9:0] A_EM_CFG     = 10'h004;
  localparam logic [9:0] A_TBL_ADDR   = 10'h008;
  localparam logic [9:0] A_TBL_DATA   = 10'h009;
  localparam logic [9:0] A_PERF_CLEAR = 10'h00c;

  typedef enum logic [2:0] {P_IDLE, P_WAIT, P_RAISE, P_REQUEST, P_DONE} apb_state_t;
  typedef enum logic [1:0] {C_IDLE, C_CONFIG, C_ACK} core_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic [9:0]  request_addr;
  logic [31:0] request_data;
  logic        request_write;
  logic        pready_reg;
  logic        pslverr_reg;
  logic        ack_sync;
  logic        setup_access;
  logic        fields_load;

  core_state_t core_state;
  logic        request_sync;
  logic        ack;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [5:0]  ctrl;
  logic [7:0]  bg_level;
  logic [2:0]  shape_shift;
  logic [9:0]  threshold;
  logic [9:0]  table_index;
  logic [1:0]  table_quad;
  logic        table_all;
  logic        table_shape;
  logic [3:0]  cfg_mask;
  logic [1:0]  cfg_byte;
  logic        cfg_em;
  logic [1:0]  running_sync;
  logic [7:0][23:0] latency_table;
  logic        settings_clk;
  logic        id_read;
  logic [7:0]  revision;
  logic        rev_bit_0, rev_bit_1, rev_bit_2, rev_bit_3;
  logic        rev_bit_4, rev_bit_5, rev_bit_6, rev_bit_7;

  assign latency_table = {48'd0, clock_latency};

  // Revision field, 0x03
  // Each bit has a tie-high and a tie-low cell side by side, and only one of
  // them is wired, so that a metal change alone can set the bit. The bits go
  // through a kept instance, since synthesis would otherwise drop the unwired
  // ties and fold the wired ones into the read multiplexer.
  sg13g2_tiehi rev_bit_0_hi (.L_HI(rev_bit_0));
  sg13g2_tielo rev_bit_0_lo (.L_LO());
  sg13g2_tiehi rev_bit_1_hi (.L_HI(rev_bit_1));
  sg13g2_tielo rev_bit_1_lo (.L_LO());
  sg13g2_tiehi rev_bit_2_hi (.L_HI());
  sg13g2_tielo rev_bit_2_lo (.L_LO(rev_bit_2));
  sg13g2_tiehi rev_bit_3_hi (.L_HI());
  sg13g2_tielo rev_bit_3_lo (.L_LO(rev_bit_3));
  sg13g2_tiehi rev_bit_4_hi (.L_HI());
  sg13g2_tielo rev_bit_4_lo (.L_LO(rev_bit_4));
  sg13g2_tiehi rev_bit_5_hi (.L_HI());
  sg13g2_tielo rev_bit_5_lo (.L_LO(rev_bit_5));
  sg13g2_tiehi rev_bit_6_hi (.L_HI());
  sg13g2_tielo rev_bit_6_lo (.L_LO(rev_bit_6));
  sg13g2_tiehi rev_bit_7_hi (.L_HI());
  sg13g2_tielo rev_bit_7_lo (.L_LO(rev_bit_7));

  assign id_read = apb_paddr[11:2] == 10'd0 && !apb_pwrite;

  dpe_revision u_revision (
    .bits   ({rev_bit_7, rev_bit_6, rev_bit_5, rev_bit_4, rev_bit_3, rev_bit_2, rev_bit_1, rev_bit_0}),
    .select (id_read),
    .value  (revision)
  );

  // APB side
  // Only ID is answered here. Every other access crosses to the core with a
  // four-phase handshake.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state   <= P_IDLE;
      pready_reg  <= 1'b1;
      pslverr_reg <= 1'b1;
      apb_prdata  <= '0;
    end else begin
      pready_reg  <= 1'b0;
      pslverr_reg <= 1'b0;

      case (apb_state)
        P_IDLE: begin
          if (apb_psel && !apb_penable) begin
            if (!apb_core_rst_n) begin
              pready_reg  <= 1'b1;
              pslverr_reg <= 1'b1;
              apb_prdata  <= '0;
              apb_state   <= P_DONE;
            end else if (id_read) begin
              pready_reg <= 1'b1;
              apb_prdata <= {ID_NAME, revision};
              apb_state  <= P_DONE;
            end else begin
              apb_state <= request ? P_WAIT : P_RAISE;
            end
          end else if (apb_psel && apb_penable) begin
            // access phase whose setup fell in the APB reset
            pready_reg  <= 1'b1;
            pslverr_reg <= 1'b1;
            apb_prdata  <= '0;
            apb_state   <= P_DONE;
          end
        end

        // An access that a core reset cuts ends with an error. The core
        // reset also drops the request, so the core never performs it after
        // the reset.
        P_WAIT, P_RAISE, P_REQUEST: begin
          if (!apb_core_rst_n) begin
            pready_reg  <= 1'b1;
            pslverr_reg <= 1'b1;
            apb_prdata  <= '0;
            apb_state   <= P_DONE;
          end else if (apb_state == P_WAIT) begin
            if (!request) apb_state <= P_RAISE;
          end else if (apb_state == P_RAISE) begin
            if (!ack_sync) apb_state <= P_REQUEST;
          end else if (ack_sync) begin
            pready_reg <= 1'b1;
            apb_prdata <= request_write ? 32'd0 : read_data;
            apb_state  <= P_DONE;
          end
        end

        default: begin
          apb_state <= P_IDLE;
        end
      endcase
    end
  end

  // request channel
  // Reset by the core reset alone, so that an APB reset lets a request
  // under way finish in the core. The fields load only while no request is
  // up, since the core samples them when it takes one, and the request
  // rises a cycle later, once the previous acknowledge has fallen.
  dpe_sync u_sync_ack (.clk(apb_clk), .rst_n(apb_core_rst_n), .d(ack), .q(ack_sync));

  assign setup_access = (apb_state == P_IDLE) && apb_psel && !apb_penable && apb_core_rst_n && !id_read;
  assign fields_load = !request && (setup_access || (apb_state == P_WAIT));

  always_ff @(posedge apb_clk or negedge apb_core_rst_n) begin
    if (!apb_core_rst_n) begin
      request       <= 1'b0;
      request_addr  <= '0;
      request_data  <= '0;
      request_write <= 1'b0;
    end else begin
      if (request && ack_sync) begin
        request <= 1'b0;
      end else if (apb_state == P_RAISE && !ack_sync) begin
        request <= 1'b1;
      end

      if (fields_load) begin
        request_addr  <= apb_paddr[11:2];
        request_data  <= apb_pwdata;
        request_write <= apb_pwrite;
      end
    end
  end

  // answer every access with an error while the APB side is in reset
  assign apb_pready  = pready_reg;
  assign apb_pslverr = pslverr_reg;

  // core side
  dpe_sync u_sync_request (.clk(core_clk), .rst_n(core_rst_n), .d(request), .q(request_sync));
  dpe_sync #(.WIDTH(2)) u_sync_running (.clk(core_clk), .rst_n(core_rst_n), .d({ro_running, tdc_running}), .q(running_sync));

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (request_addr)
      A_CTRL:     read_value = {26'd0, ctrl};
      A_STATUS:   read_value = {ignored_edges, 6'd0, running_sync, quad_running, clearing, buffer_full, sweep_busy, frame_open};
      A_FRAME:    read_value = {frames_dropped, frames_ended};
      A_EM_CFG:   read_value = {6'd0, threshold, 5'd0, shape_shift, bg_level};
      A_TBL_ADDR: read_value = {18'd0, table_shape, table_all, table_quad, table_index};
      default: begin
        if (request_addr[9:4] == 6'h01) begin
          case (request_addr[1:0])
            2'd0: read_value = {8'd0, pops[request_addr[3:2]]};
            2'd1: read_value = {8'd0, span[request_addr[3:2]]};
            2'd2: read_value = {discards[request_addr[3:2]], 11'd0, latency[request_addr[3:2]]};
            default: read_value = {16'd0, overflow[request_addr[3:2]]};
          endcase
        end else if (request_addr[9:3] == 7'h04) begin
          read_value = {4'd0, latency_table[request_addr[2:0]][23:12], 4'd0, latency_table[request_addr[2:0]][11:0]};
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state  <= C_IDLE;
      ack         <= 1'b0;
      read_data   <= '0;
      ctrl        <= '0;
      table_index <= '0;
      perf_clear  <= 1'b0;
      cfg_req     <= '0;
      cfg_sel     <= '0;
      cfg_addr    <= '0;
      cfg_data    <= '0;
      cfg_mask    <= '0;
      cfg_byte    <= '0;
      cfg_em      <= 1'b0;
    end else begin
      perf_clear <= 1'b0;

      case (core_state)
        C_IDLE: begin
          if (request_sync && !ack) begin
            core_state <= C_ACK;
            ack        <= 1'b1;
            read_data  <= read_value;

            if (request_write) begin
              case (request_addr)
                A_CTRL: ctrl <= request_data[5:0];

                A_EM_CFG: begin
                  cfg_em      <= 1'b1;
                  cfg_mask    <= 4'b1111;
                  cfg_req     <= 4'b1111;
                  cfg_sel     <= 2'd2;
                  cfg_byte    <= 2'd0;
                  cfg_addr    <= 10'd0;
                  cfg_data    <= request_data[7:0];
                  ack         <= 1'b0;
                  core_state  <= C_CONFIG;
                end

                A_TBL_ADDR: table_index <= request_data[9:0];

                A_TBL_DATA: begin
                  cfg_em     <= 1'b0;
                  cfg_mask   <= table_all ? 4'b1111 : 4'b0001 << table_quad;
                  cfg_req    <= table_all ? 4'b1111 : 4'b0001 << table_quad;
                  cfg_sel    <= {1'b0, table_shape};
                  cfg_addr   <= table_index;
                  cfg_data   <= request_data[7:0];
                  ack        <= 1'b0;
                  core_state <= C_CONFIG;
                end

                A_PERF_CLEAR: perf_clear <= request_data[0];

                default: ;
              endcase
            end
          end
        end

        // configuration bytes
        // A byte is done when every partition involved has acknowledged and
        // dropped its acknowledge again.
        C_CONFIG: begin
          cfg_req <= cfg_req & ~cfg_ack;
          if (cfg_req == 4'd0 && (cfg_ack & cfg_mask) == 4'd0) begin
            if (cfg_em && cfg_byte != 2'd3) begin
              cfg_byte <= cfg_byte + 2'd1;
              cfg_addr <= {8'd0, cfg_byte + 2'd1};
              cfg_req  <= cfg_mask;
              case (cfg_byte)
                2'd0:    cfg_data <= {5'd0, shape_shift};
                2'd1:    cfg_data <= threshold[7:0];
                default: cfg_data <= {6'd0, threshold[9:8]};
              endcase
            end else begin
              if (!cfg_em) table_index <= table_index + 10'd1;
              ack        <= 1'b1;
              core_state <= C_ACK;
            end
          end
        end

        default: begin
          if (!request_sync) begin
            ack        <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // EM settings and table address
  // These load only in an access, while the synchronized request is high.
  // The gate also opens while the partitions clear after a reset, so that
  // a simulation that starts in reset still clocks the reset values in.
  dpe_clk_gate u_gate_settings (
    .clk       (core_clk),
    .enable    (request_sync || clearing),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bg_level    <= 8'd8;
      shape_shift <= 3'd3;
      threshold   <= 10'd128;
      table_quad  <= '0;
      table_all   <= 1'b0;
      table_shape <= 1'b0;
    end else if (core_state == C_IDLE && request_sync && !ack && request_write) begin
      case (request_addr)
        A_EM_CFG: begin
          bg_level    <= request_data[7:0];
          shape_shift <= request_data[10:8];
          threshold   <= request_data[25:16];
        end

        A_TBL_ADDR: begin
          table_quad  <= request_data[11:10];
          table_all   <= request_data[12];
          table_shape <= request_data[13];
        end

        default: ;
      endcase
    end
  end

  assign quad_stop = ctrl[3:0];
  assign tdc_stop  = ctrl[4];
  assign ro_stop   = ctrl[5];

endmodule
