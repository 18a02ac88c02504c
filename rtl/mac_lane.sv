module mac_lane #(
  parameter int LANE = 0,
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               cmd_mac,
  input  logic               cmd_ce,
  input  logic               cmd_tuner,
  input  logic               cmd_first,
  input  logic               cmd_last,
  input  logic               cmd_emit,
  input  logic               cmd_update,
  input  logic [1:0]         cmd_handoff,
  input  logic               cmd_coef_read,
  input  logic [7:0]         cmd_coef_addr,
  input  logic               cmd_copy_write,
  input  logic [7:0]         cmd_copy_addr,
  input  logic               cmd_hist_read1,
  input  logic               cmd_comp,
  input  logic [7:0]         cmd_hist_addr1,
  input  logic               cmd_hist_read0,
  input  logic               cmd_hist_write0,
  input  logic [1:0]         cmd_hist_source,
  input  logic [7:0]         cmd_hist_addr0,
  input  logic               cmd_init,
  input  logic [7:0]         cmd_init_addr,

  input  logic [31:0]        x_in0,
  input  logic [31:0]        x_in1,
  input  logic [31:0]        r_in,
  output logic [31:0]        x_out0,
  output logic [31:0]        x_out1,
  output logic [31:0]        r_out,

  input  logic               cma_err_valid,
  input  logic               cma_err_tuner,
  input  logic [31:0]        cma_err,
  input  logic               lms_err_valid,
  input  logic               lms_err_tuner,
  input  logic [31:0]        lms_err,

  output logic               psum_valid,
  output logic               psum_ce,
  output logic               psum_tuner,
  output logic signed [37:0] psum_i,
  output logic signed [37:0] psum_q,

  output logic               comp_valid,
  output logic [31:0]        comp_data
);

  localparam int START_LANE = (16 * LANES) / 32;
  localparam int START_WORD = (16 * LANES) % 32;
  localparam int COMP_INDEX = 16 * LANES + 50;
  localparam int COMP_LANE = (COMP_INDEX / 32 < LANES) ? COMP_INDEX / 32 : LANES - 1;
  localparam bit IS_START_LANE = LANE == START_LANE;
  localparam bit IS_COMP_LANE = LANE == COMP_LANE;

  localparam logic [1:0] HANDOFF_X1 = 2'd1;
  localparam logic [1:0] HANDOFF_X0 = 2'd2;
  localparam logic [1:0] HANDOFF_R = 2'd3;
  localparam logic [1:0] SOURCE_X0 = 2'd0;
  localparam logic [1:0] SOURCE_X1 = 2'd1;

  localparam logic [31:0] START_TAP = 32'h4000_0000;

  // command register at the lane
  logic       c_mac;
  logic       c_ce;
  logic       c_tuner;
  logic       c_first;
  logic       c_last;
  logic       c_update;
  logic [1:0] c_handoff;
  logic       c_coef_read;
  logic [7:0] c_coef_addr;
  logic       c_copy_write;
  logic [7:0] c_copy_addr;
  logic       c_hist_read1;
  logic [7:0] c_hist_addr1;
  logic       c_hist_read0;
  logic       c_hist_write0;
  logic [1:0] c_hist_source;
  logic [7:0] c_hist_addr0;
  logic       c_init;
  logic [7:0] c_init_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_mac <= 1'b0;
      c_coef_read <= 1'b0;
      c_copy_write <= 1'b0;
      c_hist_read1 <= 1'b0;
      c_hist_read0 <= 1'b0;
      c_hist_write0 <= 1'b0;
      c_init <= 1'b0;
    end else begin
      c_mac <= cmd_mac;
      c_coef_read <= cmd_coef_read;
      c_copy_write <= cmd_copy_write;
      c_hist_read1 <= cmd_hist_read1 && (!cmd_comp || IS_COMP_LANE);
      c_hist_read0 <= cmd_hist_read0;
      c_hist_write0 <= cmd_hist_write0;
      c_init <= cmd_init;
    end
  end

  always_ff @(posedge clk) begin
    c_ce <= cmd_ce;
    c_tuner <= cmd_tuner;
    c_first <= cmd_first;
    c_last <= cmd_last;
    c_update <= cmd_update;
    c_handoff <= cmd_handoff;
    c_coef_addr <= cmd_coef_addr;
    c_copy_addr <= cmd_copy_addr;
    c_hist_addr1 <= cmd_hist_addr1;
    c_hist_source <= cmd_hist_source;
    c_hist_addr0 <= cmd_hist_addr0;
    c_init_addr <= cmd_init_addr;
  end

  // memory pin registers
  logic        coef_csb0;
  logic        coef_web0;
  logic [7:0]  coef_addr0;
  logic [31:0] coef_din0;
  logic [31:0] coef_dout0;
  logic        coef_csb1;
  logic [7:0]  coef_addr1;
  logic [31:0] coef_dout1;
  logic        hist_csb0;
  logic        hist_web0;
  logic [7:0]  hist_addr0;
  logic [31:0] hist_din0;
  logic [31:0] hist_dout0;
  logic        hist_csb1;
  logic [7:0]  hist_addr1;
  logic [31:0] hist_dout1;

  // tap pipeline control, stages 0 to 4 after the pins
  logic [4:0] p_mac;
  logic [4:0] p_first;
  logic [4:0] p_last;
  logic [4:0] p_update;
  logic [4:0] p_ce;
  logic [4:0] p_tuner;
  logic [1:0] p_handoff [3];
  logic [7:0] p_addr [5];

  logic       write_back;
  logic       init_start_word;
  logic [31:0] new_tap;

  assign write_back = p_mac[4] && p_update[4];
  assign init_start_word = IS_START_LANE && (c_init_addr[6:0] == 7'(START_WORD) || c_init_addr[6:0] == 7'(48 + START_WORD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_mac <= '0;
      coef_csb0 <= 1'b1;
      coef_web0 <= 1'b1;
      coef_csb1 <= 1'b1;
      hist_csb0 <= 1'b1;
      hist_web0 <= 1'b1;
      hist_csb1 <= 1'b1;
    end else begin
      p_mac <= {p_mac[3:0], c_mac};
      coef_csb1 <= !c_coef_read;
      hist_csb1 <= !c_hist_read1;
      hist_csb0 <= !(c_hist_read0 || c_hist_write0 || c_init);
      hist_web0 <= !(c_hist_write0 || c_init);
      coef_csb0 <= !(write_back || c_copy_write || c_init);
      coef_web0 <= !(write_back || c_copy_write || c_init);
    end
  end

  always_ff @(posedge clk) begin
    p_first <= {p_first[3:0], c_first};
    p_last <= {p_last[3:0], c_last};
    p_update <= {p_update[3:0], c_update};
    p_ce <= {p_ce[3:0], c_ce};
    p_tuner <= {p_tuner[3:0], c_tuner};
    p_handoff[0] <= c_handoff;
    p_handoff[1] <= p_handoff[0];
    p_handoff[2] <= p_handoff[1];
    p_addr[0] <= c_coef_addr;
    for (int s = 1; s < 5; s++)
      p_addr[s] <= p_addr[s - 1];
  end

  // read addresses and write data
  always_ff @(posedge clk) begin
    coef_addr1 <= c_coef_addr;
    hist_addr1 <= c_hist_addr1;
    hist_addr0 <= c_init ? c_init_addr : c_hist_addr0;
    if (c_init)
      hist_din0 <= '0;
    else if (c_hist_source == SOURCE_X0)
      hist_din0 <= x_in0;
    else if (c_hist_source == SOURCE_X1)
      hist_din0 <= x_in1;
    else
      hist_din0 <= r_in;
    if (write_back) begin
      coef_addr0 <= p_addr[4];
      coef_din0 <= new_tap;
    end else if (c_copy_write) begin
      coef_addr0 <= c_copy_addr;
      coef_din0 <= coef_dout1;
    end else begin
      coef_addr0 <= c_init_addr;
      coef_din0 <= init_start_word ? START_TAP : '0;
    end
  end

  sram_256x32 u_coef_bank (
    .clk   (clk),
    .test_mode (test_mode),
    .csb0  (coef_csb0),
    .web0  (coef_web0),
    .addr0 (coef_addr0),
    .din0  (coef_din0),
    .dout0 (coef_dout0),
    .csb1  (coef_csb1),
    .addr1 (coef_addr1),
    .dout1 (coef_dout1)
  );

  sram_256x32 u_hist_bank (
    .clk   (clk),
    .test_mode (test_mode),
    .csb0  (hist_csb0),
    .web0  (hist_web0),
    .addr0 (hist_addr0),
    .din0  (hist_din0),
    .dout0 (hist_dout0),
    .csb1  (hist_csb1),
    .addr1 (hist_addr1),
    .dout1 (hist_dout1)
  );

  // delay-line hand-off to the next lane
  // Each hand-off register takes a clock edge only when it loads.
  if (LANE < LANES - 1) begin : g_handoff
    logic [2:0] handoff_load;
    logic [2:0] handoff_clk;

    assign handoff_load[0] = p_mac[2] && p_handoff[2] == HANDOFF_X0;
    assign handoff_load[1] = p_mac[2] && p_handoff[2] == HANDOFF_X1;
    assign handoff_load[2] = p_mac[2] && p_handoff[2] == HANDOFF_R;

    for (genvar h = 0; h < 3; h++) begin : g_gate
      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (handoff_load[h]),
        .test_enable (test_mode),
        .gated_clk   (handoff_clk[h])
      );
    end

    always_ff @(posedge handoff_clk[0]) x_out0 <= hist_dout1;
    always_ff @(posedge handoff_clk[1]) x_out1 <= hist_dout1;
    always_ff @(posedge handoff_clk[2]) r_out <= hist_dout1;
  end else begin : g_no_handoff
    assign x_out0 = '0;
    assign x_out1 = '0;
    assign r_out = '0;
  end

  // composite read, in one lane only
  if (IS_COMP_LANE) begin : g_comp
    logic [3:0] comp_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        comp_pipe <= '0;
        comp_valid <= 1'b0;
      end else begin
        comp_pipe <= {comp_pipe[2:0], cmd_comp};
        comp_valid <= comp_pipe[3];
      end
    end

    logic comp_clk;

    clock_gate u_comp_gate (
      .clk         (clk),
      .enable      (comp_pipe[3]),
      .test_enable (test_mode),
      .gated_clk   (comp_clk)
    );

    always_ff @(posedge comp_clk)
      comp_data <= hist_dout1;
  end else begin : g_no_comp
    assign comp_valid = 1'b0;
    assign comp_data = '0;
  end

  // error registers per tuner
  // Each loads once for its tuner in a sample period, and takes a clock edge
  // only then.
  logic [31:0] cma_err_q [2];
  logic [31:0] lms_err_q [2];
  logic [1:0]  cma_err_clk;
  logic [1:0]  lms_err_clk;

  for (genvar t = 0; t < 2; t++) begin : g_err
    clock_gate u_cma_gate (
      .clk         (clk),
      .enable      (cma_err_valid && cma_err_tuner == 1'(t)),
      .test_enable (test_mode),
      .gated_clk   (cma_err_clk[t])
    );

    clock_gate u_lms_gate (
      .clk         (clk),
      .enable      (lms_err_valid && lms_err_tuner == 1'(t)),
      .test_enable (test_mode),
      .gated_clk   (lms_err_clk[t])
    );

    always_ff @(posedge cma_err_clk[t] or negedge rst_n) begin
      if (!rst_n)
        cma_err_q[t] <= '0;
      else
        cma_err_q[t] <= cma_err;
    end

    always_ff @(posedge lms_err_clk[t] or negedge rst_n) begin
      if (!rst_n)
        lms_err_q[t] <= '0;
      else
        lms_err_q[t] <= lms_err;
    end
  end

  // datapath clock, off outside passes
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = |p_mac[4:1];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // multiplier operands at stage 2
  logic signed [15:0] wr;
  logic signed [15:0] wi;
  logic signed [15:0] xr;
  logic signed [15:0] xi;
  logic signed [15:0] ur;
  logic signed [15:0] ui;
  logic signed [15:0] er;
  logic signed [15:0] ei;
  logic [31:0]        err_sel;

  assign wr = coef_dout1[31:16];
  assign wi = coef_dout1[15:0];
  assign xr = hist_dout1[31:16];
  assign xi = hist_dout1[15:0];
  assign ur = hist_dout0[31:16];
  assign ui = hist_dout0[15:0];
  assign er = err_sel[31:16];
  assign ei = err_sel[15:0];

  // both multipliers split the regressor into a signed high and an unsigned low byte
  logic signed [24:0] f_rr_h;
  logic signed [24:0] f_rr_l;
  logic signed [24:0] f_ii_h;
  logic signed [24:0] f_ii_l;
  logic signed [24:0] f_ri_h;
  logic signed [24:0] f_ri_l;
  logic signed [24:0] f_ir_h;
  logic signed [24:0] f_ir_l;
  logic signed [24:0] g_rr_h;
  logic signed [24:0] g_rr_l;
  logic signed [24:0] g_ii_h;
  logic signed [24:0] g_ii_l;
  logic signed [24:0] g_ir_h;
  logic signed [24:0] g_ir_l;
  logic signed [24:0] g_ri_h;
  logic signed [24:0] g_ri_l;
  logic [31:0]        w_d3;
  logic [31:0]        w_d4;

  logic signed [33:0] filter_re;
  logic signed [33:0] filter_im;
  logic signed [33:0] grad_re;
  logic signed [33:0] grad_im;

  logic signed [37:0] acc_i;
  logic signed [37:0] acc_q;
  logic signed [37:0] acc_i_next;
  logic signed [37:0] acc_q_next;

  always_ff @(posedge datapath_clk) begin
    err_sel <= p_ce[1] ? lms_err_q[p_tuner[1]] : cma_err_q[p_tuner[1]];
  end

  // multiplier stage 1
  always_ff @(posedge datapath_clk) begin
    f_rr_h <= wr * $signed(xr[15:8]);
    f_rr_l <= wr * $signed({1'b0, xr[7:0]});
    f_ii_h <= wi * $signed(xi[15:8]);
    f_ii_l <= wi * $signed({1'b0, xi[7:0]});
    f_ri_h <= wr * $signed(xi[15:8]);
    f_ri_l <= wr * $signed({1'b0, xi[7:0]});
    f_ir_h <= wi * $signed(xr[15:8]);
    f_ir_l <= wi * $signed({1'b0, xr[7:0]});
    g_rr_h <= er * $signed(ur[15:8]);
    g_rr_l <= er * $signed({1'b0, ur[7:0]});
    g_ii_h <= ei * $signed(ui[15:8]);
    g_ii_l <= ei * $signed({1'b0, ui[7:0]});
    g_ir_h <= ei * $signed(ur[15:8]);
    g_ir_l <= ei * $signed({1'b0, ur[7:0]});
    g_ri_h <= er * $signed(ui[15:8]);
    g_ri_l <= er * $signed({1'b0, ui[7:0]});
    w_d3 <= coef_dout1;
  end

  // multiplier stage 2: w x and e conj(u)
  always_ff @(posedge datapath_clk) begin
    filter_re <= ((34'(f_rr_h) - 34'(f_ii_h)) <<< 8) + (34'(f_rr_l) - 34'(f_ii_l));
    filter_im <= ((34'(f_ri_h) + 34'(f_ir_h)) <<< 8) + (34'(f_ri_l) + 34'(f_ir_l));
    grad_re <= ((34'(g_rr_h) + 34'(g_ii_h)) <<< 8) + (34'(g_rr_l) + 34'(g_ii_l));
    grad_im <= ((34'(g_ir_h) - 34'(g_ri_h)) <<< 8) + (34'(g_ir_l) - 34'(g_ri_l));
    w_d4 <= w_d3;
  end

  // accumulate
  assign acc_i_next = (p_first[4] ? 38'sd0 : acc_i) + 38'(filter_re);
  assign acc_q_next = (p_first[4] ? 38'sd0 : acc_q) + 38'(filter_im);

  always_ff @(posedge datapath_clk) begin
    acc_i <= acc_i_next;
    acc_q <= acc_q_next;
  end

  // the partial sum registers take a clock edge only at the last tap
  logic psum_clk;

  clock_gate u_psum_gate (
    .clk         (clk),
    .enable      (p_mac[4] && p_last[4]),
    .test_enable (test_mode),
    .gated_clk   (psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    psum_i <= acc_i_next;
    psum_q <= acc_q_next;
  end

  // lane 0 marks the partial sums for the sum tree
  if (LANE == 0) begin : g_psum_mark
    logic [5:0] emit_pipe;

    always_ff @(posedge clk) begin
      emit_pipe <= {emit_pipe[4:0], cmd_emit};
      psum_ce <= p_ce[4];
      psum_tuner <= p_tuner[4];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        psum_valid <= 1'b0;
      else
        psum_valid <= p_mac[4] && p_last[4] && emit_pipe[5];
    end
  end else begin : g_no_psum_mark
    assign psum_valid = 1'b0;
    assign psum_ce = 1'b0;
    assign psum_tuner = 1'b0;
  end

  // tap update, written back five cycles after its read
  assign new_tap = {update_half(w_d4[31:16], grad_re), update_half(w_d4[15:0], grad_im)};

  function automatic logic [15:0] update_half(input logic signed [15:0] tap, input logic signed [33:0] grad);
    logic signed [18:0] step;
    logic signed [19:0] sum;
    logic [15:0]        result;
    step = 19'((grad + 34'sd16384) >>> 15);
    sum = 20'(tap) + 20'(step);
    if (sum > 20'sd32767)
      result = 16'h7fff;
    else if (sum < -20'sd32768)
      result = 16'h8000;
    else
      result = sum[15:0];
    return result;
  endfunction

  // no bank reads and writes one word in one cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(!coef_csb0 && !coef_web0 && !coef_csb1 && coef_addr0 == coef_addr1))
    else $error("coefficient bank of lane %0d: read and write of word %0d in one cycle", LANE, coef_addr1);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(!hist_csb0 && !hist_web0 && !hist_csb1 && hist_addr0 == hist_addr1))
    else $error("history bank of lane %0d: read and write of word %0d in one cycle", LANE, hist_addr1);

endmodule
