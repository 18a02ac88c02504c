module input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        bb0_valid,
  input  logic [15:0] bb0_i,
  input  logic [15:0] bb0_q,
  input  logic        bb1_valid,
  input  logic [15:0] bb1_i,
  input  logic [15:0] bb1_q,

  input  logic        accept,
  input  logic [1:0]  pop,
  output logic [1:0]  request,
  output logic [31:0] pair0_first,
  output logic [31:0] pair0_second,
  output logic [31:0] pair1_first,
  output logic [31:0] pair1_second,
  output logic [7:0]  overruns0,
  output logic [7:0]  overruns1
);

  // port registers
  logic        valid_q [2];
  logic [31:0] sample_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
      valid_q[1] <= 1'b0;
    end else begin
      valid_q[0] <= bb0_valid;
      valid_q[1] <= bb1_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_q[0] <= {bb0_i, bb0_q};
    sample_q[1] <= {bb1_i, bb1_q};
  end

  // four-sample queue per tuner
  logic [1:0][3:0][31:0] slot;
  logic [1:0]  read_ptr [2];
  logic [1:0]  write_ptr [2];
  logic [2:0]  count [2];
  logic        odd [2];
  logic [7:0]  overruns [2];
  logic [1:0]  push;
  logic [1:0]  drop;

  for (genvar t = 0; t < 2; t++) begin : g_tuner
    assign push[t] = valid_q[t] && accept && count[t] != 3'd4;
    assign drop[t] = valid_q[t] && accept && count[t] == 3'd4;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_ptr[t] <= '0;
        write_ptr[t] <= '0;
        count[t] <= '0;
        odd[t] <= 1'b0;
        overruns[t] <= '0;
        request[t] <= 1'b0;
      end else begin
        request[t] <= push[t] && odd[t];
        if (push[t]) begin
          write_ptr[t] <= write_ptr[t] + 2'd1;
          odd[t] <= !odd[t];
        end
        if (pop[t])
          read_ptr[t] <= read_ptr[t] + 2'd2;
        if (push[t] && !pop[t])
          count[t] <= count[t] + 3'd1;
        else if (!push[t] && pop[t])
          count[t] <= count[t] - 3'd2;
        else if (push[t] && pop[t])
          count[t] <= count[t] - 3'd1;
        if (drop[t])
          overruns[t] <= overruns[t] + 8'd1;
      end
    end

    // each slot takes a clock edge only when a sample is pushed into it
    for (genvar k = 0; k < 4; k++) begin : g_slot
      logic slot_clk;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push[t] && write_ptr[t] == 2'(k)),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot[t][k] <= sample_q[t];
    end
  end

  assign pair0_first = slot[0][read_ptr[0]];
  assign pair0_second = slot[0][read_ptr[0] + 2'd1];
  assign pair1_first = slot[1][read_ptr[1]];
  assign pair1_second = slot[1][read_ptr[1] + 2'd1];
  assign overruns0 = overruns[0];
  assign overruns1 = overruns[1];

endmodule
