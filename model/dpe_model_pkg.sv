// Depth estimator reference model

package dpe_model_pkg;

  // modes of the built partition
  localparam int BUILT_MODES = 1;

  localparam longint SUM_FLOOR = 256;
  localparam longint SEED_W    = 64;
  localparam longint SEED_R    = 64;

  localparam logic [7:0] BG_LEVEL_RESET    = 8'd8;
  localparam logic [2:0] SHAPE_SHIFT_RESET = 3'd3;
  localparam logic [9:0] THRESHOLD_RESET   = 10'd128;

  // Both tables round half up, done in integers as floor((2n + d) / 2d).
  function automatic longint rt(input int i);
    longint d = 129 + 2 * i;
    return (2 * 64'd8388608 + d) / (2 * d);
  endfunction

  function automatic longint inv(input int c);
    longint d = longint'(c) + 1;
    return (2 * 64'd65536 + d) / (2 * d);
  endfunction

  function automatic int msb(input longint unsigned x);
    int n = -1;
    for (int i = 0; i < 64; i++)
      if (x[i]) n = i;
    return n;
  endfunction

  function automatic longint clamp(input longint x, input longint lo, input longint hi);
    if (x < lo) return lo;
    if (x > hi) return hi;
    return x;
  endfunction

  function automatic logic [63:0] em_step(input logic [63:0] state, input logic [13:0] t,
                                          input logic [7:0] off, input logic [7:0] bg_level,
                                          input logic [2:0] shape_shift,
                                          input logic [7:0] shape [64],
                                          input int num_modes = BUILT_MODES);
    int     modes = (num_modes == 1) ? 1 : 2;
    longint mu [2];
    longint w [2];
    longint count;
    longint wbg, tc, big_t, lbg, sum, s, x, y0, e, y1;
    longint d [2];
    longint l [2];
    longint r [2];
    longint eta [2];
    longint mu_new [2];
    longint w_new [2];
    int     p, kmin, seeded;
    logic [63:0] result;

    // Unpack
    mu[0] = longint'(state[18:0]);
    mu[1] = longint'(state[37:19]);
    w[0]  = longint'(state[47:38]);
    w[1]  = longint'(state[57:48]);
    count = longint'(state[63:58]);
    if (modes == 1) begin
      mu[1] = 0;
      w[1]  = 0;
    end
    wbg = 1024 - w[0] - w[1];
    if (wbg < 0) wbg = 0;

    // Corrected time
    tc    = longint'(t) - longint'(off);
    if (tc < 0) tc = 0;
    big_t = tc << 5;

    // Shape lookup and likelihoods
    for (int k = 0; k < 2; k++) begin
      longint a, idx;
      d[k] = big_t - mu[k];
      a    = (d[k] < 0) ? -d[k] : d[k];
      idx  = a >> shape_shift;
      if (idx > 63) idx = 63;
      l[k] = (k < modes) ? w[k] * longint'(shape[idx[5:0]]) : 0;
    end
    lbg = wbg * longint'(bg_level);

    // Normalizing sum
    sum = l[0] + l[1] + lbg;
    s   = (sum > SUM_FLOOR) ? sum : SUM_FLOOR;
    p   = msb(s);

    // Reciprocal, table and one Newton step
    x  = s << (19 - p);
    y0 = rt(int'((x >> 13) & 63));
    e  = (x * y0) >> 19;
    y1 = (y0 * (131072 - e)) >> 16;

    // Responsibilities
    for (int k = 0; k < 2; k++) begin
      r[k] = (l[k] * y1) >> (p + 6);
      if (r[k] > 1024) r[k] = 1024;
    end

    // Seeding
    kmin   = (modes == 2 && w[1] < w[0]) ? 1 : 0;
    seeded = -1;
    if (r[0] == 0 && r[1] == 0 && w[kmin] < SEED_W) begin
      r[kmin] = SEED_R;
      seeded  = kmin;
    end

    // Position step from the likelihoods
    for (int k = 0; k < 2; k++) begin
      longint big_e, ye;
      int     q;
      eta[k] = 0;
      if (l[k] != 0) begin
        big_e  = count * w[k] * s + (l[k] << 10);
        q      = msb(big_e);
        ye     = rt(int'(((big_e << (35 - q)) >> 29) & 63));
        eta[k] = (l[k] * ye) >> (q - 4);
        if (eta[k] > 1024) eta[k] = 1024;
      end
    end

    // New positions and weights
    for (int k = 0; k < 2; k++) begin
      longint u;
      if (seeded == k)
        mu_new[k] = big_t;
      else if (r[k] == 0)
        mu_new[k] = mu[k];
      else
        mu_new[k] = clamp(mu[k] + ((eta[k] * d[k] + 512) >>> 10), 0, 524287);
      u         = (r[k] - w[k]) * inv(int'(count));
      w_new[k]  = clamp(w[k] + ((u + 32768) >>> 16), 0, 1023);
    end

    // Pack
    result        = '0;
    result[18:0]  = mu_new[0][18:0];
    result[47:38] = w_new[0][9:0];
    result[63:58] = (count < 63) ? count[5:0] + 6'd1 : 6'd63;
    if (modes == 2) begin
      result[37:19] = mu_new[1][18:0];
      result[57:48] = w_new[1][9:0];
    end
    return result;
  endfunction

  function automatic logic [15:0] depth_word(input logic [63:0] state, input logic [9:0] threshold,
                                             input int num_modes = BUILT_MODES);
    int          modes = (num_modes == 1) ? 1 : 2;
    logic [18:0] mu [2];
    logic [9:0]  w [2];
    int          best = -1;
    longint      depth;
    logic [1:0]  conf;

    mu[0] = state[18:0];
    mu[1] = state[37:19];
    w[0]  = state[47:38];
    w[1]  = state[57:48];

    // Pick the heaviest passing mode
    for (int k = 0; k < modes; k++)
      if (w[k] != 0 && w[k] >= threshold && (best < 0 || w[k] > w[best]))
        best = k;
    if (best < 0) return 16'd0;

    // Round to whole bins
    depth = (longint'(mu[best]) + 16) >> 5;
    if (depth > 16383) depth = 16383;
    conf = (w[best] >= 768) ? 2'd3 : (w[best] >= 512) ? 2'd2 : 2'd1;
    return {conf, depth[13:0]};
  endfunction

  // Array position of a quadrant pixel
  function automatic int quad_of(input int row, input int column);
    return (row >= 32 ? 2 : 0) + (column >= 32 ? 1 : 0);
  endfunction

  function automatic int pixel_of(input int row, input int column);
    return (row % 32) * 32 + (column % 32);
  endfunction

  class dpe_model;
    int          num_modes;
    logic [63:0] state [4][1024];
    logic [7:0]  offset [4][1024];
    logic [7:0]  shape [4][64];
    logic [15:0] depth_buffer [4][1024];
    logic [7:0]  bg_level;
    logic [2:0]  shape_shift;
    logic [9:0]  threshold;

    // Sequencer counters
    logic [15:0] frame_number;
    logic [15:0] frames_dropped;
    logic [15:0] dropped_since_header;
    logic [15:0] header_frame;
    logic [15:0] header_dropped;
    int          frames_written;
    int          photons;

    function new(int modes = BUILT_MODES);
      num_modes = (modes == 1) ? 1 : 2;
      foreach (offset[q, i]) offset[q][i] = '0;
      foreach (depth_buffer[q, i]) depth_buffer[q][i] = '0;
      reset_core();
    endfunction

    // Offsets survive: the hardware leaves them undefined and the bench rewrites them.
    function void reset_core();
      clear_states();
      foreach (shape[q, i]) shape[q][i] = '0;
      bg_level             = BG_LEVEL_RESET;
      shape_shift          = SHAPE_SHIFT_RESET;
      threshold            = THRESHOLD_RESET;
      frame_number         = '0;
      frames_dropped       = '0;
      dropped_since_header = '0;
      header_frame         = '0;
      header_dropped       = '0;
      frames_written       = 0;
      photons              = 0;
    endfunction

    function void clear_states();
      foreach (state[q, i]) state[q][i] = '0;
    endfunction

    function void set_em_cfg(logic [7:0] level, logic [2:0] shift, logic [9:0] limit);
      bg_level    = level;
      shape_shift = shift;
      threshold   = limit;
    endfunction

    function void write_offset(int q, int pixel, logic [7:0] value);
      if (!check_pixel(q, pixel, "write_offset")) return;
      offset[q][pixel] = value;
    endfunction

    function void write_shape(int q, int index, logic [7:0] value);
      if (q < 0 || q > 3 || index < 0 || index > 63) begin
        $error("dpe_model: write_shape(%0d, %0d) out of range", q, index);
        return;
      end
      shape[q][index] = value;
    endfunction

    function void photon(int q, int pixel, logic [13:0] t);
      logic [7:0] table_copy [64];
      if (!check_pixel(q, pixel, "photon")) return;
      foreach (table_copy[i]) table_copy[i] = shape[q][i];
      state[q][pixel] = em_step(state[q][pixel], t, offset[q][pixel], bg_level, shape_shift,
                                table_copy, num_modes);
      photons++;
    endfunction

    // The sweep clears the pixels whether or not the writer keeps the results.
    function void frame_end(bit written);
      if (written) begin
        foreach (depth_buffer[q, i]) depth_buffer[q][i] = depth_word(state[q][i], threshold, num_modes);
        header_frame         = frame_number;
        header_dropped       = dropped_since_header;
        dropped_since_header = '0;
        frames_written++;
      end else begin
        dropped_since_header++;
        frames_dropped++;
      end
      clear_states();
      frame_number++;
    endfunction

    function logic [31:0] payload_beat(int b);
      int row, beat, q, word;
      if (b < 0 || b > 2047) begin
        $error("dpe_model: payload_beat(%0d) out of range", b);
        return '0;
      end
      row  = b / 32;
      beat = b % 32;
      q    = (row >= 32 ? 2 : 0) + (beat >= 16 ? 1 : 0);
      word = (row % 32) * 16 + (beat % 16);
      return {depth_buffer[q][2 * word + 1], depth_buffer[q][2 * word]};
    endfunction

    function logic [31:0] header_word(int w, logic [15:0] ovf [4]);
      case (w)
        0: return {header_dropped, header_frame};
        1: return {ovf[1], ovf[0]};
        2: return {ovf[3], ovf[2]};
        default: begin
          $error("dpe_model: header_word(%0d) out of range", w);
          return '0;
        end
      endcase
    endfunction

    // Debug and register views
    function logic [63:0] peek_state(int q, int pixel);
      if (!check_pixel(q, pixel, "peek_state")) return '0;
      return state[q][pixel];
    endfunction

    function void poke_state(int q, int pixel, logic [63:0] value);
      if (!check_pixel(q, pixel, "poke_state")) return;
      state[q][pixel] = value;
    endfunction

    function logic [15:0] peek_depth(int q, int pixel);
      if (!check_pixel(q, pixel, "peek_depth")) return '0;
      return depth_buffer[q][pixel];
    endfunction

    function logic [31:0] frame_reg();
      return {frames_dropped, frame_number};
    endfunction

    function logic [31:0] em_cfg_reg();
      return {6'd0, threshold, 5'd0, shape_shift, bg_level};
    endfunction

    function bit check_pixel(int q, int pixel, string caller);
      if (q < 0 || q > 3 || pixel < 0 || pixel > 1023) begin
        $error("dpe_model: %s(%0d, %0d) out of range", caller, q, pixel);
        return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
