module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg [31:0] dout0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;
  reg [31:0] dout1_q;

  wire write0 = !csb0_q && !web0_q;
  wire read0 = !csb0_q && web0_q;
  wire read1 = !csb1_q;

  integer b;

  // Time of each port's last clock edge: the ports have clocks of their own,
  // and a port whose clock stops keeps its sampled pins, so a write and a read
  // meet only when both clocks rose at the same time.
  time edge0;
  time edge1;

  always @(posedge clk0) begin
    edge0 = $time;
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    edge1 = $time;
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  always @(negedge clk0) begin
    if (write0) begin
      for (b = 0; b < 4; b = b + 1) begin
        if (wmask0_q[b])
          mem[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
      end
    end
    if (read0)
      dout0_q <= mem[addr0_q];
  end

  // a read of the word that port 0 writes in the same cycle is undefined in the macro
  always @(negedge clk1) begin
    if (read1) begin
      if (write0 && addr0_q == addr1_q && edge0 == edge1)
        dout1_q <= 32'bx;
      else
        dout1_q <= mem[addr1_q];
    end
  end

  assign dout0 = dout0_q;
  assign dout1 = dout1_q;

endmodule
