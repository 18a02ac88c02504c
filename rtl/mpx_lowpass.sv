module mpx_lowpass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        f_valid,
  input  logic        f_tuner,
  input  logic [15:0] f_data,
  output logic        mpx_valid,
  output logic        mpx_tuner,
  output logic [15:0] mpx_data
);

  localparam int TAPS = 15;
  localparam logic [2:0] CENTRE = 3'd7;

  logic               busy;
  logic [2:0]         tap;
  logic               tuner;
  logic               enable;
  logic               gated_clk;
  logic [15:0]        history [2][TAPS];
  logic [3:0]         near_index;
  logic [3:0]         far_index;
  logic signed [16:0] near_sample;
  logic signed [16:0] far_sample;
  logic signed [14:0] coefficient;
  logic signed [16:0] pair_sum;
  logic signed [14:0] pair_coefficient;
  logic signed [8:0]  coefficient_low;
  logic signed [6:0]  coefficient_high;
  logic signed [25:0] product_low;
  logic signed [23:0] product_high;
  logic signed [31:0] product;
  logic signed [33:0] accumulator;
  logic signed [18:0] rounded;
  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               sum_done;

  assign enable = f_valid || busy || pair_valid || partial_valid || product_valid || sum_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // tap sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tap <= '0;
      tuner <= 1'b0;
    end else if (f_valid) begin
      busy <= 1'b1;
      tap <= '0;
      tuner <= f_tuner;
    end else if (busy) begin
      busy <= tap != CENTRE;
      tap <= tap + 3'd1;
    end
  end

  // frequency history per tuner, newest first
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < TAPS; k++) begin
          history[t][k] <= '0;
        end
      end
    end else if (f_valid) begin
      history[f_tuner][0] <= f_data;
      for (int k = 1; k < TAPS; k++) begin
        history[f_tuner][k] <= history[f_tuner][k - 1];
      end
    end
  end

  // symmetric coefficients, sum 32768
  always_comb begin
    case (tap)
      3'd0: coefficient = -15'sd43;
      3'd1: coefficient = -15'sd204;
      3'd2: coefficient = -15'sd465;
      3'd3: coefficient = -15'sd266;
      3'd4: coefficient = 15'sd1274;
      3'd5: coefficient = 15'sd4272;
      3'd6: coefficient = 15'sd7424;
      default: coefficient = 15'sd8784;
    endcase
  end

  assign near_index = {1'b0, tap};
  assign far_index = 4'd14 - near_index;
  assign near_sample = {history[tuner][near_index][15], history[tuner][near_index]};
  assign far_sample = (tap == CENTRE) ? '0 : {history[tuner][far_index][15], history[tuner][far_index]};

  // stage 1: pre-add of the symmetric pair
  always_ff @(posedge gated_clk) begin
    pair_sum <= near_sample + far_sample;
    pair_coefficient <= coefficient;
  end

  // stage 2: partial products of the coefficient halves
  assign coefficient_low = {1'b0, pair_coefficient[7:0]};
  assign coefficient_high = pair_coefficient[14:8];

  always_ff @(posedge gated_clk) begin
    product_low <= pair_sum * coefficient_low;
    product_high <= pair_sum * coefficient_high;
  end

  // stage 3: product
  always_ff @(posedge gated_clk) begin
    product <= (32'(product_high) <<< 8) + 32'(product_low);
  end

  // stage 4: accumulate, seeded with the rounding half
  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      if (product_first) begin
        accumulator <= 34'(product) + 34'sd16384;
      end else begin
        accumulator <= accumulator + 34'(product);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_done <= 1'b0;
      mpx_valid <= 1'b0;
      mpx_tuner <= 1'b0;
    end else begin
      pair_valid <= busy;
      pair_first <= busy && tap == '0;
      pair_last <= busy && tap == CENTRE;
      partial_valid <= pair_valid;
      partial_first <= pair_first;
      partial_last <= pair_last;
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
      sum_done <= product_valid && product_last;
      mpx_valid <= sum_done;
      if (sum_done) begin
        mpx_tuner <= tuner;
      end
    end
  end

  // stage 5: round and saturate
  assign rounded = accumulator[33:15];

  always_ff @(posedge gated_clk) begin
    if (sum_done) begin
      if (rounded > 19'sd32767) begin
        mpx_data <= 16'h7fff;
      end else if (rounded < -19'sd32768) begin
        mpx_data <= 16'h8000;
      end else begin
        mpx_data <= rounded[15:0];
      end
    end
  end

  a_one_job: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(f_valid && (busy || pair_valid || partial_valid || product_valid || sum_done)))
    else $error("mpx_lowpass: new frequency while the filter is busy");

endmodule
