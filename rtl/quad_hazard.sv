// In-flight pixels and forwarding

module quad_hazard (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        check,
  input  logic        pop,
  input  logic [23:0] head,
  output logic        head_clear,

  input  logic        write_valid,
  input  logic [9:0]  write_pixel,
  input  logic        clear_write,

  output logic        s1_valid,
  output logic [9:0]  s1_pixel,
  output logic        s2_valid,
  output logic        s3_valid,
  output logic [9:0]  s3_pixel,
  output logic [13:0] s3_time,
  output logic        s3_forward,
  output logic        s3_bank1,
  output logic [1:0]  s3_lane,
  output logic        empty
);

  localparam int LAST_CHECKED = 9;
  localparam int LAST_STAGE = 14;

  logic [LAST_STAGE:1] valid;
  logic [9:0]          pixel [1:LAST_CHECKED];
  logic [13:0]         time_s1;
  logic [13:0]         time_s2;
  logic                forward_live;
  logic [LAST_CHECKED:1] match;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:1], pop};
    end
  end

  // pixel and time of each stage, loaded with the valid of the stage before
  always_ff @(posedge clk) begin
    if (pop) begin
      pixel[1] <= head[9:0];
      time_s1 <= head[23:10];
    end
    for (int i = 2; i <= LAST_CHECKED; i++) begin
      if (valid[i-1]) begin
        pixel[i] <= pixel[i-1];
      end
    end
    if (valid[1]) begin
      time_s2 <= time_s1;
    end
    if (valid[2]) begin
      s3_time <= time_s2;
    end
  end

  // Compare the head in the A cycle with S1 to S9, which are S2 to S10 in
  // the B cycle of the pop, and register the result to keep the FIFO head
  // mux out of the pop path. Nothing enters S1 in an A cycle.
  always_comb begin
    for (int i = 1; i <= LAST_CHECKED; i++) begin
      match[i] = valid[i] && (pixel[i] == head[9:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_clear <= 1'b0;
    end else begin
      head_clear <= check && !(|match);
    end
  end

  // Register the S3 bank, forward and offset lane selects apart from the S3 pixel to keep their load
  // small. The write register changes only at the end of A cycles, so its content in
  // the S2 cycle is the one that S3 sees and the compare can be registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_live <= 1'b0;
      s3_forward <= 1'b0;
      s3_bank1 <= 1'b0;
      s3_lane <= 2'd0;
    end else begin
      if (clear_write) begin
        forward_live <= 1'b0;
      end else if (write_valid) begin
        forward_live <= 1'b1;
      end
      if (valid[2]) begin
        s3_forward <= (write_valid || forward_live) && (write_pixel == pixel[2]);
        s3_bank1 <= pixel[2][0];
        s3_lane <= pixel[2][1:0];
      end
    end
  end

  assign s1_valid = valid[1];
  assign s1_pixel = pixel[1];
  assign s2_valid = valid[2];
  assign s3_valid = valid[3];
  assign s3_pixel = pixel[3];
  assign empty = !(|valid);

endmodule
