module fm_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        y_valid,
  input  logic        y_tuner,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  output logic        f_valid,
  output logic        f_tuner,
  output logic [15:0] f_data
);

  localparam logic [3:0] LAST_STEP = 4'd14;

  logic               busy;
  logic [3:0]         step;
  logic               tuner;
  logic               finish;
  logic               enable;
  logic               gated_clk;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0]        z;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic [15:0]        angle;
  logic signed [17:0] input_i;
  logic signed [17:0] input_q;
  logic [15:0]        phase [2];

  assign finish = busy && step == LAST_STEP;
  assign enable = y_valid || busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // iteration control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      tuner <= 1'b0;
      f_valid <= 1'b0;
    end else begin
      f_valid <= finish;
      if (y_valid) begin
        busy <= 1'b1;
        step <= '0;
        tuner <= y_tuner;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 4'd1;
      end
    end
  end

  assign f_tuner = tuner;

  // atan(2^-i) in 2^16 per turn
  always_comb begin
    case (step)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  assign input_i = {{2{y_i[15]}}, y_i};
  assign input_q = {{2{y_q[15]}}, y_q};
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // vectoring cordic
  always_ff @(posedge gated_clk) begin
    if (y_valid) begin
      if (y_i[15]) begin
        x <= -input_i;
        y <= -input_q;
        z <= 16'h8000;
      end else begin
        x <= input_i;
        y <= input_q;
        z <= 16'h0000;
      end
    end else if (busy && !finish) begin
      if (!y[17]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

  // phase difference per tuner
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase[0] <= '0;
      phase[1] <= '0;
    end else if (finish) begin
      phase[tuner] <= z;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      f_data <= z - phase[tuner];
    end
  end

  a_one_job: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(y_valid && busy))
    else $error("fm_demod: new sample while the cordic is busy");

endmodule
