// Header FIFO, two entries

module dpe_hdr_fifo #(
  parameter int WIDTH = 96
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,

  input  logic             rd_clk,
  input  logic             rd_sync_clk,
  input  logic             rd_rst_n,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       wr_bin;
  logic [1:0]       wr_gray;
  logic [1:0]       rd_bin;
  logic [1:0]       rd_gray;
  logic [1:0]       rd_gray_sync;
  logic [1:0]       wr_gray_sync;
  logic [1:0]       wr_bin_next;
  logic [1:0]       rd_bin_next;
  logic             entry_clk;

  // write side
  assign full        = wr_gray == (rd_gray_sync ^ 2'b11);
  assign wr_bin_next = wr_bin + 2'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push && !full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // The pointers stay on the ungated clock, since the read side
  // synchronizes the Gray one.
  dpe_clk_gate u_gate_entry (
    .clk       (wr_clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push && !full) entry[wr_bin[0]] <= wr_data;
  end

  dpe_sync #(.WIDTH(2)) u_sync_rd (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_sync));

  // read side
  // The write pointer crosses on the ungated read clock, so that a header
  // pushed while the read clock is stopped is seen at the first edge after
  // the restart instead of two edges later.
  dpe_sync #(.WIDTH(2)) u_sync_wr (.clk(rd_sync_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_sync));

  assign valid       = rd_gray != wr_gray_sync;
  assign rd_data     = entry[rd_bin[0]];
  assign rd_bin_next = rd_bin + 2'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop && valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
