// Readout scanner and depth out

module dpe_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stop_sync,
  output logic             quiet,

  input  logic             hdr_valid,
  input  logic [95:0]      hdr_data,
  output logic             hdr_pop,

  output logic [3:0]       sram_read,
  output logic [8:0]       sram_addr,
  input  logic [3:0][31:0] sram_data,

  output logic             depth_valid,
  input  logic             depth_ready,
  output logic [31:0]      depth_data,
  output logic             depth_last,
  output logic             depth_hdr_valid,
  input  logic             depth_hdr_ready,
  output logic [31:0]      depth_hdr_data,
  output logic             depth_hdr_last,

  output logic             done_toggle,
  output logic             holding,
  output logic             accepted
);

  typedef enum logic [1:0] {IDLE, HEADER, PAYLOAD} state_t;

  state_t      state;
  logic [1:0]  word;
  logic        hdr_loaded;
  logic        hdr_take;
  logic [11:0] beat;
  logic        issue;
  logic [1:0]  issue_quad;
  logic        pending;
  logic [1:0]  pending_quad;
  logic        pending_last;
  logic [32:0] entry [3];
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        take;
  logic        loaded_next;
  logic [1:0]  word_next;

  assign hdr_take = depth_hdr_valid && depth_hdr_ready;
  assign take     = depth_valid && depth_ready;
  assign accepted = hdr_take || take;
  assign holding  = hdr_loaded || (count != 2'd0);

  // scan order
  // Beat b of row R is word (R mod 32) x 16 + (b mod 16) of the left
  // quadrant for b < 16 and of the right one after.
  assign issue_quad = {beat[10], beat[4]};
  assign sram_addr  = {beat[9:5], beat[3:0]};

  // Read only while the buffer can take the data, counting the read in
  // flight, so that depth_ready does not reach the SRAM pins.
  assign issue = (state == PAYLOAD) && !beat[11] && ({1'b0, count} + {2'b00, pending} <= 3'd2);

  always_comb begin
    for (int q = 0; q < 4; q++) sram_read[q] = issue && (issue_quad == 2'(q));
  end

  // header words
  always_comb begin
    loaded_next = hdr_loaded;
    word_next   = word;
    hdr_pop     = 1'b0;
    if (state == IDLE && hdr_valid) begin
      loaded_next = 1'b1;
      word_next   = 2'd0;
    end else if (hdr_take) begin
      if (word == 2'd2) begin
        loaded_next = 1'b0;
        hdr_pop     = 1'b1;
      end else begin
        word_next = word + 2'd1;
      end
    end
  end

  assign count_next = count - {1'b0, take} + {1'b0, pending};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      word            <= '0;
      hdr_loaded      <= 1'b0;
      depth_hdr_valid <= 1'b0;
      depth_hdr_data  <= '0;
      depth_hdr_last  <= 1'b0;
      beat            <= '0;
      pending         <= 1'b0;
      pending_quad    <= '0;
      pending_last    <= 1'b0;
      count           <= '0;
      depth_valid     <= 1'b0;
      done_toggle     <= 1'b0;
      quiet           <= 1'b0;
    end else begin
      quiet <= stop_sync;

      // header
      hdr_loaded      <= loaded_next;
      word            <= word_next;
      depth_hdr_valid <= loaded_next && !stop_sync;
      depth_hdr_last  <= word_next == 2'd2;

      // Load the word only while a header is held, because the FIFO entry
      // is read only below the synchronized write pointer.
      if (loaded_next) begin
        case (word_next)
          2'd0:    depth_hdr_data <= hdr_data[31:0];
          2'd1:    depth_hdr_data <= hdr_data[63:32];
          default: depth_hdr_data <= hdr_data[95:64];
        endcase
      end

      if (state == IDLE && hdr_valid) begin
        state <= HEADER;
      end else if (state == HEADER && hdr_pop) begin
        state <= PAYLOAD;
        beat  <= '0;
      end

      // payload reads
      pending      <= issue;
      pending_quad <= issue_quad;
      pending_last <= beat == 12'd2047;
      if (issue) beat <= beat + 12'd1;

      count       <= count_next;
      depth_valid <= (count_next != 2'd0) && !stop_sync;

      if (take && depth_last) begin
        state       <= IDLE;
        done_toggle <= !done_toggle;
      end
    end
  end

  // beat buffer, head first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) entry[i] <= '0;
    end else begin
      if (take) begin
        entry[0] <= entry[1];
        entry[1] <= entry[2];
      end
      if (pending) entry[count - {1'b0, take}] <= {pending_last, sram_data[pending_quad]};
    end
  end

  assign depth_data = entry[0][31:0];
  assign depth_last = entry[0][32];

endmodule
