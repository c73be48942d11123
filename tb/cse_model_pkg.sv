// Reference model of the engine

package cse_model_pkg;

  localparam int BEAMS = 32;
  localparam int BINS = 512;
  localparam int ANGLES = 256;
  localparam int PATH_LIMIT = 24;

  typedef struct {
    int pn_degree;
    int pn_taps;
    int pn_seed;
    int average;
    int scale;
    int settle;
    int threshold;
    int max_paths;
    int refine;
    int centre [BEAMS];
  } config_t;

  typedef struct {
    int  beam;
    int  bin;
    int  offset;
    int  angle;
    int  amp_i;
    int  amp_q;
    bit  clipped;
    bit  refined;
  } path_t;

  // Derived sizes of the sweep
  int lanes = 64;
  int period;
  int span;
  bit circular;
  int windows;
  int pairs_per_window;
  int chip [2048];

  // Pairs of the running capture, numbered from pair 0 of the sweep
  logic [47:0] pairs [$];

  // Store and table
  int store_i [BEAMS][BINS];
  int store_q [BEAMS][BINS];
  int table_i [BEAMS][ANGLES];
  int table_q [BEAMS][ANGLES];
  bit table_known [4][ANGLES];

  // Result of the last extraction
  path_t paths [PATH_LIMIT];
  int path_count;
  int odd_offsets;
  int outside_larger;
  int outside_above;

  function automatic int abs_value(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int magnitude(int value_i, int value_q);
    int a;
    int b;
    a = abs_value(value_i);
    b = abs_value(value_q);
    return (a > b) ? 2 * a + b : 2 * b + a;
  endfunction

  function automatic bit saturated(int beam, int bin);
    return abs_value(store_i[beam][bin]) >= 16383 || abs_value(store_q[beam][bin]) >= 16383;
  endfunction

  // Set the sweep geometry from the configuration
  function automatic void set_geometry(config_t cfg);
    int state;
    int mask;
    int feedback;
    period = (1 << cfg.pn_degree) - 1;
    span = (2 * period < BINS) ? 2 * period : BINS;
    circular = (span == 2 * period);
    windows = (span + lanes - 1) / lanes;
    pairs_per_window = cfg.average * period;
    mask = (1 << cfg.pn_degree) - 1;
    state = cfg.pn_seed & mask;
    for (int i = 0; i < period; i++) begin
      chip[i] = (state & 1) ? -1 : 1;
      feedback = $countones(state & cfg.pn_taps & mask) & 1;
      state = (state >> 1) | (feedback << (cfg.pn_degree - 1));
    end
  endfunction

  function automatic int reference(longint t);
    longint half;
    longint index;
    half = (t >= 0) ? t / 2 : -((-t + 1) / 2);
    index = half % period;
    if (index < 0)
      index += period;
    return chip[int'(index)];
  endfunction

  function automatic int sample_i(logic [47:0] pair, int phase);
    return (phase == 0) ? int'($signed(pair[23:12])) : int'($signed(pair[47:36]));
  endfunction

  function automatic int sample_q(logic [47:0] pair, int phase);
    return (phase == 0) ? int'($signed(pair[11:0])) : int'($signed(pair[35:24]));
  endfunction

  function automatic int clamp_bin(longint acc, int scale);
    longint shifted;
    shifted = acc >>> scale;
    if (shifted > 16383)
      return 16383;
    if (shifted < -16383)
      return -16383;
    return int'(shifted);
  endfunction

  // Correlate one beam from the pairs of its windows
  // The reference is expanded to one period of 2N half chips so that the
  // inner loop is a table look-up rather than a modulo per sample.
  function automatic void correlate_beam(int beam, longint first_pair, config_t cfg);
    int half_ref [4096];
    int two_period;
    int xi [];
    int xq [];
    int samples;
    longint window_start;
    longint acc_i;
    longint acc_q;
    int lag;
    int rindex;
    int pair_index;
    logic [47:0] pair;
    two_period = 2 * period;
    for (int u = 0; u < two_period; u++)
      half_ref[u] = chip[u / 2];
    samples = 2 * pairs_per_window;
    xi = new[samples];
    xq = new[samples];
    for (int k = 0; k < BINS; k++) begin
      store_i[beam][k] = 0;
      store_q[beam][k] = 0;
    end
    for (int w = 0; w < windows; w++) begin
      window_start = first_pair + longint'(w) * pairs_per_window;
      for (int s = 0; s < samples; s++) begin
        pair_index = int'(window_start) + s / 2;
        pair = pairs[pair_index];
        xi[s] = sample_i(pair, s % 2);
        xq[s] = sample_q(pair, s % 2);
      end
      for (int l = 0; l < lanes; l++) begin
        lag = w * lanes + l;
        if (lag < span) begin
          acc_i = 0;
          acc_q = 0;
          rindex = int'((2 * window_start - lag) % two_period);
          if (rindex < 0)
            rindex += two_period;
          for (int s = 0; s < samples; s++) begin
            if (half_ref[rindex] > 0) begin
              acc_i += xi[s];
              acc_q += xq[s];
            end else begin
              acc_i -= xi[s];
              acc_q -= xq[s];
            end
            rindex++;
            if (rindex == two_period)
              rindex = 0;
          end
          store_i[beam][lag] = clamp_bin(acc_i, cfg.scale);
          store_q[beam][lag] = clamp_bin(acc_q, cfg.scale);
        end
      end
    end
  endfunction

  // Bin neighbours on the delay axis
  function automatic int bin_step(int bin, int step);
    int result;
    result = bin + step;
    if (circular) begin
      result = result % span;
      if (result < 0)
        result += span;
      return result;
    end
    if (result < 0 || result >= BINS)
      return -1;
    return result;
  endfunction

  function automatic int table_magnitude(int beam, int angle);
    return magnitude(table_i[beam][angle], table_q[beam][angle]);
  endfunction

  // Estimate offset, angle and amplitude of a peak
  function automatic path_t estimate(int beam, int bin, config_t cfg);
    path_t path;
    int below;
    int above;
    int m_below;
    int m_peak;
    int m_above;
    longint den;
    int low_beam;
    int high_beam;
    int first_angle;
    int last_angle;
    longint score;
    longint best_score;
    longint num_i;
    longint num_q;
    longint den_amp;
    longint divisor;
    path.beam = beam;
    path.bin = bin;
    path.clipped = 0;
    path.refined = 0;
    path.offset = 0;

    // Delay offset
    below = bin_step(bin, -1);
    above = bin_step(bin, 1);
    m_peak = magnitude(store_i[beam][bin], store_q[beam][bin]);
    if (below < 0 || above < 0) begin
      if (saturated(beam, bin) || (below >= 0 && saturated(beam, below)) || (above >= 0 && saturated(beam, above)))
        path.clipped = 1;
    end else begin
      m_below = magnitude(store_i[beam][below], store_q[beam][below]);
      m_above = magnitude(store_i[beam][above], store_q[beam][above]);
      den = 2 * (2 * longint'(m_peak) - m_below - m_above);
      if (den <= 0 || saturated(beam, bin) || saturated(beam, below) || saturated(beam, above))
        path.clipped = 1;
      else
        path.offset = int'((longint'(m_above - m_below) * 64) / den);
    end
    if (path.offset > 32 || path.offset < -32)
      odd_offsets++;

    // Angle
    low_beam = (beam > 0) ? beam - 1 : 0;
    high_beam = (beam < BEAMS - 1) ? beam + 1 : BEAMS - 1;
    first_angle = cfg.centre[beam] - 16;
    last_angle = cfg.centre[beam] + 15;
    if (first_angle < 0)
      first_angle = 0;
    if (last_angle > ANGLES - 1)
      last_angle = ANGLES - 1;
    best_score = -1;
    path.angle = first_angle;
    for (int a = first_angle; a <= last_angle; a++) begin
      score = 0;
      for (int j = low_beam; j <= high_beam; j++)
        score += longint'(magnitude(store_i[j][bin], store_q[j][bin])) * table_magnitude(j, a);
      if (score > best_score) begin
        best_score = score;
        path.angle = a;
      end
    end

    // Amplitude
    num_i = 0;
    num_q = 0;
    den_amp = 0;
    for (int j = low_beam; j <= high_beam; j++) begin
      num_i += longint'(table_i[j][path.angle]) * store_i[j][bin] + longint'(table_q[j][path.angle]) * store_q[j][bin];
      num_q += longint'(table_i[j][path.angle]) * store_q[j][bin] - longint'(table_q[j][path.angle]) * store_i[j][bin];
      den_amp += longint'(table_i[j][path.angle]) * table_i[j][path.angle] + longint'(table_q[j][path.angle]) * table_q[j][path.angle];
    end
    divisor = den_amp * (128 - abs_value(path.offset));
    if (divisor == 0) begin
      path.amp_i = 0;
      path.amp_q = 0;
      path.clipped = 1;
    end else begin
      path.amp_i = sat16((num_i * 16384) / divisor);
      path.amp_q = sat16((num_q * 16384) / divisor);
    end
    return path;
  endfunction

  // Subtract (sign -1) or add back (sign +1) a path in every beam
  function automatic void apply_path(path_t path, int sign);
    int bin;
    int weight;
    longint product_i;
    longint product_q;
    longint delta_i;
    longint delta_q;
    for (int j = 0; j < BEAMS; j++) begin
      product_i = longint'(path.amp_i) * table_i[j][path.angle] - longint'(path.amp_q) * table_q[j][path.angle];
      product_q = longint'(path.amp_i) * table_q[j][path.angle] + longint'(path.amp_q) * table_i[j][path.angle];
      for (int t = -2; t <= 2; t++) begin
        bin = bin_step(path.bin, t);
        weight = 128 - abs_value(64 * t - path.offset);
        if (bin >= 0 && weight > 0) begin
          delta_i = (product_i * weight + 8192) >>> 14;
          delta_q = (product_q * weight + 8192) >>> 14;
          store_i[j][bin] = sat16(longint'(store_i[j][bin]) + sign * delta_i);
          store_q[j][bin] = sat16(longint'(store_q[j][bin]) + sign * delta_q);
        end
      end
    end
  endfunction

  // Run a whole extraction on the store
  function automatic void extract(config_t cfg);
    int best;
    int best_beam;
    int best_bin;
    int m;
    int low_beam;
    int high_beam;
    int candidate;
    int candidates [$];
    bit outside;
    bit above;
    path_t path;
    path_count = 0;

    // First pass
    for (int iteration = 0; iteration < cfg.max_paths; iteration++) begin
      best = -1;
      best_beam = 0;
      best_bin = 0;
      for (int b = 0; b < BEAMS; b++)
        for (int k = 0; k < span; k++) begin
          m = magnitude(store_i[b][k], store_q[b][k]);
          if (m > best) begin
            best = m;
            best_beam = b;
            best_bin = k;
          end
        end
      if (best < cfg.threshold)
        break;
      path = estimate(best_beam, best_bin, cfg);
      apply_path(path, -1);
      paths[path_count] = path;
      path_count++;
    end

    // Refinement sweeps
    for (int sweep = 0; sweep < cfg.refine; sweep++)
      for (int p = 0; p < path_count; p++) begin
        apply_path(paths[p], 1);
        low_beam = (paths[p].beam > 0) ? paths[p].beam - 1 : 0;
        high_beam = (paths[p].beam < BEAMS - 1) ? paths[p].beam + 1 : BEAMS - 1;
        candidates.delete();
        for (int t = -4; t <= 4; t++) begin
          candidate = bin_step(paths[p].bin, t);
          if (candidate >= 0)
            candidates.push_back(candidate);
        end
        candidates.sort();
        best = -1;
        best_beam = 0;
        best_bin = 0;
        for (int b = low_beam; b <= high_beam; b++)
          foreach (candidates[c]) begin
            m = magnitude(store_i[b][candidates[c]], store_q[b][candidates[c]]);
            if (m > best) begin
              best = m;
              best_beam = b;
              best_bin = candidates[c];
            end
          end

        // Count searches that a bin 5 to 8 bins away would have won, and
        // those of them where that bin lies above the window
        outside = 0;
        above = 0;
        for (int b = low_beam; b <= high_beam; b++)
          for (int t = -8; t <= 8; t++) begin
            candidate = bin_step(paths[p].bin, t);
            if ((t < -4 || t > 4) && candidate >= 0 && magnitude(store_i[b][candidate], store_q[b][candidate]) > best) begin
              outside = 1;
              above |= t > 4;
            end
          end
        if (outside)
          outside_larger++;
        if (above)
          outside_above++;

        path = estimate(best_beam, best_bin, cfg);
        path.refined = 1;
        apply_path(path, -1);
        paths[p] = path;
      end
  endfunction

  function automatic logic [63:0] path_word(int index, int count);
    logic [63:0] word;
    word[63:59] = index[4:0];
    word[58] = (index == count - 1);
    word[57] = paths[index].clipped;
    word[56] = paths[index].refined;
    word[55:48] = paths[index].angle[7:0];
    word[47:39] = paths[index].bin[8:0];
    word[38:32] = paths[index].offset[6:0];
    word[31:16] = paths[index].amp_i[15:0];
    word[15:0] = paths[index].amp_q[15:0];
    return word;
  endfunction

endpackage
