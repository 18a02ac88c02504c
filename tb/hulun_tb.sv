`timescale 1ns/1ps

module hulun_tb;

  import hulun_model_pkg::*;
  import hulun_stimulus_pkg::*;
  import hulun_track_pkg::*;

  // a pass starts at most LEAD cycles after its request, and a ring write
  // reaches the dsp side within SPAN cycles, so the model runs DEFER cycles
  // behind the inputs and follows every pass at which a write could land
  localparam int DEFER = 200;
  localparam int LEAD = 170;
  localparam int SPAN = 120;
  localparam int MAX_CANDIDATES = 64;
  localparam int READY_WAIT = 2000;
  localparam real RESET_NS = 200.0;
  localparam int NODE = 5;
  localparam int RING_LATENCY = 2;
  localparam int CLEAR_SLOTS = 30;
  localparam int IDLE_CLEAR_SLOTS = 6;
  localparam int INIT_CYCLES = 280;
  localparam int SNAPSHOT_STEPS = 13;
  localparam int SNAPSHOT_DRAIN = 400;
  localparam int SNAPSHOT_SETTLE = 800;
  localparam int SNAPSHOT_READS = 17;

  localparam int CONTROL = 0;
  localparam int MODULUS = 1;
  localparam int CONV_THRESHOLD = 2;
  localparam int FADE_THRESHOLD = 3;
  localparam int STATUS = 4;
  localparam int OVERRUNS = 5;

  // ports
  logic        clk_dsp = 0;
  logic        rst_dsp_n = 0;
  logic        clk_ring = 0;
  logic        rst_ring_n = 0;
  logic        bb0_valid;
  logic [15:0] bb0_i;
  logic [15:0] bb0_q;
  logic        bb1_valid;
  logic [15:0] bb1_i;
  logic [15:0] bb1_q;
  wire         sb0_valid;
  wire  [15:0] sb0_i;
  wire  [15:0] sb0_q;
  wire         sb1_valid;
  wire  [15:0] sb1_i;
  wire  [15:0] sb1_q;
  wire         mpx0_valid;
  wire  [15:0] mpx0_data;
  wire         mpx1_valid;
  wire  [15:0] mpx1_data;
  logic        ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;

  `HULUN_TOP dut (
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (rst_dsp_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .bb0_valid      (bb0_valid),
    .bb0_i          (bb0_i),
    .bb0_q          (bb0_q),
    .bb1_valid      (bb1_valid),
    .bb1_i          (bb1_i),
    .bb1_q          (bb1_q),
    .sb0_valid      (sb0_valid),
    .sb0_i          (sb0_i),
    .sb0_q          (sb0_q),
    .sb1_valid      (sb1_valid),
    .sb1_i          (sb1_i),
    .sb1_q          (sb1_q),
    .mpx0_valid     (mpx0_valid),
    .mpx0_data      (mpx0_data),
    .mpx1_valid     (mpx1_valid),
    .mpx1_data      (mpx1_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  real period_ns = 10.0;
  real ring_period_ns = 40.012;
  real ring_shift_ns = 0.0;
  longint dsp_cycle = 0;
  longint ring_edges = 0;
  realtime dsp_edge_time = 0;
  realtime ring_edge_time = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    forever begin
      #(period_ns / 2.0) clk_dsp = 1;
      #(period_ns / 2.0) clk_dsp = 0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(ring_period_ns / 2.0) clk_ring = 1;
      #(ring_period_ns / 2.0) clk_ring = 0;
      if (ring_shift_ns > 0.0) begin
        #(ring_shift_ns);
        ring_shift_ns = 0.0;
      end
    end
  end

  always @(posedge clk_dsp) begin
    dsp_cycle++;
    dsp_edge_time = $realtime;
  end

  always @(posedge clk_ring) begin
    ring_edges++;
    ring_edge_time = $realtime;
  end

  // failures
  int failures = 0;
  longint dsp_reset_cycle = 0;
  bit     brought_up = 0;
  int     dsp_resets = 0;
  int     dropped_loads = 0;
  int     sb_entry_loads [2] = '{0, 0};
  bit     dsp_quiet = 0;
  bit     init_samples = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, dsp_cycle);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  always @(negedge clk_dsp)
    if (failures >= 6)
      finish_run();

  // tuner state of the testbench
  host_source     source [2];
  bit             stream_on [2];
  bit             stop_request [2];
  bit             accepting [2];
  bit             checked [2];
  real            next_sample_at [2];
  real            sample_period [2];
  real            nominal_period;
  int             sent [2];
  int             accepted [2];
  bit             inject [2];
  int             inject_i [2];
  int             inject_q [2];
  longint         accepted_cycle [2][$];
  int             accepted_i [2][$];
  int             accepted_q [2][$];
  longint         pend_cycle [2][$];
  int             pend_i [2][$];
  int             pend_q [2][$];
  int             dut_mpx [2][$];
  int             dut_sb [2][$];
  candidate       cands [2][$];
  candidate       shadow [2];
  int             shadow_differs [2];
  config_event_t  events [2][$];
  int             mpx_total [2];
  int             sb_total [2];
  longint         sb_cycle [2];
  longint         pair_cycle [2][$];
  int             pairs [2];

  logic           bb_valid [2];
  logic [15:0]    bb_i [2];
  logic [15:0]    bb_q [2];

  assign bb0_valid = bb_valid[0];
  assign bb0_i = bb_i[0];
  assign bb0_q = bb_q[0];
  assign bb1_valid = bb_valid[1];
  assign bb1_i = bb_i[1];
  assign bb1_q = bb_q[1];

  // ring register shadow
  logic [15:0] reg_control [2];
  logic [15:0] reg_modulus [2];
  logic [15:0] reg_conv [2];
  logic [15:0] reg_fade [2];
  bit          restore_pending [2];
  longint      restore_set_slot [2];

  function automatic void registers_to_defaults();
    for (int t = 0; t < 2; t++) begin
      reg_control[t] = 16'h0088;
      reg_modulus[t] = 16'h2000;
      reg_conv[t] = 16'h0600;
      reg_fade[t] = 16'h0800;
      restore_pending[t] = 0;
    end
  endfunction

  function automatic model_config_t shadow_config(int t);
    model_config_t c;
    c = default_config();
    c = config_from_control(c, reg_control[t]);
    c.modulus = reg_modulus[t];
    c.conv_threshold = reg_conv[t];
    c.fade_threshold = reg_fade[t];
    return c;
  endfunction

  function automatic int expected_status(int t);
    hulun_tuner_model m;
    m = cands[t][0].model;
    return (m.restores << 8) | (m.saved_valid << 2) | (m.fade << 1) | m.converged;
  endfunction

  // tracking of one tuner
  function automatic void restart_tracking(int t);
    model_config_t start_config;
    candidate c;
    start_config = shadow_config(t);
    c = new(start_config);
    cands[t].delete();
    cands[t].push_back(c);
    events[t].delete();
    dut_mpx[t].delete();
    dut_sb[t].delete();
    pend_cycle[t].delete();
    pend_i[t].delete();
    pend_q[t].delete();
    accepted_cycle[t].delete();
    accepted_i[t].delete();
    accepted_q[t].delete();
    accepted[t] = 0;
    pair_cycle[t].delete();
    shadow[t] = null;
    shadow_differs[t] = 0;
  endfunction

  function automatic void apply_event(candidate c, config_event_t e);
    c.cfg = e.cfg;
    if (e.restore)
      c.model.request_restore();
    if (c.model.passes() > 0)
      c.history = $sformatf(" [write at cycle %0d taken from pass %0d]", e.cycle, c.model.passes());
  endfunction

  function automatic void resolve_events(int t, longint when);
    candidate work [$];
    candidate done [$];
    candidate c;
    candidate f;
    config_event_t e;
    bit stop;
    work = cands[t];
    while (work.size() > 0) begin
      c = work.pop_front();
      stop = 0;
      while (!stop && c.next_event < events[t].size()) begin
        e = events[t][c.next_event];
        if (when > e.cycle + SPAN) begin
          apply_event(c, e);
          c.next_event++;
        end else if (when >= e.cycle - LEAD) begin
          f = c.copy();
          apply_event(f, e);
          f.next_event++;
          work.push_back(f);
          stop = 1;
        end else begin
          stop = 1;
        end
      end
      done.push_back(c);
    end
    cands[t] = done;
  endfunction

  function automatic void merge_candidates(int t);
    candidate kept [$];
    bit duplicate;
    bit check_avg;
    for (int i = 0; i < cands[t].size(); i++) begin
      duplicate = 0;
      check_avg = cands[t][i].cfg.conv_threshold != 0;
      for (int e = cands[t][i].next_event; e < events[t].size(); e++)
        if (events[t][e].cfg.conv_threshold != 0)
          check_avg = 1;
      foreach (kept[k])
        if (!duplicate && kept[k].same_as(cands[t][i], check_avg || kept[k].cfg.conv_threshold != 0))
          duplicate = 1;
      if (!duplicate)
        kept.push_back(cands[t][i]);
    end
    cands[t] = kept;
    if (cands[t].size() > MAX_CANDIDATES)
      fail($sformatf("tuner %0d: %0d histories of ring writes stay open", t, cands[t].size()));
  endfunction

  function automatic void feed(int t, bit all);
    longint when;
    int si;
    int sq;
    pass_result_t r;
    while (pend_cycle[t].size() > 0 && (all || pend_cycle[t][0] + DEFER <= dsp_cycle)) begin
      when = pend_cycle[t].pop_front();
      si = pend_i[t].pop_front();
      sq = pend_q[t].pop_front();
      if (cands[t][0].model.samples % 2 == 1)
        resolve_events(t, when);
      for (int c = 0; c < cands[t].size(); c++)
        if (cands[t][c].model.push(si, sq, cands[t][c].cfg, r))
          cands[t][c].record(r);
      if (shadow[t] != null)
        if (shadow[t].model.push(si, sq, shadow[t].cfg, r))
          shadow[t].record(r);
      if (cands[t].size() > 1)
        merge_candidates(t);
    end
  endfunction

  function automatic string sample_text(int v);
    return $sformatf("(%0d, %0d)", upper_half(v), lower_half(v));
  endfunction

  function automatic void compare(int t);
    candidate alive [$];
    candidate c;
    string message;
    string best_message;
    int best;
    bit ok;
    if (!checked[t] || cands[t].size() == 0)
      return;
    best = -1;
    for (int i = 0; i < cands[t].size(); i++) begin
      c = cands[t][i];
      ok = 1;
      while (ok && c.mpx.size() > 0 && c.mpx_checked < dut_mpx[t].size()) begin
        if (c.mpx[0] != dut_mpx[t][c.mpx_checked]) begin
          ok = 0;
          message = $sformatf("tuner %0d mpx index %0d: dut %0d, model %0d", t, c.mpx_checked,
                              lower_half(dut_mpx[t][c.mpx_checked]), lower_half(c.mpx[0]));
        end else begin
          void'(c.mpx.pop_front());
          c.mpx_checked++;
        end
      end
      while (ok && c.sb.size() > 0 && c.sb_checked < dut_sb[t].size()) begin
        if (c.sb[0] != dut_sb[t][c.sb_checked]) begin
          ok = 0;
          message = $sformatf("tuner %0d sb index %0d: dut %s, model %s", t, c.sb_checked,
                              sample_text(dut_sb[t][c.sb_checked]), sample_text(c.sb[0]));
        end else begin
          void'(c.sb.pop_front());
          c.sb_checked++;
        end
      end
      if (ok)
        alive.push_back(c);
      else if (c.mpx_checked + c.sb_checked > best) begin
        best = c.mpx_checked + c.sb_checked;
        best_message = {message, c.history};
      end
    end
    if (alive.size() == 0) begin
      fail(best_message);
      checked[t] = 0;
    end else begin
      cands[t] = alive;
    end

    if (shadow[t] != null) begin
      while (shadow[t].sb.size() > 0 && shadow[t].sb_checked < dut_sb[t].size()) begin
        if (shadow[t].sb[0] != dut_sb[t][shadow[t].sb_checked])
          shadow_differs[t]++;
        void'(shadow[t].sb.pop_front());
        shadow[t].sb_checked++;
      end
      while (shadow[t].mpx.size() > 0 && shadow[t].mpx_checked < dut_mpx[t].size()) begin
        if (shadow[t].mpx[0] != dut_mpx[t][shadow[t].mpx_checked])
          shadow_differs[t]++;
        void'(shadow[t].mpx.pop_front());
        shadow[t].mpx_checked++;
      end
    end
  endfunction

  function automatic void check_drained(int t);
    candidate drained [$];
    candidate c;
    feed(t, 1);
    compare(t);
    if (!checked[t])
      return;
    for (int i = 0; i < cands[t].size(); i++) begin
      c = cands[t][i];
      if (c.mpx.size() == 0 && c.sb.size() == 0 && c.mpx_checked == dut_mpx[t].size() && c.sb_checked == dut_sb[t].size())
        drained.push_back(c);
    end
    if (drained.size() == 0) begin
      c = cands[t][0];
      fail($sformatf("tuner %0d after draining: dut gave %0d mpx and %0d sb outputs, the model %0d and %0d",
                     t, dut_mpx[t].size(), dut_sb[t].size(), c.mpx_checked + c.mpx.size(), c.sb_checked + c.sb.size()));
      checked[t] = 0;
    end else begin
      cands[t] = drained;
    end
  endfunction

  // streams and outputs, all on the falling edge
  logic [31:0] last_sb [2];
  logic [15:0] last_mpx [2];
  bit          sb_seen [2];
  bit          mpx_seen [2];
  realtime     valid_changes [$];
  realtime     ring_valid_changes [$];

  // the change from the initial value comes before any edge
  always @(sb0_valid or sb1_valid or mpx0_valid or mpx1_valid)
    if (dsp_cycle > 0)
      valid_changes.push_back($realtime);

  always @(ring_out_valid)
    if (ring_edges > 0)
      ring_valid_changes.push_back($realtime);

  // on the reset entry edge the data may take the next output in index
  // order, which the model already holds because every sample was fed at
  // the assertion
  function automatic bit dropped_sb(int t, logic [31:0] value);
    if (!checked[t])
      return 1;
    foreach (cands[t][i])
      if (cands[t][i].sb.size() > 0 && cands[t][i].sb_checked == dut_sb[t].size() && cands[t][i].sb[0] == int'(value))
        return 1;
    return 0;
  endfunction

  function automatic bit dropped_mpx(int t, logic [15:0] value);
    if (!checked[t])
      return 1;
    foreach (cands[t][i])
      if (cands[t][i].mpx.size() > 0 && cands[t][i].mpx_checked == dut_mpx[t].size() && cands[t][i].mpx[0] == int'(signed'(value)))
        return 1;
    return 0;
  endfunction

  always @(negedge clk_dsp) begin
    int si;
    int sq;
    bit entry_edge;
    logic        out_sb_valid [2];
    logic [31:0] out_sb [2];
    logic        out_mpx_valid [2];
    logic [15:0] out_mpx [2];

    if (dsp_cycle < READY_WAIT / 2)
      valid_changes.delete();

    while (valid_changes.size() > 0) begin
      if (valid_changes[0] != dsp_edge_time)
        fail($sformatf("an output valid changed at %0t, off the clk_dsp edge at %0t", valid_changes[0], dsp_edge_time));
      void'(valid_changes.pop_front());
    end

    out_sb_valid[0] = sb0_valid;
    out_sb_valid[1] = sb1_valid;
    out_sb[0] = {sb0_i, sb0_q};
    out_sb[1] = {sb1_i, sb1_q};
    out_mpx_valid[0] = mpx0_valid;
    out_mpx_valid[1] = mpx1_valid;
    out_mpx[0] = mpx0_data;
    out_mpx[1] = mpx1_data;

    // the domain enters reset on the second clk_dsp edge after rst_dsp_n falls
    entry_edge = dsp_resets > 0 && dsp_cycle == dsp_reset_cycle + 2;
    if (dsp_quiet && dsp_cycle >= dsp_reset_cycle + 2)
      for (int t = 0; t < 2; t++) begin
        if (out_sb_valid[t] !== 1'b0)
          fail($sformatf("sb%0d_valid is %b from the edge on which the dsp domain entered reset on (%0d cycles after the assertion)",
                         t, out_sb_valid[t], dsp_cycle - dsp_reset_cycle));
        if (out_mpx_valid[t] !== 1'b0)
          fail($sformatf("mpx%0d_valid is %b from the edge on which the dsp domain entered reset on (%0d cycles after the assertion)",
                         t, out_mpx_valid[t], dsp_cycle - dsp_reset_cycle));
      end

    // outputs count only after the first bring-up, because the flops start from any state
    for (int t = 0; t < 2 && brought_up; t++) begin
      if (out_sb_valid[t] === 1'b1) begin
        dut_sb[t].push_back(int'(out_sb[t]));
        sb_total[t]++;
        last_sb[t] = out_sb[t];
        sb_seen[t] = 1;
        sb_cycle[t] = dsp_cycle;
      end else if (out_sb_valid[t] !== 1'b0) begin
        fail($sformatf("sb%0d_valid is unknown", t));
      end else if (sb_seen[t] && out_sb[t] !== last_sb[t]) begin
        if (entry_edge && dropped_sb(t, out_sb[t])) begin
          dropped_loads++;
          sb_entry_loads[t]++;
        end
        else
          fail($sformatf("sb%0d data changed while valid was low, %0d cycles after the last dsp reset was asserted", t, dsp_cycle - dsp_reset_cycle));
        last_sb[t] = out_sb[t];
      end
      if (out_mpx_valid[t] === 1'b1) begin
        dut_mpx[t].push_back(int'(signed'(out_mpx[t])));
        mpx_total[t]++;
        last_mpx[t] = out_mpx[t];
        mpx_seen[t] = 1;
      end else if (out_mpx_valid[t] !== 1'b0) begin
        fail($sformatf("mpx%0d_valid is unknown", t));
      end else if (mpx_seen[t] && out_mpx[t] !== last_mpx[t]) begin
        if (entry_edge && dropped_mpx(t, out_mpx[t]))
          dropped_loads++;
        else
          fail($sformatf("mpx%0d data changed while valid was low, %0d cycles after the last dsp reset was asserted", t, dsp_cycle - dsp_reset_cycle));
        last_mpx[t] = out_mpx[t];
      end
    end

    for (int t = 0; t < 2; t++) begin
      bb_valid[t] = 0;
      if (stop_request[t] && accepted[t] % 2 == 0) begin
        stream_on[t] = 0;
        stop_request[t] = 0;
      end
      if (inject[t]) begin
        bb_valid[t] = 1;
        bb_i[t] = inject_i[t];
        bb_q[t] = inject_q[t];
        inject[t] = 0;
      end else if (stream_on[t] && real'(dsp_cycle) >= next_sample_at[t]) begin
        source[t].next(si, sq);
        bb_valid[t] = 1;
        bb_i[t] = si;
        bb_q[t] = sq;
        sent[t]++;
        next_sample_at[t] += sample_period[t];
        if (accepting[t]) begin
          accepted[t]++;
          accepted_cycle[t].push_back(dsp_cycle);
          accepted_i[t].push_back(si);
          accepted_q[t].push_back(sq);
          if (accepted[t] % 2 == 0) begin
            pairs[t]++;
            pair_cycle[t].push_back(dsp_cycle);
            if (pair_cycle[t].size() > 8)
              void'(pair_cycle[t].pop_front());
          end
          if (checked[t]) begin
            pend_cycle[t].push_back(dsp_cycle);
            pend_i[t].push_back(si);
            pend_q[t].push_back(sq);
          end
        end
      end else begin
        bb_valid[t] = init_samples && dsp_cycle % 40 == 20 * t;
        bb_i[t] = 16'(source[t].random.next());
        bb_q[t] = 16'(source[t].random.next());
      end
      if (checked[t]) begin
        feed(t, 0);
        compare(t);
      end
    end
  end

  // ring
  typedef struct {
    longint      slot;
    logic [31:0] flit;
    logic [31:0] mask;
    bit          optional;
    int          id;
  } ring_expect_t;

  typedef struct {
    logic [31:0] flit;
    int          id;
    bit          merge_restore;
  } ring_send_t;

  ring_expect_t ring_expected [$];
  ring_send_t   ring_queue [$];
  logic [31:0]  ring_result [int];
  bit           ring_dropped [int];
  int           ring_next_id = 1;
  longint       ring_slot = 0;
  longint       ring_assert_edges = -100;
  longint       ring_release_edges = -100;
  bit           ring_pin_low = 1;
  bit           ring_monitor_on = 0;
  logic [31:0]  ring_out_last;
  bit           ring_out_seen = 0;
  int           ring_entry_loads = 0;
  xorshift      ring_random;

  function automatic void ring_expect(ring_send_t s);
    logic [31:0] flit = s.flit;
    logic [31:0] mask = '1;
    logic [31:0] out = flit;
    int kind = flit[31:30];
    int node = flit[29:24];
    int address = flit[23:16];
    int data = flit[15:0];
    int t = address / 16;
    int offset = address % 16;
    bit mapped = address < 32 && offset <= OVERRUNS;
    bit optional = 0;
    longint capture_edge = ring_edges + 1;
    ring_expect_t e;
    model_config_t old_config;
    model_config_t new_config;

    // in reset or within two edges of either reset transition
    if (!rst_ring_n || capture_edge <= ring_release_edges + 2) begin
      if (capture_edge <= ring_assert_edges + 2 && rst_ring_n == 0) begin
        optional = 1;
        if (node == NODE && kind < 2)
          mask = 32'hffff_0000;
        out = (node == NODE && kind < 2) ? {kind[0] ? 2'd3 : 2'd2, flit[29:0]} : flit;
        e = '{ring_slot + RING_LATENCY, out, mask, 1, s.id};
        ring_expected.push_back(e);
      end else begin
        ring_dropped[s.id] = 1;
      end
      return;
    end

    if (node == NODE && kind == 0) begin
      out = {2'd2, flit[29:16], 16'h0000};
      if (mapped) begin
        old_config = shadow_config(t);
        case (offset)
          CONTROL: begin
            if (data[10]) begin
              restore_pending[t] = 1;
              restore_set_slot[t] = ring_slot;
            end
            reg_control[t] = data & 16'h03ff;
            out[15:0] = {5'b0, restore_pending[t], reg_control[t][9:0]};
            if (restore_pending[t] && !data[10])
              mask[10] = 0;
          end
          MODULUS: begin
            reg_modulus[t] = data;
            out[15:0] = data;
          end
          CONV_THRESHOLD: begin
            reg_conv[t] = data;
            out[15:0] = data;
          end
          FADE_THRESHOLD: begin
            reg_fade[t] = data;
            out[15:0] = data;
          end
          default: ;
        endcase
        new_config = shadow_config(t);
        if (offset <= FADE_THRESHOLD && (!same_config(old_config, new_config) || (offset == CONTROL && data[10] && !s.merge_restore)))
          events[t].push_back('{dsp_cycle, new_config, offset == CONTROL && data[10] && !s.merge_restore});
      end
    end else if (node == NODE && kind == 1) begin
      out = {2'd3, flit[29:16], 16'h0000};
      if (mapped) begin
        case (offset)
          CONTROL: begin
            out[15:0] = {5'b0, restore_pending[t], reg_control[t][9:0]};
            if (restore_pending[t])
              mask[10] = 0;
          end
          MODULUS: out[15:0] = reg_modulus[t];
          CONV_THRESHOLD: out[15:0] = reg_conv[t];
          FADE_THRESHOLD: out[15:0] = reg_fade[t];
          default: mask[15:0] = 0;
        endcase
      end
    end
    e = '{ring_slot + RING_LATENCY, out, mask, 0, s.id};
    ring_expected.push_back(e);
  endfunction

  function automatic void ring_response_seen(ring_expect_t e, logic [31:0] flit);
    int t = flit[23:16] / 16;
    if (flit[29:24] != NODE || flit[31:30] < 2 || flit[23:16] >= 32 || flit[19:16] != CONTROL)
      return;
    if (!restore_pending[t] || e.slot <= restore_set_slot[t] + RING_LATENCY)
      return;
    if (flit[10] == 0)
      restore_pending[t] = 0;
    else if (!e.optional && e.slot > restore_set_slot[t] + CLEAR_SLOTS)
      fail($sformatf("CONTROL of tuner %0d still shows the restore request %0d ring cycles after it was written",
                     t, e.slot - restore_set_slot[t]));
  endfunction

  // outputs before the first reset has acted are not judged
  always @(negedge clk_ring) begin
    ring_expect_t e;
    ring_send_t s;
    bit matched;
    ring_slot++;
    if (!ring_monitor_on)
      ring_valid_changes.delete();

    while (ring_valid_changes.size() > 0) begin
      if (ring_valid_changes[0] != ring_edge_time)
        fail($sformatf("ring_out_valid changed at %0t, off the clk_ring edge at %0t", ring_valid_changes[0], ring_edge_time));
      void'(ring_valid_changes.pop_front());
    end

    while (ring_expected.size() > 0 && ring_expected[0].slot < ring_slot) begin
      e = ring_expected.pop_front();
      if (!e.optional)
        fail($sformatf("ring flit %h was not forwarded", e.flit));
      else if (e.id != 0)
        ring_dropped[e.id] = 1;
    end
    matched = 0;
    if (ring_expected.size() > 0 && ring_expected[0].slot == ring_slot) begin
      e = ring_expected.pop_front();
      matched = 1;
      if (ring_out_valid === 1'b1) begin
        if (((ring_out_data ^ e.flit) & e.mask) != 0)
          fail($sformatf("ring_out %h, expected %h (mask %h)", ring_out_data, e.flit, e.mask));
        ring_response_seen(e, ring_out_data);
        if (e.id != 0)
          ring_result[e.id] = ring_out_data;
      end else if (!e.optional) begin
        fail($sformatf("ring flit %h was not forwarded one cycle after its port register", e.flit));
      end else if (e.id != 0) begin
        ring_dropped[e.id] = 1;
      end
    end
    if (!matched && ring_out_valid !== 1'b0 && ring_monitor_on)
      fail($sformatf("ring_out carries %h with no flit sent for that cycle", ring_out_data));

    // data holds while valid is low, except on the entry edge of a ring
    // reset, where it may take the flit that the reset drops
    if (ring_monitor_on && ring_out_valid === 1'b1) begin
      ring_out_last = ring_out_data;
      ring_out_seen = 1;
    end else if (ring_out_seen && ring_out_data !== ring_out_last) begin
      if (matched && e.optional && ((ring_out_data ^ e.flit) & e.mask) == 0)
        ring_entry_loads++;
      else
        fail($sformatf("ring_out_data changed from %h to %h while ring_out_valid was low", ring_out_last, ring_out_data));
      ring_out_last = ring_out_data;
    end

    if (ring_queue.size() > 0) begin
      s = ring_queue.pop_front();
      ring_in_valid = 1;
      ring_in_data = s.flit;
      ring_expect(s);
    end else begin
      ring_in_valid = 0;
      ring_in_data = ring_random.next();
    end
  end

  task automatic ring_flit(logic [31:0] flit, bit merge_restore, output logic [31:0] response, output bit dropped);
    int id = ring_next_id++;
    int waited = 0;
    ring_queue.push_back('{flit, id, merge_restore});
    while (!ring_result.exists(id) && !ring_dropped.exists(id)) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 200) begin
        fail($sformatf("ring flit %h never returned", flit));
        break;
      end
    end
    dropped = ring_dropped.exists(id);
    response = ring_result.exists(id) ? ring_result[id] : 32'h0;
  endtask

  task automatic reg_write(int address, int data, bit merge_restore = 0);
    logic [31:0] response;
    bit dropped;
    ring_flit({2'd0, 6'(NODE), 8'(address), 16'(data)}, merge_restore, response, dropped);
    if (dropped)
      fail($sformatf("ring write to %0d was dropped", address));
  endtask

  task automatic reg_read(int address, output int data);
    logic [31:0] response;
    bit dropped;
    ring_flit({2'd1, 6'(NODE), 8'(address), 16'h0}, 0, response, dropped);
    if (dropped)
      fail($sformatf("ring read of %0d was dropped", address));
    data = response[15:0];
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic dsp_wait(int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  // read back every register against the shadow, status against the model
  task automatic check_registers(bit with_status, int status0 = -1, int status1 = -1);
    int value;
    int expected;
    for (int t = 0; t < 2; t++) begin
      reg_read(16 * t + CONTROL, value);
      if (value[9:0] != reg_control[t][9:0] || value[15:11] != 0)
        fail($sformatf("CONTROL of tuner %0d reads %h, written %h", t, value, reg_control[t]));
      reg_read(16 * t + MODULUS, value);
      if (value != reg_modulus[t])
        fail($sformatf("MODULUS of tuner %0d reads %h, written %h", t, value, reg_modulus[t]));
      reg_read(16 * t + CONV_THRESHOLD, value);
      if (value != reg_conv[t])
        fail($sformatf("CONV_THRESHOLD of tuner %0d reads %h, written %h", t, value, reg_conv[t]));
      reg_read(16 * t + FADE_THRESHOLD, value);
      if (value != reg_fade[t])
        fail($sformatf("FADE_THRESHOLD of tuner %0d reads %h, written %h", t, value, reg_fade[t]));
      if (with_status) begin
        expected = (t == 0) ? status0 : status1;
        if (expected < 0)
          expected = expected_status(t);
        reg_read(16 * t + STATUS, value);
        if (value != expected)
          fail($sformatf("STATUS of tuner %0d reads %h, the model gives %h after %0d passes (fade count %0d, avg %0d)",
                         t, value, expected, cands[t][0].model.passes(), cands[t][0].model.fade_count, cands[t][0].model.avg));
      end
    end
  endtask

  // streams
  task automatic start_stream(int t);
    next_sample_at[t] = real'(dsp_cycle) + 1.0 + 13.0 * t;
    stop_request[t] = 0;
    stream_on[t] = 1;
  endtask

  task automatic quiesce();
    stop_request[0] = stream_on[0];
    stop_request[1] = stream_on[1];
    while (stream_on[0] || stream_on[1])
      @(negedge clk_dsp);
    dsp_wait(DEFER + 600);
    for (int t = 0; t < 2; t++)
      check_drained(t);
    dsp_wait(100);
  endtask

  task automatic run_outputs(int t, int outputs);
    int target = mpx_total[t] + outputs;
    longint limit = dsp_cycle + longint'(outputs) * 200 + 2000;
    while (mpx_total[t] < target) begin
      @(negedge clk_dsp);
      if (dsp_cycle > limit) begin
        fail($sformatf("tuner %0d gave %0d of %0d outputs in time", t, outputs - (target - mpx_total[t]), outputs));
        break;
      end
    end
  endtask

  task automatic run_samples(int t, int samples);
    int target = sent[t] + samples;
    while (sent[t] < target)
      @(negedge clk_dsp);
  endtask

  // resets
  task automatic enable_tracking(int t);
    dsp_quiet = 0;
    restart_tracking(t);
    accepting[t] = 1;
    checked[t] = 1;
  endtask

  task automatic bring_up();
    registers_to_defaults();
    for (int t = 0; t < 2; t++) begin
      accepting[t] = 0;
      checked[t] = 0;
      restart_tracking(t);
    end
    rst_dsp_n = 0;
    rst_ring_n = 0;
    ring_assert_edges = ring_edges;
    ring_pin_low = 1;
    #(RESET_NS + 100.0);
    rst_ring_n = 1;
    ring_release_edges = ring_edges;
    ring_pin_low = 0;
    #(37.3);
    rst_dsp_n = 1;
    dsp_wait(READY_WAIT);
    ring_monitor_on = 1;
    for (int t = 0; t < 2; t++) begin
      sb_seen[t] = 0;
      mpx_seen[t] = 0;
      enable_tracking(t);
    end
    brought_up = 1;
  endtask

  // assert at a given time, hold the minimum length, then probe the first cycle
  task automatic pulse_reset(bit dsp, bit ring, logic [31:0] first_flit, output logic [31:0] first_response, output bit first_dropped);
    bit stream_was [2];
    int id;
    for (int t = 0; t < 2; t++) begin
      stream_was[t] = stream_on[t];
      if (dsp) begin
        feed(t, 1);
        compare(t);
        stream_on[t] = 0;
        accepting[t] = 0;
      end
    end
    if (dsp) begin
      rst_dsp_n = 0;
      dsp_reset_cycle = dsp_cycle;
      dsp_resets++;
      dsp_quiet = 1;
    end
    if (ring) begin
      rst_ring_n = 0;
      ring_assert_edges = ring_edges;
      ring_pin_low = 1;
      foreach (ring_expected[i])
        ring_expected[i].optional = 1;
    end
    #(RESET_NS);
    if (ring) begin
      registers_to_defaults();
      rst_ring_n = 1;
      ring_release_edges = ring_edges;
      ring_pin_low = 0;
    end
    if (dsp) begin
      rst_dsp_n = 1;
      for (int t = 0; t < 2; t++) begin
        compare(t);
        checked[t] = 0;
        inject[t] = 1;
        inject_i[t] = 16'h4000;
        inject_q[t] = 16'hc000;
      end
    end else if (ring) begin
      for (int t = 0; t < 2; t++)
        events[t].push_back('{dsp_cycle, shadow_config(t), 0});
    end

    // first ring cycle after the release
    id = ring_next_id++;
    ring_queue.push_front('{first_flit, id, 0});
    while (!ring_result.exists(id) && !ring_dropped.exists(id))
      @(negedge clk_ring);
    first_dropped = ring_dropped.exists(id);
    first_response = ring_result.exists(id) ? ring_result[id] : 32'h0;

    if (dsp) begin
      int value;

      // samples in the init are ignored, so none of them may reach an output
      init_samples = 1;
      dsp_wait(150);
      init_samples = 0;
      dsp_wait(150);
      for (int t = 0; t < 2; t++) begin
        reg_read(16 * t + STATUS, value);
        if (value != 0)
          fail($sformatf("STATUS of tuner %0d reads %h during the init after a dsp reset", t, value));
        reg_read(16 * t + OVERRUNS, value);
        if (value != 0)
          fail($sformatf("OVERRUNS of tuner %0d reads %h during the init after a dsp reset", t, value));
      end
      dsp_wait(READY_WAIT);
      for (int t = 0; t < 2; t++) begin
        enable_tracking(t);
        if (stream_was[t])
          start_stream(t);
      end
    end
  endtask

  // power of sb against the composite host, over the last outputs of a tuner
  function automatic real cancellation_db(int t, int outputs);
    real sb_power = 0.0;
    real comp_power = 0.0;
    int k;
    int last = dut_sb[t].size() - 1;
    for (int n = last - outputs + 1; n <= last; n++) begin
      k = 2 * n - 1 - DC;
      if (n >= 0 && k >= 0) begin
        sb_power += real'(upper_half(dut_sb[t][n])) ** 2 + real'(lower_half(dut_sb[t][n])) ** 2;
        comp_power += real'(accepted_i[t][k]) ** 2 + real'(accepted_q[t][k]) ** 2;
      end
    end
    if (comp_power == 0.0)
      return 0.0;
    return 10.0 * $log10(sb_power / comp_power + 1.0e-12);
  endfunction

  // with every modulus below the fade threshold the fade bit holds from the
  // eighth output on, so the snapshot can be judged while samples flow
  task automatic check_fade_shown(int t);
    int value;
    if (!checked[t])
      return;
    reg_read(16 * t + STATUS, value);
    if (!cands[t][0].model.fade)
      fail($sformatf("tuner %0d has no fade in the model after %0d passes, so STATUS went unchecked", t, cands[t][0].model.passes()));
    else if (!value[1])
      fail($sformatf("STATUS of tuner %0d reads %h without the fade that the model holds after %0d passes", t, value, cands[t][0].model.passes()));
  endtask

  // with tuner 0 stopped, tuner 1 delivers each output a fixed time after its
  // pair, so the entry edge of a reset can be placed on an sb1 output
  task automatic resets_on_sb1_outputs();
    logic [31:0] response;
    bit dropped;
    int outputs;
    int known_pairs;
    int offsets [3] = '{0, -1, 1};
    longint latency;
    longint target;
    int loads;
    stop_request[0] = 1;
    loads = sb_entry_loads[1];
    // sideband outputs before index (DC + 1) / 2 carry no composite and are
    // zero, so a load on the entry edge shows only after that
    for (int k = 0; k < 3; k++) begin
      run_outputs(1, (DC + 1) / 2 + P + 7);
      check_fade_shown(1);
      outputs = sb_total[1];
      while (sb_total[1] == outputs)
        @(negedge clk_dsp);
      latency = -1;
      foreach (pair_cycle[1][i])
        if (pair_cycle[1][i] < sb_cycle[1])
          latency = sb_cycle[1] - pair_cycle[1][i];
      known_pairs = pairs[1];
      while (pairs[1] == known_pairs)
        @(negedge clk_dsp);
      target = pair_cycle[1][$] + latency + offsets[k];
      while (dsp_cycle < target - 2)
        @(negedge clk_dsp);
      pulse_reset(1, 0, {2'd1, 6'(NODE), 8'(16 + CONTROL), 16'h0000}, response, dropped);
      ring_queue.delete();
      ring_wait(4);
      check_registers(0);
    end
    $display("%0d of 3 resets aimed at an sb1 output loaded its data on the entry edge", sb_entry_loads[1] - loads);
    if (sb_entry_loads[1] == loads)
      fail("no reset aimed at an sb1 output met one, so the valid on the entry edge went unchecked");
    start_stream(0);
  endtask

  // a ring reset after a copy that carried a restore request must not restore
  // again; one more write before the second request gives the other parity of
  // the copy toggle
  task automatic ring_resets_after_restore();
    logic [31:0] response;
    bit dropped;
    for (int k = 0; k < 2; k++) begin
      if (k == 1) begin
        reg_write(MODULUS, 16'h2000);
        ring_wait(40);
      end
      reg_write(CONTROL, 16'h0588);
      ring_wait(40);
      pulse_reset(0, 1, {2'd1, 6'(NODE), 8'(MODULUS), 16'h0000}, response, dropped);
      if (!dropped)
        fail($sformatf("the ring accepted a flit in the first cycle after its reset: %h", response));
      ring_queue.delete();
      ring_wait(4);
      check_registers(0);
      reg_write(CONTROL, 16'h0188);
      reg_write(16 + CONTROL, 16'h0088);
      run_outputs(0, 30);
    end
  endtask

  // one low phase of clk_ring is stretched in the hold, so that its first edge
  // after the release comes ring_phase ns after the rise
  task automatic snapshot_reset(real ring_phase, output longint fall_edges, output longint release_cycle);
    realtime fall_time;
    for (int t = 0; t < 2; t++) begin
      feed(t, 1);
      compare(t);
      accepting[t] = 0;
    end
    rst_dsp_n = 0;
    fall_time = $realtime;
    fall_edges = ring_edges;
    dsp_reset_cycle = dsp_cycle;
    dsp_resets++;
    dsp_quiet = 1;

    repeat (3) @(posedge clk_ring);
    #1;
    ring_shift_ns = fall_time + RESET_NS + ring_phase - ring_edge_time;
    ring_shift_ns -= ring_period_ns * $floor(ring_shift_ns / ring_period_ns);
    #(fall_time + RESET_NS - $realtime);

    rst_dsp_n = 1;
    release_cycle = dsp_cycle;
    for (int t = 0; t < 2; t++) begin
      compare(t);
      checked[t] = 0;
    end
  endtask

  // the snapshot handshake restarts at each release, so with clk_ring at a
  // fixed phase against the release a fall a fixed number of clk_dsp cycles
  // later meets a fixed state of it, and consecutive steps meet every state
  task automatic snapshot_resets();
    // with the release on a clk_dsp negedge these put clk_ring edges 1 and 6 ns
    // after clk_dsp edges, so a ring edge next to the fall comes before it in
    // one sweep and after it in the other
    real ring_phases [2] = '{6.0, 21.0};
    int addresses [4] = '{STATUS, OVERRUNS, 16 + STATUS, 16 + OVERRUNS};
    int held [4];
    int drops [2];
    int ids [$];
    int id;
    int value;
    int answer_edge;
    int index;
    longint fall_edges;
    longint release_cycle;
    longint fall_cycle;
    longint first_edge;
    int early_held = 0;
    int early_zero = 0;
    int later = 0;

    // the first output sets converged with the threshold at its top
    reg_write(CONV_THRESHOLD, 16'hffff);
    reg_write(16 + CONV_THRESHOLD, 16'hffff);
    @(negedge clk_dsp);
    snapshot_reset(ring_phases[0], fall_edges, release_cycle);

    for (int k = 0; k < 2 * SNAPSHOT_STEPS; k++) begin
      // status and overruns of both tuners
      while (dsp_cycle < release_cycle + INIT_CYCLES)
        @(negedge clk_dsp);
      for (int t = 0; t < 2; t++) begin
        enable_tracking(t);
        drops[t] = 2 + (k + 4 * t) % 9;
      end
      fork
        overrun_burst(0, 4 + drops[0]);
        overrun_burst(1, 4 + drops[1]);
      join
      dsp_wait(SNAPSHOT_DRAIN);
      for (int t = 0; t < 2; t++) begin
        check_drained(t);
        held[2 * t] = expected_status(t);
        held[2 * t + 1] = drops[t];
        if (held[2 * t] == 0)
          fail($sformatf("tuner %0d has no status in the model after its burst, so the snapshot went unchecked", t));
      end
      foreach (addresses[a]) begin
        reg_read(addresses[a], value);
        if (value != held[a])
          fail($sformatf("register %0d reads %h before dsp reset %0d, expected %h", addresses[a], value, k, held[a]));
      end

      // one read in every ring cycle from before the fall to past the release
      fall_cycle = release_cycle + SNAPSHOT_SETTLE + k % SNAPSHOT_STEPS;
      if (dsp_cycle >= fall_cycle - 16)
        fail($sformatf("the status of dsp reset %0d was not ready %0d cycles after the release", k, SNAPSHOT_SETTLE));
      while (dsp_cycle < fall_cycle - 16)
        @(negedge clk_dsp);
      @(posedge clk_ring);
      #1;
      first_edge = ring_edges + RING_LATENCY;
      ids.delete();
      for (int i = 0; i < SNAPSHOT_READS; i++) begin
        id = ring_next_id++;
        ids.push_back(id);
        ring_queue.push_back('{{2'd1, 6'(NODE), 8'(addresses[(i + k) % 4]), 16'h0000}, id, 0});
      end
      while (dsp_cycle < fall_cycle)
        @(negedge clk_dsp);
      snapshot_reset(ring_phases[(k + 1) / SNAPSHOT_STEPS % 2], fall_edges, release_cycle);
      while (!ring_result.exists(ids[$]) && !ring_dropped.exists(ids[$]))
        @(negedge clk_ring);

      // the held snapshot or 0 up to the third edge after the fall, then 0
      foreach (ids[i]) begin
        index = (i + k) % 4;
        answer_edge = int'(first_edge + i - fall_edges);
        if (!ring_result.exists(ids[i])) begin
          fail($sformatf("a read of register %0d around dsp reset %0d was dropped", addresses[index], k));
        end else begin
          value = ring_result[ids[i]][15:0];
          if (answer_edge <= 0) begin
            if (value != held[index])
              fail($sformatf("register %0d reads %h on the ring edge before dsp reset %0d, expected %h",
                             addresses[index], value, k, held[index]));
          end else if (answer_edge <= 3) begin
            if (value == held[index])
              early_held++;
            else if (value == 0)
              early_zero++;
            else
              fail($sformatf("register %0d reads %h on ring edge %0d after dsp reset %0d fell, the snapshot held %h",
                             addresses[index], value, answer_edge, k, held[index]));
          end else begin
            later++;
            if (value != 0)
              fail($sformatf("register %0d reads %h on ring edge %0d after dsp reset %0d fell, expected 0",
                             addresses[index], value, answer_edge, k));
          end
        end
      end
    end

    reg_write(CONV_THRESHOLD, 16'h0600);
    reg_write(16 + CONV_THRESHOLD, 16'h0600);
    while (dsp_cycle < release_cycle + INIT_CYCLES)
      @(negedge clk_dsp);
    for (int t = 0; t < 2; t++)
      enable_tracking(t);
    $display("%0d dsp resets %0d to %0d clk_dsp cycles after the release before them, at clk_ring phases %0.1f and %0.1f ns",
             2 * SNAPSHOT_STEPS, SNAPSHOT_SETTLE, SNAPSHOT_SETTLE + SNAPSHOT_STEPS - 1, ring_phases[0], ring_phases[1]);
    $display("status reads on the first three ring edges after the fall: %0d held, %0d zero; %0d later reads zero",
             early_held, early_zero, later);
  endtask

  // tests
  task automatic test_workload();
    int first;
    int last;
    int outputs;
    int counted;
    real figure;
    source[0].add_path(3, 0.3, 1.0);
    source[1].add_path(6, 0.25, -2.0);
    reg_write(CONTROL, 16'h0088);
    reg_write(16 + CONTROL, 16'h0088);
    ring_wait(30);
    sample_period[1] = nominal_period * (1.0 - 0.0033);
    start_stream(0);
    start_stream(1);
    run_outputs(0, 420);
    quiesce();

    first = 80;
    last = accepted[0] - 1;
    if (last % 2 == 0)
      last--;
    outputs = (last - 1) / 2 - first / 2 + 1;
    counted = 0;
    for (int n = first / 2 - P; n <= (last - 1) / 2 - P; n++)
      if (n < dut_sb[0].size())
        counted++;
    if (counted == 0) begin
      fail("no sideband outputs in the measured window");
    end else begin
      figure = real'(accepted_cycle[0][last] - accepted_cycle[0][first]) / real'(counted);
      $display("FIGURE cycles_per_output %0.3f", figure);
      $display("tuner 0: %0d input samples over %0d cycles gave %0d of %0d sideband outputs",
               last - first + 1, accepted_cycle[0][last] - accepted_cycle[0][first], counted, outputs);
    end
    $display("sideband power against the composite, last 200 outputs: tuner 0 %0.1f dB, tuner 1 %0.1f dB",
             cancellation_db(0, 200), cancellation_db(1, 200));
    check_registers(1);
  endtask

  task automatic test_convergence();
    int value;
    int seen_converged = -1;
    real db;
    for (int t = 0; t < 2; t++)
      source[t].sideband_level = 0.0158;
    source[0].add_path(3, 0.3, 1.0);
    source[1].clear_paths();
    source[1].add_path(0, 0.7, 0.0);
    source[1].add_path(15, 1.0, 2.0);
    reg_write(CONTROL, 16'h0088);
    reg_write(16 + CONTROL, 16'h0088);
    ring_wait(30);
    start_stream(0);
    start_stream(1);
    for (int step = 0; step < 9; step++) begin
      run_outputs(0, 100);
      reg_read(STATUS, value);
      if (value[0] && seen_converged < 0)
        seen_converged = mpx_total[0];
    end
    quiesce();
    $display("tuner 0: the model's status converged at output %0d, saved at %0d; STATUS read converged by output %0d",
             cands[0][0].first_converged, cands[0][0].first_saved, seen_converged);
    if (cands[0][0].first_converged < 0 || cands[0][0].first_converged > 800)
      fail($sformatf("tuner 0 did not converge within 800 outputs (avg %0d)", cands[0][0].model.avg));
    if (seen_converged < 0)
      fail("STATUS of tuner 0 never showed converged");
    db = cancellation_db(1, 200);
    $display("tuner 1, pre-cursor channel: sideband power %0.1f dB against the composite over the last 200 outputs", db);
    if (db > -10.0)
      fail($sformatf("tuner 1 left the host %0.1f dB below the composite, the bound is -10 dB", db));
    check_registers(1);
  endtask

  task automatic test_fade_restore();
    int value;
    int restore_pass;
    int mismatched;
    int hold_checked;
    int hold_re [NT_CE];
    int hold_im [NT_CE];
    int theta;
    int q_re [$];
    int q_im [$];
    int qr;
    int qi;
    longint acc_re;
    longint acc_im;
    int c_re;
    int c_im;
    int k;

    for (int t = 0; t < 2; t++)
      source[t].sideband_level = 0.0158;
    source[0].add_path(3, 0.3, 1.0);
    source[1].add_path(4, 0.2, 0.5);
    reg_write(CONTROL, 16'h0088);
    reg_write(16 + CONTROL, 16'h0088);
    ring_wait(30);
    start_stream(0);
    start_stream(1);
    while (cands[0][0].first_saved < 0 && mpx_total[0] < 1400 && failures == 0)
      run_outputs(0, 20);
    if (cands[0][0].first_saved < 0)
      fail("tuner 0 never saved a converged set");
    run_outputs(0, 40);

    // fade with the hold made visible by a model that ignores it
    feed(0, 1);
    shadow[0] = cands[0][0].copy();
    shadow[0].model.ignore_lms_hold = 1;
    source[0].gain = 0.15;
    run_outputs(0, 30);
    source[0].gain = 1.0;
    run_outputs(0, LMS_HOLD + 72);
    feed(0, 1);
    compare(0);
    if (cands[0][0].restore_starts.size() == 0) begin
      fail("the fade did not start a restore");
      restore_pass = -1;
    end else begin
      restore_pass = cands[0][0].restore_starts[0];
      $display("tuner 0: fade restore started at pass %0d; a model without the LMS hold differs in %0d outputs",
               restore_pass, shadow_differs[0]);
      if (shadow_differs[0] == 0)
        fail("the LMS hold made no difference to the outputs, so the test cannot see it");
    end
    shadow[0] = null;

    // taps held: the channel estimate seen at the outputs stays one fixed filter
    if (restore_pass >= 0) begin
      for (int j = 0; j < NT_CE; j++) begin
        hold_re[j] = cands[0][0].restored_h_re[j];
        hold_im[j] = cands[0][0].restored_h_im[j];
      end
      theta = 0;
      for (int p = 0; p < dut_mpx[0].size(); p++) begin
        theta = (theta + dut_mpx[0][p]) & 16'hffff;
        cordic_reference(theta, qr, qi);
        q_re.push_back(qr);
        q_im.push_back(qi);
      end
      mismatched = 0;
      hold_checked = 0;
      for (int n = restore_pass + 5 - P; n <= restore_pass + LMS_HOLD - 1 - P && n < dut_sb[0].size(); n++) begin
        acc_re = 0;
        acc_im = 0;
        for (int j = 0; j < NT_CE; j++) begin
          if (n - j >= 0) begin
            acc_re += longint'(hold_re[j]) * q_re[n - j] - longint'(hold_im[j]) * q_im[n - j];
            acc_im += longint'(hold_re[j]) * q_im[n - j] + longint'(hold_im[j]) * q_re[n - j];
          end
        end
        k = 2 * n - 1 - DC;
        c_re = sat16(rnd(acc_re, 14));
        c_im = sat16(rnd(acc_im, 14));
        if (sat16(longint'(accepted_i[0][k]) - c_re) != upper_half(dut_sb[0][n])
            || sat16(longint'(accepted_q[0][k]) - c_im) != lower_half(dut_sb[0][n]))
          mismatched++;
        hold_checked++;
      end
      $display("tuner 0: %0d sideband outputs in the LMS hold checked against the restored estimate, %0d differ",
               hold_checked, mismatched);
      if (mismatched != 0 || hold_checked < LMS_HOLD - 5)
        fail($sformatf("the channel estimate moved during the LMS hold in %0d of %0d outputs", mismatched, hold_checked));
    end

    // ring restore while samples flow
    reg_write(CONTROL, 16'h0488);
    run_outputs(0, 150);
    quiesce();
    if (cands[0][0].model.restores != 2)
      fail($sformatf("tuner 0 made %0d restores, expected 2", cands[0][0].model.restores));
    check_registers(1);
  endtask

  task automatic test_freeze();
    int control0;
    int control1;
    source[0].add_path(3, 0.3, 1.0);
    source[1].add_path(5, 0.4, 2.0);
    reg_write(CONTROL, 16'h0088);
    reg_write(16 + CONTROL, 16'h0088);
    ring_wait(30);
    start_stream(0);
    start_stream(1);
    run_outputs(0, 250);
    quiesce();

    for (int step = 0; step < 3; step++) begin
      control0 = (step == 0) ? 16'h0188 : (step == 1) ? 16'h0288 : 16'h0388;
      control1 = (step == 0) ? 16'h0288 : (step == 1) ? 16'h0188 : 16'h0388;
      reg_write(CONTROL, control0);
      reg_write(16 + CONTROL, control1);
      dsp_wait(120);
      for (int t = 0; t < 2; t++) begin
        feed(t, 1);
        shadow[t] = cands[t][0].copy();
        shadow[t].cfg = config_from_control(shadow[t].cfg, 16'h0088);
        shadow_differs[t] = 0;
        start_stream(t);
      end
      run_outputs(0, 120);
      quiesce();
      for (int t = 0; t < 2; t++) begin
        $display("freeze step %0d tuner %0d: a model without the freeze differs in %0d outputs", step, t, shadow_differs[t]);
        if (shadow_differs[t] == 0)
          fail($sformatf("freezing tuner %0d made no difference to the outputs", t));
        shadow[t] = null;
      end
      check_registers(1);
    end

    reg_write(CONTROL, 16'h0088);
    reg_write(16 + CONTROL, 16'h0088);
    dsp_wait(120);
    start_stream(0);
    start_stream(1);
    run_outputs(0, 60);
    quiesce();
  endtask

  // from idle a restore request starts the first copy itself and clears one
  // handshake after its write. A flit for another node at the same address and
  // a read of CONTROL go first, because neither may start a copy
  task automatic restore_request_from_idle(int t);
    int ids [$];
    int id;
    int waited;
    int cleared;
    logic [31:0] flit;
    ring_queue.push_back('{{2'd0, 6'(NODE + 1), 8'(16 * t + CONTROL), 16'h0488}, 0, 0});
    for (int i = 0; i < 4; i++)
      ring_queue.push_back('{{2'd0, 6'(NODE + 1), 8'h80 + 8'(i), 16'h0000}, 0, 0});
    ring_queue.push_back('{{2'd1, 6'(NODE), 8'(16 * t + CONTROL), 16'h0000}, 0, 0});
    for (int i = 0; i <= IDLE_CLEAR_SLOTS + 3; i++) begin
      flit = (i == 0) ? {2'd0, 6'(NODE), 8'(16 * t + CONTROL), 16'h0488} : {2'd1, 6'(NODE), 8'(16 * t + CONTROL), 16'h0000};
      id = ring_next_id++;
      ids.push_back(id);
      ring_queue.push_back('{flit, id, 0});
    end

    waited = 0;
    while (!ring_result.exists(ids[$]) && !ring_dropped.exists(ids[$]) && waited < 100) begin
      @(negedge clk_ring);
      waited++;
    end
    cleared = -1;
    for (int i = 1; i < ids.size() && cleared < 0; i++)
      if (ring_result.exists(ids[i]) && ring_result[ids[i]][10] == 1'b0)
        cleared = i;
    $display("tuner %0d: a restore request from idle read back 0 %0d ring cycles after its write", t, cleared);
    if (!ring_result.exists(ids[0]) || ring_result[ids[0]][10] != 1'b1)
      fail($sformatf("the restore request of tuner %0d did not show in the response to its write", t));
    if (cleared < 0 || cleared > IDLE_CLEAR_SLOTS)
      fail($sformatf("the restore request of tuner %0d, written from idle, still read 1 %0d ring cycles after its write",
                     t, IDLE_CLEAR_SLOTS));
  endtask

  task automatic test_ring();
    int value;
    logic [31:0] response;
    logic [31:0] flit;
    bit dropped;
    int patterns [4] = '{16'h0000, 16'hffff, 16'ha5a5, 16'h5a5a};
    int address;

    // every register
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 4; i++) begin
        for (int offset = MODULUS; offset <= FADE_THRESHOLD; offset++) begin
          reg_write(16 * t + offset, patterns[i]);
          reg_read(16 * t + offset, value);
        end
        reg_write(16 * t + CONTROL, patterns[i] & 16'hfbff);
        reg_read(16 * t + CONTROL, value);
        reg_write(16 * t + STATUS, patterns[i]);
        reg_write(16 * t + OVERRUNS, patterns[i]);
      end
      reg_write(16 * t + MODULUS, 16'h2000);
      reg_write(16 * t + CONV_THRESHOLD, 16'h0200);
      reg_write(16 * t + FADE_THRESHOLD, 16'h0800);
      reg_write(16 * t + CONTROL, 16'h0088);
    end
    for (int i = 0; i < 24; i++) begin
      address = (i < 10) ? 6 + i : (i < 20) ? 22 + i - 10 : 32 + 55 * (i - 20);
      reg_write(address, 16'hbeef);
      reg_read(address, value);
    end
    check_registers(1);

    // flits for other nodes and responses, back to back
    for (int i = 0; i < 96; i++) begin
      flit = ring_random.next();
      if (flit[29:24] == NODE && flit[31:30] < 2)
        flit[29:24] = 6'(NODE + 1 + i % 50);
      ring_queue.push_back('{flit, 0, 0});
    end
    ring_wait(110);

    // back-to-back writes at every phase of clk_dsp against clk_ring; a zero
    // convergence threshold keeps the cost average out of the outputs, so
    // histories that differ only in it can merge
    reg_write(CONV_THRESHOLD, 16'h0000);
    reg_write(16 + CONV_THRESHOLD, 16'h0000);
    source[0].add_path(3, 0.3, 1.0);
    source[1].add_path(5, 0.3, -1.0);
    start_stream(0);
    start_stream(1);
    run_outputs(0, 70);
    for (int step = 0; step < 14; step++) begin
      ring_shift_ns = 0.73;
      ring_wait(2);
      ring_queue.push_back('{{2'd0, 6'(NODE), 8'(CONTROL), 16'h0088 - 16'(step % 2)}, 0, 0});
      ring_queue.push_back('{{2'd0, 6'(NODE), 8'(MODULUS), 16'h2000 + 16'(16'h0400 * (step % 3))}, 0, 0});
      ring_queue.push_back('{{2'd0, 6'(NODE), 8'(16 + MODULUS), 16'h2000 - 16'(16'h0400 * (step % 2))}, 0, 0});
      ring_queue.push_back('{{2'd0, 6'(NODE), 8'(16 + CONTROL), 16'h0087 + 16'(step % 3)}, 0, 0});
      run_outputs(0, 10);
    end
    run_outputs(0, 20);

    // restore requests: merged, separate, and a later step write
    reg_write(MODULUS, 16'h2000);
    ring_queue.push_back('{32'h0, 0, 0});
    ring_queue.push_back('{{2'd0, 6'(NODE), 8'(CONTROL), 16'h0488}, 0, 0});
    ring_queue.push_back('{{2'd0, 6'(NODE), 8'(CONTROL), 16'h0488}, 0, 1});
    run_outputs(0, 40);
    reg_read(CONTROL, value);
    if (value[10])
      fail("the restore request of tuner 0 was not cleared");
    restore_request_from_idle(0);
    run_outputs(0, 40);
    reg_write(CONTROL, 16'h0087);
    run_outputs(0, 40);
    reg_write(16 + CONTROL, 16'h0488);
    run_outputs(0, 40);
    quiesce();
    $display("restores: tuner 0 %0d, tuner 1 %0d", cands[0][0].model.restores, cands[1][0].model.restores);
    if (cands[0][0].model.restores != 2 || cands[1][0].model.restores != 1)
      fail("the model does not show the restores that the requests asked for");
    check_registers(1);
  endtask

  // resets at the minimum length, spread over clock phases and the transfer
  task automatic test_resets(bit dsp, bit ring);
    logic [31:0] response;
    bit dropped;
    real delays [8] = '{0.01, 0.05, 0.3, 1.0, 5.0, 12.0, 25.0, 39.0};
    int value;
    logic [31:0] first_flit;
    if (dsp && !ring)
      snapshot_resets();
    source[0].add_path(3, 0.3, 1.0);
    source[1].add_path(5, 0.3, -1.0);
    reg_write(CONTROL, 16'h0188);
    reg_write(16 + CONTROL, 16'h0088);
    reg_write(16 + FADE_THRESHOLD, 16'hffff);
    ring_wait(30);
    start_stream(0);
    start_stream(1);
    for (int i = 0; i < 12; i++) begin
      // two long segments let the far taps of both filters adapt before a reset
      // and be used after it, so that their init is seen at the outputs
      run_outputs(0, (i == 5 || i == 6) ? 130 : 60);

      // the status snapshot must run again after every reset
      check_fade_shown(1);

      // other nodes' flits flow around the reset
      for (int f = 0; f < 12; f++)
        ring_queue.push_back('{{2'd0, 6'(NODE + 1), 8'(f), 16'hffff}, 0, 0});
      ring_queue.push_back('{{2'd0, 6'(NODE), 8'(16 + MODULUS), 16'h2000 + 16'(32 * (i % 3))}, 0, 0});
      for (int f = 0; f < 12; f++)
        ring_queue.push_back('{{2'd3, 6'(NODE), 8'(f), 16'hffff}, 0, 0});

      if (ring && !dsp) begin
        ring_wait(13 + i % 6);
        @(posedge clk_ring);
        #(ring_period_ns - delays[i % 8]);
      end else begin
        ring_wait(13);
        #(2.0 * ring_period_ns + 13.7 * i);
      end
      first_flit = dsp && !ring ? {2'd0, 6'(NODE), 8'(16 + CONTROL), 16'h0288 - 16'h0200 * (i % 2)}
                                : {2'd1, 6'(NODE), 8'(MODULUS), 16'h0000};
      pulse_reset(dsp, ring, first_flit, response, dropped);
      if (ring && !dropped)
        fail($sformatf("the ring accepted a flit in the first cycle after its reset: %h", response));
      if (!ring && dropped)
        fail("a ring write in the first cycle after a dsp reset was dropped");
      ring_queue.delete();
      ring_wait(4);
      check_registers(0);
      if (ring && !dsp) begin
        reg_write(CONTROL, 16'h0188);
        reg_write(16 + CONTROL, 16'h0088);
        reg_write(16 + FADE_THRESHOLD, 16'hffff);
      end
      if (ring && dsp) begin
        reg_write(CONTROL, 16'h0188);
        reg_write(16 + CONTROL, 16'h0088);
        reg_write(16 + FADE_THRESHOLD, 16'hffff);
        quiesce();
        start_stream(0);
        start_stream(1);
      end
    end
    if (dsp && !ring)
      resets_on_sb1_outputs();
    if (ring && !dsp)
      ring_resets_after_restore();
    run_outputs(0, 60);
    quiesce();
    check_registers(1);
    if (dsp)
      $display("%0d dsp resets, %0d output data loads of a dropped transfer on the entry edge", dsp_resets, dropped_loads);
    if (ring)
      $display("%0d ring_out_data loads of a dropped flit on the entry edge of a ring reset", ring_entry_loads);
  endtask

  // one flood of tuner t, then OVERRUNS against the exact count of dropped samples
  task automatic overrun_round(int t, int samples, int mpx_base, ref int probes, output int dropped, output int value);
    int outputs_before;
    int leftover;
    checked[t] = 0;
    sample_period[t] = 9.0;
    run_samples(t, samples);
    sample_period[t] = nominal_period;
    run_outputs(t, 4);
    quiesce();
    reg_read(16 * t + OVERRUNS, value);

    // a sample left waiting for its pair shows as one more output after a single extra sample
    outputs_before = mpx_total[t];
    inject[t] = 1;
    inject_i[t] = 16'h2000;
    inject_q[t] = 16'h1000;
    probes++;
    dsp_wait(600);
    leftover = mpx_total[t] - outputs_before;
    if (leftover > 1)
      fail($sformatf("tuner %0d gave %0d outputs for one sample", t, leftover));
    dropped = accepted[t] + probes - 1 - 2 * (outputs_before - mpx_base) - leftover;
    $display("tuner %0d: %0d samples, %0d mpx outputs, %0d dropped, OVERRUNS reads %0d", t,
             accepted[t] + probes - 1, outputs_before - mpx_base, dropped, value);
    if (value != ((dropped > 255) ? 255 : dropped))
      fail($sformatf("OVERRUNS of tuner %0d reads %0d after %0d dropped samples", t, value, dropped));
    start_stream(0);
    start_stream(1);
    run_outputs(t, 10);
  endtask

  // each tuner floods while the other is compared, with reads at odd and even
  // counts and past the top of the counter
  task automatic test_overrun();
    int value;
    int dropped;
    int probes;
    int mpx_base;
    int rounds;
    bit odd_read;
    logic [31:0] response;
    bit first_dropped;
    source[0].add_path(3, 0.3, 1.0);
    source[1].add_path(5, 0.3, -1.0);
    reg_write(CONTROL, 16'h0088);
    reg_write(16 + CONTROL, 16'h0088);
    ring_wait(30);
    start_stream(0);
    start_stream(1);
    run_outputs(0, 60);

    // counts start at the first reset, and for tuner 1 at a dsp reset after the floods of tuner 0
    mpx_base = 0;
    for (int t = 0; t < 2; t++) begin
      if (t == 1) begin
        pulse_reset(1, 0, {2'd1, 6'(NODE), 8'(CONTROL), 16'h0000}, response, first_dropped);
        mpx_base = mpx_total[t];
        run_outputs(0, 20);
      end
      probes = 0;
      rounds = 0;
      odd_read = 0;
      dropped = 0;
      while ((rounds < 2 || !odd_read || dropped < 256) && rounds < 8) begin
        overrun_round(t, 150 + 13 * rounds, mpx_base, probes, dropped, value);
        odd_read |= dropped % 2 == 1;
        rounds++;
      end
      if (!odd_read || dropped < 256)
        fail($sformatf("the floods of tuner %0d gave %0d overruns and %s odd count", t, dropped, odd_read ? "an" : "no"));
    end
    run_outputs(0, 40);
    quiesce();
  endtask

  task automatic test_fullscale();
    int missing;
    int boundary_i [2] = '{16007, 16102};
    int boundary_q [2] = '{73, -49};
    int modulus;
    logic [31:0] response;
    bit dropped;

    // lowpass past full scale with the equalizer held at its start taps
    reg_write(CONTROL, 16'h0100);
    reg_write(16 + CONTROL, 16'h0100);
    ring_wait(30);
    source[0].pattern = 4;
    source[1].pattern = 4;
    start_stream(0);
    start_stream(1);
    run_outputs(0, 80);
    quiesce();

    reg_write(CONTROL, 16'h0000);
    reg_write(MODULUS, 16'hffff);
    reg_write(16 + CONTROL, 16'h0000);
    reg_write(16 + MODULUS, 16'h0000);
    reg_write(16 + CONV_THRESHOLD, 16'hffff);
    reg_write(16 + FADE_THRESHOLD, 16'hffff);
    ring_wait(30);
    source[0].host_amplitude = 1.4;
    source[0].sideband_level = 0.3;
    source[1].host_amplitude = 0.9;
    source[1].add_path(2, 0.9, 0.3);
    start_stream(0);
    start_stream(1);
    for (int segment = 0; segment < 8; segment++) begin
      source[0].pattern = segment % 4;
      source[1].pattern = (segment + 2) % 4;
      run_outputs(0, 40);
    end
    quiesce();
    for (int t = 0; t < 2; t++)
      $display("tuner %0d saturated: %s%s%s%s%s%s%s%s", t,
               cands[t][0].clamps_seen & CLAMP_Y ? "y " : "", cands[t][0].clamps_seen & CLAMP_W ? "w " : "",
               cands[t][0].clamps_seen & CLAMP_E ? "e " : "", cands[t][0].clamps_seen & CLAMP_MPX ? "mpx " : "",
               cands[t][0].clamps_seen & CLAMP_C ? "c " : "", cands[t][0].clamps_seen & CLAMP_SB ? "sb " : "",
               cands[t][0].clamps_seen & CLAMP_EPS ? "eps " : "", cands[t][0].clamps_seen & CLAMP_H ? "h " : "");
    missing = (CLAMP_Y | CLAMP_W | CLAMP_E | CLAMP_MPX | CLAMP_C | CLAMP_SB | CLAMP_H)
              & ~(cands[0][0].clamps_seen | cands[1][0].clamps_seen);
    if (missing != 0)
      fail($sformatf("the full-scale inputs left saturation points %h unreached", missing));
    check_registers(1);

    // |y|^2 just above a rounding step of the modulus, with the fade threshold
    // at the rounded value. The start taps pass every sample to y unchanged, so
    // a modulus one LSB low sets the fade bit
    pulse_reset(1, 0, {2'd1, 6'(NODE), 8'(CONTROL), 16'h0000}, response, dropped);
    for (int t = 0; t < 2; t++) begin
      modulus = (boundary_i[t] * boundary_i[t] + boundary_q[t] * boundary_q[t] + 16384) >> 15;
      reg_write(16 * t + CONTROL, 16'h0300);
      reg_write(16 * t + CONV_THRESHOLD, 16'h0000);
      reg_write(16 * t + FADE_THRESHOLD, modulus);
      source[t].pattern = 5;
      source[t].fixed_i = boundary_i[t];
      source[t].fixed_q = boundary_q[t];
    end
    ring_wait(30);
    start_stream(0);
    start_stream(1);
    run_outputs(0, JC / 2 + 24);
    quiesce();
    for (int t = 0; t < 2; t++)
      if (cands[t][0].model.fade)
        fail($sformatf("tuner %0d shows a fade in the model with the modulus on its threshold, so the rounding went unchecked", t));
    check_registers(1);
  endtask

  // a burst into an empty FIFO: the first four samples are taken, and every
  // later one arrives before the first pair can leave in the housekeeping of
  // its pass, so it is dropped
  task automatic overrun_burst(int t, int samples);
    int si;
    int sq;
    for (int i = 0; i < samples; i++) begin
      @(posedge clk_dsp);
      source[t].next(si, sq);
      inject[t] = 1;
      inject_i[t] = si;
      inject_q[t] = sq;
      sent[t]++;
      if (i < 4) begin
        accepted[t]++;
        accepted_cycle[t].push_back(dsp_cycle);
        accepted_i[t].push_back(si);
        accepted_q[t].push_back(sq);
        if (accepted[t] % 2 == 0) begin
          pairs[t]++;
          pair_cycle[t].push_back(dsp_cycle);
          if (pair_cycle[t].size() > 8)
            void'(pair_cycle[t].pop_front());
        end
        pend_cycle[t].push_back(dsp_cycle);
        pend_i[t].push_back(si);
        pend_q[t].push_back(sq);
      end
    end
  endtask

  // bursts of tuner t with OVERRUNS read after each, while the other tuner streams
  task automatic overrun_bursts(int t, int drops [$], inout int dropped);
    int value;
    stop_request[t] = stream_on[t];
    while (stream_on[t])
      @(negedge clk_dsp);
    dsp_wait(600);
    foreach (drops[i]) begin
      overrun_burst(t, 4 + drops[i]);
      dropped += drops[i];
      dsp_wait(400);
      reg_read(16 * t + OVERRUNS, value);
      $display("tuner %0d: %0d dropped, OVERRUNS reads %0d", t, dropped, value);
      if (value != ((dropped > 255) ? 255 : dropped))
        fail($sformatf("OVERRUNS of tuner %0d reads %0d after %0d dropped samples", t, value, dropped));
    end
    start_stream(t);
  endtask

  // ring restore requests, the first from idle and each later one written in
  // the middle of the copy before it, so that it waits and starts four passes on
  task automatic restore_chain(int requests);
    int base [2];
    int written [2];
    longint due [2];
    for (int t = 0; t < 2; t++) begin
      reg_write(16 * t + CONTROL, 16'h0488);
      base[t] = pairs[t];
      written[t] = 1;
      due[t] = -1;
    end
    ring_wait(40);
    start_stream(0);
    start_stream(1);
    while (pairs[0] < base[0] + 4 * requests + 2 || pairs[1] < base[1] + 4 * requests + 2) begin
      @(negedge clk_dsp);
      for (int t = 0; t < 2; t++) begin
        if (written[t] < requests && due[t] < 0 && pairs[t] >= base[t] + 4 * written[t] - 1)
          due[t] = dsp_cycle + 30;
        if (due[t] >= 0 && dsp_cycle >= due[t]) begin
          ring_queue.push_back('{{2'd0, 6'(NODE), 8'(16 * t + CONTROL), 16'h0488}, 0, 0});
          written[t]++;
          due[t] = -1;
        end
      end
    end
  endtask

  // STATUS against the model, which must hold the expected restore count, and OVERRUNS
  task automatic check_counts(int restores, int overruns [2]);
    int value;
    for (int t = 0; t < 2; t++) begin
      if (cands[t][0].model.restores != restores)
        fail($sformatf("tuner %0d: the model holds %0d restores, the requests ask for %0d", t, cands[t][0].model.restores, restores));
      reg_read(16 * t + OVERRUNS, value);
      if (value != overruns[t])
        fail($sformatf("OVERRUNS of tuner %0d reads %0d, expected %0d", t, value, overruns[t]));
    end
    check_registers(1);
    $display("STATUS %h and %h as the model gives it, OVERRUNS %0d and %0d", expected_status(0), expected_status(1), overruns[0], overruns[1]);
  endtask

  // both counts of each tuner up to 254, 255 and on, then cleared by a dsp reset
  task automatic test_saturate();
    int drops [$] = '{31, 29, 32, 27, 32, 30, 32, 25, 16, 1, 1, 32};
    int dropped [2] = '{0, 0};
    logic [31:0] response;
    bit first_dropped;

    source[0].add_path(3, 0.3, 1.0);
    source[1].add_path(5, 0.3, -1.0);
    reg_write(CONTROL, 16'h0088);
    reg_write(CONV_THRESHOLD, 16'h0000);
    reg_write(16 + CONTROL, 16'h0088);
    reg_write(16 + CONV_THRESHOLD, 16'h0000);
    ring_wait(30);
    start_stream(0);
    start_stream(1);
    run_outputs(0, 40);

    // overruns
    for (int t = 0; t < 2; t++)
      overrun_bursts(t, drops, dropped[t]);
    run_outputs(0, 10);
    quiesce();
    check_counts(0, '{255, 255});

    // restores
    restore_chain(254);
    quiesce();
    check_counts(254, '{255, 255});
    restore_chain(1);
    quiesce();
    check_counts(255, '{255, 255});

    // restores past the top still run, which a model without them must show
    for (int t = 0; t < 2; t++) begin
      shadow[t] = cands[t][0].copy();
      shadow_differs[t] = 0;
    end
    restore_chain(2);
    run_outputs(0, 40);
    quiesce();
    for (int t = 0; t < 2; t++) begin
      $display("tuner %0d: a model without the restores past the top differs in %0d outputs", t, shadow_differs[t]);
      if (shadow_differs[t] == 0)
        fail($sformatf("the restores of tuner %0d past the top made no difference to the outputs", t));
      shadow[t] = null;
    end
    check_counts(255, '{255, 255});

    // a dsp reset clears both, and they count again from zero
    pulse_reset(1, 0, {2'd1, 6'(NODE), 8'(OVERRUNS), 16'h0000}, response, first_dropped);
    ring_wait(4);
    check_registers(0);
    start_stream(0);
    start_stream(1);
    run_outputs(0, 20);
    quiesce();
    check_counts(0, '{0, 0});
    dropped = '{0, 0};
    for (int t = 0; t < 2; t++)
      overrun_bursts(t, '{3}, dropped[t]);
    quiesce();
    restore_chain(1);
    quiesce();
    check_counts(1, '{3, 3});
    $display("saturate: %0d clk_dsp cycles", dsp_cycle);
  endtask

  // watchdog
  initial begin
    #(20.0e6);
    fail("watchdog: the run did not finish in 20 ms");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    ring_random = new(32'h5a17);
    nominal_period = (1.0e9 / 1.488375e6) / ((period_ns > 0.0) ? period_ns : 10.0);
    for (int t = 0; t < 2; t++) begin
      source[t] = new(32'h1234 + 977 * t);
      stream_on[t] = 0;
      stop_request[t] = 0;
      inject[t] = 0;
      bb_valid[t] = 0;
      bb_i[t] = 0;
      bb_q[t] = 0;
      sent[t] = 0;
      mpx_total[t] = 0;
      sb_total[t] = 0;
      sb_seen[t] = 0;
      mpx_seen[t] = 0;
    end
    #1;
    nominal_period = (1.0e9 / 1.488375e6) / period_ns;
    sample_period[0] = nominal_period;
    sample_period[1] = nominal_period;
    bring_up();

    case (test_name)
      "workload": test_workload();
      "convergence": test_convergence();
      "fade_restore": test_fade_restore();
      "freeze": test_freeze();
      "ring": test_ring();
      "reset_dsp": test_resets(1, 0);
      "reset_ring": test_resets(0, 1);
      "reset_both": test_resets(1, 1);
      "overrun": test_overrun();
      "fullscale": test_fullscale();
      "saturate": test_saturate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

