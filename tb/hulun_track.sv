package hulun_track_pkg;

  import hulun_model_pkg::*;

  // a ring write as the dsp side will see it, at a pass not known exactly
  typedef struct {
    longint        cycle;
    model_config_t cfg;
    bit            restore;
  } config_event_t;

  function automatic bit same_config(model_config_t a, model_config_t b);
    return a.eq_shift == b.eq_shift && a.ce_shift == b.ce_shift && a.eq_freeze == b.eq_freeze
        && a.ce_freeze == b.ce_freeze && a.modulus == b.modulus && a.conv_threshold == b.conv_threshold
        && a.fade_threshold == b.fade_threshold;
  endfunction

  function automatic int pack_sample(int re, int im);
    return ((re & 16'hffff) << 16) | (im & 16'hffff);
  endfunction

  function automatic int upper_half(int v);
    return v >>> 16;
  endfunction

  function automatic int lower_half(int v);
    return (v <<< 16) >>> 16;
  endfunction

  // one possible history of a tuner: model, configuration and expected outputs
  class candidate;
    hulun_tuner_model model;
    model_config_t    cfg;
    int               next_event;
    int               mpx [$];
    int               sb [$];
    int               mpx_checked;
    int               sb_checked;
    string            history;
    int               clamps_seen;
    int               first_converged;
    int               first_saved;
    int               restore_starts [$];
    int               last_hold_pass;
    int               restored_h_re [NT_CE];
    int               restored_h_im [NT_CE];

    function new(model_config_t start_config);
      model = new();
      cfg = start_config;
      next_event = 0;
      mpx_checked = 0;
      sb_checked = 0;
      history = "";
      clamps_seen = 0;
      first_converged = -1;
      first_saved = -1;
      last_hold_pass = -1;
    endfunction

    function candidate copy();
      candidate c;
      c = new(cfg);
      c.model = model.clone();
      c.next_event = next_event;
      c.mpx = mpx;
      c.sb = sb;
      c.mpx_checked = mpx_checked;
      c.sb_checked = sb_checked;
      c.history = history;
      c.clamps_seen = clamps_seen;
      c.first_converged = first_converged;
      c.first_saved = first_saved;
      c.restore_starts = restore_starts;
      c.last_hold_pass = last_hold_pass;
      c.restored_h_re = restored_h_re;
      c.restored_h_im = restored_h_im;
      return c;
    endfunction

    function bit same_as(candidate o, bit check_avg);
      if (next_event != o.next_event || !same_config(cfg, o.cfg))
        return 0;
      if (mpx_checked != o.mpx_checked || sb_checked != o.sb_checked || mpx != o.mpx || sb != o.sb)
        return 0;
      return model.same_state(o.model, check_avg);
    endfunction

    function void record(pass_result_t r);
      mpx.push_back(r.mpx);
      if (r.has_sb)
        sb.push_back(pack_sample(r.sb_re, r.sb_im));
      clamps_seen |= r.clamps;
      if (r.converged && first_converged < 0)
        first_converged = r.p;
      if (r.saved_valid && first_saved < 0)
        first_saved = r.p;
      if (model.copy_is_restore && r.p == model.copy_start && restore_starts.size() == 0) begin
        restored_h_re = model.h_saved_re;
        restored_h_im = model.h_saved_im;
      end
      if (model.copy_start == r.p && model.copy_is_restore)
        restore_starts.push_back(r.p);
      if (r.has_sb && !r.ce_updated && r.p <= model.hold_last)
        last_hold_pass = r.p;
    endfunction
  endclass

endpackage
