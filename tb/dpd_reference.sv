// Bit-exact reference of the forward path and of one adaptation iteration
module dpd_reference;

  // Tap tables as the forward path sees them
  logic [31:0] table_half [0:2][0:63][0:1];
  bit          active [0:2][0:63];
  bit          pending [0:2][0:63];
  bit          swap_armed;

  // Core copies of the configuration
  bit          enable;
  int          env_shift;
  int          obs_delay;
  longint      alpha;
  longint      mu;
  longint      secant_thresh;
  longint      energy_floor;
  longint      corr_floor;
  longint      gain_min;
  longint      gain_max;

  // Forward history, newest first
  int          hist_i [0:2];
  int          hist_q [0:2];
  int          hist_bin [0:2];

  // Secant state
  bit          secant_valid [0:2][0:63];
  int          prev_f_i [0:2][0:63];
  int          prev_f_q [0:2][0:63];
  int          prev_e_i [0:2][0:63];
  int          prev_e_q [0:2][0:63];

  // Captured reference and observation
  int          xr_i [0:6207];
  int          xr_q [0:6207];
  int          y_i [0:1023];
  int          y_q [0:1023];

  // Results of the last iteration
  int          lag;
  int          phase;
  longint      corr_i;
  longint      corr_q;
  longint      energy;
  longint      peak;
  int          error_code;
  int          big_i;
  int          big_q;
  int          inv_i;
  int          inv_q;
  longint      residual_energy;
  int          bins_fixed;
  int          bins_secant;
  int          bins_changed;
  int          bins_frozen;
  int          ratios_saturated;

  // Accumulators of the residual pass
  longint      acc_i [0:2][0:63];
  longint      acc_q [0:2][0:63];
  int          acc_count [0:2][0:63];

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic int envelope_bin(input int sample_i, input int sample_q, input int shift);
    longint envelope;
    envelope = longint'(sample_i) * sample_i + longint'(sample_q) * sample_q;
    envelope = envelope >> shift;
    return (envelope > 63) ? 63 : int'(envelope);
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  // Interpolator taps, Q1.10, for phases 0 to 15 and neighbours -1 to 2
  int interp_taps [0:63];

  task automatic load_taps();
    interp_taps = '{320, 960, -320, 64,   262, 1009, -307, 60,  209, 1045, -285, 55,  162, 1068, -254, 48,
                    120, 1080, -216, 40,  83, 1081, -171, 31,   51, 1071, -119, 21,   23, 1052, -62, 11,
                    0, 1024, 0, 0,        -19, 988, 66, -11,    -35, 945, 135, -21,   -47, 895, 207, -31,
                    -56, 840, 280, -40,   -62, 780, 354, -48,   -65, 715, 429, -55,   -66, 647, 503, -60};
  endtask

  task automatic interpolate(input int p, input int k, output int out_i, output int out_q);
    longint sum_i;
    longint sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int j = 0; j < 4; j++) begin
      sum_i += longint'(interp_taps[4 * p + j]) * xr_i[k + j - 1];
      sum_q += longint'(interp_taps[4 * p + j]) * xr_q[k + j - 1];
    end
    out_i = int'(saturate((sum_i + 512) >>> 10, 16));
    out_q = int'(saturate((sum_q + 512) >>> 10, 16));
  endtask

  // State after a core reset
  task automatic reset_core();
    load_taps();
    for (int m = 0; m < 3; m++) begin
      for (int b = 0; b < 64; b++) begin
        table_half[m][b][0] = (m == 0) ? 32'h0000_4000 : 32'h0;
        table_half[m][b][1] = (m == 0) ? 32'h0000_4000 : 32'h0;
        active[m][b] = 1'b0;
        pending[m][b] = 1'b0;
        secant_valid[m][b] = 1'b0;
        prev_f_i[m][b] = 0;
        prev_f_q[m][b] = 0;
        prev_e_i[m][b] = 0;
        prev_e_q[m][b] = 0;
      end
    end
    for (int m = 0; m < 3; m++) begin
      hist_i[m] = 0;
      hist_q[m] = 0;
      hist_bin[m] = 0;
    end
    swap_armed = 1'b0;
    enable = 1'b0;
    env_shift = 25;
    obs_delay = 40;
    alpha = 64'h8000;
    mu = 64'h2000;
    secant_thresh = 16;
    energy_floor = 1;
    corr_floor = 1;
    gain_min = 64'h0800;
    gain_max = 64'h7FFF;
  endtask

  task automatic write_table(input int m, input int b, input logic [31:0] value);
    table_half[m][b][0] = value;
    table_half[m][b][1] = value;
  endtask

  function automatic logic [31:0] coefficient(input int m, input int b);
    if (!enable)
      return (m == 0) ? 32'h0000_4000 : 32'h0;
    return table_half[m][b][active[m][b]];
  endfunction

  // One forward sample: returns the output for this input and reports a swap
  task automatic forward(input logic [31:0] sample, input bit strobe, output logic [31:0] result, output bit swapped);
    longint sum_i;
    longint sum_q;
    logic [31:0] coef;
    int c_i;
    int c_q;

    for (int m = 2; m > 0; m--) begin
      hist_i[m] = hist_i[m - 1];
      hist_q[m] = hist_q[m - 1];
      hist_bin[m] = hist_bin[m - 1];
    end
    hist_i[0] = signed16(sample[15:0]);
    hist_q[0] = signed16(sample[31:16]);
    hist_bin[0] = envelope_bin(hist_i[0], hist_q[0], env_shift);

    swapped = 1'b0;
    if (strobe && swap_armed) begin
      for (int m = 0; m < 3; m++) begin
        for (int b = 0; b < 64; b++) begin
          active[m][b] = active[m][b] ^ pending[m][b];
          pending[m][b] = 1'b0;
        end
      end
      swap_armed = 1'b0;
      swapped = 1'b1;
    end

    sum_i = 0;
    sum_q = 0;
    for (int m = 0; m < 3; m++) begin
      coef = coefficient(m, hist_bin[m]);
      c_i = signed16(coef[15:0]);
      c_q = signed16(coef[31:16]);
      sum_i += longint'(hist_i[m]) * c_i - longint'(hist_q[m]) * c_q;
      sum_q += longint'(hist_i[m]) * c_q + longint'(hist_q[m]) * c_i;
    end
    result[15:0] = 16'(saturate((sum_i + 8192) >>> 14, 16));
    result[31:16] = 16'(saturate((sum_q + 8192) >>> 14, 16));
  endtask

  // A sample on the real axis whose envelope falls in bin b
  function automatic logic [31:0] sample_in_bin(input int b);
    longint level;
    level = 0;
    while (level < 32767 && ((level * level) >> env_shift) < b)
      level++;
    return {16'h0, 16'(level)};
  endfunction

  // Output for a constant input with the active halves and with the pending ones flipped
  task automatic boundary_outputs(input logic [31:0] sample, output logic [31:0] old_output, output logic [31:0] new_output);
    longint x_i;
    longint sum_i [0:1];
    longint sum_q [0:1];
    logic [31:0] coef;
    int b;
    x_i = signed16(sample[15:0]);
    b = envelope_bin(int'(x_i), 0, env_shift);
    for (int side = 0; side < 2; side++) begin
      sum_i[side] = 0;
      sum_q[side] = 0;
      for (int m = 0; m < 3; m++) begin
        coef = table_half[m][b][active[m][b] ^ (side == 1 && pending[m][b])];
        sum_i[side] += x_i * signed16(coef[15:0]);
        sum_q[side] += x_i * signed16(coef[31:16]);
      end
    end
    old_output = {16'(saturate((sum_q[0] + 8192) >>> 14, 16)), 16'(saturate((sum_i[0] + 8192) >>> 14, 16))};
    new_output = {16'(saturate((sum_q[1] + 8192) >>> 14, 16)), 16'(saturate((sum_i[1] + 8192) >>> 14, 16))};
  endtask

  // Correlation of y with the reference at one lag and phase
  task automatic correlate(input int d, input int p, output longint c_i, output longint c_q, output longint e);
    int x_i;
    int x_q;
    int k;
    c_i = 0;
    c_q = 0;
    e = 0;
    for (int n = 0; n < 1024; n++) begin
      k = 6 * n + d + 2;
      if (p == 8) begin
        x_i = xr_i[k];
        x_q = xr_q[k];
      end else begin
        interpolate(p, k, x_i, x_q);
      end
      c_i += longint'(y_i[n]) * x_i + longint'(y_q[n]) * x_q;
      c_q += longint'(y_q[n]) * x_i - longint'(y_i[n]) * x_q;
      e += longint'(x_i) * x_i + longint'(x_q) * x_q;
    end
  endtask

  function automatic longint peak_metric(input longint c_i, input longint c_q);
    longint a;
    longint b;
    a = c_i >>> 16;
    b = c_q >>> 16;
    return a * a + b * b;
  endfunction

  // Coarse and fine searches; results in lag, phase, corr_*, energy and peak
  task automatic search();
    longint c_i;
    longint c_q;
    longint e;
    longint m;
    longint best;

    best = -1;
    lag = 0;
    for (int d = 0; d < 64; d++) begin
      correlate(d, 8, c_i, c_q, e);
      m = peak_metric(c_i, c_q);
      if (m > best) begin
        best = m;
        lag = d;
      end
    end

    best = -1;
    phase = 0;
    for (int p = 0; p < 16; p++) begin
      correlate(lag, p, c_i, c_q, e);
      m = peak_metric(c_i, c_q);
      if (m > best) begin
        best = m;
        phase = p;
        corr_i = c_i;
        corr_q = c_q;
        energy = e;
        peak = m;
      end
    end
  endtask

  function automatic longint result_peak();
    longint shifted;
    shifted = peak >> 20;
    return (shifted > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : shifted;
  endfunction

  function automatic longint max_one(input longint value);
    return (value < 1) ? 1 : value;
  endfunction

  // Gain checks and division; sets error_code 1 to 3 or 0
  task automatic gain_stage();
    longint s;
    error_code = 0;
    big_i = 0;
    big_q = 0;
    inv_i = 0;
    inv_q = 0;
    if ((energy >> 16) < max_one(energy_floor)) begin
      error_code = 1;
      return;
    end
    if (result_peak() < max_one(corr_floor)) begin
      error_code = 2;
      return;
    end
    big_i = int'(saturate((corr_i * 32768) / energy, 16));
    big_q = int'(saturate((corr_q * 32768) / energy, 16));
    s = longint'(big_i) * big_i + longint'(big_q) * big_q;
    if (s == 0 || s < gain_min * gain_min || s > gain_max * gain_max) begin
      error_code = 3;
      return;
    end
    inv_i = int'(saturate((longint'(big_i) * 67108864) / s, 16));
    inv_q = int'(saturate((-longint'(big_q) * 67108864) / s, 16));
  endtask

  // Residual pass into the accumulators
  task automatic residual_pass();
    int k;
    int xi_i;
    int xi_q;
    longint r_i;
    longint r_q;
    longint a_i;
    longint a_q;
    int x_i;
    int x_q;
    int b;

    for (int m = 0; m < 3; m++) begin
      for (int bin = 0; bin < 64; bin++) begin
        acc_i[m][bin] = 0;
        acc_q[m][bin] = 0;
        acc_count[m][bin] = 0;
      end
    end
    residual_energy = 0;

    for (int n = 0; n < 1024; n++) begin
      k = 6 * n + lag + 2;
      interpolate(phase, k, xi_i, xi_q);
      r_i = ((longint'(inv_i) * y_i[n] - longint'(inv_q) * y_q[n] + 1024) >>> 11) - xi_i;
      r_q = ((longint'(inv_i) * y_q[n] + longint'(inv_q) * y_i[n] + 1024) >>> 11) - xi_q;
      r_i = saturate(r_i, 18);
      r_q = saturate(r_q, 18);
      residual_energy += r_i * r_i + r_q * r_q;
      for (int m = 0; m < 3; m++) begin
        x_i = xr_i[k - m];
        x_q = xr_q[k - m];
        b = envelope_bin(x_i, x_q, env_shift);
        a_i = r_i * x_i + r_q * x_q;
        a_q = r_q * x_i - r_i * x_q;
        acc_i[m][b] = saturate(acc_i[m][b] + (a_i >>> 16), 26);
        acc_q[m][b] = saturate(acc_q[m][b] + (a_q >>> 16), 26);
        acc_count[m][b] += 1;
      end
    end
  endtask

  // Per-bin update into the shadow halves; F is the active half at capture
  task automatic update_stage();
    longint e_i;
    longint e_q;
    longint de_i;
    longint de_q;
    longint distance;
    longint f_i;
    longint f_q;
    longint df_i;
    longint df_q;
    longint num_i;
    longint num_q;
    longint ratio_i;
    longint ratio_q;
    longint u_i;
    longint u_q;
    longint step_i;
    longint step_q;
    logic [31:0] f_word;
    logic [31:0] new_word;
    bit          frozen;

    bins_fixed = 0;
    bins_secant = 0;
    bins_changed = 0;
    bins_frozen = 0;
    ratios_saturated = 0;
    for (int m = 0; m < 3; m++) begin
      for (int b = 0; b < 64; b++) begin
        if (acc_count[m][b] == 0)
          continue;
        e_i = saturate(acc_i[m][b] / acc_count[m][b], 16);
        e_q = saturate(acc_q[m][b] / acc_count[m][b], 16);
        f_word = table_half[m][b][active[m][b]];
        f_i = signed16(f_word[15:0]);
        f_q = signed16(f_word[31:16]);
        de_i = e_i - prev_e_i[m][b];
        de_q = e_q - prev_e_q[m][b];
        distance = de_i * de_i + de_q * de_q;

        // A coefficient that did not move since the last update gives a secant step of
        // zero whatever e is, so that bin takes the fixed step as well
        frozen = secant_valid[m][b] && distance > secant_thresh && f_i == prev_f_i[m][b] && f_q == prev_f_q[m][b];
        if (!secant_valid[m][b] || distance <= secant_thresh || frozen) begin
          step_i = (mu * e_i + 16384) >>> 15;
          step_q = (mu * e_q + 16384) >>> 15;
          bins_fixed++;
          if (frozen)
            bins_frozen++;
        end else begin
          df_i = f_i - prev_f_i[m][b];
          df_q = f_q - prev_f_q[m][b];
          num_i = df_i * de_i + df_q * de_q;
          num_q = df_q * de_i - df_i * de_q;
          ratio_i = saturate((num_i * 16384) / distance, 24);
          ratio_q = saturate((num_q * 16384) / distance, 24);
          if (ratio_i != (num_i * 16384) / distance || ratio_q != (num_q * 16384) / distance)
            ratios_saturated++;
          u_i = (alpha * e_i + 16384) >>> 15;
          u_q = (alpha * e_q + 16384) >>> 15;
          step_i = (u_i * ratio_i - u_q * ratio_q + 8192) >>> 14;
          step_q = (u_i * ratio_q + u_q * ratio_i + 8192) >>> 14;
          bins_secant++;
        end
        new_word[15:0] = 16'(saturate(f_i - step_i, 16));
        new_word[31:16] = 16'(saturate(f_q - step_q, 16));
        if (new_word != f_word)
          bins_changed++;
        table_half[m][b][!active[m][b]] = new_word;
        pending[m][b] = 1'b1;
        prev_f_i[m][b] = int'(f_i);
        prev_f_q[m][b] = int'(f_q);
        prev_e_i[m][b] = int'(e_i);
        prev_e_q[m][b] = int'(e_q);
        secant_valid[m][b] = 1'b1;
      end
    end
  endtask

  // Whole iteration on xr and y; the update lands only without an error
  task automatic iterate();
    bins_fixed = 0;
    bins_secant = 0;
    bins_changed = 0;
    bins_frozen = 0;
    ratios_saturated = 0;
    residual_energy = 0;
    search();
    gain_stage();
    if (error_code != 0)
      return;
    residual_pass();
    update_stage();
    swap_armed = 1'b1;
  endtask

endmodule
