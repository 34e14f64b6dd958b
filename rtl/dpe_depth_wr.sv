// Depth writer

module dpe_depth_wr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sweep_start,
  input  logic             write_enable,
  input  logic [3:0]       taken,
  input  logic [3:0]       res_valid,
  input  logic [3:0][15:0] res_data,
  output logic [3:0]       sram_write,
  output logic [3:0][8:0]  sram_addr,
  output logic [3:0][31:0] sram_data,
  output logic [3:0][31:0] sram_mask
);

  logic [3:0][9:0] result_index;

  // Results are taken only after a passed gated edge, so a result frozen
  // by a stopped partition clock is written once. The write fields load
  // every cycle, which keeps the partition outputs off a wide enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= '0;
      sram_write   <= '0;
      sram_addr    <= '0;
      sram_data    <= '0;
      sram_mask    <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        sram_write[q] <= res_valid[q] && taken[q] && write_enable && !sweep_start;
        sram_addr[q]  <= result_index[q][9:1];
        sram_data[q]  <= {res_data[q], res_data[q]};
        sram_mask[q]  <= result_index[q][0] ? 32'hffff_0000 : 32'h0000_ffff;

        if (sweep_start) result_index[q] <= '0;
        else if (res_valid[q] && taken[q]) result_index[q] <= result_index[q] + 10'd1;
      end
    end
  end

endmodule
