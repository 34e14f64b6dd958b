// Model convergence test

module model_convergence;
  import dpe_model_pkg::*;

  localparam int    SHAPE_SHIFT = 3;
  localparam real   SIGMA       = 2.0;
  localparam int    WINDOW      = 256;
  localparam int    THRESHOLD   = 128;
  localparam real   PI          = 3.14159265358979;

  localparam int    STEP_TRIALS  = 200;
  localparam int    STEP_PHOTONS = 1000;
  localparam real   STEP_WEIGHT  = 0.2;
  localparam real   STEP_TRUE    = 1000.0;
  localparam real   STEP_SEED    = 5.0;
  localparam real   STEP_LIMIT   = 0.3;
  localparam real   STEP_TARGET  = 4 * SIGMA;

  localparam int    LONG_TRIALS  = 50;
  localparam int    LONG_PHOTONS = 10000;
  localparam int    LONG_WARMUP  = 1000;
  localparam real   LONG_WEIGHT  = 0.05;
  localparam real   LONG_TRUE    = 3000.0;

  // A 1/64 average of labelled photons at weight 0.05 reads 0.125 or more
  // at this fraction of photons. The bound is twice that.
  localparam real   LONG_TAIL    = 6.78e-4;
  localparam real   LONG_MARGIN  = 2.0;

  localparam real   SWEEP_WEIGHTS [6] = '{0.0, 0.05, 0.1, 0.125, 0.15, 0.2};

  logic [7:0]      shape [64];
  logic [7:0]      bg_level;
  longint unsigned rng = 64'h2545_f491_4f6c_dd1d;
  int              failures = 0;
  int              unbuilt_failures = 0;

  // Random numbers
  function automatic real uniform();
    rng = rng * 64'd6364136223846793005 + 64'd1442695040888963407;
    return (real'(rng >> 11) + 1.0) / 9007199254740994.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  // Draw one photon of a mode over a uniform background
  function automatic logic [13:0] draw(real true_bin, real weight, output bit signal);
    real t;
    signal = uniform() < weight;
    if (signal)
      t = $floor(true_bin + SIGMA * gaussian() + 0.5);
    else
      t = $floor(true_bin - WINDOW / 2 + WINDOW * uniform());
    return 14'($rtoi(t));
  endfunction

  function automatic real magnitude(real x);
    return (x < 0.0) ? -x : x;
  endfunction

  function automatic real position(logic [63:0] state, int k);
    return real'(k == 0 ? state[18:0] : state[37:19]) / 32.0;
  endfunction

  function automatic int weight(logic [63:0] state, int k);
    return (k == 0) ? int'(state[47:38]) : int'(state[57:48]);
  endfunction

  function automatic int heaviest(logic [63:0] state);
    return (weight(state, 1) > weight(state, 0)) ? 1 : 0;
  endfunction

  function automatic int nearest(logic [63:0] state, real true_bin);
    return (magnitude(position(state, 1) - true_bin) < magnitude(position(state, 0) - true_bin)) ? 1 : 0;
  endfunction

  // Floating-point version of the same recursion
  typedef struct {
    real mu [2];
    real w [2];
    int  count;
  } real_state_t;

  function automatic void real_step(ref real_state_t s, input real t, input int modes);
    real wbg, l [2], r [2], d [2], sum, eta;
    int  kmin;

    wbg = 1.0 - s.w[0] - s.w[1];
    if (wbg < 0.0) wbg = 0.0;
    for (int k = 0; k < 2; k++) begin
      int idx;
      d[k] = t - s.mu[k];
      idx  = $rtoi($floor(magnitude(d[k]) * 32.0)) >> SHAPE_SHIFT;
      if (idx > 63) idx = 63;
      l[k] = (k < modes) ? s.w[k] * real'(shape[idx]) : 0.0;
    end
    sum = l[0] + l[1] + wbg * real'(bg_level);
    if (sum < 0.25) sum = 0.25;
    for (int k = 0; k < 2; k++) r[k] = l[k] / sum;

    // Seed where the fixed-point responsibilities would all be zero
    kmin = (modes == 2 && s.w[1] < s.w[0]) ? 1 : 0;
    if (r[0] < 1.0 / 1024 && r[1] < 1.0 / 1024 && s.w[kmin] < real'(SEED_W) / 1024) begin
      r[0] = 0.0;
      r[1] = 0.0;
      r[kmin] = real'(SEED_R) / 1024;
      s.mu[kmin] = t;
    end else begin
      for (int k = 0; k < 2; k++)
        if (l[k] > 0.0) begin
          eta = l[k] / (s.count * s.w[k] * sum + l[k]);
          s.mu[k] += eta * d[k];
        end
    end

    for (int k = 0; k < modes; k++) begin
      s.w[k] += (r[k] - s.w[k]) / (s.count + 1);
      if (s.w[k] < 0.0) s.w[k] = 0.0;
      if (s.w[k] > 1.0) s.w[k] = 1.0;
    end
    if (s.count < 63) s.count++;
  endfunction

  function automatic void check(bit ok, string what, input int modes = BUILT_MODES);
    if (ok) begin
      $display("  pass: %s", what);
    end else if (modes == BUILT_MODES) begin
      $display("  FAIL: %s", what);
      failures++;
    end else begin
      $display("  FAIL (not built): %s", what);
      unbuilt_failures++;
    end
  endfunction

  // Step convergence of a weak mode seeded off target
  typedef struct {
    real sum;
    real square;
    int  kept;
    int  lost;
  } tally_t;

  function automatic void add(ref tally_t tally, input real error);
    if (magnitude(error) > STEP_TARGET) begin
      tally.lost++;
    end else begin
      tally.sum    += error;
      tally.square += error * error;
      tally.kept++;
    end
  endfunction

  function automatic real mean(tally_t tally);
    return (tally.kept > 0) ? tally.sum / tally.kept : 0.0;
  endfunction

  function automatic real rms(tally_t tally);
    return (tally.kept > 0) ? $sqrt(tally.square / tally.kept) : 0.0;
  endfunction

  task automatic step_convergence(int modes);
    int     marks [4] = '{100, 200, 500, 1000};
    tally_t fixed [4];
    tally_t shadow_tally [4];
    real    gap_sum = 0.0, gap_square = 0.0;
    int     close = 0, swapped = 0, pairs = 0;

    foreach (marks[m]) begin
      fixed[m]        = '{0.0, 0.0, 0, 0};
      shadow_tally[m] = '{0.0, 0.0, 0, 0};
    end

    $display("step convergence, %0d mode(s)%s: weight %.2f, sigma %.1f bins, seed %.1f bins off, %0d trials of %0d photons",
             modes, (modes == BUILT_MODES) ? "" : " (not built)", STEP_WEIGHT, SIGMA, STEP_SEED,
             STEP_TRIALS, STEP_PHOTONS);
    for (int trial = 0; trial < STEP_TRIALS; trial++) begin
      logic [63:0]  state;
      real_state_t  shadow;
      logic [13:0]  t;
      bit           signal;
      int           m = 0;

      // Seed the pixel off target
      t = 14'($rtoi(STEP_TRUE + STEP_SEED));
      state = em_step(64'd0, t, 8'd0, bg_level, 3'(SHAPE_SHIFT), shape, modes);
      shadow.mu = '{0.0, 0.0};
      shadow.w = '{0.0, 0.0};
      shadow.count = 0;
      real_step(shadow, real'(t), modes);

      for (int n = 1; n <= STEP_PHOTONS; n++) begin
        t = draw(STEP_TRUE, STEP_WEIGHT, signal);
        state = em_step(state, t, 8'd0, bg_level, 3'(SHAPE_SHIFT), shape, modes);
        real_step(shadow, real'(t), modes);
        if (n == marks[m]) begin
          real fixed_error, real_error;
          fixed_error = position(state, 0) - STEP_TRUE;
          real_error  = shadow.mu[0] - STEP_TRUE;
          add(fixed[m], fixed_error);
          add(shadow_tally[m], real_error);
          if (n == STEP_PHOTONS) begin
            if (magnitude(fixed_error) <= STEP_TARGET && magnitude(real_error) <= STEP_TARGET) begin
              gap_sum    += fixed_error - real_error;
              gap_square += (fixed_error - real_error) ** 2;
              pairs++;
            end
            if (magnitude(fixed_error) <= STEP_LIMIT) close++;
            if (heaviest(state) != 0) swapped++;
          end
          if (m < 3) m++;
        end
      end
      if ((trial + 1) % 50 == 0) $display("  %0d trials done", trial + 1);
    end

    // Report the seeded mode, lost when it is more than 4 sigma off
    $display("  photons   fixed: bias    rms  lost    real: bias    rms  lost   (bins)");
    foreach (marks[m])
      $display("  %7d  %12.3f %6.3f %5d  %11.3f %6.3f %5d", marks[m],
               mean(fixed[m]), rms(fixed[m]), fixed[m].lost,
               mean(shadow_tally[m]), rms(shadow_tally[m]), shadow_tally[m].lost);
    $display("  fixed minus real after %0d photons, %0d trials on target in both: mean %.3f, rms %.3f bins",
             STEP_PHOTONS, pairs, (pairs > 0) ? gap_sum / pairs : 0.0,
             (pairs > 0) ? $sqrt(gap_square / pairs) : 0.0);
    $display("  trials within %.1f bins: %0d of %0d, seeded mode not the heaviest: %0d",
             STEP_LIMIT, close, STEP_TRIALS, swapped);
    check(magnitude(mean(fixed[3])) <= STEP_LIMIT,
          $sformatf("%0d mode(s): bias on target %.3f bins within %.1f after %0d photons", modes,
                    mean(fixed[3]), STEP_LIMIT, STEP_PHOTONS), modes);
    check(fixed[3].lost == 0,
          $sformatf("%0d mode(s): seeded mode on target in every trial (%0d of %0d lost)", modes,
                    fixed[3].lost, STEP_TRIALS), modes);
  endtask

  // Weight and position accuracy of a weak return over long runs
  task automatic long_run();
    int  max_weight = 0, over = 0, over_off = 0, labelled_over = 0;
    int  frozen = 0, still = 0, lost = 0;
    real weight_sum = 0.0, error_sum = 0.0, moves_sum = 0.0, real_weight_sum = 0.0;
    int  samples = 0;
    real checked = real'(LONG_TRIALS) * (LONG_PHOTONS - LONG_WARMUP);
    int  bound = $rtoi($floor(LONG_MARGIN * LONG_TAIL * checked));

    $display("long run, %0d mode(s): weight %.2f, %0d trials of %0d photons, checked after photon %0d",
             BUILT_MODES, LONG_WEIGHT, LONG_TRIALS, LONG_PHOTONS, LONG_WARMUP);
    for (int trial = 0; trial < LONG_TRIALS; trial++) begin
      logic [63:0] state = 64'd0;
      real_state_t shadow;
      real         labelled = 0.0;
      int          moves = 0;

      shadow.mu = '{0.0, 0.0};
      shadow.w = '{0.0, 0.0};
      shadow.count = 0;

      for (int n = 1; n <= LONG_PHOTONS; n++) begin
        logic [63:0] next;
        logic [13:0] t;
        bit          signal;

        t = draw(LONG_TRUE, LONG_WEIGHT, signal);
        next = em_step(state, t, 8'd0, bg_level, 3'(SHAPE_SHIFT), shape, BUILT_MODES);
        real_step(shadow, real'(t), BUILT_MODES);

        // Average the signal labels with the weight step of the count
        labelled += (real'(signal) - labelled) / ((n < 64) ? n : 64);

        if (n > LONG_WARMUP) begin
          if (next[37:0] != state[37:0]) moves++;
          for (int k = 0; k < 2; k++)
            if (weight(next, k) > max_weight) max_weight = weight(next, k);
          if (depth_word(next, 10'(THRESHOLD), BUILT_MODES) != 16'd0) begin
            over++;
            if (magnitude(position(next, heaviest(next)) - LONG_TRUE) > 4 * SIGMA) over_off++;
          end
          if (labelled >= THRESHOLD / 1024.0) labelled_over++;
        end
        state = next;

        // Probe a copy one bin beside the nearest mode
        if (n > LONG_WARMUP && n % 1000 == 0) begin
          logic [63:0] probe;
          int          k = nearest(state, LONG_TRUE);
          real         target = position(state, k) + 1.0;
          probe = em_step(state, 14'($rtoi($floor(target + 0.5))), 8'd0, bg_level,
                          3'(SHAPE_SHIFT), shape, BUILT_MODES);
          if (position(probe, k) == position(state, k)) frozen++;
          if (moves == 0) still++;
          if (magnitude(position(state, k) - LONG_TRUE) > 4 * SIGMA) lost++;
          weight_sum += real'(weight(state, k));
          real_weight_sum += 1024.0 * shadow.w[(magnitude(shadow.mu[1] - LONG_TRUE) <
                                               magnitude(shadow.mu[0] - LONG_TRUE)) ? 1 : 0];
          error_sum  += position(state, k) - LONG_TRUE;
          moves_sum  += real'(moves);
          samples++;
          moves = 0;
        end
      end
      if ((trial + 1) % 10 == 0) $display("  %0d trials done", trial + 1);
    end

    $display("  nearest mode: mean weight %.1f/1024 (true %.1f), mean position error %.3f bins",
             weight_sum / samples, LONG_WEIGHT * 1024, error_sum / samples);
    $display("  nearest mode of the floating-point recursion: mean weight %.1f/1024",
             real_weight_sum / samples);
    $display("  largest weight after warm-up %0d/1024, photons reading at or above threshold %0d of %0d (%0d more than %.0f bins off)",
             max_weight, over, $rtoi(checked), over_off, 4 * SIGMA);
    $display("  labelled average on the same photons: %0d readings at or above threshold, %.0f expected",
             labelled_over, LONG_TAIL * checked);
    $display("  position changes per 1000 photons %.1f, windows without one %0d",
             moves_sum / samples, still);
    $display("  probes that left the nearest mode in place %0d of %0d, nearest mode off target %0d",
             frozen, samples, lost);
    check(over <= bound, $sformatf("weight %.2f reads at or above %0d/1024 at %0d photons, at most %0d",
                                   LONG_WEIGHT, THRESHOLD, over, bound));
    check(still == 0, "positions change in every window of 1000 photons");
    check(frozen == 0, "a photon one bin off always moves the nearest mode");
  endtask

  // Readings at or above the threshold against the true weight
  task automatic threshold_sweep();
    real checked = real'(LONG_TRIALS) * (LONG_PHOTONS - LONG_WARMUP);

    $display("threshold %0d/1024 against the true weight, %0d mode(s), %0d trials of %0d photons each",
             THRESHOLD, BUILT_MODES, LONG_TRIALS, LONG_PHOTONS);
    $display("   weight   mean  largest    reading at or above");
    foreach (SWEEP_WEIGHTS[i]) begin
      int  over = 0, largest = 0;
      real sum = 0.0;

      for (int trial = 0; trial < LONG_TRIALS; trial++) begin
        logic [63:0] state = 64'd0;
        bit          signal;

        for (int n = 1; n <= LONG_PHOTONS; n++) begin
          state = em_step(state, draw(LONG_TRUE, SWEEP_WEIGHTS[i], signal), 8'd0, bg_level,
                          3'(SHAPE_SHIFT), shape, BUILT_MODES);
          if (n > LONG_WARMUP) begin
            sum += real'(weight(state, 0));
            if (weight(state, 0) > largest) largest = weight(state, 0);
            if (depth_word(state, 10'(THRESHOLD), BUILT_MODES) != 16'd0) over++;
          end
        end
      end
      $display("  %7.3f %6.1f %8d %10d  %.2e", SWEEP_WEIGHTS[i], sum / checked, largest, over,
               real'(over) / checked);
      if (SWEEP_WEIGHTS[i] == 0.0)
        check(over == 0, $sformatf("background alone never reads at or above %0d/1024 (largest %0d)",
                                   THRESHOLD, largest));
    end
  endtask

  initial begin
    // Gaussian pulse, sigma in table steps of 2^SHAPE_SHIFT / 32 bin
    real sigma_steps, peak;
    sigma_steps = SIGMA * 32.0 / (1 << SHAPE_SHIFT);
    peak        = 1.0 / ($sqrt(2.0 * PI) * SIGMA);
    foreach (shape[i])
      shape[i] = 8'($rtoi($floor(255.0 * $exp(-0.5 * (i / sigma_steps) ** 2) + 0.5)));

    // Background level of a uniform window against the pulse peak
    bg_level = 8'($rtoi($floor(255.0 / WINDOW / peak + 0.5)));
    $display("shape %p", shape);
    $display("bg_level %0d for a %0d-bin window", bg_level, WINDOW);

    $display("built with %0d mode(s), the only configuration built and verified; 2 modes are run for comparison",
             BUILT_MODES);

    step_convergence(1);
    step_convergence(2);
    long_run();
    threshold_sweep();

    $display("failed checks: %0d with %0d mode(s) (built), %0d with 2 modes (not built)", failures,
             BUILT_MODES, unbuilt_failures);
    if (failures + unbuilt_failures == 0) $display("model_convergence: PASS");
    else $fatal(1, "model_convergence: FAIL (%0d checks)", failures + unbuilt_failures);
    $finish;
  end

endmodule
