// Hulun-IBOC three-lane derivative: the released hulun_iboc RTL with three MAC
// lanes (96 equalizer and 48 channel-estimate taps per tuner) and six SRAM
// macros, as its own flat level. Ports, clocks, modes and register map are
// those of hulun_iboc.
module hulun_iboc_l3 (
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

  hulun_iboc #(
    .LANES (3)
  ) u_iboc (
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

endmodule
