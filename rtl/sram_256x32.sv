module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        csb0,
  input  logic        web0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic [31:0] dout0_q;
  logic [31:0] dout1_q;

  // Each port takes a clock edge only in the cycles that select it, since the
  // macro's view spends the same energy on every edge of a port's clock,
  // selected or not. The edge that the gate lets through is the one that
  // samples the select.
  logic clk0;
  logic clk1;

  clock_gate u_clock_gate0 (
    .clk         (clk),
    .enable      (!csb0),
    .test_enable (test_mode),
    .gated_clk   (clk0)
  );

  clock_gate u_clock_gate1 (
    .clk         (clk),
    .enable      (!csb1),
    .test_enable (test_mode),
    .gated_clk   (clk1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // read data arrives after the falling edge, so it is captured at the pins
  always_ff @(posedge clk) begin
    dout0_q <= macro_dout0;
    dout1_q <= macro_dout1;
  end

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

endmodule
