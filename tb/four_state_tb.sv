`timescale 1ns/1ps

module four_state_tb;

  localparam realtime DSP_HALF_PERIOD = 5ns;
  localparam realtime RING_HALF_PERIOD = 20ns;
  localparam realtime RESET_LENGTH = 200ns;
  localparam realtime TRAFFIC_TIME = 20us;
  localparam int SAMPLE_SPACING = 67;

  logic        clk_dsp;
  logic        clk_ring;
  logic        rst_dsp_n;
  logic        rst_ring_n;
  logic        bb0_valid;
  logic [15:0] bb0_i;
  logic [15:0] bb0_q;
  logic        bb1_valid;
  logic [15:0] bb1_i;
  logic [15:0] bb1_q;
  logic        sb0_valid;
  logic [15:0] sb0_i;
  logic [15:0] sb0_q;
  logic        sb1_valid;
  logic [15:0] sb1_i;
  logic [15:0] sb1_q;
  logic        mpx0_valid;
  logic [15:0] mpx0_data;
  logic        mpx1_valid;
  logic [15:0] mpx1_data;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;

  `HULUN_TOP dut (
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .bb0_valid     (bb0_valid),
    .bb0_i         (bb0_i),
    .bb0_q         (bb0_q),
    .bb1_valid     (bb1_valid),
    .bb1_i         (bb1_i),
    .bb1_q         (bb1_q),
    .sb0_valid     (sb0_valid),
    .sb0_i         (sb0_i),
    .sb0_q         (sb0_q),
    .sb1_valid     (sb1_valid),
    .sb1_i         (sb1_i),
    .sb1_q         (sb1_q),
    .mpx0_valid    (mpx0_valid),
    .mpx0_data     (mpx0_data),
    .mpx1_valid    (mpx1_valid),
    .mpx1_data     (mpx1_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  initial begin
    clk_dsp = 1'b0;
    forever #(DSP_HALF_PERIOD) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_ring = 1'b0;
    #3.7ns;
    forever #(RING_HALF_PERIOD) clk_ring = ~clk_ring;
  end

  // samples of both tuners at the decimator's spacing, the second tuner half a period late
  initial begin
    bb0_valid = 1'b0;
    bb1_valid = 1'b0;
    bb0_i = '0;
    bb0_q = '0;
    bb1_i = '0;
    bb1_q = '0;
    forever begin
      for (int cycle = 0; cycle < SAMPLE_SPACING; cycle++) begin
        bb0_valid <= cycle == 0;
        bb1_valid <= cycle == SAMPLE_SPACING / 2;
        if (cycle == 0) begin
          bb0_i <= 16'($urandom_range(0, 32767)) - 16'd16384;
          bb0_q <= 16'($urandom_range(0, 32767)) - 16'd16384;
        end
        if (cycle == SAMPLE_SPACING / 2) begin
          bb1_i <= 16'($urandom_range(0, 32767)) - 16'd16384;
          bb1_q <= 16'($urandom_range(0, 32767)) - 16'd16384;
        end
        @(posedge clk_dsp);
      end
    end
  end

  // random flits on the ring, about one in eight cycles
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    forever begin
      @(posedge clk_ring);
      ring_in_valid <= $urandom_range(0, 7) == 0;
      ring_in_data <= $urandom;
    end
  end

  // control outputs must be known once the first reset has acted
  localparam int PHASES = 4;
  localparam string PHASE_NAME [PHASES] = '{"first", "dsp", "ring", "both"};

  bit judging;
  int phase;
  int errors;
  int phase_errors [PHASES];
  int sideband_outputs;
  int mpx_outputs;
  int ring_outputs;

  always @(posedge clk_dsp) begin
    sideband_outputs += (sb0_valid === 1'b1) + (sb1_valid === 1'b1);
    mpx_outputs += (mpx0_valid === 1'b1) + (mpx1_valid === 1'b1);
  end

  always @(posedge clk_ring)
    ring_outputs += ring_out_valid === 1'b1;

  always @(negedge clk_dsp) begin
    if (judging && $isunknown({sb0_valid, sb1_valid, mpx0_valid, mpx1_valid, scan_out})) begin
      errors++;
      phase_errors[phase]++;
      if (errors <= 20)
        $error("four state: unknown dsp control output at %t: sb %b%b mpx %b%b scan_out %b",
               $realtime, sb0_valid, sb1_valid, mpx0_valid, mpx1_valid, scan_out);
    end
  end

  always @(negedge clk_ring) begin
    if (judging && $isunknown(ring_out_valid)) begin
      errors++;
      phase_errors[phase]++;
      if (errors <= 20)
        $error("four state: unknown ring_out_valid at %t", $realtime);
    end
  end

  task automatic pulse_resets(bit dsp, bit ring, int next_phase);
    #($urandom_range(0, 999) * 0.01ns);
    if (dsp)
      rst_dsp_n = 1'b0;
    if (ring)
      rst_ring_n = 1'b0;
    phase = next_phase;
    #(RESET_LENGTH);
    rst_dsp_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("four state: %s reset released at %t", PHASE_NAME[phase], $realtime);
    #(TRAFFIC_TIME);
  endtask

  initial begin
    errors = 0;
    phase = 0;
    judging = 1'b0;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    judging = 1'b1;
    rst_dsp_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("four state: first reset released at %t", $realtime);
    #(TRAFFIC_TIME);

    pulse_resets(1'b1, 1'b0, 1);
    pulse_resets(1'b0, 1'b1, 2);
    pulse_resets(1'b1, 1'b1, 3);

    $display("four state: %0d sideband, %0d mpx and %0d ring outputs seen",
             sideband_outputs, mpx_outputs, ring_outputs);
    for (int index = 0; index < PHASES; index++)
      $display("four state: %0d unknown control outputs from the %s reset on",
               phase_errors[index], PHASE_NAME[index]);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    #(5 * TRAFFIC_TIME);
    $fatal(1, "four state: watchdog expired");
  end

endmodule
