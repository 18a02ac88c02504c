module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sb_valid,
  input  logic        sb_tuner,
  input  logic [15:0] sb_i,
  input  logic [15:0] sb_q,
  input  logic        mpx_valid,
  input  logic        mpx_tuner,
  input  logic [15:0] mpx_data,
  output logic        sb0_valid,
  output logic [15:0] sb0_i,
  output logic [15:0] sb0_q,
  output logic        sb1_valid,
  output logic [15:0] sb1_i,
  output logic [15:0] sb1_q,
  output logic        mpx0_valid,
  output logic [15:0] mpx0_data,
  output logic        mpx1_valid,
  output logic [15:0] mpx1_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb0_valid <= 1'b0;
      sb1_valid <= 1'b0;
      mpx0_valid <= 1'b0;
      mpx1_valid <= 1'b0;
    end else begin
      sb0_valid <= sb_valid && !sb_tuner;
      sb1_valid <= sb_valid && sb_tuner;
      mpx0_valid <= mpx_valid && !mpx_tuner;
      mpx1_valid <= mpx_valid && mpx_tuner;
    end
  end

  // data holds its last value while valid is low
  always_ff @(posedge clk) begin
    if (sb_valid && !sb_tuner) begin
      sb0_i <= sb_i;
      sb0_q <= sb_q;
    end
    if (sb_valid && sb_tuner) begin
      sb1_i <= sb_i;
      sb1_q <= sb_q;
    end
    if (mpx_valid && !mpx_tuner) begin
      mpx0_data <= mpx_data;
    end
    if (mpx_valid && mpx_tuner) begin
      mpx1_data <= mpx_data;
    end
  end

endmodule
