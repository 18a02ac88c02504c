package hulun_stimulus_pkg;

  localparam real PI = 3.14159265358979;
  localparam real SAMPLE_RATE = 1488375.0;

  class xorshift;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h9e3779b9 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function real uniform();
      return real'(next() >> 8) / 16777216.0;
    endfunction
  endclass

  // fm host and sideband noise through a multipath channel
  class host_source;
    xorshift random;

    real tone_freq [3];
    real tone_dev [3];
    real tone_phase [3];
    real host_phase;
    real host_amplitude;
    real sideband_level;
    real gain;
    int  count;
    int  pattern;
    real pattern_phase;
    int  fixed_i;
    int  fixed_q;

    int  path_delay [$];
    real path_re [$];
    real path_im [$];
    real clean_re [64];
    real clean_im [64];

    function new(int unsigned seed);
      random = new(seed);
      tone_freq = '{1000.0, 19000.0, 38000.0};
      tone_dev = '{40000.0, 7500.0, 20000.0};
      foreach (tone_phase[i])
        tone_phase[i] = 2.0 * PI * random.uniform();
      host_phase = 2.0 * PI * random.uniform();
      host_amplitude = 0.5;
      sideband_level = 0.05;
      gain = 1.0;
      count = 0;
      pattern = 0;
      pattern_phase = 0.0;
      fixed_i = 0;
      fixed_q = 0;
      foreach (clean_re[i]) begin
        clean_re[i] = 0.0;
        clean_im[i] = 0.0;
      end
      add_path(0, 1.0, 0.0);
    endfunction

    function void clear_paths();
      path_delay.delete();
      path_re.delete();
      path_im.delete();
    endfunction

    function void add_path(int delay, real magnitude, real angle);
      path_delay.push_back(delay);
      path_re.push_back(magnitude * $cos(angle));
      path_im.push_back(magnitude * $sin(angle));
    endfunction

    function int quantize(real v);
      real scaled = v * 32768.0;
      if (scaled >= 32767.0)
        return 32767;
      if (scaled <= -32768.0)
        return -32768;
      return $rtoi(scaled + ((scaled >= 0.0) ? 0.5 : -0.5));
    endfunction

    function void next(output int i_out, output int q_out);
      real deviation = 0.0;
      real s_re;
      real s_im;
      real r_re = 0.0;
      real r_im = 0.0;
      real t = real'(count) / SAMPLE_RATE;
      int slot = count % 64;

      foreach (tone_freq[i])
        deviation += tone_dev[i] * $sin(2.0 * PI * tone_freq[i] * t + tone_phase[i]);
      host_phase += 2.0 * PI * deviation / SAMPLE_RATE;
      if (host_phase > PI)
        host_phase -= 2.0 * PI;
      if (host_phase < -PI)
        host_phase += 2.0 * PI;

      s_re = host_amplitude * $cos(host_phase);
      s_im = host_amplitude * $sin(host_phase);
      s_re += ((random.next() & 1) ? 0.7071 : -0.7071) * sideband_level;
      s_im += ((random.next() & 1) ? 0.7071 : -0.7071) * sideband_level;
      clean_re[slot] = s_re;
      clean_im[slot] = s_im;

      foreach (path_delay[m]) begin
        int from = (count - path_delay[m]) % 64;
        if (count >= path_delay[m]) begin
          r_re += path_re[m] * clean_re[from] - path_im[m] * clean_im[from];
          r_im += path_re[m] * clean_im[from] + path_im[m] * clean_re[from];
        end
      end
      count++;
      i_out = quantize(gain * r_re);
      q_out = quantize(gain * r_im);

      // full-scale patterns replace the channel output
      if (pattern == 1) begin
        i_out = -32768;
        q_out = -32768;
      end else if (pattern == 2) begin
        i_out = (count % 2) ? 32767 : -32768;
        q_out = (count % 2) ? -32768 : 32767;
      end else if (pattern == 3) begin
        i_out = (random.next() & 1) ? 32767 : -32768;
        q_out = (random.next() & 1) ? 32767 : -32768;
      end else if (pattern == 4) begin
        // steps of almost half a turn per pair, seven forward and eight back,
        // which drive the lowpass sum past full scale
        if (count % 2 == 1)
          pattern_phase += ((count / 2) % 15 < 7 ? 1.0 : -1.0) * PI * 0.995;
        i_out = quantize(0.9 * $cos(pattern_phase));
        q_out = quantize(0.9 * $sin(pattern_phase));
      end else if (pattern == 5) begin
        i_out = fixed_i;
        q_out = fixed_q;
      end
    endfunction
  endclass

endpackage
