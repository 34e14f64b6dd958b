// Depth writer

module dpe_depth_wr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clearing,
  input  logic             scan_en,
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
  logic [3:0]      result_write;
  logic            fields_clk;

  // Results are taken only after a passed gated edge, so a result frozen
  // by a stopped partition clock is written once.
  assign result_write = res_valid & taken & {4{write_enable && !sweep_start}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= '0;
      sram_write   <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        sram_write[q] <= result_write[q];

        if (sweep_start) result_index[q] <= '0;
        else if (res_valid[q] && taken[q]) result_index[q] <= result_index[q] + 10'd1;
      end
    end
  end

  // write fields
  // The gate opens for the whole written sweep, because the partitions'
  // result valid arrives too late in the cycle to enable it. It also opens
  // while the partitions clear after a reset, so that a simulation that
  // starts in reset still clocks the reset values in.
  dpe_clk_gate u_gate_sram_fields (
    .clk       (clk),
    .enable    (write_enable || clearing),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  // The SRAM reads these only under its chip enable, which is sram_write,
  // so they load only with a write.
  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= '0;
      sram_data <= '0;
      sram_mask <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (result_write[q]) begin
          sram_addr[q] <= result_index[q][9:1];
          sram_data[q] <= {res_data[q], res_data[q]};
          sram_mask[q] <= result_index[q][0] ? 32'hffff_0000 : 32'h0000_ffff;
        end
      end
    end
  end

endmodule
