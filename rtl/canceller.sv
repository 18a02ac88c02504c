module canceller
  import hulun_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          comp_valid,
  input  logic          comp_tuner,
  input  logic [15:0]   comp_i,
  input  logic [15:0]   comp_q,
  input  logic          est_valid,
  input  logic          est_tuner,
  input  logic [15:0]   est_i,
  input  logic [15:0]   est_q,
  input  tuner_config_t config0,
  input  tuner_config_t config1,
  output logic          sb_valid,
  output logic          sb_tuner,
  output logic [15:0]   sb_i,
  output logic [15:0]   sb_q,
  output logic          lms_valid,
  output logic          lms_tuner,
  output logic [15:0]   lms_i,
  output logic [15:0]   lms_q
);

  logic [15:0]        composite_i [2];
  logic [15:0]        composite_q [2];
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [3:0]         ce_shift;
  logic signed [16:0] rounding_half;

  // composite held per tuner until its estimate
  always_ff @(posedge clk) begin
    if (comp_valid) begin
      composite_i[comp_tuner] <= comp_i;
      composite_q[comp_tuner] <= comp_q;
    end
  end

  // sidebands
  assign difference_i = {composite_i[est_tuner][15], composite_i[est_tuner]} - {est_i[15], est_i};
  assign difference_q = {composite_q[est_tuner][15], composite_q[est_tuner]} - {est_q[15], est_q};

  always_ff @(posedge clk) begin
    if (est_valid) begin
      sb_i <= saturate(difference_i);
      sb_q <= saturate(difference_q);
      ce_shift <= est_tuner ? config1.ce_shift : config0.ce_shift;
    end
  end

  // lms error
  assign rounding_half = (ce_shift == '0) ? '0 : 17'sd1 <<< (ce_shift - 4'd1);

  always_ff @(posedge clk) begin
    if (sb_valid) begin
      lms_i <= saturate((17'(signed'(sb_i)) + rounding_half) >>> ce_shift);
      lms_q <= saturate((17'(signed'(sb_q)) + rounding_half) >>> ce_shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_tuner <= 1'b0;
      lms_valid <= 1'b0;
      lms_tuner <= 1'b0;
    end else begin
      sb_valid <= est_valid;
      lms_valid <= sb_valid;
      if (est_valid) begin
        sb_tuner <= est_tuner;
      end
      if (sb_valid) begin
        lms_tuner <= sb_tuner;
      end
    end
  end

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  a_composite_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(comp_valid && est_valid && comp_tuner == est_tuner))
    else $error("canceller: composite and estimate of one tuner in the same cycle");

endmodule
