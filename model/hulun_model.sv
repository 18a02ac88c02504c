package hulun_model_pkg;

  localparam int LANES = hulun_level_pkg::LANES;
  localparam int NT_EQ = 32 * LANES;
  localparam int NT_CE = 16 * LANES;
  localparam int JC = 16 * LANES;
  localparam int G = 7;
  localparam int S = 16;
  localparam int P = 2;
  localparam int DC = JC + 2 * G + 2 * S;
  localparam int LMS_HOLD = 16 * LANES + 32;
  localparam int LANE_WORDS = 48;
  localparam int STEP_WORDS = LANE_WORDS / 4;

  // The equalizer reads samples up to NT_EQ + 3 back, and the channel
  // estimate references up to NT_CE + P + 1 passes back.
  localparam int X_DEPTH = 2 ** $clog2(NT_EQ + 8);
  localparam int Q_DEPTH = 2 ** $clog2(NT_CE + P + 8);
  localparam int F_DEPTH = 16;

  typedef struct {
    int eq_shift;
    int ce_shift;
    bit eq_freeze;
    bit ce_freeze;
    int modulus;
    int conv_threshold;
    int fade_threshold;
  } model_config_t;

  typedef struct {
    int  p;
    int  y_re;
    int  y_im;
    int  m;
    int  e_re;
    int  e_im;
    int  mpx;
    int  q_re;
    int  q_im;
    bit  has_sb;
    int  n;
    int  sb_re;
    int  sb_im;
    int  eps_re;
    int  eps_im;
    bit  eq_updated;
    bit  ce_updated;
    int  clamps;
    bit  converged;
    bit  fade;
    bit  saved_valid;
    int  restores;
  } pass_result_t;

  // saturation points, one bit each in pass_result_t.clamps
  localparam int CLAMP_Y = 1;
  localparam int CLAMP_W = 2;
  localparam int CLAMP_E = 4;
  localparam int CLAMP_MPX = 8;
  localparam int CLAMP_C = 16;
  localparam int CLAMP_SB = 32;
  localparam int CLAMP_EPS = 64;
  localparam int CLAMP_H = 128;

  localparam int ANGLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
  localparam int LOWPASS [15] = '{-43, -204, -465, -266, 1274, 4272, 7424, 8784, 7424, 4272, 1274, -266, -465, -204, -43};

  function automatic model_config_t default_config();
    model_config_t c;
    c.eq_shift = 8;
    c.ce_shift = 8;
    c.eq_freeze = 0;
    c.ce_freeze = 0;
    c.modulus = 16'h2000;
    c.conv_threshold = 16'h0600;
    c.fade_threshold = 16'h0800;
    return c;
  endfunction

  function automatic model_config_t config_from_control(model_config_t base, int control);
    model_config_t c;
    c = base;
    c.eq_shift = control & 15;
    c.ce_shift = (control >> 4) & 15;
    c.eq_freeze = control[8];
    c.ce_freeze = control[9];
    return c;
  endfunction

  function automatic longint rnd(longint v, int s);
    if (s == 0)
      return v;
    return (v + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic int sat16(longint v);
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return int'(v);
  endfunction

  function automatic bit clamps16(longint v);
    return v > 32767 || v < -32768;
  endfunction

  function automatic int wrap16(int v);
    return (v <<< 16) >>> 16;
  endfunction

  function automatic int wrap18(int v);
    return (v <<< 14) >>> 14;
  endfunction

  // vectoring cordic, phase in units of 2^16 per turn
  function automatic int cordic_phase(int i_in, int q_in);
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    if (i_in < 0) begin
      x = -i_in;
      y = -q_in;
      z = 32768;
    end else begin
      x = i_in;
      y = q_in;
      z = 0;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - ANGLE[i];
      end
      x = wrap18(x_next);
      y = wrap18(y_next);
      z = z & 16'hffff;
    end
    return z;
  endfunction

  // rotation cordic at amplitude 0.5
  function automatic void cordic_reference(int theta, output int q_re, output int q_im);
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    int quadrant;
    z = wrap16(theta);
    x = 9949;
    y = 0;
    quadrant = (theta >> 14) & 3;
    if (quadrant == 1 || quadrant == 2) begin
      x = -9949;
      z = wrap16(theta - 32768);
    end
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = wrap16(z - ANGLE[i]);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = wrap16(z + ANGLE[i]);
      end
      x = wrap18(x_next);
      y = wrap18(y_next);
    end
    q_re = sat16(x);
    q_im = sat16(y);
  endfunction

  class hulun_tuner_model;

    int x_re [X_DEPTH];
    int x_im [X_DEPTH];
    int samples;

    int w_re [NT_EQ];
    int w_im [NT_EQ];
    int h_re [NT_CE];
    int h_im [NT_CE];
    int w_saved_re [NT_EQ];
    int w_saved_im [NT_EQ];
    int h_saved_re [NT_CE];
    int h_saved_im [NT_CE];
    bit saved_valid;

    int e_re;
    int e_im;
    int eps_re;
    int eps_im;

    int phi;
    int f_hist [F_DEPTH];
    int theta;
    int q_re [Q_DEPTH];
    int q_im [Q_DEPTH];

    int avg;
    bit converged;
    int fade_count;
    bit fade;
    int restores;

    // copy state
    int copy_start;
    bit copy_is_restore;
    int hold_last;
    bit ring_request;
    bit save_trigger;
    bit restore_trigger;

    // testbench knob: a model without the hold shows that a test can see it
    bit ignore_lms_hold;

    function new();
      ignore_lms_hold = 0;
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < X_DEPTH; k++) begin
        x_re[k] = 0;
        x_im[k] = 0;
      end
      samples = 0;
      for (int j = 0; j < NT_EQ; j++) begin
        w_re[j] = (j == JC) ? 16384 : 0;
        w_im[j] = 0;
        w_saved_re[j] = w_re[j];
        w_saved_im[j] = 0;
      end
      for (int k = 0; k < NT_CE; k++) begin
        h_re[k] = 0;
        h_im[k] = 0;
        h_saved_re[k] = 0;
        h_saved_im[k] = 0;
      end
      saved_valid = 0;
      e_re = 0;
      e_im = 0;
      eps_re = 0;
      eps_im = 0;
      phi = 0;
      for (int i = 0; i < F_DEPTH; i++)
        f_hist[i] = 0;
      theta = 0;
      for (int i = 0; i < Q_DEPTH; i++) begin
        q_re[i] = 0;
        q_im[i] = 0;
      end
      avg = 65535;
      converged = 0;
      fade_count = 0;
      fade = 0;
      restores = 0;
      copy_start = -100;
      copy_is_restore = 0;
      hold_last = -1;
      ring_request = 0;
      save_trigger = 0;
      restore_trigger = 0;
    endfunction

    function hulun_tuner_model clone();
      hulun_tuner_model other = new();
      other.x_re = x_re;
      other.x_im = x_im;
      other.samples = samples;
      other.w_re = w_re;
      other.w_im = w_im;
      other.h_re = h_re;
      other.h_im = h_im;
      other.w_saved_re = w_saved_re;
      other.w_saved_im = w_saved_im;
      other.h_saved_re = h_saved_re;
      other.h_saved_im = h_saved_im;
      other.saved_valid = saved_valid;
      other.e_re = e_re;
      other.e_im = e_im;
      other.eps_re = eps_re;
      other.eps_im = eps_im;
      other.phi = phi;
      other.f_hist = f_hist;
      other.theta = theta;
      other.q_re = q_re;
      other.q_im = q_im;
      other.avg = avg;
      other.converged = converged;
      other.fade_count = fade_count;
      other.fade = fade;
      other.restores = restores;
      other.copy_start = copy_start;
      other.copy_is_restore = copy_is_restore;
      other.hold_last = hold_last;
      other.ring_request = ring_request;
      other.save_trigger = save_trigger;
      other.restore_trigger = restore_trigger;
      other.ignore_lms_hold = ignore_lms_hold;
      return other;
    endfunction

    // the cost average only matters while a threshold can make it converge
    function bit same_state(hulun_tuner_model o, bit check_avg);
      if (check_avg && avg != o.avg)
        return 0;
      if (samples != o.samples || saved_valid != o.saved_valid || e_re != o.e_re || e_im != o.e_im
          || eps_re != o.eps_re || eps_im != o.eps_im || phi != o.phi || theta != o.theta
          || converged != o.converged || fade_count != o.fade_count || fade != o.fade
          || restores != o.restores || copy_start != o.copy_start || copy_is_restore != o.copy_is_restore
          || hold_last != o.hold_last || ring_request != o.ring_request || save_trigger != o.save_trigger
          || restore_trigger != o.restore_trigger || ignore_lms_hold != o.ignore_lms_hold)
        return 0;
      if (w_re != o.w_re || w_im != o.w_im || h_re != o.h_re || h_im != o.h_im)
        return 0;
      if (w_saved_re != o.w_saved_re || w_saved_im != o.w_saved_im || h_saved_re != o.h_saved_re || h_saved_im != o.h_saved_im)
        return 0;
      if (x_re != o.x_re || x_im != o.x_im || f_hist != o.f_hist || q_re != o.q_re || q_im != o.q_im)
        return 0;
      return 1;
    endfunction

    function int passes();
      return samples / 2;
    endfunction

    function int sample_re(int k);
      if (k < 0 || k < samples - X_DEPTH)
        return 0;
      return x_re[k % X_DEPTH];
    endfunction

    function int sample_im(int k);
      if (k < 0 || k < samples - X_DEPTH)
        return 0;
      return x_im[k % X_DEPTH];
    endfunction

    function int reference_re(int n);
      if (n < 0)
        return 0;
      return q_re[n % Q_DEPTH];
    endfunction

    function int reference_im(int n);
      if (n < 0)
        return 0;
      return q_im[n % Q_DEPTH];
    endfunction

    function void request_restore();
      ring_request = 1;
    endfunction

    function bit copy_running(int p);
      return p >= copy_start && p <= copy_start + 3;
    endfunction

    function bit in_freeze_window(int p);
      return p >= copy_start && p <= copy_start + 4;
    endfunction

    // words of one lane in ascending address order, a quarter per step
    function void copy_step(int step);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = step * STEP_WORDS; word < (step + 1) * STEP_WORDS; word++) begin
          if (word < 32) begin
            int j = 32 * lane + word;
            if (copy_is_restore) begin
              w_re[j] = w_saved_re[j];
              w_im[j] = w_saved_im[j];
            end else begin
              w_saved_re[j] = w_re[j];
              w_saved_im[j] = w_im[j];
            end
          end else begin
            int k = 16 * lane + word - 32;
            if (copy_is_restore) begin
              h_re[k] = h_saved_re[k];
              h_im[k] = h_saved_im[k];
            end else begin
              h_saved_re[k] = h_re[k];
              h_saved_im[k] = h_im[k];
            end
          end
        end
      end
    endfunction

    function void start_copy(int p, bit is_restore);
      copy_start = p;
      copy_is_restore = is_restore;
      if (is_restore)
        hold_last = p + LMS_HOLD - 1;
    endfunction

    // one input sample; a pair runs its pass and fills result
    function bit push(int i_in, int q_in, model_config_t cfg, output pass_result_t result);
      x_re[samples % X_DEPTH] = i_in;
      x_im[samples % X_DEPTH] = q_in;
      samples++;
      if (samples % 2 != 0)
        return 0;
      run_pass(samples / 2 - 1, cfg, result);
      return 1;
    endfunction

    function void run_pass(int p, model_config_t cfg, output pass_result_t r);
      longint acc_re;
      longint acc_im;
      int y_re;
      int y_im;
      int m;
      int d;
      int f;
      int mpx;
      int cost;
      bit was_converged;
      bit was_fade;
      bit freeze;

      r = '{default: 0};
      r.p = p;

      // copy start
      // a waiting ring request starts after the running copy
      if (!copy_running(p)) begin
        if (restore_trigger) begin
          start_copy(p, 1);
        end else if (save_trigger) begin
          start_copy(p, 0);
        end else if (ring_request) begin
          start_copy(p, 1);
          ring_request = 0;
        end
      end
      restore_trigger = 0;
      save_trigger = 0;
      freeze = in_freeze_window(p);

      // equalizer filter
      acc_re = 0;
      acc_im = 0;
      for (int j = 0; j < NT_EQ; j++) begin
        int xr = sample_re(2 * p - 1 - j);
        int xi = sample_im(2 * p - 1 - j);
        acc_re += longint'(w_re[j]) * xr - longint'(w_im[j]) * xi;
        acc_im += longint'(w_re[j]) * xi + longint'(w_im[j]) * xr;
      end
      if (clamps16(rnd(acc_re, 14)) || clamps16(rnd(acc_im, 14)))
        r.clamps |= CLAMP_Y;
      y_re = sat16(rnd(acc_re, 14));
      y_im = sat16(rnd(acc_im, 14));

      // equalizer update with the previous error
      if (!cfg.eq_freeze && !freeze) begin
        for (int j = 0; j < NT_EQ; j++) begin
          int xr = sample_re(2 * p - 3 - j);
          int xi = sample_im(2 * p - 3 - j);
          longint g_re = longint'(e_re) * xr + longint'(e_im) * xi;
          longint g_im = longint'(e_im) * xr - longint'(e_re) * xi;
          if (clamps16(w_re[j] + rnd(g_re, 15)) || clamps16(w_im[j] + rnd(g_im, 15)))
            r.clamps |= CLAMP_W;
          w_re[j] = sat16(w_re[j] + rnd(g_re, 15));
          w_im[j] = sat16(w_im[j] + rnd(g_im, 15));
        end
        r.eq_updated = 1;
      end

      // cma error
      m = int'(rnd(longint'(y_re) * y_re + longint'(y_im) * y_im, 15));
      d = m - cfg.modulus;
      if (clamps16(rnd(-(longint'(y_re) * d), 15 + cfg.eq_shift)) || clamps16(rnd(-(longint'(y_im) * d), 15 + cfg.eq_shift)))
        r.clamps |= CLAMP_E;
      e_re = sat16(rnd(-(longint'(y_re) * d), 15 + cfg.eq_shift));
      e_im = sat16(rnd(-(longint'(y_im) * d), 15 + cfg.eq_shift));

      // demodulator
      begin
        int phase = cordic_phase(y_re, y_im);
        f = wrap16(phase - phi);
        phi = phase;
      end
      for (int i = F_DEPTH - 1; i > 0; i--)
        f_hist[i] = f_hist[i - 1];
      f_hist[0] = f;

      // mpx lowpass
      acc_re = 0;
      for (int i = 0; i < 15; i++)
        acc_re += longint'(LOWPASS[i]) * f_hist[i];
      if (clamps16(rnd(acc_re, 15)))
        r.clamps |= CLAMP_MPX;
      mpx = sat16(rnd(acc_re, 15));

      // remodulator
      theta = (theta + mpx) & 16'hffff;
      begin
        int qr;
        int qi;
        cordic_reference(theta, qr, qi);
        q_re[p % Q_DEPTH] = qr;
        q_im[p % Q_DEPTH] = qi;
        r.q_re = qr;
        r.q_im = qi;
      end

      r.y_re = y_re;
      r.y_im = y_im;
      r.m = m;
      r.e_re = e_re;
      r.e_im = e_im;
      r.mpx = mpx;

      // channel estimate and canceller
      if (p >= P) begin
        int n = p - P;
        int c_re;
        int c_im;
        int sb_re;
        int sb_im;
        acc_re = 0;
        acc_im = 0;
        for (int k = 0; k < NT_CE; k++) begin
          int qr = reference_re(n - k);
          int qi = reference_im(n - k);
          acc_re += longint'(h_re[k]) * qr - longint'(h_im[k]) * qi;
          acc_im += longint'(h_re[k]) * qi + longint'(h_im[k]) * qr;
        end
        if (clamps16(rnd(acc_re, 14)) || clamps16(rnd(acc_im, 14)))
          r.clamps |= CLAMP_C;
        c_re = sat16(rnd(acc_re, 14));
        c_im = sat16(rnd(acc_im, 14));
        if (clamps16(longint'(sample_re(2 * n - 1 - DC)) - c_re) || clamps16(longint'(sample_im(2 * n - 1 - DC)) - c_im))
          r.clamps |= CLAMP_SB;
        sb_re = sat16(longint'(sample_re(2 * n - 1 - DC)) - c_re);
        sb_im = sat16(longint'(sample_im(2 * n - 1 - DC)) - c_im);

        if (!cfg.ce_freeze && !freeze && (p > hold_last || ignore_lms_hold)) begin
          for (int k = 0; k < NT_CE; k++) begin
            int qr = reference_re(n - 1 - k);
            int qi = reference_im(n - 1 - k);
            longint g_re = longint'(eps_re) * qr + longint'(eps_im) * qi;
            longint g_im = longint'(eps_im) * qr - longint'(eps_re) * qi;
            if (clamps16(h_re[k] + rnd(g_re, 15)) || clamps16(h_im[k] + rnd(g_im, 15)))
              r.clamps |= CLAMP_H;
            h_re[k] = sat16(h_re[k] + rnd(g_re, 15));
            h_im[k] = sat16(h_im[k] + rnd(g_im, 15));
          end
          r.ce_updated = 1;
        end

        if (clamps16(rnd(sb_re, cfg.ce_shift)) || clamps16(rnd(sb_im, cfg.ce_shift)))
          r.clamps |= CLAMP_EPS;
        eps_re = sat16(rnd(sb_re, cfg.ce_shift));
        eps_im = sat16(rnd(sb_im, cfg.ce_shift));
        r.has_sb = 1;
        r.n = n;
        r.sb_re = sb_re;
        r.sb_im = sb_im;
        r.eps_re = eps_re;
        r.eps_im = eps_im;
      end

      // copy step in housekeeping
      if (copy_running(p)) begin
        copy_step(p - copy_start);
        if (p == copy_start + 3) begin
          if (copy_is_restore)
            restores = (restores < 255) ? restores + 1 : 255;
          else
            saved_valid = 1;
        end
      end

      // status
      was_converged = converged;
      was_fade = fade;
      cost = (m > cfg.modulus) ? m - cfg.modulus : cfg.modulus - m;
      avg = avg + ((cost - avg) >>> 5);
      converged = avg < cfg.conv_threshold;
      if (m < cfg.fade_threshold)
        fade_count = (fade_count < 8) ? fade_count + 1 : 8;
      else
        fade_count = 0;
      fade = fade_count == 8;

      // triggers for the next pass
      if (!copy_running(p)) begin
        if (fade && !was_fade && saved_valid)
          restore_trigger = 1;
        else if (converged && !was_converged)
          save_trigger = 1;
      end

      r.converged = converged;
      r.fade = fade;
      r.saved_valid = saved_valid;
      r.restores = restores;
    endfunction

  endclass

endpackage
