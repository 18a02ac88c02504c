module sum_tree #(
  parameter int LANES = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            psum_valid,
  input  logic                            psum_ce,
  input  logic                            psum_tuner,
  input  logic signed [LANES-1:0][37:0]   psum_i,
  input  logic signed [LANES-1:0][37:0]   psum_q,
  output logic                            y_valid,
  output logic                            y_tuner,
  output logic [15:0]                     y_i,
  output logic [15:0]                     y_q,
  output logic                            est_valid,
  output logic                            est_tuner,
  output logic [15:0]                     est_i,
  output logic [15:0]                     est_q
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int WIDTH = 38 + $clog2(LANES);

  // stage 1: pairs of lanes
  logic signed [WIDTH-1:0] pair_i [PAIRS];
  logic signed [WIDTH-1:0] pair_q [PAIRS];

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    if (2 * k + 1 < LANES) begin : g_two
      always_ff @(posedge clk) begin
        pair_i[k] <= WIDTH'($signed(psum_i[2 * k])) + WIDTH'($signed(psum_i[2 * k + 1]));
        pair_q[k] <= WIDTH'($signed(psum_q[2 * k])) + WIDTH'($signed(psum_q[2 * k + 1]));
      end
    end else begin : g_one
      always_ff @(posedge clk) begin
        pair_i[k] <= WIDTH'($signed(psum_i[2 * k]));
        pair_q[k] <= WIDTH'($signed(psum_q[2 * k]));
      end
    end
  end

  // stage 2: total
  logic signed [WIDTH-1:0] total_i;
  logic signed [WIDTH-1:0] total_q;
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < PAIRS; k++) begin
      sum_i = sum_i + pair_i[k];
      sum_q = sum_q + pair_q[k];
    end
  end

  always_ff @(posedge clk) begin
    total_i <= sum_i;
    total_q <= sum_q;
  end

  // stage 3: round by 2^14 and saturate
  logic [15:0] result_i;
  logic [15:0] result_q;

  always_ff @(posedge clk) begin
    result_i <= round_saturate(total_i);
    result_q <= round_saturate(total_q);
  end

  function automatic logic [15:0] round_saturate(input logic signed [WIDTH-1:0] value);
    logic signed [WIDTH-14:0] rounded;
    logic [15:0]              result;
    rounded = (WIDTH-13)'((value + WIDTH'(8192)) >>> 14);
    if (rounded > (WIDTH-13)'(32767))
      result = 16'h7fff;
    else if (rounded < -(WIDTH-13)'(32768))
      result = 16'h8000;
    else
      result = rounded[15:0];
    return result;
  endfunction

  // valid and kind alongside
  logic [2:0] valid_pipe;
  logic [2:0] ce_pipe;
  logic [2:0] tuner_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[1:0], psum_valid};
  end

  always_ff @(posedge clk) begin
    ce_pipe <= {ce_pipe[1:0], psum_ce};
    tuner_pipe <= {tuner_pipe[1:0], psum_tuner};
  end

  assign y_valid = valid_pipe[2] && !ce_pipe[2];
  assign y_tuner = tuner_pipe[2];
  assign y_i = result_i;
  assign y_q = result_q;
  assign est_valid = valid_pipe[2] && ce_pipe[2];
  assign est_tuner = tuner_pipe[2];
  assign est_i = result_i;
  assign est_q = result_q;

endmodule
