// =============================================================================
// prach_model_tb.sv : self-check of the reference model
// =============================================================================

module prach_model_tb;

  import prach_model_pkg::*;
  import prach_tables_pkg::*;

  // Product shift and threshold for unit-amplitude preambles
  localparam int SHIFT_ONE_REP = 11;
  localparam int FACTOR        = 32'h0A00;

  typedef struct {
    int  ncs;
    int  root;
    int  shift;
    real delay;
    int  reps;
  } detection_case_t;

  int     failures;
  longint signature;
  int     worst_ta_error;
  int     detection_cases;
  real    lowest_peak_ratio;
  real    highest_noise_ratio;

  function automatic void fail(input string message);
    failures++;
    $display("prach_model_tb: FAIL %s", message);
  endfunction

  // One more bit of shift for every doubling of the repetitions
  function automatic int shift_for(input int reps);
    return SHIFT_ONE_REP + $clog2(reps);
  endfunction

  // ===========================================================================
  // Occasion builder
  // ===========================================================================

  // Root 0 gives noise alone
  function automatic void build_occasion(input int root, input int cyclic_shift, input real delay_samples, input real amplitude[4], input real sigma, input int reps, ref int seed, ref logic [127:0] beats[$]);
    real          clean_i[4][139];
    real          clean_q[4][139];
    real          noisy_i[4][139];
    real          noisy_q[4][139];
    logic [127:0] symbol[139];

    foreach (clean_i[a, k]) begin
      clean_i[a][k] = 0.0;
      clean_q[a][k] = 0.0;
    end
    if (root > 0) begin
      model_add_preamble(clean_i, clean_q, root, cyclic_shift, delay_samples, amplitude);
    end

    beats.delete();
    for (int r = 0; r < reps; r++) begin
      noisy_i = clean_i;
      noisy_q = clean_q;
      if (sigma > 0.0) begin
        model_add_noise(noisy_i, noisy_q, sigma, seed);
      end
      model_make_symbol(noisy_i, noisy_q, symbol);
      foreach (symbol[k]) beats.push_back(symbol[k]);
    end
  endfunction

  // ===========================================================================
  // Tables against the generated package
  // ===========================================================================

  task automatic check_tables();
    int mismatches;
    mismatches = 0;
    for (int p = 0; p < 139; p++) begin
      if (model_ref_cos(p) != int'(COS_TABLE[p])) mismatches++;
      if (model_ref_sin(p) != int'(SIN_TABLE[p])) mismatches++;
      if (model_u_inverse(p) != int'(U_INV_TABLE[p])) mismatches++;
    end
    for (int n = 0; n < 128; n++) begin
      if (model_twiddle_cos(n) != int'(TWIDDLE_COS[n])) mismatches++;
      if (model_twiddle_sin(n) != int'(TWIDDLE_SIN[n])) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("%0d table entries differ from prach_tables_pkg", mismatches));
    $display("prach_model_tb: tables compared, %0d differences", mismatches);
  endtask

  // ===========================================================================
  // Transform of impulses and single tones
  // ===========================================================================

  // An impulse of 32767 gives 128 in every bin (power 4096), and a tone
  // exp(-j 2 pi n t / 256) of 16384 gives bin t alone with power 2^26.
  task automatic check_transform();
    int     x_i[256];
    int     x_q[256];
    longint power[256];
    longint low;
    longint high;
    longint leak;
    int     impulses[$] = '{0, 37, 200};
    int     tones[$]    = '{0, 1, 77, 128, 255};
    int     tone;
    real    phase;

    for (int test = 0; test < impulses.size() + tones.size(); test++) begin
      tone = (test < impulses.size()) ? -1 : tones[test - impulses.size()];
      for (int n = 0; n < 256; n++) begin
        if (tone < 0) begin
          x_i[n] = (n == impulses[test]) ? 32767 : 0;
          x_q[n] = 0;
        end
        else begin
          phase = -2.0 * MODEL_PI * real'((n * tone) % 256) / 256.0;
          x_i[n] = int'(model_round_half_up(16384.0 * $cos(phase)));
          x_q[n] = int'(model_round_half_up(16384.0 * $sin(phase)));
        end
      end

      model_transform(x_i, x_q, power);

      low  = power[0];
      high = power[0];
      leak = 0;
      foreach (power[b]) begin
        if (power[b] < low) low = power[b];
        if (power[b] > high) high = power[b];
        if (b != tone && power[b] > leak) leak = power[b];
      end

      if (tone < 0) begin
        if (low < 126 * 126 / 4 || high > 130 * 130 / 4) begin
          fail($sformatf("impulse at %0d: bin power %0d to %0d", impulses[test], low, high));
        end
        $display("prach_model_tb: impulse at %0d, bin power %0d to %0d (ideal 4096)", impulses[test], low, high);
      end
      else begin
        if (power[tone] < 66_000_000 || power[tone] > 68_200_000 || leak > 16) begin
          fail($sformatf("tone %0d: power %0d, largest other bin %0d", tone, power[tone], leak));
        end
        $display("prach_model_tb: tone %0d, power %0d (ideal 67108864), largest other bin %0d", tone, power[tone], leak);
      end
    end
  endtask

  // ===========================================================================
  // Product headroom at full scale
  // ===========================================================================

  // The default shift is the least that keeps a full-scale preamble unsaturated
  task automatic check_headroom();
    logic [127:0] beats[$];
    int           acc_i[4][139];
    int           acc_q[4][139];
    int           ref_i;
    int           ref_q;
    int           p_i;
    int           p_q;
    int           count;
    int           seed;
    int           reps;
    int           shift;
    real          amplitude[4] = '{1.0, 1.0, 1.0, 1.0};

    for (int test = 0; test < 4; test++) begin
      reps  = (test < 2) ? 1 : 12;
      shift = shift_for(reps) - 1 + test % 2;
      seed  = 1;
      build_occasion(25, 0, 3.0, amplitude, 0.0, reps, seed, beats);
      model_accumulate(reps, beats, acc_i, acc_q);

      count = 0;
      for (int a = 0; a < 4; a++) begin
        for (int k = 0; k < 139; k++) begin
          model_reference(25, k, ref_i, ref_q);
          model_product(acc_i[a][k], acc_q[a][k], ref_i, ref_q, shift, p_i, p_q);
          if (p_i == 32767 || p_i == -32768 || p_q == 32767 || p_q == -32768) count++;
        end
      end

      if ((shift == shift_for(reps)) != (count == 0)) begin
        fail($sformatf("%0d repetitions, shift %0d: %0d saturated products", reps, shift, count));
      end
      $display("prach_model_tb: full scale, %0d repetitions, shift %0d: %0d saturated products", reps, shift, count);
    end
  endtask

  // ===========================================================================
  // One preamble with light noise
  // ===========================================================================

  task automatic run_case(input detection_case_t test, input int seed);
    model_config_t cfg;
    logic [127:0]  beats[$];
    logic [63:0]   results[$];
    int            acc_i[4][139];
    int            acc_q[4][139];
    longint        pdp[256];
    longint        sum;
    int            found_root;
    int            found_shift;
    int            ta;
    int            tag;
    int            error;
    longint        power;
    real           ratio;
    real           amplitude[4] = '{0.9, 0.7, 0.5, 0.3};
    string         name;

    name = $sformatf("N_CS %0d root %0d shift %0d delay %0.2f reps %0d", test.ncs, test.root, test.shift, test.delay, test.reps);
    cfg = '{reps: test.reps, root_first: test.root, root_count: 2, ncs: test.ncs,
            shift: shift_for(test.reps), factor: FACTOR, tag: test.shift % 16};
    build_occasion(test.root, test.shift * test.ncs, test.delay, amplitude, 0.02, test.reps, seed, beats);
    model_sweep(cfg, beats, results);
    detection_cases++;
    foreach (results[i]) signature = signature * 31 + longint'(results[i]);

    if (results.size() != 1) begin
      fail($sformatf("%s: %0d detections", name, results.size()));
      foreach (results[i]) begin
        model_decode(results[i], found_root, found_shift, ta, power, tag);
        $display("prach_model_tb:   root %0d shift %0d ta %0d power %0d", found_root, found_shift, ta, power);
      end
    end
    else begin
      model_decode(results[0], found_root, found_shift, ta, power, tag);
      error = ta - int'(model_round_half_up(16.0 * test.delay));
      if (error < 0) error = -error;
      if (error > worst_ta_error) worst_ta_error = error;
      if (found_root != test.root || found_shift != test.shift || tag != test.shift % 16 || error > 16) begin
        fail($sformatf("%s: found root %0d shift %0d tag %0d ta %0d", name, found_root, found_shift, tag, ta));
      end

      model_accumulate(test.reps, beats, acc_i, acc_q);
      model_pdp(cfg, test.root, acc_i, acc_q, pdp, sum);
      ratio = real'(power) * 256.0 / real'(sum);
      if (ratio < lowest_peak_ratio) lowest_peak_ratio = ratio;
    end
  endtask

  // Delays cover 0, a fraction and the last delay of the zone. The second root
  // of every sweep must find nothing.
  task automatic check_detection();
    detection_case_t cases[$];
    int              roots[$]     = '{1, 25, 70, 129, 138};
    real             delays_0[$]  = '{0.0, 0.4, 17.5, 60.0, 137.3};
    int              shifts_13[$] = '{0, 1, 3, 5, 9};
    real             delays_13[$] = '{0.0, 6.5, 12.0};
    int              shifts_2[$]  = '{0, 1, 34, 68};
    real             delays_2[$]  = '{0.0, 0.5, 1.0};

    foreach (roots[i]) begin
      cases.push_back('{ncs: 0, root: roots[i], shift: 0, delay: delays_0[i], reps: (i % 2 == 0) ? 1 : 12});
    end
    foreach (shifts_13[i]) begin
      foreach (delays_13[j]) begin
        cases.push_back('{ncs: 13, root: roots[(i + j) % 5], shift: shifts_13[i], delay: delays_13[j], reps: ((i + j) % 2 == 0) ? 1 : 12});
      end
    end
    foreach (shifts_2[i]) begin
      foreach (delays_2[j]) begin
        cases.push_back('{ncs: 2, root: roots[(i + 2 * j) % 5], shift: shifts_2[i], delay: delays_2[j], reps: ((i + j) % 2 == 0) ? 12 : 1});
      end
    end

    foreach (cases[i]) begin
      run_case(cases[i], 11 + i);
    end
  endtask

  // ===========================================================================
  // Noise alone
  // ===========================================================================

  task automatic check_noise();
    model_config_t cfg;
    logic [127:0]  beats[$];
    logic [63:0]   results[$];
    int            acc_i[4][139];
    int            acc_q[4][139];
    longint        pdp[256];
    longint        sum;
    int            seed;
    int            reps;
    int            detections;
    int            ncs_list[$] = '{0, 13, 2};
    int            roots[$]    = '{1, 64, 138};
    real           sigma;
    real           amplitude[4] = '{0.0, 0.0, 0.0, 0.0};
    real           ratio;

    detections = 0;
    seed = 7;
    for (int test = 0; test < 4; test++) begin
      reps  = (test < 2) ? 1 : 12;
      sigma = (test % 2 == 0) ? 0.05 : 0.3;
      build_occasion(0, 0, 0.0, amplitude, sigma, reps, seed, beats);
      model_accumulate(reps, beats, acc_i, acc_q);
      foreach (roots[u]) begin
        cfg = '{reps: reps, root_first: roots[u], root_count: 1, ncs: 0, shift: shift_for(reps), factor: FACTOR, tag: 0};
        model_pdp(cfg, roots[u], acc_i, acc_q, pdp, sum);
        foreach (pdp[b]) begin
          signature = signature * 31 + pdp[b];
          ratio = real'(pdp[b]) * 256.0 / real'(sum);
          if (ratio > highest_noise_ratio) highest_noise_ratio = ratio;
        end
        foreach (ncs_list[n]) begin
          cfg.ncs = ncs_list[n];
          model_peak(cfg, roots[u], pdp, sum, results);
          detections += results.size();
        end
      end
    end
    if (detections != 0) fail($sformatf("%0d detections on noise alone", detections));
    $display("prach_model_tb: noise alone, %0d detections", detections);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    failures = 0;
    signature = 0;
    worst_ta_error = 0;
    detection_cases = 0;
    lowest_peak_ratio = 1.0e9;
    highest_noise_ratio = 0.0;

    check_tables();
    check_transform();
    check_headroom();
    check_detection();
    check_noise();

    $display("prach_model_tb: %0d detection cases, worst TA error %0d/16 sample", detection_cases, worst_ta_error);
    $display("prach_model_tb: lowest detected peak to mean %0.1f, highest noise bin to mean %0.1f, threshold %0.1f",
             lowest_peak_ratio, highest_noise_ratio, real'(FACTOR) / 256.0);
    $display("prach_model_tb: signature of results and profiles %016h", signature);
    if (failures == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL: %0d checks failed", failures);
      $error("prach_model_tb failed");
    end
    $finish;
  end

endmodule
