module remodulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mpx_valid,
  input  logic        mpx_tuner,
  input  logic [15:0] mpx_data,
  output logic        q_valid,
  output logic        q_tuner,
  output logic [15:0] q_i,
  output logic [15:0] q_q
);

  localparam logic [3:0]         LAST_STEP = 4'd14;
  localparam logic signed [17:0] START_GAIN = 18'sd9949;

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
  logic [15:0]        theta [2];
  logic [15:0]        theta_next;
  logic               half_turn;

  assign finish = busy && step == LAST_STEP;
  assign enable = mpx_valid || busy;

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
      q_valid <= 1'b0;
    end else begin
      q_valid <= finish;
      if (mpx_valid) begin
        busy <= 1'b1;
        step <= '0;
        tuner <= mpx_tuner;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 4'd1;
      end
    end
  end

  assign q_tuner = tuner;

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

  // phase accumulator per tuner
  assign theta_next = theta[mpx_tuner] + mpx_data;
  assign half_turn = theta_next[15] ^ theta_next[14];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta[0] <= '0;
      theta[1] <= '0;
    end else if (mpx_valid) begin
      theta[mpx_tuner] <= theta_next;
    end
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // rotation cordic, turned by half a turn into the right half-plane
  always_ff @(posedge gated_clk) begin
    if (mpx_valid) begin
      x <= half_turn ? -START_GAIN : START_GAIN;
      y <= '0;
      z <= {theta_next[15] ^ half_turn, theta_next[14:0]};
    end else if (busy && !finish) begin
      if (!z[15]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end
    end
  end

  // reference output
  always_ff @(posedge gated_clk) begin
    if (finish) begin
      q_i <= saturate(x);
      q_q <= saturate(y);
    end
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  a_one_job: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(mpx_valid && busy))
    else $error("remodulator: new sample while the cordic is busy");

endmodule
