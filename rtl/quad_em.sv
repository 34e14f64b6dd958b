// EM arithmetic pipeline

module quad_em
  import quad_em_pkg::*;
#(
  parameter int NUM_MODES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [9:0]  in_pixel,
  input  logic [13:0] in_time,
  input  logic [7:0]  in_offset,
  input  logic [63:0] in_state,
  input  logic [7:0]  cfg_bg_level,
  input  logic [2:0]  cfg_shape_shift,
  input  logic        shape_we,
  input  logic [5:0]  shape_addr,
  input  logic [7:0]  shape_data,
  output logic        out_valid,
  output logic [9:0]  out_pixel,
  output logic [63:0] out_state
);

  localparam logic [19:0] SUM_FLOOR = 20'd256;
  localparam logic [9:0]  SEED_W = 10'd64;
  localparam logic [10:0] SEED_R = 11'd64;
  localparam logic [10:0] UNIT = 11'd1024;

  if (NUM_MODES < 1 || NUM_MODES > 2) begin : check_num_modes
    $error("quad_em: NUM_MODES must be 1 or 2");
  end

  function automatic logic [4:0] msb_of_sum(input logic [19:0] value);
    msb_of_sum = 5'd0;
    for (int i = 0; i < 20; i++) begin
      if (value[i]) msb_of_sum = 5'(i);
    end
  endfunction

  function automatic logic [5:0] msb_of_denominator(input logic [35:0] value);
    msb_of_denominator = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (value[i]) msb_of_denominator = 6'(i);
    end
  endfunction

  // Hold the pulse-shape table
  logic [7:0] shape [64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        shape[i] <= 8'd0;
      end
    end else if (shape_we) begin
      shape[shape_addr] <= shape_data;
    end
  end

  // Carry valid and pixel
  // Every stage register below loads only with the valid of the stage that
  // writes it and holds otherwise, so its clock can be gated. Without a reset
  // it holds x until the first event, which nothing reads while its valid is low.
  logic [12:3] valid;
  logic [9:0]  pixel [12:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:3], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      pixel[3] <= in_pixel;
    end
    for (int stage = 4; stage <= 12; stage++) begin
      if (valid[stage - 1]) begin
        pixel[stage] <= pixel[stage - 1];
      end
    end
  end

  // Correct the time, take distances (S3)
  logic [63:0] state_word;
  logic [18:0] mu0_in;
  logic [18:0] mu1_in;
  logic [9:0]  w0_in;
  logic [9:0]  w1_in;
  logic [13:0] corrected_time;
  logic [18:0] photon_time;
  logic [10:0] weight_sum;

  // Zero the fields of mode 1 in a one-mode build, so that its logic is removed
  assign state_word = (NUM_MODES == 1) ? {in_state[63:58], 10'd0, in_state[47:38], 19'd0, in_state[18:0]}
                                       : in_state;

  assign mu0_in = state_word[18:0];
  assign mu1_in = state_word[37:19];
  assign w0_in = state_word[47:38];
  assign w1_in = state_word[57:48];

  assign corrected_time = (in_time >= 14'(in_offset)) ? in_time - 14'(in_offset) : 14'd0;
  assign photon_time = {corrected_time, 5'd0};
  assign weight_sum = 11'(w0_in) + 11'(w1_in);

  logic [5:0]         s3_count;
  logic [9:0]         s3_w0;
  logic [9:0]         s3_w1;
  logic [13:0]        s3_tc;
  logic signed [19:0] s3_d0;
  logic signed [19:0] s3_d1;
  logic [10:0]        s3_wbg;
  logic               s3_kmin;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s3_count <= state_word[63:58];
      s3_w0 <= w0_in;
      s3_w1 <= w1_in;
      s3_tc <= corrected_time;
      s3_d0 <= $signed({1'b0, photon_time}) - $signed({1'b0, mu0_in});
      s3_d1 <= $signed({1'b0, photon_time}) - $signed({1'b0, mu1_in});
      s3_wbg <= (weight_sum >= UNIT) ? 11'd0 : UNIT - weight_sum;
      s3_kmin <= (NUM_MODES > 1) && (w1_in < w0_in);
    end
  end

  // Look up the shape (S4)
  logic [18:0] distance0;
  logic [18:0] distance1;
  logic [18:0] scaled0;
  logic [18:0] scaled1;
  logic [5:0]  index0;
  logic [5:0]  index1;

  assign distance0 = s3_d0[19] ? 19'(-s3_d0) : 19'(s3_d0);
  assign distance1 = s3_d1[19] ? 19'(-s3_d1) : 19'(s3_d1);
  assign scaled0 = distance0 >> cfg_shape_shift;
  assign scaled1 = distance1 >> cfg_shape_shift;
  assign index0 = (scaled0 > 19'd63) ? 6'd63 : scaled0[5:0];
  assign index1 = (scaled1 > 19'd63) ? 6'd63 : scaled1[5:0];

  logic [5:0]         s4_count;
  logic [9:0]         s4_w0;
  logic [9:0]         s4_w1;
  logic [13:0]        s4_tc;
  logic signed [19:0] s4_d0;
  logic signed [19:0] s4_d1;
  logic [10:0]        s4_wbg;
  logic               s4_kmin;
  logic [7:0]         s4_g0;
  logic [7:0]         s4_g1;
  logic [15:0]        s4_count_weight0;
  logic [15:0]        s4_count_weight1;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      s4_count <= s3_count;
      s4_w0 <= s3_w0;
      s4_w1 <= s3_w1;
      s4_tc <= s3_tc;
      s4_d0 <= s3_d0;
      s4_d1 <= s3_d1;
      s4_wbg <= s3_wbg;
      s4_kmin <= s3_kmin;
      s4_g0 <= shape[index0];
      s4_g1 <= shape[index1];
      s4_count_weight0 <= s3_count * s3_w0;
      s4_count_weight1 <= s3_count * s3_w1;
    end
  end

  // Form likelihoods (S5)
  logic [5:0]         s5_count;
  logic [9:0]         s5_w0;
  logic [9:0]         s5_w1;
  logic [13:0]        s5_tc;
  logic signed [19:0] s5_d0;
  logic signed [19:0] s5_d1;
  logic               s5_kmin;
  logic [15:0]        s5_count_weight0;
  logic [15:0]        s5_count_weight1;
  logic [17:0]        s5_l0;
  logic [17:0]        s5_l1;
  logic [18:0]        s5_lbg;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      s5_count <= s4_count;
      s5_w0 <= s4_w0;
      s5_w1 <= s4_w1;
      s5_tc <= s4_tc;
      s5_d0 <= s4_d0;
      s5_d1 <= s4_d1;
      s5_kmin <= s4_kmin;
      s5_count_weight0 <= s4_count_weight0;
      s5_count_weight1 <= s4_count_weight1;
      s5_l0 <= s4_w0 * s4_g0;
      s5_l1 <= s4_w1 * s4_g1;
      s5_lbg <= s4_wbg * cfg_bg_level;
    end
  end

  // Sum and find its leading bit (S6)
  logic [19:0] likelihood_sum;
  logic [19:0] floored_sum;

  assign likelihood_sum = 20'(s5_l0) + 20'(s5_l1) + 20'(s5_lbg);
  assign floored_sum = (likelihood_sum < SUM_FLOOR) ? SUM_FLOOR : likelihood_sum;

  logic [5:0]         s6_count;
  logic [9:0]         s6_w0;
  logic [9:0]         s6_w1;
  logic [13:0]        s6_tc;
  logic signed [19:0] s6_d0;
  logic signed [19:0] s6_d1;
  logic               s6_kmin;
  logic [15:0]        s6_count_weight0;
  logic [15:0]        s6_count_weight1;
  logic [17:0]        s6_l0;
  logic [17:0]        s6_l1;
  logic [19:0]        s6_sum;
  logic [4:0]         s6_p;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      s6_count <= s5_count;
      s6_w0 <= s5_w0;
      s6_w1 <= s5_w1;
      s6_tc <= s5_tc;
      s6_d0 <= s5_d0;
      s6_d1 <= s5_d1;
      s6_kmin <= s5_kmin;
      s6_count_weight0 <= s5_count_weight0;
      s6_count_weight1 <= s5_count_weight1;
      s6_l0 <= s5_l0;
      s6_l1 <= s5_l1;
      s6_sum <= floored_sum;
      s6_p <= msb_of_sum(floored_sum);
    end
  end

  // Normalize the sum, form eta denominators (S7)
  logic [19:0] normalized_sum;

  assign normalized_sum = s6_sum << (5'd19 - s6_p);

  logic [5:0]         s7_count;
  logic [9:0]         s7_w0;
  logic [9:0]         s7_w1;
  logic [13:0]        s7_tc;
  logic signed [19:0] s7_d0;
  logic signed [19:0] s7_d1;
  logic               s7_kmin;
  logic [17:0]        s7_l0;
  logic [17:0]        s7_l1;
  logic [4:0]         s7_p;
  logic [19:0]        s7_x;
  logic [15:0]        s7_y0;
  logic [35:0]        s7_denominator0;
  logic [35:0]        s7_denominator1;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      s7_count <= s6_count;
      s7_w0 <= s6_w0;
      s7_w1 <= s6_w1;
      s7_tc <= s6_tc;
      s7_d0 <= s6_d0;
      s7_d1 <= s6_d1;
      s7_kmin <= s6_kmin;
      s7_l0 <= s6_l0;
      s7_l1 <= s6_l1;
      s7_p <= s6_p;
      s7_x <= normalized_sum;
      s7_y0 <= rt(normalized_sum[18:13]);
      s7_denominator0 <= 36'(s6_count_weight0) * 36'(s6_sum) + {8'd0, s6_l0, 10'd0};
      s7_denominator1 <= 36'(s6_count_weight1) * 36'(s6_sum) + {8'd0, s6_l1, 10'd0};
    end
  end

  // Take the Newton error, seed eta (S8)
  logic [35:0] seed_product;
  logic [5:0]  q0;
  logic [5:0]  q1;
  logic [35:0] normalized_denominator0;
  logic [35:0] normalized_denominator1;

  assign seed_product = 36'(s7_x) * 36'(s7_y0);
  assign q0 = msb_of_denominator(s7_denominator0);
  assign q1 = msb_of_denominator(s7_denominator1);
  assign normalized_denominator0 = s7_denominator0 << (6'd35 - q0);
  assign normalized_denominator1 = s7_denominator1 << (6'd35 - q1);

  logic [5:0]         s8_count;
  logic [9:0]         s8_w0;
  logic [9:0]         s8_w1;
  logic [13:0]        s8_tc;
  logic signed [19:0] s8_d0;
  logic signed [19:0] s8_d1;
  logic               s8_kmin;
  logic [17:0]        s8_l0;
  logic [17:0]        s8_l1;
  logic [4:0]         s8_p;
  logic [15:0]        s8_y0;
  logic [16:0]        s8_e;
  logic [5:0]         s8_q0;
  logic [5:0]         s8_q1;
  logic [15:0]        s8_ye0;
  logic [15:0]        s8_ye1;

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      s8_count <= s7_count;
      s8_w0 <= s7_w0;
      s8_w1 <= s7_w1;
      s8_tc <= s7_tc;
      s8_d0 <= s7_d0;
      s8_d1 <= s7_d1;
      s8_kmin <= s7_kmin;
      s8_l0 <= s7_l0;
      s8_l1 <= s7_l1;
      s8_p <= s7_p;
      s8_y0 <= s7_y0;
      s8_e <= seed_product[35:19];
      s8_q0 <= q0;
      s8_q1 <= q1;
      s8_ye0 <= rt(normalized_denominator0[34:29]);
      s8_ye1 <= rt(normalized_denominator1[34:29]);
    end
  end

  // Refine the reciprocal (S9)
  logic [17:0] newton_factor;
  logic [32:0] newton_product;

  assign newton_factor = 18'd131072 - 18'(s8_e);
  assign newton_product = 33'(s8_y0) * 33'(newton_factor);

  logic [5:0]         s9_count;
  logic [9:0]         s9_w0;
  logic [9:0]         s9_w1;
  logic [13:0]        s9_tc;
  logic signed [19:0] s9_d0;
  logic signed [19:0] s9_d1;
  logic               s9_kmin;
  logic [17:0]        s9_l0;
  logic [17:0]        s9_l1;
  logic [4:0]         s9_p;
  logic [16:0]        s9_y1;
  logic [5:0]         s9_q0;
  logic [5:0]         s9_q1;
  logic [33:0]        s9_eta_product0;
  logic [33:0]        s9_eta_product1;

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      s9_count <= s8_count;
      s9_w0 <= s8_w0;
      s9_w1 <= s8_w1;
      s9_tc <= s8_tc;
      s9_d0 <= s8_d0;
      s9_d1 <= s8_d1;
      s9_kmin <= s8_kmin;
      s9_l0 <= s8_l0;
      s9_l1 <= s8_l1;
      s9_p <= s8_p;
      s9_y1 <= newton_product[32:16];
      s9_q0 <= s8_q0;
      s9_q1 <= s8_q1;
      s9_eta_product0 <= 34'(s8_l0) * 34'(s8_ye0);
      s9_eta_product1 <= 34'(s8_l1) * 34'(s8_ye1);
    end
  end

  // Scale eta (S10)
  logic [33:0] eta_shifted0;
  logic [33:0] eta_shifted1;
  logic [10:0] eta0;
  logic [10:0] eta1;

  assign eta_shifted0 = s9_eta_product0 >> (s9_q0 - 6'd4);
  assign eta_shifted1 = s9_eta_product1 >> (s9_q1 - 6'd4);
  assign eta0 = (s9_l0 == 18'd0) ? 11'd0 : (eta_shifted0 > 34'(UNIT)) ? UNIT : eta_shifted0[10:0];
  assign eta1 = (s9_l1 == 18'd0) ? 11'd0 : (eta_shifted1 > 34'(UNIT)) ? UNIT : eta_shifted1[10:0];

  logic [5:0]         s10_count;
  logic [9:0]         s10_w0;
  logic [9:0]         s10_w1;
  logic [13:0]        s10_tc;
  logic signed [19:0] s10_d0;
  logic signed [19:0] s10_d1;
  logic               s10_kmin;
  logic [4:0]         s10_p;
  logic [34:0]        s10_r_product0;
  logic [34:0]        s10_r_product1;
  logic [10:0]        s10_eta0;
  logic [10:0]        s10_eta1;

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      s10_count <= s9_count;
      s10_w0 <= s9_w0;
      s10_w1 <= s9_w1;
      s10_tc <= s9_tc;
      s10_d0 <= s9_d0;
      s10_d1 <= s9_d1;
      s10_kmin <= s9_kmin;
      s10_p <= s9_p;
      s10_r_product0 <= 35'(s9_l0) * 35'(s9_y1);
      s10_r_product1 <= 35'(s9_l1) * 35'(s9_y1);
      s10_eta0 <= eta0;
      s10_eta1 <= eta1;
    end
  end

  // Scale responsibilities and seed (S11)
  logic [34:0] r_shifted0;
  logic [34:0] r_shifted1;
  logic [10:0] r0;
  logic [10:0] r1;
  logic [9:0]  lightest_weight;
  logic        seed;
  logic        seed0;
  logic        seed1;

  assign r_shifted0 = s10_r_product0 >> (s10_p + 5'd6);
  assign r_shifted1 = s10_r_product1 >> (s10_p + 5'd6);
  assign r0 = (r_shifted0 > 35'(UNIT)) ? UNIT : r_shifted0[10:0];
  assign r1 = (r_shifted1 > 35'(UNIT)) ? UNIT : r_shifted1[10:0];

  assign lightest_weight = s10_kmin ? s10_w1 : s10_w0;
  assign seed = (r0 == 11'd0) && (r1 == 11'd0) && (lightest_weight < SEED_W);
  assign seed0 = seed && !s10_kmin;
  assign seed1 = seed && s10_kmin;

  logic [5:0]         s11_count;
  logic [9:0]         s11_w0;
  logic [9:0]         s11_w1;
  logic [13:0]        s11_tc;
  logic [10:0]        s11_r0;
  logic [10:0]        s11_r1;
  logic               s11_seed0;
  logic               s11_seed1;
  logic signed [30:0] s11_move_product0;
  logic signed [30:0] s11_move_product1;
  logic [18:0]        s11_mu0;
  logic [18:0]        s11_mu1;

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      s11_count <= s10_count;
      s11_w0 <= s10_w0;
      s11_w1 <= s10_w1;
      s11_tc <= s10_tc;
      s11_r0 <= seed0 ? SEED_R : r0;
      s11_r1 <= seed1 ? SEED_R : r1;
      s11_seed0 <= seed0;
      s11_seed1 <= seed1;
      s11_move_product0 <= $signed({1'b0, s10_eta0}) * s10_d0;
      s11_move_product1 <= $signed({1'b0, s10_eta1}) * s10_d1;
      // Rebuild the old positions from T and d, which saves carrying them down the pipeline
      s11_mu0 <= {s10_tc, 5'd0} - 19'(s10_d0);
      s11_mu1 <= {s10_tc, 5'd0} - 19'(s10_d1);
    end
  end

  // Move the positions (S12)
  logic [16:0]        step_size;
  logic signed [11:0] weight_error0;
  logic signed [11:0] weight_error1;
  logic signed [20:0] move0;
  logic signed [20:0] move1;
  logic signed [21:0] moved0;
  logic signed [21:0] moved1;
  logic [18:0]        clamped0;
  logic [18:0]        clamped1;

  assign step_size = inv(s11_count);
  assign weight_error0 = $signed({1'b0, s11_r0}) - $signed({2'b0, s11_w0});
  assign weight_error1 = $signed({1'b0, s11_r1}) - $signed({2'b0, s11_w1});

  assign move0 = 21'((s11_move_product0 + 31'sd512) >>> 10);
  assign move1 = 21'((s11_move_product1 + 31'sd512) >>> 10);
  assign moved0 = $signed({3'b0, s11_mu0}) + 22'(move0);
  assign moved1 = $signed({3'b0, s11_mu1}) + 22'(move1);
  assign clamped0 = moved0[21] ? 19'd0 : (moved0[20:19] != 2'b0) ? 19'h7ffff : moved0[18:0];
  assign clamped1 = moved1[21] ? 19'd0 : (moved1[20:19] != 2'b0) ? 19'h7ffff : moved1[18:0];

  logic [5:0]         s12_count;
  logic [9:0]         s12_w0;
  logic [9:0]         s12_w1;
  logic signed [29:0] s12_u0;
  logic signed [29:0] s12_u1;
  logic [18:0]        s12_mu0;
  logic [18:0]        s12_mu1;

  always_ff @(posedge clk) begin
    if (valid[11]) begin
      s12_count <= s11_count;
      s12_w0 <= s11_w0;
      s12_w1 <= s11_w1;
      s12_u0 <= weight_error0 * $signed({1'b0, step_size});
      s12_u1 <= weight_error1 * $signed({1'b0, step_size});
      s12_mu0 <= s11_seed0 ? {s11_tc, 5'd0} : (s11_r0 == 11'd0) ? s11_mu0 : clamped0;
      s12_mu1 <= s11_seed1 ? {s11_tc, 5'd0} : (s11_r1 == 11'd0) ? s11_mu1 : clamped1;
    end
  end

  // Step weights into the write register (S13)
  logic [5:0]         new_count;
  logic signed [13:0] weight_step0;
  logic signed [13:0] weight_step1;
  logic signed [14:0] stepped0;
  logic signed [14:0] stepped1;
  logic [9:0]         new_w0;
  logic [9:0]         new_w1;

  assign new_count = (s12_count == 6'd63) ? 6'd63 : s12_count + 6'd1;

  assign weight_step0 = 14'((s12_u0 + 30'sd32768) >>> 16);
  assign weight_step1 = 14'((s12_u1 + 30'sd32768) >>> 16);
  assign stepped0 = $signed({5'b0, s12_w0}) + 15'(weight_step0);
  assign stepped1 = $signed({5'b0, s12_w1}) + 15'(weight_step1);
  assign new_w0 = stepped0[14] ? 10'd0 : (stepped0[13:10] != 4'b0) ? 10'd1023 : stepped0[9:0];
  assign new_w1 = stepped1[14] ? 10'd0 : (stepped1[13:10] != 4'b0) ? 10'd1023 : stepped1[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pixel <= 10'd0;
      out_state <= 64'd0;
    end else begin
      out_valid <= valid[12];
      if (valid[12]) begin
        out_pixel <= pixel[12];
        if (NUM_MODES == 1) begin
          out_state <= {new_count, 10'd0, new_w0, 19'd0, s12_mu0};
        end else begin
          out_state <= {new_count, new_w1, new_w0, s12_mu1, s12_mu0};
        end
      end
    end
  end

endmodule
