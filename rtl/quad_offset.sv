// Pixel offset table

module quad_offset (
  input  logic       clk,

  input  logic       read,
  input  logic [9:0] read_pixel,
  input  logic [1:0] select,
  output logic [7:0] offset,

  input  logic       write,
  input  logic [9:0] write_pixel,
  input  logic [7:0] write_data
);

  logic [7:0]  addr;
  logic [31:0] mask;
  logic [31:0] rdata;
  logic [31:0] capture;

  // four offsets a word, byte lane from pixel[1:0]
  assign addr = write ? write_pixel[9:2] : read_pixel[9:2];

  always_comb begin
    mask = '0;
    mask[write_pixel[1:0]*8 +: 8] = 8'hff;
  end

  sram_sp_256x32 u_offset_ram (
    .clk   (clk),
    .read  (read),
    .write (write),
    .addr  (addr),
    .wdata ({4{write_data}}),
    .mask  (mask),
    .rdata (rdata)
  );

  // capture at the macro, select the byte in S3
  always_ff @(posedge clk) begin
    capture <= rdata;
  end

  assign offset = capture[select*8 +: 8];

endmodule
