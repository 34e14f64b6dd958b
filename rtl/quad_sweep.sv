// Frame-end sweep

module quad_sweep #(
  parameter int NUM_MODES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase_b,

  input  logic        start,
  input  logic        report,
  input  logic [9:0]  threshold,
  output logic        busy,
  output logic        done,

  output logic        read,
  output logic        write,
  output logic [8:0]  addr,
  input  logic [63:0] state0,
  input  logic [63:0] state1,

  output logic        res_valid,
  output logic [15:0] res_data
);

  logic        active;
  logic        report_kept;
  logic        written;
  logic        first;
  logic        second;
  logic        last_written;
  logic        last_first;
  logic        last_second;
  logic        decided;
  logic        found;
  logic [18:0] found_position;
  logic [1:0]  found_confidence;
  logic [63:0] state;
  logic [9:0]  weight0;
  logic [9:0]  weight1;
  logic        pass0;
  logic        pass1;
  logic        pick1;
  logic [18:0] position;
  logic [9:0]  weight;
  logic [14:0] rounded;
  logic [13:0] depth;
  logic [1:0]  confidence;
  logic [15:0] word;

  // read both banks in an A cycle, clear them in the next B cycle
  assign read = active && !phase_b && !written;
  assign write = written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      report_kept <= 1'b0;
      written <= 1'b0;
      addr <= 9'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        report_kept <= report;
        addr <= 9'd0;
      end
      written <= read;
      if (written) begin
        addr <= addr + 9'd1;
        if (addr == 9'd511) begin
          active <= 1'b0;
        end
      end
    end
  end

  // result slots for pixels 2k and 2k + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
      last_written <= 1'b0;
      last_first <= 1'b0;
      last_second <= 1'b0;
      done <= 1'b0;
    end else begin
      first <= written;
      second <= first;
      last_written <= written && (addr == 9'd511);
      last_first <= last_written;
      last_second <= last_first;
      done <= last_second;
    end
  end

  assign busy = active || written || first || second || decided || done;

  // depth decision
  assign state = second ? state1 : state0;
  assign weight0 = state[47:38];
  assign weight1 = state[57:48];
  assign pass0 = (weight0 != 10'd0) && (weight0 >= threshold);
  assign pass1 = (NUM_MODES > 1) && (weight1 != 10'd0) && (weight1 >= threshold);
  assign pick1 = pass1 && (!pass0 || (weight1 > weight0));
  assign position = pick1 ? state[37:19] : state[18:0];
  assign weight = pick1 ? weight1 : weight0;

  always_comb begin
    if (weight >= 10'd768) begin
      confidence = 2'd3;
    end else if (weight >= 10'd512) begin
      confidence = 2'd2;
    end else begin
      confidence = 2'd1;
    end
  end

  // register the chosen mode, then round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else begin
      decided <= first || second;
    end
  end

  always_ff @(posedge clk) begin
    if (first || second) begin
      found <= pass0 || pass1;
      found_position <= position;
      found_confidence <= confidence;
    end
  end

  assign rounded = 15'(({1'b0, found_position} + 20'd16) >> 5);
  assign depth = rounded[14] ? 14'd16383 : rounded[13:0];
  assign word = found ? {found_confidence, depth} : 16'd0;

  // result output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 16'd0;
    end else begin
      res_valid <= decided && report_kept;
      if (decided) begin
        res_data <= word;
      end
    end
  end

endmodule
