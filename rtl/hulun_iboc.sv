module hulun_iboc
  import hulun_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        bb0_valid,
  input  logic [15:0] bb0_i,
  input  logic [15:0] bb0_q,
  input  logic        bb1_valid,
  input  logic [15:0] bb1_i,
  input  logic [15:0] bb1_q,

  output logic        sb0_valid,
  output logic [15:0] sb0_i,
  output logic [15:0] sb0_q,
  output logic        sb1_valid,
  output logic [15:0] sb1_i,
  output logic [15:0] sb1_q,

  output logic        mpx0_valid,
  output logic [15:0] mpx0_data,
  output logic        mpx1_valid,
  output logic [15:0] mpx1_data,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int COMP_INDEX = 16 * LANES + 50;
  localparam int COMP_LANE = (COMP_INDEX / 32 < LANES) ? COMP_INDEX / 32 : LANES - 1;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic ring_rst_n;
  logic ring_rst_in_dsp_n;
  logic dsp_rst_in_ring_n;

  reset_sync u_reset_sync_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  reset_sync u_reset_sync_ring_in_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_in_dsp_n)
  );

  reset_sync u_reset_sync_dsp_in_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_in_ring_n)
  );

  // register ring
  tuner_config_t config0;
  tuner_config_t config1;
  tuner_status_t status0;
  tuner_status_t status1;
  logic          config_valid;
  logic [1:0]    restore_pulse;

  ring_node u_ring_node (
    .clk_ring          (clk_ring),
    .rst_ring_n        (ring_rst_n),
    .rst_dsp_in_ring_n (dsp_rst_in_ring_n),
    .clk_dsp           (clk_dsp),
    .rst_dsp_n         (rst_n),
    .rst_ring_in_dsp_n (ring_rst_in_dsp_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .status0           (status0),
    .status1           (status1),
    .config0           (config0),
    .config1           (config1),
    .config_valid      (config_valid),
    .restore_pulse     (restore_pulse)
  );

  // samples
  logic        accept;
  logic [1:0]  pop;
  logic [1:0]  request;
  logic [31:0] pair0_first;
  logic [31:0] pair0_second;
  logic [31:0] pair1_first;
  logic [31:0] pair1_second;
  logic [7:0]  overruns0;
  logic [7:0]  overruns1;

  input_stage u_input_stage (
    .clk          (clk_dsp),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .bb0_valid    (bb0_valid),
    .bb0_i        (bb0_i),
    .bb0_q        (bb0_q),
    .bb1_valid    (bb1_valid),
    .bb1_i        (bb1_i),
    .bb1_q        (bb1_q),
    .accept       (accept),
    .pop          (pop),
    .request      (request),
    .pair0_first  (pair0_first),
    .pair0_second (pair0_second),
    .pair1_first  (pair1_first),
    .pair1_second (pair1_second),
    .overruns0    (overruns0),
    .overruns1    (overruns1)
  );

  // pass sequencer
  logic          pass_tuner;
  tuner_config_t pass_config0;
  tuner_config_t pass_config1;
  logic [1:0]    saved_valid;
  logic [7:0]    restores0;
  logic [7:0]    restores1;
  logic          status_valid;
  logic          status_tuner;
  logic          converged_rise;
  logic          fade_rise;
  logic [1:0]    converged;
  logic [1:0]    fade;

  logic       cmd_mac;
  logic       cmd_ce;
  logic       cmd_tuner;
  logic       cmd_first;
  logic       cmd_last;
  logic       cmd_emit;
  logic       cmd_update;
  logic [1:0] cmd_handoff;
  logic       cmd_coef_read;
  logic [7:0] cmd_coef_addr;
  logic       cmd_copy_write;
  logic [7:0] cmd_copy_addr;
  logic       cmd_hist_read1;
  logic       cmd_comp;
  logic [7:0] cmd_hist_addr1;
  logic       cmd_hist_read0;
  logic       cmd_hist_write0;
  logic [1:0] cmd_hist_source;
  logic [7:0] cmd_hist_addr0;
  logic       cmd_init;
  logic [7:0] cmd_init_addr;

  pass_sequencer #(
    .LANES (LANES)
  ) u_pass_sequencer (
    .clk             (clk_dsp),
    .rst_n           (rst_n),
    .request         (request),
    .config0         (config0),
    .config1         (config1),
    .config_valid    (config_valid),
    .restore_pulse   (restore_pulse),
    .status_valid    (status_valid),
    .status_tuner    (status_tuner),
    .converged_rise  (converged_rise),
    .fade_rise       (fade_rise),
    .accept          (accept),
    .pop             (pop),
    .pass_tuner      (pass_tuner),
    .pass_config0    (pass_config0),
    .pass_config1    (pass_config1),
    .saved_valid     (saved_valid),
    .restores0       (restores0),
    .restores1       (restores1),
    .cmd_mac         (cmd_mac),
    .cmd_ce          (cmd_ce),
    .cmd_tuner       (cmd_tuner),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .cmd_emit        (cmd_emit),
    .cmd_update      (cmd_update),
    .cmd_handoff     (cmd_handoff),
    .cmd_coef_read   (cmd_coef_read),
    .cmd_coef_addr   (cmd_coef_addr),
    .cmd_copy_write  (cmd_copy_write),
    .cmd_copy_addr   (cmd_copy_addr),
    .cmd_hist_read1  (cmd_hist_read1),
    .cmd_comp        (cmd_comp),
    .cmd_hist_addr1  (cmd_hist_addr1),
    .cmd_hist_read0  (cmd_hist_read0),
    .cmd_hist_write0 (cmd_hist_write0),
    .cmd_hist_source (cmd_hist_source),
    .cmd_hist_addr0  (cmd_hist_addr0),
    .cmd_init        (cmd_init),
    .cmd_init_addr   (cmd_init_addr)
  );

  // status towards the ring
  always_comb begin
    status0.converged = converged[0];
    status0.fade = fade[0];
    status0.saved_valid = saved_valid[0];
    status0.restores = restores0;
    status0.overruns = overruns0;
    status1.converged = converged[1];
    status1.fade = fade[1];
    status1.saved_valid = saved_valid[1];
    status1.restores = restores1;
    status1.overruns = overruns1;
  end

  // newest reference of each tuner, zero before the first
  // Lane 0 stores it in the housekeeping of the tuner's next pass. It arrives about
  // 45 cycles after the equalizer output, so it lands after the current pass has
  // stored the previous one and well before the next pass of that tuner stores it.
  logic        q_valid;
  logic        q_tuner;
  logic [15:0] q_i;
  logic [15:0] q_q;
  logic [31:0] reference [2];

  // each reference register takes a clock edge only when it loads
  for (genvar t = 0; t < 2; t++) begin : g_reference
    logic reference_clk;

    clock_gate u_clock_gate (
      .clk         (clk_dsp),
      .enable      (q_valid && q_tuner == 1'(t)),
      .test_enable (test_mode),
      .gated_clk   (reference_clk)
    );

    always_ff @(posedge reference_clk or negedge rst_n) begin
      if (!rst_n)
        reference[t] <= '0;
      else
        reference[t] <= {q_i, q_q};
    end
  end

  // error broadcast, one register per lane at the spine
  logic        err_valid;
  logic        err_tuner;
  logic [15:0] err_i;
  logic [15:0] err_q;
  logic        lms_valid;
  logic        lms_tuner;
  logic [15:0] lms_i;
  logic [15:0] lms_q;

  logic [LANES-1:0] cma_bcast_valid;
  logic [LANES-1:0] cma_bcast_tuner;
  logic [31:0]      cma_bcast [LANES];
  logic [LANES-1:0] lms_bcast_valid;
  logic [LANES-1:0] lms_bcast_tuner;
  logic [31:0]      lms_bcast [LANES];

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      cma_bcast_valid <= '0;
      lms_bcast_valid <= '0;
    end else begin
      cma_bcast_valid <= {LANES{err_valid}};
      lms_bcast_valid <= {LANES{lms_valid}};
    end
  end

  // The lanes read an error and its tuner only with its valid, so these
  // registers take a clock edge only when the valid is set.
  logic cma_bcast_clk;
  logic lms_bcast_clk;

  clock_gate u_cma_bcast_gate (
    .clk         (clk_dsp),
    .enable      (err_valid),
    .test_enable (test_mode),
    .gated_clk   (cma_bcast_clk)
  );

  clock_gate u_lms_bcast_gate (
    .clk         (clk_dsp),
    .enable      (lms_valid),
    .test_enable (test_mode),
    .gated_clk   (lms_bcast_clk)
  );

  always_ff @(posedge cma_bcast_clk) begin
    for (int l = 0; l < LANES; l++) begin
      cma_bcast_tuner[l] <= err_tuner;
      cma_bcast[l] <= {err_i, err_q};
    end
  end

  always_ff @(posedge lms_bcast_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lms_bcast_tuner[l] <= lms_tuner;
      lms_bcast[l] <= {lms_i, lms_q};
    end
  end

  // lanes
  logic [31:0]              x_chain0 [LANES+1];
  logic [31:0]              x_chain1 [LANES+1];
  logic [31:0]              r_chain [LANES+1];
  logic [LANES-1:0]         psum_valid;
  logic [LANES-1:0]         psum_ce;
  logic [LANES-1:0]         psum_tuner;
  logic signed [LANES-1:0][37:0] psum_i;
  logic signed [LANES-1:0][37:0] psum_q;
  logic [LANES-1:0]         comp_valid;
  logic [31:0]              comp_data [LANES];

  assign x_chain0[0] = pass_tuner ? pair1_first : pair0_first;
  assign x_chain1[0] = pass_tuner ? pair1_second : pair0_second;
  assign r_chain[0] = reference[pass_tuner];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_mac_lane (
      .clk             (clk_dsp),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .cmd_mac         (cmd_mac),
      .cmd_ce          (cmd_ce),
      .cmd_tuner       (cmd_tuner),
      .cmd_first       (cmd_first),
      .cmd_last        (cmd_last),
      .cmd_emit        (cmd_emit),
      .cmd_update      (cmd_update),
      .cmd_handoff     (cmd_handoff),
      .cmd_coef_read   (cmd_coef_read),
      .cmd_coef_addr   (cmd_coef_addr),
      .cmd_copy_write  (cmd_copy_write),
      .cmd_copy_addr   (cmd_copy_addr),
      .cmd_hist_read1  (cmd_hist_read1),
      .cmd_comp        (cmd_comp),
      .cmd_hist_addr1  (cmd_hist_addr1),
      .cmd_hist_read0  (cmd_hist_read0),
      .cmd_hist_write0 (cmd_hist_write0),
      .cmd_hist_source (cmd_hist_source),
      .cmd_hist_addr0  (cmd_hist_addr0),
      .cmd_init        (cmd_init),
      .cmd_init_addr   (cmd_init_addr),
      .x_in0           (x_chain0[l]),
      .x_in1           (x_chain1[l]),
      .r_in            (r_chain[l]),
      .x_out0          (x_chain0[l+1]),
      .x_out1          (x_chain1[l+1]),
      .r_out           (r_chain[l+1]),
      .cma_err_valid   (cma_bcast_valid[l]),
      .cma_err_tuner   (cma_bcast_tuner[l]),
      .cma_err         (cma_bcast[l]),
      .lms_err_valid   (lms_bcast_valid[l]),
      .lms_err_tuner   (lms_bcast_tuner[l]),
      .lms_err         (lms_bcast[l]),
      .psum_valid      (psum_valid[l]),
      .psum_ce         (psum_ce[l]),
      .psum_tuner      (psum_tuner[l]),
      .psum_i          (psum_i[l]),
      .psum_q          (psum_q[l]),
      .comp_valid      (comp_valid[l]),
      .comp_data       (comp_data[l])
    );
  end

  // composite towards the canceller
  logic        comp_valid_q;
  logic        comp_tuner_q;
  logic [31:0] comp_q;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n)
      comp_valid_q <= 1'b0;
    else
      comp_valid_q <= comp_valid[COMP_LANE];
  end

  always_ff @(posedge clk_dsp) begin
    comp_tuner_q <= pass_tuner;
    comp_q <= comp_data[COMP_LANE];
  end

  // sums of the lanes
  logic        y_valid;
  logic        y_tuner;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic        est_valid;
  logic        est_tuner;
  logic [15:0] est_i;
  logic [15:0] est_q;

  sum_tree #(
    .LANES (LANES)
  ) u_sum_tree (
    .clk        (clk_dsp),
    .rst_n      (rst_n),
    .psum_valid (psum_valid[0]),
    .psum_ce    (psum_ce[0]),
    .psum_tuner (psum_tuner[0]),
    .psum_i     (psum_i),
    .psum_q     (psum_q),
    .y_valid    (y_valid),
    .y_tuner    (y_tuner),
    .y_i        (y_i),
    .y_q        (y_q),
    .est_valid  (est_valid),
    .est_tuner  (est_tuner),
    .est_i      (est_i),
    .est_q      (est_q)
  );

  cma_error u_cma_error (
    .clk            (clk_dsp),
    .rst_n          (rst_n),
    .y_valid        (y_valid),
    .y_tuner        (y_tuner),
    .y_i            (y_i),
    .y_q            (y_q),
    .config0        (pass_config0),
    .config1        (pass_config1),
    .err_valid      (err_valid),
    .err_tuner      (err_tuner),
    .err_i          (err_i),
    .err_q          (err_q),
    .status_valid   (status_valid),
    .status_tuner   (status_tuner),
    .converged_rise (converged_rise),
    .fade_rise      (fade_rise),
    .converged      (converged),
    .fade           (fade)
  );

  // host path: demodulator, lowpass, remodulator
  logic        f_valid;
  logic        f_tuner;
  logic [15:0] f_data;
  logic        mpx_valid;
  logic        mpx_tuner;
  logic [15:0] mpx_data;

  fm_demod u_fm_demod (
    .clk       (clk_dsp),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .y_valid   (y_valid),
    .y_tuner   (y_tuner),
    .y_i       (y_i),
    .y_q       (y_q),
    .f_valid   (f_valid),
    .f_tuner   (f_tuner),
    .f_data    (f_data)
  );

  mpx_lowpass u_mpx_lowpass (
    .clk       (clk_dsp),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .f_valid   (f_valid),
    .f_tuner   (f_tuner),
    .f_data    (f_data),
    .mpx_valid (mpx_valid),
    .mpx_tuner (mpx_tuner),
    .mpx_data  (mpx_data)
  );

  remodulator u_remodulator (
    .clk       (clk_dsp),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .mpx_valid (mpx_valid),
    .mpx_tuner (mpx_tuner),
    .mpx_data  (mpx_data),
    .q_valid   (q_valid),
    .q_tuner   (q_tuner),
    .q_i       (q_i),
    .q_q       (q_q)
  );

  // canceller and outputs
  logic        sb_valid;
  logic        sb_tuner;
  logic [15:0] sb_i;
  logic [15:0] sb_q;

  canceller u_canceller (
    .clk        (clk_dsp),
    .rst_n      (rst_n),
    .comp_valid (comp_valid_q),
    .comp_tuner (comp_tuner_q),
    .comp_i     (comp_q[31:16]),
    .comp_q     (comp_q[15:0]),
    .est_valid  (est_valid),
    .est_tuner  (est_tuner),
    .est_i      (est_i),
    .est_q      (est_q),
    .config0    (pass_config0),
    .config1    (pass_config1),
    .sb_valid   (sb_valid),
    .sb_tuner   (sb_tuner),
    .sb_i       (sb_i),
    .sb_q       (sb_q),
    .lms_valid  (lms_valid),
    .lms_tuner  (lms_tuner),
    .lms_i      (lms_i),
    .lms_q      (lms_q)
  );

  output_stage u_output_stage (
    .clk        (clk_dsp),
    .rst_n      (rst_n),
    .sb_valid   (sb_valid),
    .sb_tuner   (sb_tuner),
    .sb_i       (sb_i),
    .sb_q       (sb_q),
    .mpx_valid  (mpx_valid),
    .mpx_tuner  (mpx_tuner),
    .mpx_data   (mpx_data),
    .sb0_valid  (sb0_valid),
    .sb0_i      (sb0_i),
    .sb0_q      (sb0_q),
    .sb1_valid  (sb1_valid),
    .sb1_i      (sb1_i),
    .sb1_q      (sb1_q),
    .mpx0_valid (mpx0_valid),
    .mpx0_data  (mpx0_data),
    .mpx1_valid (mpx1_valid),
    .mpx1_data  (mpx1_data)
  );

  // both errors reach every lane within 12 cycles of the last partial sum;
  // the lane register is one cycle behind the broadcast register
  logic eq_psum;
  logic ce_psum;

  assign eq_psum = psum_valid[0] && !psum_ce[0];
  assign ce_psum = psum_valid[0] && psum_ce[0];

  assert property (@(posedge clk_dsp) disable iff (rst_n !== 1'b1)
    $past(eq_psum, 11) |->
      cma_bcast_valid[LANES-1] ||
      $past(cma_bcast_valid[LANES-1], 1) ||
      $past(cma_bcast_valid[LANES-1], 2) ||
      $past(cma_bcast_valid[LANES-1], 3) ||
      $past(cma_bcast_valid[LANES-1], 4) ||
      $past(cma_bcast_valid[LANES-1], 5) ||
      $past(cma_bcast_valid[LANES-1], 6) ||
      $past(cma_bcast_valid[LANES-1], 7) ||
      $past(cma_bcast_valid[LANES-1], 8) ||
      $past(cma_bcast_valid[LANES-1], 9) ||
      $past(cma_bcast_valid[LANES-1], 10))
    else $error("equalizer error late at the lanes");

  assert property (@(posedge clk_dsp) disable iff (rst_n !== 1'b1)
    $past(ce_psum, 11) |->
      lms_bcast_valid[LANES-1] ||
      $past(lms_bcast_valid[LANES-1], 1) ||
      $past(lms_bcast_valid[LANES-1], 2) ||
      $past(lms_bcast_valid[LANES-1], 3) ||
      $past(lms_bcast_valid[LANES-1], 4) ||
      $past(lms_bcast_valid[LANES-1], 5) ||
      $past(lms_bcast_valid[LANES-1], 6) ||
      $past(lms_bcast_valid[LANES-1], 7) ||
      $past(lms_bcast_valid[LANES-1], 8) ||
      $past(lms_bcast_valid[LANES-1], 9) ||
      $past(lms_bcast_valid[LANES-1], 10))
    else $error("channel-estimate error late at the lanes");

endmodule
