module cma_error
  import hulun_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          y_valid,
  input  logic          y_tuner,
  input  logic [15:0]   y_i,
  input  logic [15:0]   y_q,
  input  tuner_config_t config0,
  input  tuner_config_t config1,
  output logic          err_valid,
  output logic          err_tuner,
  output logic [15:0]   err_i,
  output logic [15:0]   err_q,
  output logic          status_valid,
  output logic          status_tuner,
  output logic          converged_rise,
  output logic          fade_rise,
  output logic [1:0]    converged,
  output logic [1:0]    fade
);

  localparam logic [16:0] AVERAGE_RESET = 17'd65535;
  localparam logic [3:0]  FADE_OUTPUTS = 4'd8;

  tuner_config_t      pass_config;

  logic [4:0]         valid_pipe;
  logic [4:0]         tuner_pipe;

  logic signed [15:0] sample_i [1:3];
  logic signed [15:0] sample_q [1:3];
  logic [15:0]        modulus_1;
  logic [15:0]        modulus_2;
  logic [15:0]        fade_threshold_1;
  logic [15:0]        fade_threshold_2;
  logic [15:0]        conv_threshold [1:4];
  logic [3:0]         eq_shift [1:5];

  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic signed [8:0]  input_i_low;
  logic signed [7:0]  input_i_high;
  logic signed [8:0]  input_q_low;
  logic signed [7:0]  input_q_high;
  logic signed [24:0] square_i_low;
  logic signed [23:0] square_i_high;
  logic signed [24:0] square_q_low;
  logic signed [23:0] square_q_high;
  logic signed [33:0] power_sum;
  logic [16:0]        magnitude;
  logic signed [17:0] deviation;
  logic [16:0]        cost;
  logic               below_fade;
  logic signed [17:0] deviation_next;
  logic [16:0]        cost_next;
  logic signed [8:0]  deviation_low;
  logic signed [9:0]  deviation_high;
  logic signed [24:0] scaled_i_low;
  logic signed [25:0] scaled_i_high;
  logic signed [24:0] scaled_q_low;
  logic signed [25:0] scaled_q_high;
  logic signed [34:0] rounding_half;
  logic signed [34:0] negated_i;
  logic signed [34:0] negated_q;
  logic signed [34:0] shifted_i;
  logic signed [34:0] shifted_q;

  logic [16:0]        average [2];
  logic [3:0]         fade_count [2];
  logic signed [17:0] average_error;
  logic signed [17:0] average_step;
  logic [16:0]        average_next;
  logic [3:0]         fade_count_next;
  logic               converged_next;
  logic               fade_next;

  // valid and tuner pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      tuner_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], y_valid};
      tuner_pipe <= {tuner_pipe[3:0], y_tuner};
    end
  end

  // stage 1: squares as two half products
  assign pass_config = y_tuner ? config1 : config0;
  assign input_i = y_i;
  assign input_q = y_q;
  assign input_i_low = {1'b0, y_i[7:0]};
  assign input_i_high = y_i[15:8];
  assign input_q_low = {1'b0, y_q[7:0]};
  assign input_q_high = y_q[15:8];

  always_ff @(posedge clk) begin
    square_i_low <= input_i * input_i_low;
    square_i_high <= input_i * input_i_high;
    square_q_low <= input_q * input_q_low;
    square_q_high <= input_q * input_q_high;
    sample_i[1] <= input_i;
    sample_q[1] <= input_q;
    modulus_1 <= pass_config.modulus;
    fade_threshold_1 <= pass_config.fade_threshold;
    conv_threshold[1] <= pass_config.conv_threshold;
    eq_shift[1] <= pass_config.eq_shift;
  end

  // stage 2: rounded modulus
  assign power_sum = (34'(square_i_high) <<< 8) + 34'(square_i_low) + (34'(square_q_high) <<< 8) + 34'(square_q_low) + 34'sd16384;

  always_ff @(posedge clk) begin
    magnitude <= power_sum[31:15];
    sample_i[2] <= sample_i[1];
    sample_q[2] <= sample_q[1];
    modulus_2 <= modulus_1;
    fade_threshold_2 <= fade_threshold_1;
    conv_threshold[2] <= conv_threshold[1];
    eq_shift[2] <= eq_shift[1];
  end

  // stage 3: distance from the target modulus
  assign deviation_next = {1'b0, magnitude} - {2'b00, modulus_2};
  assign cost_next = deviation_next[17] ? 17'({2'b00, modulus_2} - {1'b0, magnitude}) : deviation_next[16:0];

  always_ff @(posedge clk) begin
    deviation <= deviation_next;
    cost <= cost_next;
    below_fade <= magnitude < {1'b0, fade_threshold_2};
    sample_i[3] <= sample_i[2];
    sample_q[3] <= sample_q[2];
    conv_threshold[3] <= conv_threshold[2];
    eq_shift[3] <= eq_shift[2];
  end

  // stage 4: y times the deviation as two half products
  assign deviation_low = {1'b0, deviation[7:0]};
  assign deviation_high = deviation[17:8];

  always_ff @(posedge clk) begin
    scaled_i_low <= sample_i[3] * deviation_low;
    scaled_i_high <= sample_i[3] * deviation_high;
    scaled_q_low <= sample_q[3] * deviation_low;
    scaled_q_high <= sample_q[3] * deviation_high;
    conv_threshold[4] <= conv_threshold[3];
    eq_shift[4] <= eq_shift[3];
  end

  // stage 5: negate and add the rounding half
  assign rounding_half = 35'sd1 <<< (5'd14 + {1'b0, eq_shift[4]});
  assign negated_i = rounding_half - (35'(scaled_i_high) <<< 8) - 35'(scaled_i_low);
  assign negated_q = rounding_half - (35'(scaled_q_high) <<< 8) - 35'(scaled_q_low);

  always_ff @(posedge clk) begin
    shifted_i <= negated_i;
    shifted_q <= negated_q;
    eq_shift[5] <= eq_shift[4];
  end

  // stage 6: step-size shift and saturation
  always_ff @(posedge clk) begin
    if (valid_pipe[4]) begin
      err_i <= saturate(shifted_i >>> (5'd15 + {1'b0, eq_shift[5]}));
      err_q <= saturate(shifted_q >>> (5'd15 + {1'b0, eq_shift[5]}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_tuner <= 1'b0;
    end else begin
      err_valid <= valid_pipe[4];
      if (valid_pipe[4]) begin
        err_tuner <= tuner_pipe[4];
      end
    end
  end

  // cost average and fade count, stage 4
  assign average_error = {1'b0, cost} - {1'b0, average[tuner_pipe[2]]};
  assign average_step = average_error >>> 5;
  assign average_next = 17'(18'({1'b0, average[tuner_pipe[2]]}) + average_step);
  assign fade_count_next = !below_fade ? 4'd0 : (fade_count[tuner_pipe[2]] == FADE_OUTPUTS) ? FADE_OUTPUTS : fade_count[tuner_pipe[2]] + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average[0] <= AVERAGE_RESET;
      average[1] <= AVERAGE_RESET;
      fade_count[0] <= '0;
      fade_count[1] <= '0;
    end else if (valid_pipe[2]) begin
      average[tuner_pipe[2]] <= average_next;
      fade_count[tuner_pipe[2]] <= fade_count_next;
    end
  end

  // status flags, stage 5
  assign converged_next = average[tuner_pipe[3]] < {1'b0, conv_threshold[4]};
  assign fade_next = fade_count[tuner_pipe[3]] == FADE_OUTPUTS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      status_tuner <= 1'b0;
      converged_rise <= 1'b0;
      fade_rise <= 1'b0;
      converged <= '0;
      fade <= '0;
    end else begin
      status_valid <= valid_pipe[3];
      if (valid_pipe[3]) begin
        status_tuner <= tuner_pipe[3];
        converged_rise <= converged_next && !converged[tuner_pipe[3]];
        fade_rise <= fade_next && !fade[tuner_pipe[3]];
        converged[tuner_pipe[3]] <= converged_next;
        fade[tuner_pipe[3]] <= fade_next;
      end else begin
        converged_rise <= 1'b0;
        fade_rise <= 1'b0;
      end
    end
  end

  function automatic logic [15:0] saturate(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'h7fff;
    end else if (value < -35'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
