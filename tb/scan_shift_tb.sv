`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_HALF_PERIOD = 25ns;
  localparam int PATTERN_BITS = 64;

  logic        clk;
  logic        reset_level;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // functional inputs rest at 0 in shift
  `HULUN_TOP dut (
    .clk_dsp       (clk),
    .rst_dsp_n     (reset_level),
    .clk_ring      (clk),
    .rst_ring_n    (reset_level),
    .bb0_valid     (1'b0),
    .bb0_i         (16'h0),
    .bb0_q         (16'h0),
    .bb1_valid     (1'b0),
    .bb1_i         (16'h0),
    .bb1_q         (16'h0),
    .sb0_valid     (),
    .sb0_i         (),
    .sb0_q         (),
    .sb1_valid     (),
    .sb1_i         (),
    .sb1_q         (),
    .mpx0_valid    (),
    .mpx0_data     (),
    .mpx1_valid    (),
    .mpx1_data     (),
    .ring_in_valid (1'b0),
    .ring_in_data  (32'h0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 0011 repeated, then a single one whose place differs from chain to chain
  function automatic logic pattern_bit(int chain, int index);
    if (index < 32)
      return (index % 4) >= 2;
    return index == 36 + chain;
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // expected scan_out after the given number of shift edges, or x where nothing is known
  function automatic logic expected_bit(int chain, int edges, bit reset_active);
    int index;
    if (reset_active && CHAIN_HELD_LENGTH[chain] >= 0) begin
      if (edges < CHAIN_HELD_LENGTH[chain])
        return 1'bx;
      return CHAIN_HELD_VALUE[chain];
    end
    index = edges - CHAIN_LENGTH[chain];
    if (index < 0 || index >= PATTERN_BITS)
      return 1'bx;
    return pattern_bit(chain, index) ^ CHAIN_INVERTED[chain];
  endfunction

  initial begin
    clk = 1'b0;
    forever #(SHIFT_HALF_PERIOD) clk = ~clk;
  end

  int  checked [CHAINS];
  int  errors;
  bit  reset_active;
  int  total_edges;
  string level;

  initial begin
    if (!$value$plusargs("reset=%s", level))
      level = "inactive";
    if (level != "inactive" && level != "active")
      $fatal(1, "scan shift: +reset=%s is neither inactive nor active", level);
    reset_active = (level == "active");
    reset_level = !reset_active;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);
    errors = 0;
    total_edges = longest_chain() + PATTERN_BITS;
    $display("scan shift: %0d chains, longest %0d flops, resets held %s", CHAINS, longest_chain(), level);

    // inputs change and outputs are judged at the falling edge after each shift edge
    for (int edges = 1; edges <= total_edges; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = expected_bit(chain, edges, reset_active);
        if (expected !== 1'bx) begin
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $error("scan shift: chain %0d after %0d edges: scan_out %b, expected %b",
                     chain, edges, scan_out[chain], expected);
          end
        end
        scan_in[chain] = edges < PATTERN_BITS ? pattern_bit(chain, edges) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0) begin
        errors++;
        $error("scan shift: chain %0d was never checked", chain);
      end
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS (resets %s)", level);
    else
      $display("SCAN SHIFT FAIL (resets %s): %0d mismatches", level, errors);
    $finish;
  end

  initial begin
    #(2 * SHIFT_HALF_PERIOD * (longest_chain() + PATTERN_BITS + 20));
    $fatal(1, "scan shift: watchdog expired");
  end

endmodule
