// Pixel offset table

module quad_offset (
  input  logic       clk,

  input  logic       read,
  input  logic [9:0] read_pixel,
  input  logic       read_done,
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

  // Select the lanes by case, because a computed part-select index is read
  // as signed by some front ends and then selects nothing.
  always_comb begin
    case (write_pixel[1:0])
      2'd0: mask = 32'h0000_00ff;
      2'd1: mask = 32'h0000_ff00;
      2'd2: mask = 32'h00ff_0000;
      default: mask = 32'hff00_0000;
    endcase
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

  // capture at the macro in the cycle after the read, select the byte in S3
  always_ff @(posedge clk) begin
    if (read_done) begin
      capture <= rdata;
    end
  end

  always_comb begin
    case (select)
      2'd0: offset = capture[7:0];
      2'd1: offset = capture[15:8];
      2'd2: offset = capture[23:16];
      default: offset = capture[31:24];
    endcase
  end

endmodule
