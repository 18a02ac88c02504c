module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // no asynchronous reset here: assertion is synchronized as well as release,
  // so every flop of the domain enters reset on the same clock edge
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // bypass in test mode so that shifting through stage2_q never resets the domain
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
