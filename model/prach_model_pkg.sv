// =============================================================================
// prach_model_pkg.sv : bit-exact reference model of the correlator
// =============================================================================

package prach_model_pkg;

  typedef struct {
    int reps;
    int root_first;
    int root_count;
    int ncs;
    int shift;
    int factor;
    int tag;
  } model_config_t;

  localparam int  MODEL_ANTENNAS    = 4;
  localparam int  MODEL_SUBCARRIERS = 139;
  localparam int  MODEL_POINTS      = 256;
  localparam int  MODEL_STAGES      = 8;
  localparam int  MODEL_REF_SCALE   = 2047;
  localparam int  MODEL_TW_SCALE    = 8192;
  localparam int  MODEL_TW_MAX      = 8191;
  localparam real MODEL_PI          = 3.14159265358979323846;

  // Stimulus spectra are in units of the 16-bit full scale, so 1.0 becomes 32767
  localparam real MODEL_FULL_SCALE  = 32767.0;

  // Arrays and the noise seed are passed by reference. This keeps inlined calls
  // small, and Verilator 5.046 was seen to lose the copy-in of an inout seed
  // once it split a large procedure.

  // ===========================================================================
  // Arithmetic helpers
  // ===========================================================================

  function automatic longint model_round_half_up(input real value);
    return longint'($floor(value + 0.5));
  endfunction

  function automatic int model_saturate(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int model_bitrev8(input int value);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result = (result << 1) | ((value >> bit_index) & 1);
    end
    return result;
  endfunction

  // ===========================================================================
  // Tables, computed here and not taken from the generated package
  // ===========================================================================

  function automatic int model_ref_cos(input int p);
    real angle;
    angle = 2.0 * MODEL_PI * real'(p) / real'(MODEL_SUBCARRIERS);
    return int'(model_round_half_up(real'(MODEL_REF_SCALE) * $cos(angle)));
  endfunction

  function automatic int model_ref_sin(input int p);
    real angle;
    angle = 2.0 * MODEL_PI * real'(p) / real'(MODEL_SUBCARRIERS);
    return int'(model_round_half_up(real'(MODEL_REF_SCALE) * $sin(angle)));
  endfunction

  function automatic int model_u_inverse(input int u);
    for (int candidate = 1; candidate < MODEL_SUBCARRIERS; candidate++) begin
      if ((u * candidate) % MODEL_SUBCARRIERS == 1) return candidate;
    end
    return 0;
  endfunction

  function automatic int model_twiddle_cos(input int n);
    real    angle;
    longint value;
    angle = 2.0 * MODEL_PI * real'(n) / real'(MODEL_POINTS);
    value = model_round_half_up(real'(MODEL_TW_SCALE) * $cos(angle));
    return (value > longint'(MODEL_TW_MAX)) ? MODEL_TW_MAX : int'(value);
  endfunction

  function automatic int model_twiddle_sin(input int n);
    real    angle;
    longint value;
    angle = 2.0 * MODEL_PI * real'(n) / real'(MODEL_POINTS);
    value = model_round_half_up(real'(MODEL_TW_SCALE) * $sin(angle));
    return (value > longint'(MODEL_TW_MAX)) ? MODEL_TW_MAX : int'(value);
  endfunction

  // ===========================================================================
  // Reference sample
  // ===========================================================================

  function automatic void model_reference(input int root, input int k, output int ref_i, output int ref_q);
    int m;
    int p;
    m = (model_u_inverse(root) * k) % MODEL_SUBCARRIERS;
    p = (root * ((m * (m + 1)) / 2)) % MODEL_SUBCARRIERS;
    ref_i = model_ref_cos(p);
    ref_q = -model_ref_sin(p);
  endfunction

  // ===========================================================================
  // Accumulation over repetitions
  // ===========================================================================

  function automatic void model_accumulate(input int reps, const ref logic [127:0] beats[$], ref int acc_i[4][139], ref int acc_q[4][139]);
    logic [127:0]       beat;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;

    if (beats.size() < reps * MODEL_SUBCARRIERS) begin
      $error("model_accumulate: %0d beats for %0d repetitions", beats.size(), reps);
    end

    for (int a = 0; a < MODEL_ANTENNAS; a++) begin
      for (int k = 0; k < MODEL_SUBCARRIERS; k++) begin
        acc_i[a][k] = 0;
        acc_q[a][k] = 0;
      end
    end

    for (int r = 0; r < reps; r++) begin
      for (int k = 0; k < MODEL_SUBCARRIERS; k++) begin
        if (r * MODEL_SUBCARRIERS + k < beats.size()) begin
          beat = beats[r * MODEL_SUBCARRIERS + k];
          for (int a = 0; a < MODEL_ANTENNAS; a++) begin
            sample_i = beat[32 * a +: 16];
            sample_q = beat[32 * a + 16 +: 16];
            acc_i[a][k] += int'(sample_i);
            acc_q[a][k] += int'(sample_q);
          end
        end
      end
    end
  endfunction

  // ===========================================================================
  // Product with the reference
  // ===========================================================================

  function automatic void model_product(input int acc_i, input int acc_q, input int ref_i, input int ref_q, input int shift, output int p_i, output int p_q);
    longint real_part;
    longint imag_part;
    longint half;

    real_part = longint'(acc_i) * longint'(ref_i) - longint'(acc_q) * longint'(ref_q);
    imag_part = longint'(acc_i) * longint'(ref_q) + longint'(acc_q) * longint'(ref_i);

    half = (shift > 0) ? (longint'(1) <<< (shift - 1)) : 0;
    real_part = (real_part + half) >>> shift;
    imag_part = (imag_part + half) >>> shift;

    p_i = model_saturate(real_part, 16);
    p_q = model_saturate(imag_part, 16);
  endfunction

  // ===========================================================================
  // Constant-geometry inverse transform and squared magnitude
  // ===========================================================================

  function automatic void model_transform(const ref int x_i[256], const ref int x_q[256], ref longint power[256]);
    int     twiddle_i[128];
    int     twiddle_q[128];
    int     buffer_i[2][256];
    int     buffer_q[2][256];
    int     source;
    int     a_i;
    int     a_q;
    int     b_i;
    int     b_q;
    int     d_i;
    int     d_q;
    int     w_i;
    int     w_q;
    longint real_part;
    longint imag_part;
    longint magnitude;

    for (int n = 0; n < MODEL_POINTS / 2; n++) begin
      twiddle_i[n] = model_twiddle_cos(n);
      twiddle_q[n] = model_twiddle_sin(n);
    end

    for (int n = 0; n < MODEL_POINTS; n++) begin
      buffer_i[0][n] = x_i[n];
      buffer_q[0][n] = x_q[n];
    end

    for (int s = 0; s < MODEL_STAGES; s++) begin
      source = s % 2;
      for (int j = 0; j < MODEL_POINTS / 2; j++) begin
        a_i = buffer_i[source][j];
        a_q = buffer_q[source][j];
        b_i = buffer_i[source][j + 128];
        b_q = buffer_q[source][j + 128];
        w_i = twiddle_i[(j >> s) << s];
        w_q = twiddle_q[(j >> s) << s];

        // Sum half
        buffer_i[1 - source][2 * j] = model_saturate((longint'(a_i) + longint'(b_i) + 1) >>> 1, 16);
        buffer_q[1 - source][2 * j] = model_saturate((longint'(a_q) + longint'(b_q) + 1) >>> 1, 16);

        // Difference half
        d_i = a_i - b_i;
        d_q = a_q - b_q;
        real_part = longint'(d_i) * longint'(w_i) - longint'(d_q) * longint'(w_q);
        imag_part = longint'(d_i) * longint'(w_q) + longint'(d_q) * longint'(w_i);
        buffer_i[1 - source][2 * j + 1] = model_saturate((real_part + 8192) >>> 14, 16);
        buffer_q[1 - source][2 * j + 1] = model_saturate((imag_part + 8192) >>> 14, 16);
      end
    end

    // Eight stages end in buffer 0, where position q holds bin bitrev8(q)
    for (int q = 0; q < MODEL_POINTS; q++) begin
      magnitude = longint'(buffer_i[0][q]) * longint'(buffer_i[0][q]) + longint'(buffer_q[0][q]) * longint'(buffer_q[0][q]);
      power[model_bitrev8(q)] = (magnitude >> 2) & 64'h3FFF_FFFF;
    end
  endfunction

  // ===========================================================================
  // Power-delay profile of one root
  // ===========================================================================

  function automatic void model_pdp(input model_config_t cfg, input int root, const ref int acc_i[4][139], const ref int acc_q[4][139], ref longint pdp[256], output longint sum);
    int     ref_i[139];
    int     ref_q[139];
    int     x_i[256];
    int     x_q[256];
    longint power[256];

    for (int k = 0; k < MODEL_SUBCARRIERS; k++) begin
      model_reference(root, k, ref_i[k], ref_q[k]);
    end

    for (int b = 0; b < MODEL_POINTS; b++) begin
      pdp[b] = 0;
    end

    for (int a = 0; a < MODEL_ANTENNAS; a++) begin
      for (int n = 0; n < MODEL_POINTS; n++) begin
        x_i[n] = 0;
        x_q[n] = 0;
      end
      for (int k = 0; k < MODEL_SUBCARRIERS; k++) begin
        model_product(acc_i[a][k], acc_q[a][k], ref_i[k], ref_q[k], cfg.shift, x_i[k], x_q[k]);
      end
      model_transform(x_i, x_q, power);
      for (int b = 0; b < MODEL_POINTS; b++) begin
        pdp[b] = (pdp[b] + power[b]) & 64'hFFFF_FFFF;
      end
    end

    sum = 0;
    for (int b = 0; b < MODEL_POINTS; b++) begin
      sum = (sum + pdp[b]) & 64'hFF_FFFF_FFFF;
    end
  endfunction

  // ===========================================================================
  // Zone search, threshold and fit
  // ===========================================================================

  function automatic int model_lag_bin(input int lag);
    return (MODEL_POINTS * lag) / MODEL_SUBCARRIERS;
  endfunction

  function automatic void model_peak(input model_config_t cfg, input int root, const ref longint pdp[256], input longint sum, ref logic [63:0] results[$]);
    int     zones;
    int     start_lag;
    int     first_bin;
    int     end_bin;
    int     best;
    longint left;
    longint right;
    longint numerator;
    longint denominator;
    longint offset;
    longint advance;
    logic [63:0] result;

    results.delete();
    zones = (cfg.ncs == 0) ? 1 : MODEL_SUBCARRIERS / cfg.ncs;

    // Zones are visited in increasing order of their first bin
    for (int visit_bin = 0; visit_bin < MODEL_POINTS; visit_bin++) begin
      for (int v = 0; v < zones; v++) begin
        start_lag = (cfg.ncs == 0) ? 0 : (MODEL_SUBCARRIERS - v * cfg.ncs) % MODEL_SUBCARRIERS;
        first_bin = model_lag_bin(start_lag);
        end_bin   = (cfg.ncs == 0) ? MODEL_POINTS : model_lag_bin(start_lag + cfg.ncs);
        if (first_bin == visit_bin) begin

          // Largest local maximum, lowest bin on a tie
          best = -1;
          for (int b = first_bin; b < end_bin; b++) begin
            left  = pdp[(b + MODEL_POINTS - 1) % MODEL_POINTS];
            right = pdp[(b + 1) % MODEL_POINTS];
            if (pdp[b] >= left && pdp[b] >= right) begin
              if (best < 0 || pdp[b] > pdp[best]) best = b;
            end
          end

          if (best >= 0 && pdp[best] * 65536 > sum * longint'(cfg.factor)) begin

            // Parabolic fit, divide truncates toward zero
            left        = pdp[(best + MODEL_POINTS - 1) % MODEL_POINTS];
            right       = pdp[(best + 1) % MODEL_POINTS];
            numerator   = 8 * (left - right);
            denominator = left - 2 * pdp[best] + right;
            offset      = (denominator == 0) ? 0 : numerator / denominator;
            if (offset > 8) offset = 8;
            if (offset < -8) offset = -8;

            advance = (((16 * longint'(best) + offset) * MODEL_SUBCARRIERS) >>> 8) - 16 * longint'(start_lag);
            if (advance < 0) advance = 0;

            result = '0;
            result[31:0]  = pdp[best][31:0];
            result[43:32] = advance[11:0];
            result[50:44] = v[6:0];
            result[58:51] = root[7:0];
            result[62:59] = cfg.tag[3:0];
            results.push_back(result);
          end
        end
      end
    end
  endfunction

  // ===========================================================================
  // Whole sweep of one occasion
  // ===========================================================================

  function automatic void model_sweep(input model_config_t cfg, const ref logic [127:0] beats[$], ref logic [63:0] results[$]);
    int          acc_i[4][139];
    int          acc_q[4][139];
    int          root;
    longint      pdp[256];
    longint      sum;
    logic [63:0] root_results[$];

    if (cfg.reps < 1 || cfg.reps > 12 || cfg.root_first < 1 || cfg.root_first > 138 ||
        cfg.root_count < 1 || cfg.root_count > 138 || cfg.ncs == 1 || cfg.ncs > 69) begin
      $error("model_sweep: invalid configuration");
    end

    results.delete();
    model_accumulate(cfg.reps, beats, acc_i, acc_q);

    for (int index = 0; index < cfg.root_count; index++) begin
      root = (cfg.root_first - 1 + index) % (MODEL_SUBCARRIERS - 1) + 1;
      model_pdp(cfg, root, acc_i, acc_q, pdp, sum);
      model_peak(cfg, root, pdp, sum, root_results);
      foreach (root_results[i]) results.push_back(root_results[i]);
    end
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Adds root u at cyclic shift C_v and a delay of d samples on every antenna.
  // The spectrum is normalized by 1/sqrt(139), so the time samples and every
  // subcarrier have magnitude amplitude[a] (1.0 is full scale).
  function automatic void model_add_preamble(ref real sc_i[4][139], ref real sc_q[4][139], input int root, input int cyclic_shift, input real delay_samples, input real amplitude[4]);
    real sequence_i[139];
    real sequence_q[139];
    real spectrum_i;
    real spectrum_q;
    real phase;
    real rotate_i;
    real rotate_q;
    real scale;
    int  source;

    for (int n = 0; n < MODEL_SUBCARRIERS; n++) begin
      source = (n + cyclic_shift) % MODEL_SUBCARRIERS;
      phase = -MODEL_PI * real'(root) * real'(source * (source + 1) % (2 * MODEL_SUBCARRIERS)) / real'(MODEL_SUBCARRIERS);
      sequence_i[n] = $cos(phase);
      sequence_q[n] = $sin(phase);
    end

    scale = 1.0 / $sqrt(real'(MODEL_SUBCARRIERS));

    for (int k = 0; k < MODEL_SUBCARRIERS; k++) begin

      // Forward transform of the shifted sequence
      spectrum_i = 0.0;
      spectrum_q = 0.0;
      for (int n = 0; n < MODEL_SUBCARRIERS; n++) begin
        phase = -2.0 * MODEL_PI * real'((k * n) % MODEL_SUBCARRIERS) / real'(MODEL_SUBCARRIERS);
        spectrum_i += sequence_i[n] * $cos(phase) - sequence_q[n] * $sin(phase);
        spectrum_q += sequence_i[n] * $sin(phase) + sequence_q[n] * $cos(phase);
      end

      // Delay
      phase = -2.0 * MODEL_PI * real'(k) * delay_samples / real'(MODEL_SUBCARRIERS);
      rotate_i = spectrum_i * $cos(phase) - spectrum_q * $sin(phase);
      rotate_q = spectrum_i * $sin(phase) + spectrum_q * $cos(phase);

      for (int a = 0; a < MODEL_ANTENNAS; a++) begin
        sc_i[a][k] += amplitude[a] * scale * rotate_i;
        sc_q[a][k] += amplitude[a] * scale * rotate_q;
      end
    end
  endfunction

  // Own generator, so that every simulator draws the same noise from a seed
  function automatic real model_uniform(ref int seed);
    int unsigned state;
    state = int'(seed);
    if (state == 0) state = 32'h9E37_79B9;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    seed = int'(state);
    return (real'(state >> 8) + 0.5) / 16777216.0;
  endfunction

  function automatic void model_add_noise(ref real sc_i[4][139], ref real sc_q[4][139], input real sigma, ref int seed);
    real radius;
    real angle;
    for (int a = 0; a < MODEL_ANTENNAS; a++) begin
      for (int k = 0; k < MODEL_SUBCARRIERS; k++) begin
        radius = sigma * $sqrt(-2.0 * $ln(model_uniform(seed)));
        angle  = 2.0 * MODEL_PI * model_uniform(seed);
        sc_i[a][k] += radius * $cos(angle);
        sc_q[a][k] += radius * $sin(angle);
      end
    end
  endfunction

  function automatic void model_make_symbol(const ref real sc_i[4][139], const ref real sc_q[4][139], ref logic [127:0] beats[139]);
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    for (int k = 0; k < MODEL_SUBCARRIERS; k++) begin
      beats[k] = '0;
      for (int a = 0; a < MODEL_ANTENNAS; a++) begin
        sample_i = 16'(model_saturate(model_round_half_up(sc_i[a][k] * MODEL_FULL_SCALE), 16));
        sample_q = 16'(model_saturate(model_round_half_up(sc_q[a][k] * MODEL_FULL_SCALE), 16));
        beats[k][32 * a +: 16]      = sample_i;
        beats[k][32 * a + 16 +: 16] = sample_q;
      end
    end
  endfunction

  // ===========================================================================
  // Result beat fields
  // ===========================================================================

  function automatic void model_decode(input logic [63:0] result, output int root, output int shift, output int ta, output longint power, output int tag);
    power = longint'({32'd0, result[31:0]});
    ta    = int'({20'd0, result[43:32]});
    shift = int'({25'd0, result[50:44]});
    root  = int'({24'd0, result[58:51]});
    tag   = int'({28'd0, result[62:59]});
  endfunction

endpackage
